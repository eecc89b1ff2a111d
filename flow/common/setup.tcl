# Libraries, views and stage files shared by both levels

set_thread_count 4

set design $::env(DESIGN_NAME)
set flow_dir $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lef_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef

source $flow_dir/common/settings.tcl
source $flow_dir/$design/settings.tcl
source $flow_dir/common/geometry.tcl
source $flow_dir/common/scan.tcl

file mkdir $build_dir/reports

proc read_physical_libraries {} {
  global platform_dir
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  foreach lef $::MACRO_LEFS {
    read_lef $lef
  }
}

# Slow corner only: placement and repair judge setup at ss_100C_1v60.
proc read_timing_libraries {} {
  global cell_lib_dir
  read_liberty $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
  foreach lib $::MACRO_LIBS {
    read_liberty $lib
  }
}

proc read_constraints {} {
  global platform_dir
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
  set_dont_use $::DONT_USE_CELLS
}

proc open_stage {stage} {
  global build_dir
  read_timing_libraries
  read_db $build_dir/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# Standard-cell area, without taps and fill, over the rows' area
proc cell_utilization {} {
  set cell_area 0.0
  set cells 0
  set taps 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set row_area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  return [list $cells $taps $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
}

proc report_stage {stage} {
  global build_dir
  set report [open $build_dir/reports/$stage.txt w]
  lassign [cell_utilization] cells taps cell_area row_area percent
  puts $report "stage $stage"
  puts $report [format "cells %d (and %d taps), cell area %.0f um2, row area %.0f um2, utilization %.1f%%" \
    $cells $taps $cell_area $row_area $percent]
  if {[llength [all_clocks]] > 0} {
    puts $report [format "setup wns %.3f ns, tns %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
  }
  close $report
  puts "[string trim [exec cat $build_dir/reports/$stage.txt]]"
}

proc report_timing_summary {stage} {
  global build_dir
  set file $build_dir/reports/${stage}_timing.txt
  report_tns > $file
  report_wns >> $file
  report_checks -path_delay max -sort_by_slack -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
