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

# Group of each instance
set group [dict create]
set scope [open $env(POWER_GROUPS)]
while {[gets $scope line] >= 0} {
    if {![regexp {^(cells|bus|macros) (\S+)$} $line -> kind name]} {
        puts "power_ratios: unparsed line in $env(POWER_GROUPS): $line"
        exit 2
    }
    dict set group $name $kind
}
close $scope

# Power of each window by group, and of each instance
set instances [get_cells *]
foreach {saif report_file instance_file} $env(POWER_RUNS) {
    read_saif -scope $env(POWER_SCOPE) $saif
    report_activity_annotation
    report_power

    set sums [dict create cells 0.0 bus 0.0 macros 0.0]
    set listing [open $instance_file w]
    foreach instance $instances {
        set name [string map {\\ ""} [get_full_name $instance]]
        if {![dict exists $group $name]} {
            puts "power_ratios: $name is not in the scope list"
            exit 2
        }
        set power [sta::instance_power $instance [sta::cmd_scene]]
        set total [lindex $power 3]
        set master [get_property [get_lib_cells -of_objects $instance] name]
        puts $listing [format "%s %s %.6e %.6e %.6e %.6e" $name $master \
            [lindex $power 0] [lindex $power 1] [lindex $power 2] $total]
        set kind [dict get $group $name]
        dict set sums $kind [expr {[dict get $sums $kind] + $total}]
    }
    close $listing

    set report [open $report_file w]
    foreach kind {cells bus macros} {
        puts $report [format "%-10s %.6f" ${kind}_mw [expr {[dict get $sums $kind] * 1e3}]]
    }
    puts $report [format "%-10s %.6f" total_mw \
        [expr {([dict get $sums cells] + [dict get $sums bus] + [dict get $sums macros]) * 1e3}]]
    close $report
}
