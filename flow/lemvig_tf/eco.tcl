# Top-level ECO on the routed layout: slew, capacitance, setup, hold and antennas
# The detailed route lays some nets far longer than the global route did
# (round the congested corner of the west block, for one), and the diodes
# of antenna repair add load. Both show only on the extracted wires, so the
# repair runs on them and the changed nets are routed again.
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/lemvig_tf/parasitics.tcl
source $::env(FLOW_DIR)/lemvig_tf/clock_tree.tcl
source $::env(FLOW_DIR)/lemvig_tf/reroute.tcl

open_clocked_stage 9_route
set_placement_padding -masters $TIE_CELL_NAME -left $CELL_PAD_TIE -right $CELL_PAD_TIE
set_placement_padding -masters $NPC_PADDED_MASTERS -left $CELL_PAD_NPC -right $CELL_PAD_NPC
set block [ord::get_db_block]

# Extracted wires of the routed layout, written by the route stage
read_extracted_wires $build_dir/spef_9_route
report_stage 10_eco_routed
report_corner_slack 10_eco_routed
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/10_eco_routed_limits.txt
puts "antenna violations before the ECO [check_antennas]"

# Repair on the routed wires
# Every placed cell is locked while the new ones are legalized, so that only
# the repair's own cells move and few routed nets are touched.
set before [net_signatures]
set placed [lock_placed]
global_route -start_incremental

# Clock nets over their slew bounds
# They are mended ahead of the balance below, which then takes in the
# delay of the new drivers and buffers.
set clock_touched [repair_clock_limits 1 0]

# Clock balance on the extracted wires
# The branches were padded on the placement's estimate, and the routed wires
# moved the columns apart (run 11: columns 0 and 1 some 0.5 ns after columns
# 2 and 3 at the slow corner). Each column's two branches are padded again
# until the column's registers and the partition's registers (clock pin and
# the tree delay of its view) arrive with the latest of all.
set_case_analysis 0 [get_ports $TEST_MODE_PORT]
set view_lib [lindex $MACRO_LIBS end]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $PARTITION_MASTER} {
    lappend partitions [list [instance_center_x $inst] $inst]
  }
}
set partitions [lmap entry [lsort -real -index 0 $partitions] {lindex $entry 1}]
set measures {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(column|partition)(\d)\d*$} [$inst getName] -> kind column]} {
    set net [[$inst findITerm X] getNet]
    if {$kind eq "column"} {
      set measure [list mean_arrival [register_pins_below $net]]
    } else {
      set measure [list partition_arrival [[lindex $partitions $column] findITerm $PARTITION_CLOCK_PIN] $view_lib]
    }
    lappend measures [list $kind $column $net $measure]
  }
}
if {[llength $measures] != 2 * [llength $partitions]} {
  error "found [llength $measures] clock branches for [llength $partitions] columns"
}
set target 0.0
foreach entry $measures {
  set target [expr {max($target, [{*}[lindex $entry 3]])}]
}
# The branch buffers and their nets are held as built since the clock tree
# stage; each is freed only while its branch is padded.
proc pad_routed_branch {net measure target prefix} {
  set driver [[$net getFirstOutput] getInst]
  unset_dont_touch [$driver getName]
  unset_dont_touch [$net getName]
  set added [pad_clock_net $net $measure $target $prefix 0]
  set_dont_touch [$driver getName]
  set_dont_touch [$net getName]
  return $added
}
foreach entry $measures {
  lassign $entry kind column net measure
  set arrival [{*}$measure]
  set added [pad_routed_branch $net $measure $target clock_${kind}${column}_eco]
  puts [format "ECO: column %d %s branch %.3f ns, %d buffers, %.3f ns, latest %.3f ns" \
    $column $kind $arrival $added [{*}$measure] $target]
}
# The divider's branch follows, so that the AXI registers stay in step
# with the core's.
set axi_pins [register_pins_below [[[$block findInst $AXI_CLOCK_MUX] findITerm X] getNet]]
set divider_net [[[$block findInst clock_divider] findITerm X] getNet]
set arrival [mean_arrival $axi_pins]
set added [pad_routed_branch $divider_net [list mean_arrival $axi_pins] $target clock_divider_eco]
puts [format "ECO: divider branch, AXI registers %.3f ns, %d buffers, %.3f ns" $arrival $added [mean_arrival $axi_pins]]

# Early leaves
# On the routed wires a few leaves still came far ahead of the rest, a pT
# table's port-1 clock pin 0.38 ns before the mean at ss, and the spread
# over both levels and the tables passed its limit (run 24). Each leaf whose
# registers' and tables' clock pins all arrive more than CLOCK_LEAF_EARLY
# before the mean of every such pin is padded up to that bound.
proc leaf_sinks {net} {
  set pins {}
  foreach iterm [clock_loads $net] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && (([$master isSequential] && ![is_clock_gate $master])
        || ([$master isBlock] && [$master getName] ne $::PARTITION_MASTER))} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc earliest_arrival {pins} {
  return [tcl::mathfunc::min {*}[lmap iterm $pins {clock_arrival $iterm}]]
}

set leaves {}
set sum 0.0
set count 0
foreach net [clock_nets] {
  set pins [leaf_sinks $net]
  if {[llength $pins] == 0} {
    continue
  }
  set arrivals [lmap iterm $pins {clock_arrival $iterm}]
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  incr count [llength $arrivals]
  set driver [[$net getFirstOutput] getInst]
  if {[is_repeater [$driver getMaster]] && ![is_designed_clock_cell $driver]} {
    lappend leaves [list $net $pins [tcl::mathfunc::max {*}$arrivals]]
  }
}
set target [expr {$sum / $count - $CLOCK_LEAF_EARLY}]
set padded 0
foreach leaf $leaves {
  lassign $leaf net pins last
  if {$last < $target} {
    set earliest [earliest_arrival $pins]
    set added [pad_routed_branch $net [list earliest_arrival $pins] $target clock_leaf${padded}_eco]
    puts [format "ECO: leaf %s from %.3f ns, %d buffers, %.3f ns, bound %.3f ns" \
      [$net getName] $earliest $added [earliest_arrival $pins] $target]
    incr padded
  }
}

foreach inst [$block getInsts] {
  if {[string match clock_*_eco_pad* [$inst getName]]} {
    set_dont_touch [$inst getName]
    set_dont_touch [[[$inst findITerm X] getNet] getName]
  }
}
settle_clock_groups 0
unset_case_analysis [get_ports $TEST_MODE_PORT]

repair_design -slew_margin $ECO_SLEW_MARGIN -cap_margin $ECO_CAP_MARGIN
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
# Hold repair pads only the ends that miss the margin. Left to keep slack in
# hand at the others too, it put 644 buffers on 11 ends of run 13 that
# missed the margin by under 0.04 ns, and the hold cells passed 8% of the
# cell area.
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -setup_margin $CTS_SETUP_SLACK_MARGIN -hold_missed_only
puts "ECO: [unlock_resized $placed] cells resized"
detailed_placement
unlock_all $placed
check_placement

puts "ECO: [destroy_touched_wires $before] nets rerouted"
destroy_wires $clock_touched
global_route -end_incremental -congestion_report_file $build_dir/reports/10_eco_congestion.rpt

# Detailed route of the changed nets, then antennas
# Antennas are repaired on the routed wires only. Repaired on the global
# route before it, they took diodes for some 500 nets that the detailed route
# left within the rule, and each round of them moved more wires.
detailed_route -output_drc $build_dir/reports/10_eco_drc.rpt -verbose 1
set violations [check_antennas -report_file $build_dir/reports/10_eco_antenna.rpt]
# The clock nets are held as built, which also keeps antenna repair off
# them (run 12: the divider's and the scan clock's branches to the west
# block). Freed, they could get a repeater of the repair's own choice, so
# they are freed only for a pass with diodes, which move no clock cell.
for {set round 1} {$round <= $ECO_ANTENNA_ROUNDS && $violations > 0} {incr round} {
  repair_antennas $DIODE_CELL_NAME -ratio_margin $ANTENNA_RATIO_MARGIN
  set_clock_nets_free 1
  set_chain_nets_free 1
  repair_antennas $DIODE_CELL_NAME -ratio_margin $ANTENNA_RATIO_MARGIN -diode_only
  set_clock_nets_free 0
  set_chain_nets_free 0
  detailed_route -output_drc $build_dir/reports/10_eco_drc.rpt -verbose 1
  set violations [check_antennas -report_file $build_dir/reports/10_eco_antenna.rpt]
}
for {set pass 1} {$pass <= $ECO_CLEANUP_PASSES && [router_markers $build_dir/reports/10_eco_drc.rpt] > 0} {incr pass} {
  detailed_route -output_drc $build_dir/reports/10_eco_drc.rpt -verbose 1
}
puts "antenna violations after the ECO $violations, router markers [router_markers $build_dir/reports/10_eco_drc.rpt]"

save_stage 10_eco
write_extracted_wires $build_dir/spef_10_eco
read_extracted_wires $build_dir/spef_10_eco
report_clock_limits 10_eco
report_stage 10_eco
report_corner_slack 10_eco
report_hold_buffers 10_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/10_eco_limits.txt
