# ----------------------------------------------------------------------------
# final.tcl    Hand-off views, extraction and final timing
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/placement_reports.tcl
source flow/clock_reports.tcl
source flow/slack_report.tcl
source flow/spare_report.tcl
source flow/read_parasitics.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database, so every view of
# the layout is written before it.
set base [file rootname $output]
write_db  $output
write_def $base.def
write_verilog -remove_cells $physical_masters $base.v
write_abstract_lef $base.lef

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

report_spares $reports/spares.tsv $reports/final_spares.rpt

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $base.spef
read_parasitics $base.spef

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_placement final {}
report_tree final
report_slack $mode $reports/final_slack.rpt
report_design_area > $reports/final_design.rpt
