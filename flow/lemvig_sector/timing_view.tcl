# Sector partition timing view at one corner
# Each corner is written in a session of its own, since with several corners
# loaded every view takes the slow clock-to-output.
source $::env(FLOW_DIR)/common/setup.tcl

set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
read_db $build_dir/$stage.odb

# Behind the clock tree the view carries the tree's latency, and on the
# finished layout the wires extracted with the corner's interconnect.
set clocked [expr {[lindex [split $stage _] 0] >= 8}]
set ::clock_tree_built $clocked
read_constraints
if {$clocked} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "10_finish"} {
  read_spef $build_dir/final/${design}_[dict get $CORNER_RC $corner].spef
} else {
  estimate_parasitics -placement
}

file mkdir $build_dir/views
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/views/${design}_$corner.lib
