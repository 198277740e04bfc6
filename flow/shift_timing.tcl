# ----------------------------------------------------------------------------
# shift_timing.tcl    Final timing of the scan shift mode
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/slack_report.tcl
source flow/read_parasitics.tcl

read_parasitics [file rootname $input].spef
report_slack $mode $output
report_checks -path_delay min -group_path_count 1 -format end > $reports/final_shift_hold.rpt
