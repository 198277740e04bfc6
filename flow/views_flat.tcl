# ----------------------------------------------------------------------------
# views_flat.tcl    Flat timing of the routed block at one corner
# ----------------------------------------------------------------------------

source flow/views_setup.tcl

set mode     $::env(VIEW_MODE)
set database $::env(FLOW_INPUT)
read_routed_block $database $::env(VIEW_SDC) [file rootname $database].spef

# ----------------------------------------------------------------------------
# Constraints as applied
# ----------------------------------------------------------------------------

set written [file rootname $output].sdc
write_sdc -digits 3 $written

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

# Reference registers of the port budgets, as the written constraints name
# them. Each clock must have exactly one.
set channel [open $written]
set text [read $channel]
close $channel
set references {}
set pattern {-clock \[get_clocks \{(\w+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
foreach {match clock pin} [regexp -all -inline -- $pattern $text] {
    dict set references $clock $pin 1
}

set report [open $output w]
report_interfaces $report
foreach clock [lsort [dict keys $references]] {
    set pins [dict keys [dict get $references $clock]]
    if {[llength $pins] != 1} {
        error "$clock has [llength $pins] reference registers: $pins"
    }
    set pin [get_pins [lindex $pins 0]]
    puts $report [format "%-10s %-10s %-6s %-5s %10.1f" insertion $clock mean - \
                      [mean_clock_arrival $clock]]
    puts $report [format "%-10s %-10s %-6s %-5s %10.1f" reference $clock early - \
                      [get_property $pin arrival_min_rise]]
    puts $report [format "%-10s %-10s %-6s %-5s %10.1f" reference $clock late - \
                      [get_property $pin arrival_max_rise]]
    puts $report [format "%-10s %-10s %-6s %-5s %s" register $clock pin - [lindex $pins 0]]
}
if {$mode eq "func"} {
    report_ports $report
    report_bounded_insertion $report input
    report_bounded_paths $report
}
close $report
