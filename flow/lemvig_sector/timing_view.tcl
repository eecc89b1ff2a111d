# Sector partition timing view at one corner
# Each corner is written in a session of its own, since with several corners
# loaded every view takes the slow clock-to-output.
source $::env(FLOW_DIR)/common/setup.tcl

set corner $::env(VIEW_CORNER)
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
read_db $build_dir/6_place.odb
read_constraints
estimate_parasitics -placement

file mkdir $build_dir/views
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/views/${design}_$corner.lib
