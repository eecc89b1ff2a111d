# Sector partition scan flop swap
source $::env(FLOW_DIR)/common/setup.tcl

open_stage 2_power

set swapped [swap_scan_flops $SCAN_ENABLE_PORT]
puts "scan: $swapped flops swapped to scan flops"
global_connect

save_stage 3_scan_swap
report_stage 3_scan_swap
