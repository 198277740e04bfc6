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
# Fails when a spare of the plan is missing, resized, or connected or
# buffered since the spare stage.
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

            foreach iterm [$inst getITerms] {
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
                    foreach load [$net getITerms] {
                        if {![string match spare_${cluster}_* [[$load getInst] getName]]} {
                            lappend faults "$name drives [[$load getInst] getName]"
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
                                     [format %.3f [to_microns $y]] $cluster] \t]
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
    puts $channel [join {name master kind x y cluster} \t]
    foreach line [lsort $lines] {
        puts $channel $line
    }
    close $channel

    set channel [open $summary w]
    puts $channel [format "%-24s %6d" clusters $clusters]
    dict for {kind count} $counts {
        puts $channel [format "%-24s %6d" "$kind cells" $count]
    }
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
