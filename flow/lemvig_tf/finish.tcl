# Top-level fill, final checks and final layout
source $::env(FLOW_DIR)/common/setup.tcl

open_clocked_stage 10_reslew

# Fill
filler_placement $FILL_CELLS
global_connect
check_placement

# Checks of the routed layout
set report [open $build_dir/reports/11_finish_checks.txt w]
puts $report "wiring faults [check_wiring]"
detailed_route -check_only -output_drc $build_dir/reports/11_finish_drc.rpt
set markers [string trim [exec cat $build_dir/reports/11_finish_drc.rpt]]
puts $report "router marker report lines [expr {$markers eq "" ? 0 : [llength [split $markers \n]]}]"
puts $report "antenna violations [check_antennas -report_file $build_dir/reports/11_finish_antenna.rpt]"
close $report

# Final layout
# Written before extraction, which drops the router's patches.
save_stage 11_finish
set final_dir $build_dir/final
file mkdir $final_dir
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v

# Extracted timing at each corner
foreach {corner rc} $CORNER_RC {
  extract_parasitics -ext_model_file $RC_RULES_DIR/rules.openrcx.sky130A.$rc.calibre
  write_spef $final_dir/${design}_$rc.spef
}
foreach scene [sta::scenes] {
  foreach {corner rc} $CORNER_RC {
    if {[string match *$corner [$scene name]]} {
      read_spef -corner [$scene name] $final_dir/${design}_$rc.spef
    }
  }
}
report_stage 11_finish
report_corner_slack 11_finish
report_hold_buffers 11_finish
report_timing_summary 11_finish
report_clock_skew >> $build_dir/reports/11_finish_timing.txt
exec cat $build_dir/reports/11_finish_checks.txt >> $build_dir/reports/10_finish.txt
