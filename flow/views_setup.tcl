# ----------------------------------------------------------------------------
# views_setup.tcl    One-corner timing session for the hand-off views
# ----------------------------------------------------------------------------

set speed_grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : 1475}]
source flow/settings.tcl
source flow/settings_$speed_grade.tcl

set corner   $::env(VIEW_CORNER)
set output   $::env(FLOW_OUTPUT)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# The SRAMs have one typical view, which stands in at every corner.
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach vt $vt_flavors {
    dict for {group date} $lib_dates {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach master $sram_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

set interfaces {
    pixel      {input  {pix_tdata[*] pix_tvalid pix_tlast pix_tuser}
                output {pix_tready}}
    tensor     {input  {ten_tready}
                output {ten_tdata[*] ten_tkeep[*] ten_tvalid ten_tlast}}
    descriptor {input  {desc_data[*] desc_last desc_valid}
                output {desc_ready}}
    bus        {input  {wbk_in_data[*] wbk_in_valid}
                output {wbk_out_data[*] wbk_out_valid}}
    apb        {input  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
                output {apb_prdata[*] apb_pready apb_pslverr irq}}
}

# Ports that the functional mode bounds with set_max_delay alone. They have
# no hold bound, so only setup is reported for them.
set bounded_ports {
    scan       {input  {scan_in[*]}
                output {scan_out[*]}}
    reset      {input  {rst_n presetn}}
}

# ----------------------------------------------------------------------------
# Routed block
# ----------------------------------------------------------------------------

# The block on its extracted parasitics. The constraints are read after the
# SPEF, as in sign-off, because the port budgets take their reference
# register from the clock arrivals that the parasitics give.
proc read_routed_block {database sdc spef} {
    read_db $database
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc worst_slack {delay args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

# One row for each interface, side and check, then the whole block, in ps.
# An interface without a timed path shows none.
proc report_interfaces {channel} {
    puts $channel [format "%-10s %-10s %-6s %-5s %10s" kind name side check value]
    dict for {name sides} $::interfaces {
        dict for {side patterns} $sides {
            set ports [get_ports $patterns]
            set from [expr {$side eq "input" ? "-from" : "-to"}]
            foreach {check delay} {setup max hold min} {
                puts $channel [format "%-10s %-10s %-6s %-5s %10s" slack $name $side $check \
                                   [worst_slack $delay $from $ports]]
            }
        }
    }
    dict for {name sides} $::bounded_ports {
        dict for {side patterns} $sides {
            set from [expr {$side eq "input" ? "-from" : "-to"}]
            puts $channel [format "%-10s %-10s %-6s %-5s %10s" slack $name $side setup \
                               [worst_slack max $from [get_ports $patterns]]]
        }
    }

    # Each bounded port has its own bound for each clock, so each pair is
    # reported as well.
    dict for {name sides} $::bounded_ports {
        dict for {side patterns} $sides {
            foreach port [get_ports $patterns] {
                foreach clock [all_clocks] {
                    if {$side eq "input"} {
                        set slack [worst_slack max -from $port -to $clock]
                    } else {
                        set slack [worst_slack max -from $clock -to $port]
                    }
                    if {$slack ne "none"} {
                        puts $channel [format "%-10s %-10s %-6s %-5s %10s" port [get_full_name $port] \
                                           [get_name $clock] setup $slack]
                    }
                }
            }
        }
    }
    foreach {check delay} {setup max hold min} {
        puts $channel [format "%-10s %-10s %-6s %-5s %10s" slack block all $check \
                           [worst_slack $delay]]
    }

    # Reconvergence credit of each interface's worst path, and of the bounded
    # ports' setup, which counts from a reference register in shift mode. A
    # timing model fixes the reference register's arrival and cannot take it.
    set ::sta_crpr_enabled 0
    foreach {groups checks} [list $::interfaces {setup max hold min} $::bounded_ports {setup max}] {
        dict for {name sides} $groups {
            dict for {side patterns} $sides {
                set ports [get_ports $patterns]
                set from [expr {$side eq "input" ? "-from" : "-to"}]
                foreach {check delay} $checks {
                    set without [worst_slack $delay $from $ports]
                    set ::sta_crpr_enabled 1
                    set with [worst_slack $delay $from $ports]
                    set ::sta_crpr_enabled 0
                    set credit [expr {$with eq "none" || $without eq "none" ? "none" \
                                      : [format %.1f [expr {$with - $without}]]}]
                    puts $channel [format "%-10s %-10s %-6s %-5s %10s" credit $name $side $check $credit]
                }
            }
        }
    }
    set ::sta_crpr_enabled 1
}

# Worst setup and hold slack of every interface port on its own. A model
# that is optimistic on one port can hide a miss at the top even where
# another port is the worst of its interface.
proc report_ports {channel} {
    dict for {name sides} $::interfaces {
        dict for {side patterns} $sides {
            set from [expr {$side eq "input" ? "-from" : "-to"}]
            foreach port [get_ports $patterns] {
                foreach {check delay} {setup max hold min} {
                    puts $channel [format "%-10s %-10s %-6s %-5s %10s" pin [get_full_name $port] $side \
                                       $check [worst_slack $delay $from $port]]
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Clock insertion of the bounded ports
# ----------------------------------------------------------------------------

# A bound set with -ignore_clock_latency leaves out the clock path inside the
# block, which a timing model folds into its arcs and checks. This gives, for
# each bounded port of one side and each clock, the insertion of the worst path
# from the block's clock pin: early at the capturing register of an input, late
# at the launching register of an output.
proc report_bounded_insertion {channel wanted} {
    dict for {name sides} $::bounded_ports {
        dict for {side patterns} $sides {
            if {$side ne $wanted} {
                continue
            }
            foreach port [get_ports $patterns] {
                foreach clock [all_clocks] {
                    if {$side eq "input"} {
                        set paths [find_timing_paths -path_delay max -from $port -to $clock]
                    } else {
                        set paths [find_timing_paths -path_delay max -from $clock -to $port]
                    }
                    if {![llength $paths]} {
                        continue
                    }
                    set path [worst_path $paths]
                    set source [lindex [get_property $clock sources] 0]
                    if {$side eq "input"} {
                        set register [clock_pin_of [get_property $path endpoint]]
                        set insertion [expr {[get_property $register arrival_min_rise]
                                             - [get_property $source arrival_min_rise]}]
                        set edge early
                    } else {
                        set register [clock_pin_of [get_property $path startpoint]]
                        set insertion [expr {[get_property $register arrival_max_rise]
                                             - [get_property $source arrival_max_rise]}]
                        set edge late
                    }
                    puts $channel [format "%-10s %-10s %-6s %-5s %10.1f" bounded \
                                       [get_full_name $port] [get_name $clock] $edge $insertion]
                }
            }
        }
    }
}

# The search gives one path for each path group, and a reset port reaches
# recovery checks and data pins in different groups. The bound must follow
# the path of least slack, whichever group comes first.
proc worst_path {paths} {
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Clock pin of the register that owns a path's start or end pin
proc clock_pin_of {pin} {
    set instance [get_cells -of_objects $pin]
    foreach candidate [get_pins -of_objects $instance -filter "direction == input"] {
        if {[sta::is_clock $candidate]} {
            return $candidate
        }
    }
    error "no clock pin on [get_full_name $instance]"
}

# ----------------------------------------------------------------------------
# Paths of the bounded ports
# ----------------------------------------------------------------------------

# Worst slack from each bounded port to each register it reaches, or from
# each register to the port, with the registers' clock insertion and the
# slew at each clock port. The read-back check derives the tolerance of the
# bounded rows from these rows. A port with more paths than the limit stops
# the session, because leaving registers out would narrow the tolerance.
proc report_bounded_paths {channel} {
    set limit 500
    set registers {}
    dict for {name sides} $::bounded_ports {
        dict for {side patterns} $sides {
            foreach port [get_ports $patterns] {
                set count 0
                foreach clock [all_clocks] {
                    if {$side eq "input"} {
                        set paths [find_timing_paths -path_delay max -from $port -to $clock \
                                       -group_path_count $limit -endpoint_path_count 1]
                    } else {
                        set paths [find_timing_paths -path_delay max -from $clock -to $port \
                                       -group_path_count $limit -endpoint_path_count $limit]
                    }
                    if {[llength $paths] >= $limit} {
                        error "[get_full_name $port] has $limit paths or more to [get_name $clock]"
                    }
                    set slacks {}
                    foreach path $paths {
                        set pin [get_property $path [expr {$side eq "input" ? "endpoint" : "startpoint"}]]
                        set register [get_full_name [clock_pin_of $pin]]
                        set slack [get_property $path slack]
                        if {![dict exists $slacks $register] || $slack < [dict get $slacks $register]} {
                            dict set slacks $register $slack
                        }
                    }
                    dict for {register slack} $slacks {
                        puts $channel [format "%-10s %-10s %-6s %-5s %10.1f" path \
                                           [get_full_name $port] [get_name $clock] $register $slack]
                        dict set registers $register [get_name $clock]
                        incr count
                    }
                }
                puts $channel [format "%-10s %-10s %-6s %-5s %10d" group [get_full_name $port] \
                                   $name $side $count]
            }
        }
    }
    report_register_insertion $channel $registers cell
    foreach clock [all_clocks] {
        set source [lindex [get_property $clock sources] 0]
        foreach {edge property} {early slew_min late slew_max} {
            foreach transition {rise fall} {
                puts $channel [format "%-10s %-10s %-6s %-5s %10.2f" slew [get_full_name $source] \
                                   $edge $transition [get_property $source ${property}_$transition]]
            }
        }
    }
}

# Early and late clock insertion of each register clock pin, given as a
# dictionary of pin and clock, labelled with the drive of the clock ports
proc report_register_insertion {channel registers drive} {
    dict for {register clock} $registers {
        set pin [get_pins $register]
        set source [lindex [get_property [get_clocks $clock] sources] 0]
        foreach {edge property} {early arrival_min_rise late arrival_max_rise} {
            set insertion [expr {[get_property $pin $property] - [get_property $source $property]}]
            puts $channel [format "%-10s %-10s %-6s %-5s %10.1f" arrival $register $edge $drive $insertion]
        }
    }
}
