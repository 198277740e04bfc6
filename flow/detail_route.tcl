# ----------------------------------------------------------------------------
# detail_route.tcl    Detailed routing, antenna check and fillers
# ----------------------------------------------------------------------------

source flow/setup.tcl

lassign $signal_layers bottom_layer top_layer
detailed_route -output_drc $reports/detail_route_drc.rpt -verbose 1 \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# ASAP7's technology LEF has no antenna rules, so this finds nothing there.
# It runs to catch a kit that has them.
check_antennas -report_file $reports/detail_route_antennas.rpt

filler_placement $fill_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Route summary
# ----------------------------------------------------------------------------

report_route $reports/detail_route_drc.rpt $reports/detail_route.rpt

write_db $output
