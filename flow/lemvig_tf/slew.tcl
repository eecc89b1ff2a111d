# Top-level last electrical round on the routed layout
# The ECO's antenna rounds add repeaters and diodes after its repair, and
# the router lays their nets again: in run 13 four pins came out over the
# slew limit at ss, by up to 0.13 ns. Repair runs once more on the
# extracted wires of the ECO's layout, and only the nets that it changes are
# routed again.
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/lemvig_tf/parasitics.tcl
source $::env(FLOW_DIR)/lemvig_tf/reroute.tcl

open_clocked_stage 10_eco
set_placement_padding -masters $TIE_CELL_NAME -left $CELL_PAD_TIE -right $CELL_PAD_TIE
set_placement_padding -masters $NPC_PADDED_MASTERS -left $CELL_PAD_NPC -right $CELL_PAD_NPC
read_extracted_wires $build_dir/spef_10_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/10_slew_routed_limits.txt

# Repair
set before [net_signatures]
set placed [lock_placed]
global_route -start_incremental
repair_design -slew_margin $ECO_SLEW_MARGIN -cap_margin $ECO_CAP_MARGIN
puts "slew: [unlock_resized $placed] cells resized"
detailed_placement
unlock_all $placed
check_placement
puts "slew: [destroy_touched_wires $before] nets rerouted"
global_route -end_incremental -congestion_report_file $build_dir/reports/10_slew_congestion.rpt

# Detailed route of the changed nets, then antennas with diodes alone
detailed_route -output_drc $build_dir/reports/10_slew_drc.rpt -verbose 1
set violations [check_antennas -report_file $build_dir/reports/10_slew_antenna.rpt]
for {set round 1} {$round <= $ECO_ANTENNA_ROUNDS && $violations > 0} {incr round} {
  repair_antennas $DIODE_CELL_NAME -ratio_margin $ANTENNA_RATIO_MARGIN -diode_only
  detailed_route -output_drc $build_dir/reports/10_slew_drc.rpt -verbose 1
  set violations [check_antennas -report_file $build_dir/reports/10_slew_antenna.rpt]
}
for {set pass 1} {$pass <= $ECO_CLEANUP_PASSES && [router_markers $build_dir/reports/10_slew_drc.rpt] > 0} {incr pass} {
  detailed_route -output_drc $build_dir/reports/10_slew_drc.rpt -verbose 1
}
puts "antenna violations after the round $violations, router markers [router_markers $build_dir/reports/10_slew_drc.rpt]"

save_stage 10_slew
write_extracted_wires $build_dir/spef_10_slew
read_extracted_wires $build_dir/spef_10_slew
report_stage 10_slew
report_corner_slack 10_slew
report_hold_buffers 10_slew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/10_slew_limits.txt
