# ----------------------------------------------------------------------------
# slack_report.tcl    Worst and total slack by check and corner
# ----------------------------------------------------------------------------

# One line for each check and corner, in ps, for the flow's own check
proc report_slack {mode file} {
    set report [open $file w]
    puts $report [format "%-6s %-6s %-6s %10s %12s %8s" check mode corner worst total failing]
    foreach corner $::corners {
        foreach {check delay} {setup max hold min} {
            set worst ""
            foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            set failing [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
                             -group_path_count 1000000 -endpoint_path_count 1]
            set total 0.0
            foreach end $failing {
                set total [expr {$total + [get_property $end slack]}]
            }
            if {$worst eq ""} {
                set worst NaN
            }
            puts $report [format "%-6s %-6s %-6s %10.1f %12.1f %8d" $check $mode $corner \
                              $worst $total [llength $failing]]
        }
    }
    close $report
}
