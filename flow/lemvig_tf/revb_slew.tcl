# Revision B: electrical round on the extracted wires of the ECO's layout
# Repair sees the patch's nets with their routed wires only here. The start's
# cells stay held, so that it buffers and sizes what the ECO added, and only
# the nets that it changes are routed again, with every other wire held
# (held_route.tcl).
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/lemvig_tf/parasitics.tcl
source $::env(FLOW_DIR)/lemvig_tf/clock_tree.tcl
source $::env(FLOW_DIR)/lemvig_tf/reroute.tcl
source $::env(FLOW_DIR)/lemvig_tf/held_route.tcl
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
set touched [touched_nets $before]
puts "revision B slew: [llength $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $build_dir/reports/${slew_to}_congestion.rpt
route_held $slew_to $touched [list -ratio_margin $ANTENNA_RATIO_MARGIN -diode_only]
set violations [check_antennas -report_file $build_dir/reports/${slew_to}_antenna.rpt]
puts "revision B slew: antenna violations $violations, router markers [router_markers $build_dir/reports/${slew_to}_drc.rpt]"

save_stage $slew_to
write_extracted_wires $build_dir/spef_$slew_to
read_extracted_wires $build_dir/spef_$slew_to
report_stage $slew_to
report_corner_slack $slew_to
report_hold_buffers $slew_to
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/${slew_to}_limits.txt
