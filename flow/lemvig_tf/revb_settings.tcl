# Revision B's ECO on the released routed top

# patch cells
set REVB_PATCH_TOP lemvig_tf_revb_patch
set REVB_PREFIX eco_revb_

# Registers of the patch take the names that synthesis gives them in the
# whole revision B netlist, so that equivalence pairs them.
set REVB_REGISTERS {
  {quality_min[0]$_DFFE_PN0P_}          {u_control.u_command_engine.quality_min[0]$_DFFE_PN0P_}
  {quality_min[1]$_DFFE_PN0P_}          {u_control.u_command_engine.quality_min[1]$_DFFE_PN0P_}
  {quality_min[2]$_DFFE_PN0P_}          {u_control.u_command_engine.quality_min[2]$_DFFE_PN0P_}
  {crossing_quality_min[0]$_DFFE_PN0P_} {u_candidate_stage.crossing_quality_min[0]$_DFFE_PN0P_}
  {crossing_quality_min[1]$_DFFE_PN0P_} {u_candidate_stage.crossing_quality_min[1]$_DFFE_PN0P_}
  {crossing_quality_min[2]$_DFFE_PN0P_} {u_candidate_stage.crossing_quality_min[2]$_DFFE_PN0P_}
}

# Where each port of the patch meets the routed top, as {port kind instance pin}:
#   source  the net that instance/pin drives, or the copy of it behind
#           buffers whose driver lies nearest the patch cells it feeds
#   cut     the net now on instance/pin goes into the patch (port ..._in),
#           and the pin takes the patch's output (port ..._out)
#   nearest the net on that pin of the placed register, matching the
#           instance pattern, nearest the patch register (clock and reset)
set command_engine u_control.u_command_engine
set candidate_stage u_candidate_stage
set REVB_BINDINGS {}
lappend REVB_BINDINGS command_clock nearest "$command_engine.*\$_DFFE_PN0P_" CLK
lappend REVB_BINDINGS command_reset_n nearest "$command_engine.*\$_DFFE_PN0P_" RESET_B
for {set bit 0} {$bit < 16} {incr bit} {
  lappend REVB_BINDINGS "command_address\[$bit\]" source "$command_engine.command_address\[$bit\]\$_DFFE_PP_" Q
}
lappend REVB_BINDINGS command_valid source "$command_engine.command_valid\$_SDFF_PP0_" Q
lappend REVB_BINDINGS command_write source "$command_engine.command_write\$_DFFE_PP_" Q
for {set bit 0} {$bit < 3} {incr bit} {
  lappend REVB_BINDINGS "command_data\[$bit\]" source "$command_engine.command_data\[$bit\]\$_DFFE_PP_" Q
}
lappend REVB_BINDINGS table_phase_last source "$command_engine.table_phase\[3\]\$_SDFF_PP0_" Q
lappend REVB_BINDINGS core_clear_n source {u_clock_reset.u_core_clear_sync.data_out$_DFF_P_} Q
lappend REVB_BINDINGS core_running source "$command_engine.core_running\$_DFF_PN0_" Q
for {set bit 0} {$bit < 3} {incr bit} {
  lappend REVB_BINDINGS "response_data\[$bit\]" cut "$command_engine.response_data\[$bit\]\$_SDFFE_PP0P_" D
}
lappend REVB_BINDINGS "response_code\[0\]" cut "$command_engine.response_code\[0\]\$_SDFFE_PP0P_" D
lappend REVB_BINDINGS "response_code\[1\]" cut "$command_engine.response_code\[1\]\$_SDFFE_PP1P_" D
lappend REVB_BINDINGS candidate_clock nearest "$candidate_stage.*\$_DFF_PN0_" CLK
lappend REVB_BINDINGS candidate_reset_n nearest "$candidate_stage.*\$_DFF_PN0_" RESET_B
lappend REVB_BINDINGS landed_first source "$candidate_stage.landed_first\[0\]\$_DFF_PN0_" Q
for {set candidate 0} {$candidate < 8} {incr candidate} {
  lappend REVB_BINDINGS "gathered_valid\[$candidate\]" cut "$candidate_stage.gathered_valid\[$candidate\]\$_DFF_PN0_" D
}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend REVB_BINDINGS "gathered_data\[$bit\]" cut "$candidate_stage.gathered_data\[$bit\]\$_DFF_PN0_" D
}

# Buffers whose copies of a source net the patch may take
set REVB_COPY_MASTERS {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkbuf_*}
# Keep-out around macros and partitions for the first placement of the
# patch cells (um), ahead of legalization
set REVB_MACRO_MARGIN 5.0
# Rounds of the placement of patch cells between their fixed ends, and the
# most cells on a patch wire whose loads are still pulled to it
set REVB_PLACE_ROUNDS 40
set REVB_PLACE_FANOUT 8
# Weight of the register at a cut pin against the patch's other ends, so
# that the gate on a register's data pin stands beside it
set REVB_CUT_WEIGHT 4

# Cells of the start database, held in each repair of the ECO: repair then
# buffers and sizes only what the ECO added.
proc hold_start_cells {names} {
  set block [ord::get_db_block]
  set held {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  return $held
}

proc release_start_cells {held} {
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}

proc read_start_cells {} {
  set file [open $::build_dir/start_cells.txt]
  set names [split [string trimright [read $file] \n] \n]
  close $file
  return $names
}

# Paths that the ECO touches, before and after: the candidates through the
# gating into the transport registers, the read data into the response
# registers, and the new registers' own paths once they exist
proc report_patch_paths {stage} {
  set report [open $::build_dir/reports/${stage}_patch_paths.txt w]
  set groups [list \
    capture_to_transport [get_pins -quiet {u_candidate_stage.capture_*/CLK}] [get_pins -quiet {u_candidate_stage.gathered_*/D}] \
    command_to_response [get_pins -quiet {u_control.u_command_engine.command_*/CLK}] [get_pins -quiet {u_control.u_command_engine.response_*/D}] \
    any_to_response {} [get_pins -quiet {u_control.u_command_engine.response_*/D}] \
    quality_to_threshold [get_pins -quiet {u_control.u_command_engine.quality_min*/CLK}] [get_pins -quiet {u_candidate_stage.crossing_quality_min*/D}] \
    threshold_to_transport [get_pins -quiet {u_candidate_stage.crossing_quality_min*/CLK}] [get_pins -quiet {u_candidate_stage.gathered_*/D}]]
  foreach {name from to} $groups {
    if {[llength $to] == 0 || ($name ne "any_to_response" && [llength $from] == 0)} {
      puts $report [format "%-24s no such registers" $name]
      continue
    }
    foreach scene [sta::scenes] {
      foreach side {max min} {
        if {$from eq ""} {
          set paths [find_timing_paths -to $to -path_delay $side -scenes $scene]
        } else {
          set paths [find_timing_paths -from $from -to $to -path_delay $side -scenes $scene]
        }
        if {[llength $paths] == 0} {
          puts $report [format "%-24s %-22s %s no path" $name [$scene name] $side]
          continue
        }
        set path [lindex $paths 0]
        puts $report [format "%-24s %-22s %s %8.3f ns  %s" $name [$scene name] $side \
          [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
      }
    }
  }
  close $report
}
