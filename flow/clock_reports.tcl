# ----------------------------------------------------------------------------
# clock_reports.tcl    Tree balance, gate enables and hold by unit
# ----------------------------------------------------------------------------

proc mean {values} {
    return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}]
}

# Clock arrival at the register clock pins of the core clock, excluding
# clock gates, whose clock pins the tree reaches early on purpose
proc register_arrivals {property} {
    set arrivals {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        set arrival [get_property $pin $property]
        if {$arrival ne "" && $arrival ne "INF"} {
            lappend arrivals $arrival
        }
    }
    return $arrivals
}

proc report_tree {name} {
    set setup_scene $::setup_corner
    set hold_scene  $::hold_corner
    set file $::reports/${name}_clock.rpt

    # ------------------------------------------------------------------------
    # Skew and latency
    # ------------------------------------------------------------------------

    report_clock_skew -scenes $setup_scene -digits 1        >  $file
    report_clock_skew -hold -scenes $hold_scene -digits 1   >> $file
    report_clock_latency -scenes $setup_scene -digits 1     >> $file
    report_clock_latency -scenes $hold_scene -digits 1      >> $file

    # ------------------------------------------------------------------------
    # SRAM clocks against the registers
    # ------------------------------------------------------------------------

    # Late arrival at the slow corner and early arrival at the fast one, the
    # sides that bound setup and hold at the macro pins
    set late  [register_arrivals arrival_max_rise]
    set early [register_arrivals arrival_min_rise]
    set late_mean  [mean $late]
    set early_mean [mean $early]
    set report [open $file a]
    puts $report ""
    puts $report [format "%-42s %10s %10s" "clock pin" "$setup_scene late" "$hold_scene early"]
    puts $report [format "%-42s %10.1f %10.1f" "registers, mean" $late_mean $early_mean]
    puts $report [format "%-42s %10.1f %10.1f" "registers, first" \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::min {*}$early]]
    puts $report [format "%-42s %10.1f %10.1f" "registers, last" \
        [tcl::mathfunc::max {*}$late] [tcl::mathfunc::max {*}$early]]
    foreach master $::sram_masters {
        foreach inst [instances_of $master] {
            set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
            puts $report [format "%-42s %+10.1f %+10.1f" [$inst getName] \
                [expr {[get_property $pin arrival_max_rise] - $late_mean}] \
                [expr {[get_property $pin arrival_min_rise] - $early_mean}]]
        }
    }
    puts $report "(SRAM rows give the offset from the register mean)"
    close $report

    # ------------------------------------------------------------------------
    # Clock gate enables
    # ------------------------------------------------------------------------

    # Setup at every gate enable at the slow corner. A gate with no timed
    # enable is listed too, because it leaves its registers untimed.
    set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] \
                     -filter "name == ENA"]
    set slack_of {}
    foreach end [find_timing_paths -to $enables -scenes $setup_scene -group_path_count 100000 \
                     -endpoint_path_count 1] {
        dict set slack_of [get_full_name [get_property $end endpoint]] \
            [list [get_property $end slack] [get_full_name [get_property $end startpoint]]]
    }
    set rows {}
    foreach pin $enables {
        set pin_name [get_full_name $pin]
        if {[dict exists $slack_of $pin_name]} {
            lassign [dict get $slack_of $pin_name] slack start
        } else {
            lassign {INF untimed} slack start
        }
        lappend rows [list $slack [regsub {/ENA$} $pin_name {}] $start]
    }
    set report [open $::reports/${name}_gates.rpt w]
    puts $report [format "%-56s %8s   %s" "clock gate" "slack" "enable from"]
    foreach row [lsort -real -index 0 [lmap row $rows {
        lreplace $row 0 0 [expr {[lindex $row 0] eq "INF" ? 1e9 : [lindex $row 0]}]}]] {
        lassign $row slack gate start
        puts $report [format "%-56s %8s   %s" $gate \
            [expr {$slack == 1e9 ? "untimed" : [format %.1f $slack]}] $start]
    }
    close $report

    # ------------------------------------------------------------------------
    # Hold by unit
    # ------------------------------------------------------------------------

    set file $::reports/${name}_hold.rpt
    report_worst_slack -min -digits 1 > $file
    report_tns -min -digits 1         >> $file
    set failing [find_timing_paths -path_delay min -scenes $hold_scene -group_path_count 100000 \
                     -endpoint_path_count 1 -slack_max 0]
    set report [open $file a]
    puts $report "hold endpoints failing at $hold_scene: [llength $failing]"
    close $report
    report_checks -path_delay min -scenes $hold_scene -group_path_count 1 -format end >> $file
}
