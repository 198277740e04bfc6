# ----------------------------------------------------------------------------
# eco_hold.tcl    Delay cells on the last hold misses of the routed layout
# ----------------------------------------------------------------------------

# The shift mode's constraints check every hold path of the functional mode
# too, because hold does not depend on the period, and add the scan ports and
# the paths between the two clocks.
set ::env(FLOW_MODE) shift
source flow/setup.tcl
source flow/read_parasitics.tcl

read_parasitics [file rootname $input].spef

# ----------------------------------------------------------------------------
# Endpoints below the margin
# ----------------------------------------------------------------------------

# Both settings of the test ports, so that functional data inputs and scan
# inputs are seen alike
proc hold_misses {} {
    set misses {}
    foreach value {0 1} {
        set_case_analysis $value [get_ports $::test_ports]
        with_output_to_variable text {
            report_checks -path_delay min -slack_max $::eco_hold_margin \
                -group_path_count 10000 -endpoint_path_count 1 -format end
        }
        foreach line [split $text "\n"] {
            if {![regexp {\((VIOLATED|MET)\)$} [string trim $line]]} {
                continue
            }
            if {![regexp {^(\S+)\s+(?:\(\S+\)\s+)?[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((?:VIOLATED|MET)\)$} [string trim $line] -> pin slack]} {
                error "hold ECO: cannot read the endpoint line '$line'"
            }
            if {![dict exists $misses $pin] || [dict get $misses $pin] > $slack} {
                dict set misses $pin $slack
            }
        }
    }
    set_case_analysis 1 [get_ports $::test_ports]
    return $misses
}

set misses [hold_misses]
set report [open $reports/eco_hold.rpt w]
puts $report [format "%-24s %8d" "hold endpoints" [dict size $misses]]

# ----------------------------------------------------------------------------
# Setup guard
# ----------------------------------------------------------------------------

# A delay cell at the endpoint also delays the endpoint's setup paths. With
# a guard set, the cell goes on the first input pin of the worst hold path,
# counted back from the endpoint, whose functional setup slack at SS keeps
# the guard after the cell's own delay there.
proc hold_path_pins {pin} {
    set worst {}
    foreach value {0 1} {
        set_case_analysis $value [get_ports $::test_ports]
        foreach end [find_timing_paths -path_delay min -to [get_pins $pin] \
                         -group_path_count 1 -endpoint_path_count 1] {
            if {$worst eq "" || [$end slack] < [lindex $worst 0]} {
                set pins {}
                foreach path_pin [lrange [[$end path] pins] 0 end-1] {
                    if {[get_property $path_pin direction] ne "input"} {
                        continue
                    }
                    # A cell kept from repair, such as a port buffer, takes
                    # no delay cell before its input.
                    set owner [$::block findInst [get_full_name [get_cells -of_objects $path_pin]]]
                    if {$owner ne "NULL" && [$owner isDoNotTouch]} {
                        continue
                    }
                    lappend pins [get_full_name $path_pin]
                }
                set worst [list [$end slack] $pins]
            }
        }
    }
    set_case_analysis 1 [get_ports $::test_ports]
    if {$worst eq ""} {
        error "hold ECO: no hold path ends at $pin"
    }
    return [lindex $worst 1]
}

proc delay_cell {slack} {
    set deficit [expr {$::eco_hold_margin - $slack}]
    return [lindex $::hold_cells [expr {min(3, int($deficit / $::eco_hold_step))}]]
}

proc insert_delay_cell {pin load_pin slack index} {
    set cell [delay_cell $slack]

    # The bus entry nets are kept from repair, and released here for their
    # last delay cell.
    set net [$::block findNet [get_full_name [get_nets -of_objects [get_pins $load_pin]]]]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
    insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pin] \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index

    # A deficit beyond one cell's delay, where design repair took the shift
    # mode's hold buffers off a path that the functional mode does not time
    # for hold, gets the largest cell again in series.
    for {set extra 1} {$extra < [cells_for $slack]} {incr extra} {
        insert_buffer -buffer_cell [lindex $::hold_cells end] -load_pins [get_pins $load_pin] \
            -buffer_name eco_hold_${index}_$extra -net_name eco_hold_net_${index}_$extra
        append cell " +[lindex $::hold_cells end]"
    }
    return $cell
}

proc cells_for {slack} {
    if {$::eco_hold_chain_delay eq ""} {
        return 1
    }
    set deficit [expr {$::eco_hold_margin - $slack}]
    return [expr {max(1, int(ceil($deficit / $::eco_hold_chain_delay)))}]
}

proc worst_setup {} {
    set worst {}
    foreach end [find_timing_paths -path_delay max -group_path_count 1] {
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set guarded 0
if {$eco_hold_setup_guard ne ""} {
    set guarded 1
    set load_pins {}
    dict for {pin slack} $misses {
        dict set load_pins $pin [hold_path_pins $pin]
    }

    # The functional mode's constraints replace the shift mode's from here.
    # Each cell goes in as soon as its pin is chosen, so that the next
    # endpoint sees the setup that the earlier cells took. A pin is taken
    # only where the path keeps the guard, and the layout's worst slack,
    # after the cell's delay with the late derate.
    set_mode func
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
    set before [worst_setup]
    set floor [expr {max($eco_hold_setup_guard, $before)}]
    puts $report [format "%-24s %8.1f ps" "setup guard" $eco_hold_setup_guard]
    puts $report [format "%-24s %8.1f ps" "setup WNS before" $before]

    remove_fillers
    global_route -start_incremental
    set index 0
    dict for {pin slack} $misses {
        set cost [expr {1.05 * [cells_for $slack] * [dict get $eco_hold_setup_cost [delay_cell $slack]]}]
        set best {}
        foreach candidate [dict get $load_pins $pin] {
            set setup [get_property [get_pins $candidate] slack_max]
            if {$setup - $cost >= $floor} {
                set best [list $candidate $setup]
                break
            }
            if {$best eq "" || $setup > [lindex $best 1]} {
                set best [list $candidate $setup]
            }
        }
        lassign $best chosen setup
        set kept [expr {$setup - $cost >= $floor ? "kept" : "MISSED"}]
        set cell [insert_delay_cell $pin $chosen $slack $index]
        puts $report [format "%-64s %8.1f  %s" $pin $slack $cell]
        puts $report [format "    at %-58s setup %8.1f cost %5.1f %s" $chosen $setup $cost $kept]
        incr index
    }
    puts $report [format "%-24s %8.1f ps" "setup WNS after" [worst_setup]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# One delay cell for each endpoint, sized by its deficit. The cells go in
# on free sites next to the endpoint, and only they are legalized.
if {!$guarded} {
    remove_fillers
    global_route -start_incremental
    set index 0
    dict for {pin slack} $misses {
        set cell [insert_delay_cell $pin $pin $slack $index]
        puts $report [format "%-64s %8.1f  %s" $pin $slack $cell]
        incr index
    }
}

set fixed {}
foreach inst [$block getInsts] {
    if {![string match eco_hold_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routes of the edited nets
# ----------------------------------------------------------------------------

lassign $signal_layers bottom_layer top_layer
detailed_route -output_drc $reports/eco_hold_drc.rpt -verbose 1 \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
filler_placement $fill_masters
global_connect
check_placement -verbose
close $report
report_route $reports/eco_hold_drc.rpt $reports/eco_hold_route.rpt

write_db $output
