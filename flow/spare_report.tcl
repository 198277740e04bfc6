# ----------------------------------------------------------------------------
# spare_report.tcl    Spare cell inventory and its checks
# ----------------------------------------------------------------------------

proc input_pins {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            incr count
        }
    }
    return $count
}

# Writes the inventory of the spare cells, one line each, and a summary.
# Fails when a spare of the plan is missing or resized, when a free spare is
# connected or buffered since the spare stage, or when a spare that a
# functional patch uses has an input that no net drives. A gate is used once
# its output drives a net, a flop once its D leaves the tie net.
proc report_spares {inventory summary} {
    set property [odb::dbIntProperty_find $::block spare_clusters]
    if {$property eq "NULL"} {
        error "spare cells: the database holds no spare cluster count"
    }
    set clusters [$property getValue]

    # Cells of the plan
    set expected {}
    set inputs 1
    foreach {kind master count} $::spare_kit {
        for {set n 0} {$n < $count} {incr n} {
            dict set expected ${kind}_$n $master
        }
        incr inputs [expr {$count * [input_pins [$::db findMaster $master]]}]
    }
    dict set expected flop_0 $::spare_flop
    set ties [expr {($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    for {set k 0} {$k < $ties} {incr k} {
        dict set expected tie_$k $::spare_tie
    }

    set faults {}
    set lines {}
    set counts {}
    set used {}
    set ::dead_ties {}
    set area 0.0
    for {set index 0} {$index < $clusters} {incr index} {
        set cluster [format c%02d $index]
        dict for {suffix master} $expected {
            set name spare_${cluster}_$suffix
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} {
                lappend faults "$name is missing"
                continue
            }
            set found [[$inst getMaster] getName]
            if {$found ne $master} {
                lappend faults "$name is $found, planned $master"
            }
            set kind [lindex [split $suffix _] 0]
            set state free
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                if {$kind eq "flop" && [[$iterm getMTerm] getName] eq "D"
                    && ![string match spare_${cluster}_low_* [$net getName]]} {
                    set state used
                } elseif {$kind ni {flop tie} && [$iterm isOutputSignal]} {
                    set state used
                }
            }
            if {$state eq "used"} {
                dict incr used $kind
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
                        lappend faults "$name/[[$iterm getMTerm] getName] of a used spare is open"
                    }
                }
            }

            foreach iterm [$inst getITerms] {
                if {$state eq "used" && $kind ne "tie"} {
                    continue
                }
                if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
                if {$kind eq "flop"} {
                    if {$pin eq "D" && ![string match spare_${cluster}_low_* $net_name]} {
                        lappend faults "$name/D is on '$net_name', not a tie of its cluster"
                    } elseif {$pin eq "CLK" && $net eq "NULL"} {
                        lappend faults "$name has no clock"
                    }
                } elseif {$kind eq "tie"} {
                    if {![string match spare_${cluster}_low_* $net_name]} {
                        lappend faults "$name drives '$net_name', not a tie net of its cluster"
                        continue
                    }
                    # A cell that a patch leaves dead has its inputs tied
                    # here, and drives nothing.
                    foreach load [$net getITerms] {
                        set load_inst [$load getInst]
                        if {[string match spare_${cluster}_* [$load_inst getName]]} {
                            continue
                        }
                        set drives 0
                        foreach other [$load_inst getITerms] {
                            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                                set drives 1
                            }
                        }
                        if {$drives || [$load isOutputSignal]} {
                            lappend faults "$name drives [$load_inst getName]"
                        } else {
                            dict incr ::dead_ties [$load_inst getName]
                        }
                    }
                    if {[llength [$net getBTerms]]} {
                        lappend faults "$name drives a port"
                    }
                } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                    lappend faults "$name/$pin is connected to $net_name"
                } elseif {[$iterm isInputSignal] && ![string match spare_${cluster}_low_* $net_name]} {
                    lappend faults "$name/$pin is on '$net_name', not a tie of its cluster"
                }
            }

            lassign [$inst getLocation] x y
            lappend lines [join [list $name $found $kind [format %.3f [to_microns $x]] \
                                     [format %.3f [to_microns $y]] $cluster $state] \t]
            dict incr counts $kind
            set area [expr {$area + [to_microns [[$inst getMaster] getWidth]] * \
                                    [to_microns [[$inst getMaster] getHeight]]}]
        }
    }

    # Spares outside the plan
    set planned [expr {$clusters * [dict size $expected]}]
    set present 0
    foreach inst [$::block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            incr present
        }
    }
    if {$present != $planned - [llength [lsearch -all $faults "* is missing"]]} {
        lappend faults "$present spare cells in the database, $planned planned"
    }

    set channel [open $inventory w]
    puts $channel [join {name master kind x y cluster state} \t]
    foreach line [lsort $lines] {
        puts $channel $line
    }
    close $channel

    set channel [open $summary w]
    puts $channel [format "%-24s %6d" clusters $clusters]
    dict for {kind count} $counts {
        set taken [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]
        puts $channel [format "%-24s %6d %6d used" "$kind cells" $count $taken]
    }
    puts $channel [format "%-24s %6d" "dead cells tied" [dict size $::dead_ties]]
    puts $channel [format "%-24s %9.2f um2" area $area]
    puts $channel [format "%-24s %6d" faults [llength $faults]]
    foreach fault [lrange $faults 0 99] {
        puts $channel "    $fault"
    }
    close $channel
    if {[llength $faults]} {
        error "spare cells: [llength $faults] faults, first: [lindex $faults 0]"
    }
}
