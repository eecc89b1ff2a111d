# Revision B: fill, final checks and final layout
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/lemvig_tf/revb_settings.tcl

open_clocked_stage 12_revb_reslew
set block [ord::get_db_block]

# fill
filler_placement $FILL_CELLS
global_connect
check_placement

# checks of the routed layout
set report [open $build_dir/reports/13_revb_finish_checks.txt w]
puts $report "wiring faults [check_wiring]"
detailed_route -check_only -output_drc $build_dir/reports/13_revb_finish_drc.rpt
set markers [string trim [exec cat $build_dir/reports/13_revb_finish_drc.rpt]]
puts $report "router marker report lines [expr {$markers eq "" ? 0 : [llength [split $markers \n]]}]"
puts $report "antenna violations [check_antennas -report_file $build_dir/reports/13_revb_finish_antenna.rpt]"
close $report

# final layout, written before extraction, which drops the router's patches
save_stage 13_revb_finish
set final_dir $build_dir/final
file mkdir $final_dir
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v

# extracted timing at each corner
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
report_stage 13_revb_finish
report_corner_slack 13_revb_finish
report_hold_buffers 13_revb_finish
report_timing_summary 13_revb_finish
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/13_revb_finish_limits.txt
exec cat $build_dir/reports/13_revb_finish_checks.txt >> $build_dir/reports/13_revb_finish.txt

# paths through the patch
report_patch_paths 13_revb_finish
set report $build_dir/reports/13_revb_finish_paths.txt
set quality_pins [get_pins {u_control.u_command_engine.quality_min*/CLK u_candidate_stage.crossing_quality_min*/CLK}]
report_checks -from $quality_pins -path_delay max -group_path_count 4 -digits 3 > $report
report_checks -from [get_pins {u_candidate_stage.capture_*/CLK}] -to [get_pins {u_candidate_stage.gathered_*/D}] -path_delay max -group_path_count 4 -digits 3 >> $report
report_checks -to [get_pins {u_control.u_command_engine.response_*/D}] -path_delay max -group_path_count 4 -digits 3 >> $report
report_checks -to [get_pins {u_candidate_stage.gathered_*/D u_control.u_command_engine.response_*/D}] -path_delay min -group_path_count 4 -digits 3 >> $report
