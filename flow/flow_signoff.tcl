# ----------------------------------------------------------------------------
# flow_signoff.tcl    Worst slack of one corner on one extraction
# ----------------------------------------------------------------------------

source flow/views_setup.tcl

set database $::env(FLOW_INPUT)
read_routed_block $database $::env(VIEW_SDC) $::env(VIEW_SPEF)
set check [expr {$corner eq "FF" ? "min" : "max"}]

# Worst path of the corner's check
set worst ""
foreach path [find_timing_paths -path_delay $check -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
    }
}
if {$worst eq ""} {
    error "no path is timed for $check at $corner"
}

# Constraints as applied, with the reference pin of every port budget
set base [file rootname $output]
write_sdc -no_timestamp $base.sdc
report_checks -path_delay $check -format full_clock_expanded -fields {cap slew fanout} -digits 4 \
    > $base.rpt

# Written last, so that a session that stops early leaves no summary.
set summary [open $output w]
puts $summary [format "slack %.2f" [get_property $worst slack]]
puts $summary "endpoint [get_full_name [get_property $worst endpoint]]"
close $summary
