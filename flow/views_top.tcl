# ----------------------------------------------------------------------------
# views_top.tcl    Liberty model timed in a small top
# ----------------------------------------------------------------------------

source flow/views_setup.tcl

set model   $::env(VIEW_MODEL)
set netlist $::env(VIEW_NETLIST)
set sdc     $::env(VIEW_SDC)
read_liberty $model

# ----------------------------------------------------------------------------
# Top netlist
# ----------------------------------------------------------------------------

# Every port of the block becomes a top port of the same name and width.
set channel [open $netlist]
set declarations {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction width name]} {
        lappend declarations $direction $width $name
    } elseif {[llength $declarations]} {
        break
    }
}
close $channel

set ports {}
set lines {}
foreach {direction width name} $declarations {
    lappend ports $name
    lappend lines "  $direction $width$name;"
}
set top_netlist [file rootname $output].v
set channel [open $top_netlist w]
puts $channel "module model_top ([join $ports {, }]);"
puts $channel [join $lines \n]
puts $channel "  $top_module u_block ([join [lmap name $ports {string cat . $name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $top_netlist
link_design model_top

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The model's arcs are nominal, so the block's derates apply to them here
# as they do in the flat timing. The bounds around the model replace those
# that the block sets with -ignore_clock_latency.
set block_corner $corner
if {[info exists ::env(VIEW_INSTANCE)]} {
    # A chip bounds these ports through the instance's pins, so the block's
    # own port bounds are left out here and the model's are set on the pins.
    set channel [open $sdc]
    set text [regsub -all {\\\n\s*} [read $channel] " "]
    close $channel
    set kept [lsearch -all -inline -not -regexp [split $text \n] {^set_max_delay .*get_ports}]
    set chip_sdc [file rootname $output]_chip.sdc
    set channel [open $chip_sdc w]
    puts $channel [join $kept \n]
    close $channel
    read_sdc $chip_sdc
    set block_instance $::env(VIEW_INSTANCE)
} else {
    read_sdc $sdc
}
read_sdc $::env(VIEW_MODEL_SDC)

set report [open $output w]
report_interfaces $report
report_ports $report
close $report
