# Top-level abstract for the hand-off
source $::env(FLOW_DIR)/common/setup.tcl

read_db $build_dir/$::env(VIEW_STAGE).odb

# The top routes on every layer up to met5, so each is closed over the whole
# die and only the pins stay open at the edges.
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
