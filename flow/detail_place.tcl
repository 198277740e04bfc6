# ----------------------------------------------------------------------------
# detail_place.tcl    Design repair and legal placement
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/placement_reports.tcl

# A buffer on every switching port, then slew, load and fan-out repair with
# the scan nets in
buffer_ports
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

report_placement detail_place
report_design_area > $reports/detail_place_design.rpt

write_db $output
