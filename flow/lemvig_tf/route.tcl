# Top-level global route, repair on its estimate, antennas and detailed route
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/lemvig_tf/parasitics.tcl

open_clocked_stage 8_cts
set_placement_padding -masters $TIE_CELL_NAME -left $CELL_PAD_TIE -right $CELL_PAD_TIE
set_placement_padding -masters $NPC_PADDED_MASTERS -left $CELL_PAD_NPC -right $CELL_PAD_NPC

# Global route
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
foreach {layer adjustment} $LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Where the tracks run short, a router may move the upper layers off them to
# a closer pitch and count the overflow against that larger capacity. The
# tool settings' GLOBAL_ROUTE_OPTIONS keep the wires on the tracks, so that
# the overflow is counted against the tracks themselves.
global_route -allow_congestion {*}$GLOBAL_ROUTE_OPTIONS -verbose -congestion_iterations $GLOBAL_ROUTE_ITERATIONS \
  -congestion_report_file $build_dir/reports/9_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 9_route_global
report_corner_slack 9_route_global
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/9_route_global_limits.txt

# Repair on the global route
# Slew and capacitance are repaired on the routed wires, which run longer
# than placement estimated where they go round partitions and tables. Hold
# is repaired again at both corners in every mode, at the ends that miss
# the margin only.
global_route -start_incremental
repair_design -slew_margin $GR_SLEW_MARGIN -cap_margin $GR_CAP_MARGIN
repair_timing -setup -setup_margin $CTS_SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -setup_margin $CTS_SETUP_SLACK_MARGIN -hold_missed_only
detailed_placement
global_route -end_incremental -congestion_iterations $GLOBAL_ROUTE_ITERATIONS \
  -congestion_report_file $build_dir/reports/9_route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage 9_route_repaired
report_corner_slack 9_route_repaired
report_hold_buffers 9_route_repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/9_route_repaired_limits.txt

# Antennas
# Diodes go in with a margin below the allowed ratios, because the
# detailed route may lay a net longer, or on other layers, than the global
# route that the ratios are taken from. The chain wires, held as built
# through repair, are freed for it.
set_chain_nets_free 1
repair_antennas $DIODE_CELL_NAME -ratio_margin $ANTENNA_RATIO_MARGIN
set_chain_nets_free 0
check_antennas -report_file $build_dir/reports/9_route_antenna_global.rpt

# Detailed route
detailed_route -output_drc $build_dir/reports/9_route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/9_route_antenna.rpt

save_stage 9_route
write_extracted_wires $build_dir/spef_9_route
report_stage 9_route
report_hold_buffers 9_route
