# ----------------------------------------------------------------------------
# global_route.tcl    Global routing and repair on routed estimates
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/placement_reports.tcl
source flow/clock_reports.tcl

set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design_in_both_modes
repair_timing -setup -setup_margin $route_setup_margin
repair_hold $hold_margin
if {$repair_after_hold} {
    repair_design_in_both_modes
}

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Routes of the repaired placement
# ----------------------------------------------------------------------------

# A full route again, so that the usage by layer and the congestion report
# describe the guides that detailed routing follows
tee -file $reports/global_route_usage.rpt [list \
    global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose]

report_placement global_route -global_routing
report_tree global_route
report_wire_length -summary -global_route > $reports/global_route_wires.rpt
report_design_area > $reports/global_route_design.rpt

write_db $output
