# ----------------------------------------------------------------------------
# power_ratios.tcl    Power of each activity window by group
# ----------------------------------------------------------------------------

# Design at the typical corner
foreach library $env(POWER_LIBS) {
    read_liberty $library
}
read_verilog $env(POWER_NETLIST)
link_design bufflehead_rsz
read_sdc $env(POWER_SDC)
set_propagated_clock [all_clocks]
if {$env(POWER_SPEF) ne ""} {
    read_spef $env(POWER_SPEF)
}

# Power of each window by group, and of each instance
# The tree buffers below the bus clock gates carry the gated net's name
# (clkbuf_leaf_3_u_bus_pipeline__0514_), so they are counted with the bus.
set instances [get_cells *]
foreach {saif report_file instance_file} $env(POWER_RUNS) {
    read_saif -scope $env(POWER_SCOPE) $saif
    report_activity_annotation
    report_power

    set cells 0.0
    set bus 0.0
    set macros 0.0
    set listing [open $instance_file w]
    foreach instance $instances {
        set power [sta::instance_power $instance [sta::cmd_scene]]
        set total [lindex $power 3]
        set master [get_property [get_lib_cells -of_objects $instance] name]
        puts $listing [format "%s %s %.6e %.6e %.6e %.6e" [get_full_name $instance] $master \
            [lindex $power 0] [lindex $power 1] [lindex $power 2] $total]
        if {[string match fakeram* $master]} {
            set macros [expr {$macros + $total}]
        } elseif {[string match *u_bus_pipeline* [get_full_name $instance]]} {
            set bus [expr {$bus + $total}]
        } else {
            set cells [expr {$cells + $total}]
        }
    }

    close $listing

    set report [open $report_file w]
    puts $report [format "cells_mw   %.6f" [expr {$cells * 1e3}]]
    puts $report [format "bus_mw     %.6f" [expr {$bus * 1e3}]]
    puts $report [format "macros_mw  %.6f" [expr {$macros * 1e3}]]
    puts $report [format "total_mw   %.6f" [expr {($cells + $bus + $macros) * 1e3}]]
    close $report
}
