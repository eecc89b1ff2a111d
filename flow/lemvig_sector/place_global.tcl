# Sector partition first global placement
source $::env(FLOW_DIR)/common/setup.tcl

open_stage 3_scan_swap

set_placement_padding -masters $TIE_CELL_NAME -left $CELL_PAD_TIE -right $CELL_PAD_TIE
if {$GPL_TIMING_DRIVEN} {
  global_placement -timing_driven -density $PLACE_DENSITY
} else {
  global_placement -density $PLACE_DENSITY
}

save_stage 4_place_global
report_stage 4_place_global
