# Sector partition clock tree and repair at both corners
source $::env(FLOW_DIR)/common/setup.tcl

read_corner_libraries
read_db $build_dir/6_place.odb
set_mode func
read_constraints

# Clock tree
set_placement_padding -masters $TIE_CELL_NAME -left $CELL_PAD_TIE -right $CELL_PAD_TIE
set_placement_padding -masters $NPC_PADDED_MASTERS -left $CELL_PAD_NPC -right $CELL_PAD_NPC
estimate_parasitics -placement
clock_tree_synthesis -buf_list $CTS_BUF_LIST -max_skew $CTS_MAX_SKEW

# The tree builder takes the clock pin's diode for a sink and hangs it on a
# leaf of the tree. It goes back on the pin's own net.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set port [odb::dbStringProperty_find $inst input_port]
  if {$port eq "NULL"} {
    continue
  }
  set diode_pin [$inst findITerm DIODE]
  set port_net [[$block findBTerm [$port getValue]] getNet]
  if {[$diode_pin getNet] ne $port_net} {
    $diode_pin disconnect
    $diode_pin connect $port_net
    puts "partition: diode of [$port getValue] moved back to its pin"
  }
}
detailed_placement

# Port budgets behind the tree
# The constraints are read again with the tree marked as built, so that
# every port delay counts from the tree's mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_extra_modes
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -setup_margin $CTS_SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -setup_margin $CTS_SETUP_SLACK_MARGIN
detailed_placement
check_placement

estimate_parasitics -placement
save_stage 8_cts
report_stage 8_cts
report_corner_slack 8_cts
report_hold_buffers 8_cts
report_timing_summary 8_cts
report_clock_skew >> $build_dir/reports/8_cts_timing.txt
