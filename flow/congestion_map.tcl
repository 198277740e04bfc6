# ----------------------------------------------------------------------------
# congestion_map.tcl    Route guides and layer usage of a routed database
# ----------------------------------------------------------------------------

source flow/setup.tcl

# The route is run again with the global routing stage's adjustment. Its
# usage by layer differs from the stage's own by up to about 3 percent, so
# the guides are close to, but not exactly, those that detailed routing
# followed.
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
tee -file $reports/congestion_map_usage.rpt [list \
    global_route -guide_file $output -verbose]
