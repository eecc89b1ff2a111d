# Top-level last electrical round on the routed layout
# The ECO's antenna rounds add repeaters and diodes after its repair, and
# the router lays their nets again: in run 13 four pins came out over the
# slew limit at ss, by up to 0.13 ns. Repair runs once more on the
# extracted wires of the ECO's layout, clock nets included, and only the
# nets that it changes are routed again.
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/lemvig_tf/parasitics.tcl
source $::env(FLOW_DIR)/lemvig_tf/clock_tree.tcl
source $::env(FLOW_DIR)/lemvig_tf/reroute.tcl

# A second round (stage 10_reslew) runs this script on the first round's
# layout, since the antenna cure at the end of a round can lay a net long
# again (run 15: a gate with an open output some 600 um down a repaired net,
# 1.12 ns of slew).
if {![info exists slew_from]} {
  set slew_from 10_eco
  set slew_to 10_slew
}
open_clocked_stage $slew_from
set_placement_padding -masters $TIE_CELL_NAME -left $CELL_PAD_TIE -right $CELL_PAD_TIE
set_placement_padding -masters $NPC_PADDED_MASTERS -left $CELL_PAD_NPC -right $CELL_PAD_NPC
read_extracted_wires $build_dir/spef_$slew_from
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/${slew_to}_routed_limits.txt

# Repair
set before [net_signatures]
set placed [lock_placed]
global_route -start_incremental
set clock_touched [repair_clock_limits 1 0]
# With no limit broken the round repairs nothing: repair also buffers nets
# into reset pins against their neighbours' switching, and rerouted, five
# such nets made the clock-gated top miss recovery by 0.37 ns (run 24).
if {[file size $build_dir/reports/${slew_to}_routed_limits.txt] > 0} {
  repair_design -slew_margin $SLEW_ROUND_MARGIN -cap_margin $SLEW_ROUND_MARGIN
} else {
  puts "slew: no slew, capacitance or fanout limit broken"
}
puts "slew: [unlock_resized $placed] cells resized"
detailed_placement
unlock_all $placed
check_placement
puts "slew: [destroy_touched_wires $before] nets rerouted"
destroy_wires $clock_touched
global_route -end_incremental -congestion_report_file $build_dir/reports/${slew_to}_congestion.rpt

# Detailed route of the changed nets, then antennas with diodes alone
detailed_route -output_drc $build_dir/reports/${slew_to}_drc.rpt -verbose 1
set violations [check_antennas -report_file $build_dir/reports/${slew_to}_antenna.rpt]
# The clock nets and the chain wires, held as built, are freed for the
# diodes alone.
set_clock_nets_free 1
set_chain_nets_free 1
for {set round 1} {$round <= $ECO_ANTENNA_ROUNDS && $violations > 0} {incr round} {
  repair_antennas $DIODE_CELL_NAME -ratio_margin $ANTENNA_RATIO_MARGIN -diode_only
  detailed_route -output_drc $build_dir/reports/${slew_to}_drc.rpt -verbose 1
  set violations [check_antennas -report_file $build_dir/reports/${slew_to}_antenna.rpt]
}
set_clock_nets_free 0
set_chain_nets_free 0
# A long met5 wire over a partition into one small gate stays over its
# side-area ratio however many diodes fit beside the gate (run 15: 370 um
# over sector 0 into a hold buffer's 0.126 um2 of gate, 2.4 times the
# ratio). A buffer with a larger input takes the wire in its place.
if {$violations > 0} {
  set loads {}
  set file [open $build_dir/reports/${slew_to}_antenna.rpt]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      lappend loads $pin
    }
  }
  close $file
  set loads [lsort -unique $loads]
  set before [net_signatures]
  set placed [lock_placed]
  global_route -start_incremental
  foreach pin $loads {
    insert_buffer -buffer_cell $ANTENNA_BUFFER_CELL -load_pins $pin -buffer_name antenna_gate -net_name antenna_net
  }
  detailed_placement
  unlock_all $placed
  puts "slew: [llength $loads] antenna buffers, [destroy_touched_wires $before] nets rerouted"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/${slew_to}_drc.rpt -verbose 1
  set violations [check_antennas -report_file $build_dir/reports/${slew_to}_antenna.rpt]
}
for {set pass 1} {$pass <= $ECO_CLEANUP_PASSES && [router_markers $build_dir/reports/${slew_to}_drc.rpt] > 0} {incr pass} {
  detailed_route -output_drc $build_dir/reports/${slew_to}_drc.rpt -verbose 1
}
puts "antenna violations after the round $violations, router markers [router_markers $build_dir/reports/${slew_to}_drc.rpt]"

save_stage $slew_to
write_extracted_wires $build_dir/spef_$slew_to
read_extracted_wires $build_dir/spef_$slew_to
# A clock net over its bound after the second round stops the flow here.
# The layout is taken away again, so that no later stage starts from it.
# After the first round the second one repairs it: a clock net split on
# routed wires gets its new wire only from this round's router, so its
# slew is first judged here.
if {[report_clock_limits $slew_to] > 0 && $slew_to ne "10_slew"} {
  file delete $build_dir/$slew_to.odb $build_dir/$slew_to.def
  error "clock nets over their slew bounds on the routed wires, see $build_dir/reports/${slew_to}_clock_nets.txt"
}
report_stage $slew_to
report_corner_slack $slew_to
report_hold_buffers $slew_to
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/${slew_to}_limits.txt
