# Sector partition abstract for the top
source $::env(FLOW_DIR)/common/setup.tcl

open_stage $::env(VIEW_STAGE)

# Every layer that the partition uses is closed over its whole outline, so
# the top crosses it on met5 alone and meets its pins at the edges.
file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
