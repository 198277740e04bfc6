# ----------------------------------------------------------------------------
# bus_entry_hold.tcl    One delay cell per bus entry bit
# ----------------------------------------------------------------------------

# Each bit below the hold target at FF gets one delay cell. On a data bit it
# stands between the pin and the port buffer, so that the buffer drives the
# register with a sharp edge, which lowers the register's hold time. The
# valid bit also feeds the stage 1 gate's enable, so its cell stands at the
# register. Every net of the bit is then kept from repair, which would
# otherwise build chains of delay cells there.
set entry_report [open $reports/bus_entry_hold.rpt w]
set entry_counts {}
set entry_short 0
set entry_index 0
foreach port [get_ports {wbk_in_data[*] wbk_in_valid}] {
    set paths [find_timing_paths -path_delay min -from $port -scenes $hold_corner -endpoint_path_count 1]
    if {[llength $paths] != 1} {
        error "bus entry: [get_full_name $port] has [llength $paths] hold paths, not one"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_property $path endpoint]
    set deficit [expr {$bus_entry_hold_target - $slack}]
    if {$deficit <= 0} {
        puts $entry_report [format "%-20s %8.1f  none" [get_full_name $port] $slack]
        continue
    }
    set chosen ""
    foreach {cell delay} $bus_entry_delays {
        set chosen $cell
        if {$delay >= $deficit} {
            break
        }
    }
    if {$delay < $deficit} {
        incr entry_short
    }
    set register [$block findInst [get_full_name [get_cells -of_objects $endpoint]]]
    set load [$register findITerm [get_property $endpoint lib_pin_name]]
    set load_pin $endpoint
    set port_buffer [[lindex [[[$block findBTerm [get_full_name $port]] getNet] getITerms] 0] getInst]
    if {[llength [[[$port_buffer findITerm Y] getNet] getITerms]] == 2} {
        set load [$port_buffer findITerm A]
        set load_pin [get_pins [$port_buffer getName]/A]
    }
    set kept [$port_buffer isDoNotTouch]
    $port_buffer setDoNotTouch 0
    insert_buffer -buffer_cell $chosen -load_pins [list $load_pin] \
        -buffer_name bus_entry_delay_$entry_index -net_name bus_entry_delay_net_$entry_index
    $port_buffer setDoNotTouch $kept

    # The names get a suffix, so the new cell is found from its load.
    set delay_cell [[[$load getNet] getFirstOutput] getInst]
    if {[[$delay_cell getMaster] getName] ne $chosen} {
        error "bus entry: [get_full_name $port] has no new delay cell before its load"
    }
    $delay_cell setDoNotTouch 1
    [[$register findITerm [get_property $endpoint lib_pin_name]] getNet] setDoNotTouch 1
    [$load getNet] setDoNotTouch 1

    # Every net back to the pin, through the port buffer
    set net [[$delay_cell findITerm A] getNet]
    while {1} {
        $net setDoNotTouch 1
        if {[llength [$net getBTerms]]} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
            error "bus entry: no buffer path from [get_full_name $port] to its delay cell"
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    dict incr entry_counts $chosen
    puts $entry_report [format "%-20s %8.1f  %s" [get_full_name $port] $slack $chosen]
    incr entry_index
}
puts $entry_report ""
dict for {cell count} $entry_counts {
    puts $entry_report [format "%-24s %6d" $cell $count]
}
puts $entry_report [format "%-24s %6d" "short of the target" $entry_short]
close $entry_report
