# Sector partition views for the top: abstract and slow-corner timing model
source $::env(FLOW_DIR)/common/setup.tcl

open_stage 6_place
estimate_parasitics -placement

# Every layer that the partition uses is closed over its whole outline, so
# the top crosses it on met5 alone and meets its pins at the edges.
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
write_timing_model -library_name ${design}_ss -cell_name $design $build_dir/${design}_ss.lib
