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
# A variant of the flow, such as the clock-gated block, adds settings of its own.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source $flow_dir/$design/$::env(FLOW_VARIANT).tcl
}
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

# Macro views of one corner: a partition has a view for each, the tables
# a typical one only.
proc corner_macro_libs {corner} {
  lmap lib $::MACRO_LIBS {string map [list ss_100C_1v60 $corner] $lib}
}

# Slow and fast corners, for the stages from the clock tree on
proc read_corner_libraries {} {
  global cell_lib_dir
  define_corners {*}$::REPAIR_CORNERS
  foreach corner $::REPAIR_CORNERS {
    read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
    foreach lib [corner_macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Further modes, each timed at every repair corner in scenes of its own.
# The flow constraints stay the mode func, which set_mode must name before
# they are read, or a later mode would take their place.
proc read_extra_modes {} {
  global cell_lib_dir
  foreach {mode sdc} $::EXTRA_MODES {
    set_mode $mode
    foreach corner $::REPAIR_CORNERS {
      define_scene ${mode}_$corner -mode $mode -liberty [concat $cell_lib_dir/sky130_fd_sc_hd__$corner.lib [corner_macro_libs $corner]]
    }
    read_sdc $sdc
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# A stage behind the clock tree: the port budgets count from the tree's
# mean arrival, so the constraints are read with the tree marked as built.
proc open_clocked_stage {stage} {
  global build_dir
  read_corner_libraries
  read_db $build_dir/$stage.odb
  set ::clock_tree_built 1
  set_mode func
  read_constraints
  set_propagated_clock [all_clocks]
  read_extra_modes
}

# Worst setup and hold slack and total negative slack of each scene
proc report_corner_slack {stage} {
  global build_dir
  set report [open $build_dir/reports/$stage.txt a]
  foreach scene [sta::scenes] {
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts $report [format "%s: setup wns %.3f ns, tns %.3f ns; hold wns %.3f ns, tns %.3f ns" [$scene name] {*}$figures]
  }
  close $report
}

# Cell area of the instances whose names match the pattern
proc instance_area {pattern} {
  set area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      incr count
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return [list $count $area]
}

proc report_hold_buffers {stage} {
  global build_dir
  lassign [cell_utilization] cells taps cell_area
  lassign [instance_area hold*] count area
  set report [open $build_dir/reports/$stage.txt a]
  puts $report [format "hold buffers %d, %.0f um2, %.2f%% of cell area" $count $area [expr {100.0 * $area / $cell_area}]]
  close $report
}
