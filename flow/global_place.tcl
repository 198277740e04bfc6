# ----------------------------------------------------------------------------
# global_place.tcl    Timing-driven global placement
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/placement_reports.tcl

global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1

report_placement global_place

write_db $output
