# ----------------------------------------------------------------------------
# scan_hold.tcl    Hold repair in the scan shift mode
# ----------------------------------------------------------------------------

# Shift mode times paths that the functional mode bounds otherwise: the scan
# and reset ports, and the paths between the two clocks, which shift in
# phase. Their hold is repaired here, on the functional tree.
set ::env(FLOW_MODE) shift
source flow/setup.tcl

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 1 -format end > $reports/scan_hold_before.rpt
repair_hold $hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min -digits 1                               >  $reports/scan_hold.rpt
report_checks -path_delay min -group_path_count 1 -format end   >> $reports/scan_hold.rpt

write_db $output
