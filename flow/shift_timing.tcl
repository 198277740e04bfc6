# ----------------------------------------------------------------------------
# shift_timing.tcl    Final timing of the scan shift mode
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/slack_report.tcl

foreach corner $corners {
    read_spef -corner $corner [file rootname $input].spef
}
report_slack $mode $output
report_checks -path_delay min -group_path_count 1 -format end > $reports/final_shift_hold.rpt
