# Routing session of held_route.tcl: the changed nets of an ECO stage, with
# every other routed net held as a special net. Cells are locked, so that
# only diodes of the antenna cure are placed.
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/lemvig_tf/reroute.tcl
source $::env(FLOW_DIR)/lemvig_tf/revb_settings.tcl
set dir $::env(HELD_DIR)
set antenna_options $::env(HELD_ANTENNA_OPTIONS)

read_corner_libraries
read_physical_libraries
read_def $dir/scratch.def
set ::clock_tree_built 1
set_mode func
read_constraints
set_propagated_clock [all_clocks]
read_extra_modes
set block [ord::get_db_block]

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
foreach {layer adjustment} $LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $TIE_CELL_NAME -left $CELL_PAD_TIE -right $CELL_PAD_TIE
set_placement_padding -masters $NPC_PADDED_MASTERS -left $CELL_PAD_NPC -right $CELL_PAD_NPC

set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
set cells [llength [$block getInsts]]

global_route -allow_congestion {*}$::env(GLOBAL_ROUTE_OPTIONS) -verbose -congestion_report_file $dir/congestion.rpt
detailed_route -output_drc $dir/drc.rpt -verbose 1
set violations [check_antennas -report_file $dir/antenna.rpt]
for {set round 1} {$round <= $ECO_ANTENNA_ROUNDS && $violations > 0} {incr round} {
  repair_antennas $DIODE_CELL_NAME {*}$antenna_options
  detailed_route -output_drc $dir/drc.rpt -verbose 1
  set violations [check_antennas -report_file $dir/antenna.rpt]
}
for {set pass 1} {$pass <= $ECO_CLEANUP_PASSES && [router_markers $dir/drc.rpt] > 0} {incr pass} {
  detailed_route -output_drc $dir/drc.rpt -verbose 1
}
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
puts "held route $::env(HELD_STAGE): [expr {[llength [$block getInsts]] - $cells}] cells added, antenna violations $violations, router markers [router_markers $dir/drc.rpt]"
write_def $dir/routed_scratch.def
