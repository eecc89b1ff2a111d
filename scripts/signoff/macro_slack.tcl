# Worst setup slack of the paths that start or end at a table macro, in one mode

set design $::env(DESIGN_NAME)
set mode $::env(MODE)
set limit $::env(MACRO_SLACK_NS)
set root [file normalize [file join [file dirname [info script]] ../..]]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/sky130hd"}]
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lef_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
set build_dir $root/build/$design
source $root/flow/common/settings.tcl
source $root/flow/$design/settings.tcl

set database $::env(DATABASE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach path [concat $database $::env(SDC) $spef $MACRO_LEFS $MACRO_LIBS] {
  if {![file exists $path]} {
    puts "FAIL macro_slack $mode: $path is missing"
    exit 1
  }
}

# Design at the slow corner
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef $MACRO_LEFS {
  read_lef $lef
}
read_liberty $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib $MACRO_LIBS {
  read_liberty $lib
}
read_def $database

# A routed layout is timed on its tree and parasitics, a placed one with
# ideal clocks and wires estimated from the placement.
if {$spef ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $spef
  set basis "propagated clocks, [file tail $spef]"
} else {
  read_sdc $::env(SDC)
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set basis "ideal clocks, placement estimate"
}

# Paths at the macro pins
set macros [get_cells -filter "ref_name =~ sky130_sram_*" *]
if {[llength $macros] == 0} {
  puts "FAIL macro_slack $mode: no table macro in [file tail $database]"
  exit 1
}
set worst {}
foreach direction {from to} {
  set ends [find_timing_paths -$direction $macros -path_delay max -sort_by_slack -group_path_count 1]
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
      set worst [list $slack $direction [get_full_name [[$end path] pin]] $end]
    }
  }
}
if {[llength $worst] == 0} {
  puts "FAIL macro_slack $mode: no constrained path at a macro"
  exit 1
}
lassign $worst slack direction endpoint end
report_checks -$direction $macros -path_delay max -format full_clock_expanded
set passed [expr {$slack >= $limit}]
puts [format "%s macro_slack %s: worst setup slack %.3f ns at %s (path %s a macro), limit %.1f ns; %d macros, %s on %s" \
  [expr {$passed ? "PASS" : "FAIL"}] $mode $slack $endpoint $direction $limit [llength $macros] $basis [file tail $database]]
exit [expr {!$passed}]
