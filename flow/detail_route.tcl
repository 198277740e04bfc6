# ----------------------------------------------------------------------------
# detail_route.tcl    Detailed routing, antenna check and fillers
# ----------------------------------------------------------------------------

source flow/setup.tcl

lassign $signal_layers bottom_layer top_layer
detailed_route -output_drc $reports/detail_route_drc.rpt -verbose 1 \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# ASAP7's technology LEF has no antenna rules, so this finds nothing there.
# It runs to catch a kit that has them.
check_antennas -report_file $reports/detail_route_antennas.rpt

filler_placement $fill_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Route summary
# ----------------------------------------------------------------------------

# Signal nets with two or more pins and no wire
set unrouted {}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    } else {
        incr routed
    }
}

set violations [detailed_route_num_drvs]
if {[file exists $reports/detail_route_drc.rpt]} {
    set channel [open $reports/detail_route_drc.rpt]
    set violations [expr {max($violations, [regexp -all -line {^violation type:} [read $channel]])}]
    close $channel
}

set report [open $reports/detail_route.rpt w]
puts $report [format "%-24s %8d" "routed nets" $routed]
puts $report [format "%-24s %8d" "unrouted nets" [llength $unrouted]]
puts $report [format "%-24s %8d" "router violations" $violations]
foreach name [lrange $unrouted 0 99] {
    puts $report "unrouted $name"
}
close $report

write_db $output
