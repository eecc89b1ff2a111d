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

# Input diodes
# Every input, the clock too, gets a diode next to its pin, so that the
# top's long wires into the partition's pins are protected inside it. The
# abstract then carries the diode's area on each input pin for the top's
# antenna check and repair.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $DIODE_CELL_NAME]
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  set diode [odb::dbInst_create $block $diode_master input_diode_$diodes]
  [$diode findITerm DIODE] connect [$bterm getNet]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  odb::dbStringProperty_create $diode input_port [$bterm getName]
  incr diodes
}
puts "partition: $diodes input diodes"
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
