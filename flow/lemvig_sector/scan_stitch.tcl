# Sector partition scan stitching by location
source $::env(FLOW_DIR)/common/setup.tcl

open_stage 4_place_global

# Chains in bands from north to south, each out and back from the west edge
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    lappend flops $inst
  }
}
set chains [llength $SCAN_IN_PORTS]
if {[llength $flops] > $chains * $SCAN_MAX_LENGTH} {
  error "scan: [llength $flops] flops do not fit in $chains chains of $SCAN_MAX_LENGTH"
}
set column_width [ord::microns_to_dbu $SCAN_COLUMN_WIDTH]
set bands [split_bands $flops y [balanced_lengths [llength $flops] $chains]]
foreach band $bands in_port $SCAN_IN_PORTS out_port $SCAN_OUT_PORTS {
  stitch_scan_chain [order_band $band $column_width] $in_port $out_port
}
puts "scan: chain lengths [trace_scan_chains $SCAN_IN_PORTS]"
puts "scan: [join_gate_test_enables $SCAN_ENABLE_PORT] clock gates on the scan enable"

save_stage 5_scan_stitch
write_verilog $build_dir/5_scan_stitch.v
report_stage 5_scan_stitch
