# Top-level global route, timed at its estimate
source $::env(FLOW_DIR)/common/setup.tcl

open_stage 6_place

# Routing resources
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
foreach {layer adjustment} $LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -allow_congestion {*}$GLOBAL_ROUTE_OPTIONS -verbose -congestion_iterations $GLOBAL_ROUTE_ITERATIONS \
  -congestion_report_file $build_dir/reports/7_route_global_congestion.rpt

estimate_parasitics -global_routing
save_stage 7_route_global
report_stage 7_route_global
report_timing_summary 7_route_global
