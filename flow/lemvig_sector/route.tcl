# Sector partition global and detailed route
source $::env(FLOW_DIR)/common/setup.tcl

open_clocked_stage 8_cts
set_placement_padding -masters $TIE_CELL_NAME -left $CELL_PAD_TIE -right $CELL_PAD_TIE
set_placement_padding -masters $NPC_PADDED_MASTERS -left $CELL_PAD_NPC -right $CELL_PAD_NPC

# Global route
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
foreach {layer adjustment} $LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $build_dir/reports/9_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 9_route_global
report_corner_slack 9_route_global

# Antennas
# Diodes go in with a margin below the allowed ratios, because the
# detailed route may lay a net longer, or on other layers, than the global
# route that the ratios are taken from.
repair_antennas $DIODE_CELL_NAME -ratio_margin $ANTENNA_RATIO_MARGIN
check_antennas -report_file $build_dir/reports/9_route_antenna_global.rpt

# Detailed route
detailed_route -output_drc $build_dir/reports/9_route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/9_route_antenna.rpt

save_stage 9_route
report_stage 9_route
report_hold_buffers 9_route
