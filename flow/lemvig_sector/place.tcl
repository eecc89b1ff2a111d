# Sector partition placement and repair
source $::env(FLOW_DIR)/common/setup.tcl

open_stage 5_scan_stitch

# Port buffers
buffer_ports -inputs -outputs

# Electrical repair
set_placement_padding -masters $TIE_CELL_NAME -left $CELL_PAD_TIE -right $CELL_PAD_TIE
set_placement_padding -masters $NPC_PADDED_MASTERS -left $CELL_PAD_NPC -right $CELL_PAD_NPC
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# Setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
detailed_placement
check_placement

estimate_parasitics -placement
save_stage 6_place
write_verilog $build_dir/6_place.v
report_stage 6_place
report_timing_summary 6_place
