# ----------------------------------------------------------------------------
# power_recovery.tcl    Slower thresholds where setup allows
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/read_parasitics.tcl

read_parasitics [file rootname $input].spef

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

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# Each step swaps every cell of one flavour whose worst path keeps the
# candidate slack, then takes the swaps back, path by path, where a path
# falls below the floor, until none is left. The clock tree, the clock gates,
# the registers and the cells kept from repair stay as built. A register's
# clock pin load differs between flavours, so a swapped register would move
# the clock arrival of its neighbours on the same leaf, which no path can
# take back. Paths within 1 ps above the floor are taken back too, for the
# pin loads that the swaps change off the path.
set report [open $reports/power_recovery.rpt w]
set before [worst_setup]
set floor [expr {min($power_recovery_floor, $before)}]
puts $report [format "%-32s %8.1f ps" "setup WNS before" $before]
puts $report [format "%-32s %8.1f ps" "setup floor" $floor]
puts $report [format "%-32s %8.1f ps" "candidate slack" $power_recovery_slack]

foreach {from to} $power_recovery_steps {
    set swapped {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_$from $name] || [string match ICG* $name] || [$inst isDoNotTouch]
            || [[$inst getMaster] isSequential]} {
            continue
        }
        set twin [$db findMaster [regsub "_$from\$" $name _$to]]
        set driver [output_pin $inst]
        if {$twin eq "NULL" || $driver eq "" || [$driver getNet] eq "NULL"} {
            continue
        }
        if {[[$driver getNet] getSigType] eq "CLOCK" || [string match clkbuf* [$inst getName]]} {
            continue
        }
        set slack [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] slack_max]
        if {$slack >= $power_recovery_slack} {
            dict set swapped [$inst getName] [list $inst [$inst getMaster]]
        }
    }
    set tried [dict size $swapped]
    dict for {name entry} $swapped {
        lassign $entry inst master
        $inst swapMaster [$db findMaster [regsub "_$from\$" [$master getName] _$to]]
    }

    set restored 0
    for {set round 0} {$round < 100 && [worst_setup] < $floor} {incr round} {
        foreach end [find_timing_paths -path_delay max -slack_max [expr {$floor + 1.0}] \
                         -group_path_count 10000 -endpoint_path_count 4] {
            foreach pin [[$end path] pins] {
                set name [get_full_name [get_property $pin instance]]
                if {[dict exists $swapped $name]} {
                    lassign [dict get $swapped $name] inst master
                    $inst swapMaster $master
                    dict unset swapped $name
                    incr restored
                }
            }
        }
    }
    puts $report [format "%-32s %8d" "$from to $to, swapped" $tried]
    puts $report [format "%-32s %8d" "$from to $to, taken back" $restored]
    puts $report [format "%-32s %8d" "$from to $to, kept" [dict size $swapped]]
}

set after [worst_setup]
puts $report [format "%-32s %8.1f ps" "setup WNS after" $after]
close $report
if {$after < $floor} {
    error "power recovery: setup WNS $after ps stays below the floor of $floor ps"
}

# The swaps keep every footprint and pin, so the routes and the parasitics
# stay valid.
write_db $output
file copy -force [file rootname $input].spef [file rootname $output].spef
