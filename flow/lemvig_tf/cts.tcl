# Top-level clock tree and repair at both corners
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/lemvig_tf/clock_tree.tcl

read_corner_libraries
read_db $build_dir/6_place.odb
set_mode func
read_constraints
set_placement_padding -masters $TIE_CELL_NAME -left $CELL_PAD_TIE -right $CELL_PAD_TIE
set_placement_padding -masters $NPC_PADDED_MASTERS -left $CELL_PAD_NPC -right $CELL_PAD_NPC
estimate_parasitics -placement

set block [ord::get_db_block]
set clock_structure_cells {}

# Columns, west to east, each from its partition to its road table
set partitions {}
set road_tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $PARTITION_MASTER} {
    lappend partitions [list [instance_center_x $inst] $inst]
  } elseif {$master eq $ROAD_TABLE_MASTER} {
    lappend road_tables [list [instance_center_x $inst] $inst]
  }
}
set partitions [lmap entry [lsort -real -index 0 $partitions] {lindex $entry 1}]
set road_tables [lmap entry [lsort -real -index 0 $road_tables] {lindex $entry 1}]
set tap_x {}
foreach partition $partitions road $road_tables {
  set west [ord::dbu_to_microns [[$partition getBBox] xMin]]
  set east [ord::dbu_to_microns [[$road getBBox] xMax]]
  lappend tap_x [expr {($west + $east) / 2.0}]
}

# Trunk
# It runs along the middle of the north strip, from the core clock
# multiplexer to the middle between the outer taps.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set road_top [ord::dbu_to_microns [[[lindex $road_tables 0] getBBox] yMax]]
set clock_trunk_y [expr {($road_top + $core_y1) / 2.0}]
set core_mux [$block findInst $CORE_CLOCK_MUX]
set source_net [[$core_mux findITerm X] getNet]
set sinks {}
foreach iterm [$source_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
    $iterm disconnect
  }
}
lassign [$core_mux getLocation] mux_x mux_y
set start_x [ord::dbu_to_microns $mux_x]
set middle [expr {([lindex $tap_x 0] + [lindex $tap_x end]) / 2.0}]
set mux_y [ord::dbu_to_microns $mux_y]
set first [clock_buffer clock_trunk_0 $CLOCK_TRUNK_CELL $start_x $mux_y $source_net]
set root [clock_run clock_trunk $start_x $middle $first]

# Matched branches: two levels, one tap per column
set taps {}
foreach side {west east} pair {{0 1} {2 3}} {
  lassign $pair first second
  set node_x [expr {([lindex $tap_x $first] + [lindex $tap_x $second]) / 2.0}]
  set node [clock_run clock_${side} $middle $node_x $root]
  foreach column $pair {
    lappend taps $column [clock_run clock_tap$column $node_x [lindex $tap_x $column] $node]
  }
}
set tap_nets [lmap {column net} [lsort -stride 2 -integer -index 0 $taps] {set net}]
set tap_buffers [lmap net $tap_nets {[$net getFirstOutput] getInst}]

# Sinks by column
# The boundaries lie halfway between neighbouring taps. The partitions'
# clock pins join their taps only after the trees are built: left among the
# sinks, they make the tree builder delay every register of the column by the
# partition's own insertion delay.
set partition_pins {}
foreach iterm $sinks {
  set x [instance_center_x [$iterm getInst]]
  set column 0
  foreach left [lrange $tap_x 0 end-1] right [lrange $tap_x 1 end] {
    if {$x > ($left + $right) / 2.0} {
      incr column
    }
  }
  if {[[[$iterm getInst] getMaster] getName] eq $PARTITION_MASTER} {
    dict set partition_pins $column $iterm
  } else {
    $iterm connect [lindex $tap_nets $column]
  }
}
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    lappend clock_structure_cells $inst
  }
}
puts [format "clock: trunk at y %.2f um, taps at x %s um, %d trunk and branch buffers" \
  $clock_trunk_y [join [lmap x $tap_x {format %.2f $x}] ", "] [llength $clock_structure_cells]]

# Scan clock
# One buffer at the pin feeds the core clock multiplexer and, through a
# branch of its own, the AXI clock multiplexer, which is padded below to the
# core tree's latency so that both domains shift in step.
set axi_mux [$block findInst $AXI_CLOCK_MUX]
set scan_port_net [port_net $SCAN_CLOCK_PORT]
set scan_bterm [$block findBTerm $SCAN_CLOCK_PORT]
set scan_box [$scan_bterm getBBox]
set scan_x [expr {[ord::dbu_to_microns [$scan_box xMax]] + 2.0}]
set scan_y [ord::dbu_to_microns [$scan_box yMin]]
foreach iterm [$scan_port_net getITerms] {
  $iterm disconnect
}
set scan_root [clock_buffer scan_clock_root $CLOCK_TRUNK_CELL $scan_x $scan_y $scan_port_net]
[$core_mux findITerm A1] connect $scan_root
lassign [$axi_mux getLocation] axi_mux_x axi_mux_y
set scan_branch [clock_buffer scan_clock_axi $CLOCK_TRUNK_CELL \
  [ord::dbu_to_microns $axi_mux_x] [ord::dbu_to_microns $axi_mux_y] $scan_root]
[$axi_mux findITerm A1] connect $scan_branch
lappend clock_structure_cells [$block findInst scan_clock_root] [$block findInst scan_clock_axi]

# AXI clock root
# A buffer right at the multiplexer's output drives the AXI tree. Without
# it the tree builder put its root among the registers, at the end of an
# unbuffered wire from the multiplexer (run 12: 216 fF and 1.7 ns of slew).
# The forwarded clock's port stays on the multiplexer's own net.
set axi_mux_net [[$axi_mux findITerm X] getNet]
set axi_sinks {}
foreach iterm [$axi_mux_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend axi_sinks $iterm
    $iterm disconnect
  }
}
set axi_net [clock_buffer clock_axi_root $CLOCK_TRUNK_CELL \
  [ord::dbu_to_microns $axi_mux_x] [ord::dbu_to_microns $axi_mux_y] $axi_mux_net]
foreach iterm $axi_sinks {
  $iterm connect $axi_net
}
lappend clock_structure_cells [$block findInst clock_axi_root]
settle_clock_groups 0
detailed_placement

# Trees below the taps and the AXI clock
# A clock gate's output gets a tree of its own only if it is listed. A
# table's gate drives one clock pin right beside it and needs none.
set gate_nets {}
foreach gate [clock_gates] {
  if {![is_table_gate $gate]} {
    lappend gate_nets [[[$gate findITerm GCLK] getNet] getName]
  }
}
if {[place_clock_gates] > 0} {
  detailed_placement
}
clock_tree_synthesis -clk_nets [concat [lmap net $tap_nets {$net getName}] [$axi_net getName] $gate_nets] \
  -buf_list $CTS_BUF_LIST -max_skew $CTS_MAX_SKEW -max_sink_slew $CTS_MAX_SINK_SLEW \
  -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER
puts "clock: [settle_clock_groups 1] tree buffers put among their loads in groups"
detailed_placement
estimate_parasitics -placement
repair_clock_limits $CLOCK_REPAIR_ROUNDS 1

# Balance in functional mode
# In each column the partition's clock pin and the column's tree get a
# branch of their own from the tap, and the earlier branch is padded until
# the partition's registers (pin arrival and the tree delay of its view)
# and the column's registers arrive together. That also puts the tables'
# clock pins, which are in the column's tree, in step with the partition.
# Then each tap is padded to the latest column, so the cluster input
# registers along the strip arrive together.
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports $TEST_MODE_PORT]
set view_lib [lindex $MACRO_LIBS end]

# Clock gates, each against the registers of its own root
set gate_roots [concat $tap_nets [list $axi_net]]
foreach gate [clock_gates] {
  set root [net_root [[$gate findITerm CLK] getNet] $gate_roots]
  if {$root eq "NULL"} {
    error "clock gate [$gate getName] hangs on none of the trees below the taps and the AXI root"
  }
  set target [mean_arrival [register_pins_below $root]]
  lassign [retap_clock_gate $gate $target $root $gate_roots] how added
  puts [format "clock: gate %s %s, padded with %d, its clock pins at %.3f ns against %.3f ns" \
    [$gate getName] $how $added [mean_arrival [gated_pins $gate]] $target]
}
if {$CLOCK_LEAF_TOLERANCE > 0} {
  foreach root $tap_nets column {0 1 2 3} {
    puts "clock: column $column, [mend_clock_leaves $root $gate_roots] leaves brought to the column's mean"
  }
}
set column_pins {}
set column_buffers {}
foreach net $tap_nets column {0 1 2 3} {
  set tree_loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    pin_name $iterm
  }]
  set tree_buffer [insert_buffer -buffer_cell $CLOCK_PAD_CELL -load_pins $tree_loads \
    -buffer_name clock_column${column} -net_name clock_column${column}]
  set tree_net [[$tree_buffer findITerm X] getNet]
  $tree_net setSigType CLOCK
  set clock_pin [dict get $partition_pins $column]
  $clock_pin connect $net
  set partition_buffer [insert_buffer -buffer_cell $CLOCK_PAD_CELL -load_pins [pin_name $clock_pin] \
    -buffer_name clock_partition${column} -net_name clock_partition${column}]
  set partition_net [[$partition_buffer findITerm X] getNet]
  $partition_net setSigType CLOCK
  lappend clock_structure_cells $tree_buffer $partition_buffer
  lappend column_buffers $tree_buffer
  estimate_parasitics -placement

  set pins [register_pins_below $tree_net]
  lappend column_pins $pins
  set column_mean [mean_arrival $pins]
  set partition_mean [partition_arrival $clock_pin $view_lib]
  if {$column_mean < $partition_mean} {
    pad_clock_net $tree_net [list mean_arrival $pins] $partition_mean clock_column${column}
  } else {
    pad_clock_net $partition_net [list partition_arrival $clock_pin $view_lib] $column_mean clock_partition${column}
  }
  puts [format "clock: column %d partition registers at %.3f ns, column registers at %.3f ns" \
    $column [partition_arrival $clock_pin $view_lib] [mean_arrival $pins]]
}
set target 0.0
foreach pins $column_pins {
  set target [expr {max($target, [mean_arrival $pins])}]
}
foreach net $tap_nets pins $column_pins column {0 1 2 3} {
  set added [pad_clock_net $net [list mean_arrival $pins] $target clock_tap${column}]
  puts [format "clock: column %d padded with %d buffers, registers at %.3f ns" $column $added [mean_arrival $pins]]
}

# The divider that makes the AXI clock is clocked from tap 0 through a
# branch of its own, padded until the AXI registers meet the core registers.
set divider ""
set net [[$axi_mux findITerm A0] getNet]
while {$divider eq ""} {
  set driver [[$net getFirstOutput] getInst]
  if {[[$driver getMaster] isSequential]} {
    set divider $driver
  } else {
    set net [[$driver findITerm A] getNet]
  }
}
set axi_pins [register_pins_below $axi_net]
set divider_clock [clock_pin_of $divider]
$divider_clock disconnect
lassign [$divider getLocation] divider_x divider_y
set divider_net [clock_buffer clock_divider $CLOCK_PAD_CELL \
  [ord::dbu_to_microns $divider_x] [ord::dbu_to_microns $divider_y] [[[lindex $tap_buffers 0] findITerm X] getNet]]
$divider_clock connect $divider_net
lappend clock_structure_cells [$block findInst clock_divider]
settle_clock_groups 0

# The divider's wire runs from tap 0 down into the west block and makes
# column 0 later (run 14: some 0.3 ns). The columns are padded once more
# behind their taps, which leaves the divider's branch where it is.
set target 0.0
foreach pins $column_pins {
  set target [expr {max($target, [mean_arrival $pins])}]
}
foreach buffer $column_buffers pins $column_pins column {0 1 2 3} {
  set added [pad_clock_net [[$buffer findITerm A] getNet] [list mean_arrival $pins] $target clock_tap${column}]
  puts [format "clock: column %d padded with %d more buffers behind the divider's branch, registers at %.3f ns" \
    $column $added [mean_arrival $pins]]
}

# The divider's output is a clock, which repair leaves alone, and it also
# feeds the next flop of its scan chain. That load gets a buffer of its own,
# so that hold repair can pad the chain link that the early divider clock
# opens.
foreach iterm [[[$divider findITerm Q] getNet] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $axi_mux} {
    insert_buffer -buffer_cell $SCAN_LINK_BUFFER -load_pins [pin_name $iterm] -buffer_name divider_link -net_name divider_link
  }
}
set added [pad_clock_net $divider_net [list mean_arrival $axi_pins] $target clock_divider]
puts [format "clock: divider branch padded with %d buffers, AXI registers at %.3f ns, core registers at %.3f ns" \
  $added [mean_arrival $axi_pins] $target]

# Balance in test mode
# The flow constraints create the divided clock on the AXI multiplexer's
# output, which keeps the scan clock from the AXI registers there. Their
# arrival in test mode is taken as the scan clock's at the multiplexer's
# test input and the delay from the multiplexer to the registers.
set axi_test_pin [$axi_mux findITerm A1]
set axi_tree_delay [expr {[mean_arrival $axi_pins] - [clock_arrival [$axi_mux findITerm A0]]}]
set_case_analysis 1 [get_ports $TEST_MODE_PORT]
set core_pins [concat {*}$column_pins]
set shift_target [mean_arrival $core_pins]
set added [pad_clock_net $scan_branch [list offset_arrival $axi_test_pin $axi_tree_delay] $shift_target scan_clock_axi]
puts [format "clock: scan branch padded with %d buffers, AXI registers at %.3f ns, core registers at %.3f ns" \
  $added [offset_arrival $axi_test_pin $axi_tree_delay] $shift_target]
unset_case_analysis [get_ports $TEST_MODE_PORT]

# The designed structure and the trees below it stay as built through
# every repair.
foreach inst [$block getInsts] {
  if {[lsearch -exact $clock_structure_cells $inst] >= 0 || [string match *_pad* [$inst getName]]} {
    set_dont_touch [$inst getName]
    set_dont_touch [[[$inst findITerm X] getNet] getName]
  }
}
set_dont_touch [$source_net getName]
set_dont_touch [$scan_port_net getName]
hold_clock_tree
settle_clock_groups 0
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

# Clock nets over their slew bounds
# A buffer that splits a net ahead of clock gates makes their registers
# late, so the gates are balanced again after each round, with the tree
# freed while they are.
estimate_parasitics -placement
repair_clock_limits $CLOCK_REPAIR_ROUNDS 1
for {set round 1} {$round <= $CLOCK_REPAIR_ROUNDS} {incr round} {
  set_clock_nets_free 1
  set taken [rebalance_clock_gates $gate_roots]
  hold_clock_tree
  if {$taken == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  repair_clock_limits $CLOCK_REPAIR_ROUNDS 1
}
if {[report_clock_limits 8_cts] > 0} {
  error "clock nets over their slew bounds after the tree, see $build_dir/reports/8_cts_clock_nets.txt"
}

save_stage 8_cts
report_stage 8_cts
report_corner_slack 8_cts
report_hold_buffers 8_cts
report_timing_summary 8_cts
report_clock_skew >> $build_dir/reports/8_cts_timing.txt
