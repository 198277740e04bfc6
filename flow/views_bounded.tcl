# ----------------------------------------------------------------------------
# views_bounded.tcl    Clock insertion of the bounded ports' registers
# ----------------------------------------------------------------------------

source flow/views_setup.tcl

# The routed block without driving cells, as the timing model is written
set database $::env(FLOW_INPUT)
read_routed_block $database $::env(VIEW_SDC) [file rootname $database].spef

# ----------------------------------------------------------------------------
# Registers and clock port slews of the flat timing
# ----------------------------------------------------------------------------

set registers {}
set slews {}
set channel [open $::env(VIEW_FLAT)]
foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} $line]
    lassign $words kind name side check value
    if {$kind eq "path"} {
        dict set registers $check $side
    } elseif {$kind eq "slew"} {
        lappend slews $name $side $check $value
    }
}
close $channel
if {![dict size $registers] || ![llength $slews]} {
    error "$::env(VIEW_FLAT) lists no bounded path or no clock port slew"
}

# ----------------------------------------------------------------------------
# Insertion at an ideal edge and at the slew of the driving cell
# ----------------------------------------------------------------------------

set report [open $output w]
puts $report [format "%-10s %-10s %-6s %-5s %10s" kind name side check value]
report_register_insertion $report $registers ideal

foreach {port edge transition slew} $slews {
    set_input_transition -[dict get {early min late max} $edge] -$transition $slew [get_ports $port]
}
report_register_insertion $report $registers transition
close $report
