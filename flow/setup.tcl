# ----------------------------------------------------------------------------
# setup.tcl    Libraries and design for every layout stage
# ----------------------------------------------------------------------------

# Each grade reads its own settings, and the 1.6 GHz grade its functional
# constraints, after the common ones.
set speed_grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : 1475}]
set func_sdc    constraints/func.sdc
source flow/settings.tcl
source flow/settings_$speed_grade.tcl

set stage    $::env(FLOW_STAGE)
set input    $::env(FLOW_INPUT)
set output   $::env(FLOW_OUTPUT)
set reports  $::env(FLOW_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $reports

source $platform/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# Setup at the slow corner throughout. Stages from the clock tree on also
# load the fast corner, for hold.
set corners [list $setup_corner]
if {$stage in $tree_stages} {
    lappend corners $hold_corner
    define_corners {*}$corners
}

set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt $vt_flavors {
        dict for {group date} $lib_dates {
            read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
        read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach master $sram_masters {
        read_liberty {*}$scope $platform/lib/NLDM/$master.lib
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[file extension $input] eq ".v"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach master $sram_masters {
        read_lef $platform/lef/$master.lef
    }
    read_verilog $input
    link_design $top_module
} else {
    read_db $input
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Port budgets count from the mean clock arrival once the tree is built.
if {$stage in $tree_stages && $stage ne "clock_tree"} {
    set ::clock_tree_built 1
}
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set mode_sdc [expr {$mode eq "func" ? $func_sdc : "constraints/$mode.sdc"}]
read_sdc $mode_sdc
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# Router settings of this stage, kept with the tools
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$stage.tcl]} {
    source $::env(FLOW_HOOKS)/$stage.tcl
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc to_microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# Design repair with the test inputs free as well as held, because nets that
# switch only in shift mode (the scan enable tree and the SRAM enable gating
# behind it) keep no slew under case analysis
proc repair_design_in_both_modes {} {
    set ports [get_ports $::test_ports]
    unset_case_analysis $ports
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
    set_case_analysis [expr {$::mode eq "shift" ? 1 : 0}] $ports
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
}

# Hold repair with the delay cells freed for this step only
proc repair_hold {margin} {
    set cells [get_lib_cells [lmap name $::hold_cells {string cat */ $name}]]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $cells
}

# Route summary after each routing step: routed and unrouted signal nets
# (two pins or more) and the router's violations
proc report_route {drc_file file} {
    set unrouted {}
    set routed 0
    foreach net [$::block getNets] {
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
    if {[file exists $drc_file]} {
        set channel [open $drc_file]
        set violations [expr {max($violations, [regexp -all -line {^violation type:} [read $channel]])}]
        close $channel
    }

    set report [open $file w]
    puts $report [format "%-24s %8d" "routed nets" $routed]
    puts $report [format "%-24s %8d" "unrouted nets" [llength $unrouted]]
    puts $report [format "%-24s %8d" "router violations" $violations]
    foreach name [lrange $unrouted 0 99] {
        puts $report "unrouted $name"
    }
    close $report
}
