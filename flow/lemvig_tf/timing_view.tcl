# Top-level timing view at one corner
# Each corner is written in a session of its own, since with several corners
# loaded every view takes the slow clock-to-output. The partitions come in
# through their own views of the same corner, the tables through their
# typical one.
source $::env(FLOW_DIR)/common/setup.tcl

set corner $::env(VIEW_CORNER)
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib [corner_macro_libs $corner] {
  read_liberty $lib
}
read_db $build_dir/$::env(VIEW_STAGE).odb

# finished layout: the tree's latency and the corner's extracted wires
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/final/${design}_[dict get $CORNER_RC $corner].spef

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
