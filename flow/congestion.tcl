source $::env(FLOW_DIR)/session.tcl
open_stage $build/place.odb

# GLOBAL ROUTE ESTIMATE
# A trial route of the placed design shows congestion ahead of the clock tree. Crowding Metal2 slows
# detailed routing most, so it keeps the most room.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -allow_congestion -congestion_report_file $build/reports/congestion.rpt -verbose
