# Revision B: electrical round on the extracted wires of the ECO's layout
# Repair sees the patch's nets with their routed wires only here. The start's
# cells stay held, so that it buffers and sizes what the ECO added, and only
# the nets that it changes are routed again.
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/lemvig_tf/parasitics.tcl
source $::env(FLOW_DIR)/lemvig_tf/clock_tree.tcl
source $::env(FLOW_DIR)/lemvig_tf/reroute.tcl
source $::env(FLOW_DIR)/lemvig_tf/revb_settings.tcl
# A second round (stage 12_revb_reslew) runs this script on the first
# round's layout, since the antenna cure at the end of a round can lay a net
# long again.
if {![info exists slew_from]} {
  set slew_from 12_revb_patch
  set slew_to 12_revb_slew
}

open_clocked_stage $slew_from
set_placement_padding -masters $TIE_CELL_NAME -left $CELL_PAD_TIE -right $CELL_PAD_TIE
set_placement_padding -masters $NPC_PADDED_MASTERS -left $CELL_PAD_NPC -right $CELL_PAD_NPC
read_extracted_wires $build_dir/spef_$slew_from
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/${slew_to}_routed_limits.txt

# repair
set before [net_signatures]
set placed [lock_placed]
set held [hold_start_cells [read_start_cells]]
global_route -start_incremental
repair_design -slew_margin $ECO_SLEW_MARGIN -cap_margin $ECO_CAP_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -setup_margin $CTS_SETUP_SLACK_MARGIN -hold_missed_only
puts "revision B slew: [unlock_resized $placed] ECO cells resized"
detailed_placement
unlock_all $placed
release_start_cells $held
check_placement
puts "revision B slew: [destroy_touched_wires $before] nets rerouted"
global_route -end_incremental -congestion_report_file $build_dir/reports/${slew_to}_congestion.rpt

# detailed route of the changed nets, then antennas
detailed_route -output_drc $build_dir/reports/${slew_to}_drc.rpt -verbose 1
set violations [check_antennas -report_file $build_dir/reports/${slew_to}_antenna.rpt]
for {set round 1} {$round <= $ECO_ANTENNA_ROUNDS && $violations > 0} {incr round} {
  repair_antennas $DIODE_CELL_NAME -ratio_margin $ANTENNA_RATIO_MARGIN -diode_only
  detailed_route -output_drc $build_dir/reports/${slew_to}_drc.rpt -verbose 1
  set violations [check_antennas -report_file $build_dir/reports/${slew_to}_antenna.rpt]
}
for {set pass 1} {$pass <= $ECO_CLEANUP_PASSES && [router_markers $build_dir/reports/${slew_to}_drc.rpt] > 0} {incr pass} {
  detailed_route -output_drc $build_dir/reports/${slew_to}_drc.rpt -verbose 1
}
puts "revision B slew: antenna violations $violations, router markers [router_markers $build_dir/reports/${slew_to}_drc.rpt]"

save_stage $slew_to
write_extracted_wires $build_dir/spef_$slew_to
read_extracted_wires $build_dir/spef_$slew_to
report_stage $slew_to
report_corner_slack $slew_to
report_hold_buffers $slew_to
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/${slew_to}_limits.txt
