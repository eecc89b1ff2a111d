# Top-level first global placement
source $::env(FLOW_DIR)/common/setup.tcl

open_stage 3_scan_swap

# West block region
# The bus interface and the clock unit stay in the block west of sector 0,
# next to their pins. The netlist is flat, so the region takes the modules'
# registers and the logic cones that feed them, up to the next register.
# The command engine and the MBIST sequencer are left free, because they
# drive the table buses of all eight collars: held in the west block, or in
# the area east of pT table 1, they overflowed the routes twice as much.
set block [ord::get_db_block]
set members [dict create]
set queue {}
foreach inst [$block getInsts] {
  foreach module $WEST_BLOCK_MODULES {
    if {[string match "$module.*" [$inst getName]]} {
      dict set members [$inst getName] $inst
      lappend queue $inst
    }
  }
}
while {[llength $queue] > 0} {
  set inst [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set source [$driver getInst]
      set master [$source getMaster]
      if {![$driver isOutputSignal] || [$master isBlock] || [$master isSequential] || [dict exists $members [$source getName]]} {
        continue
      }
      dict set members [$source getName] $source
      lappend queue $source
    }
  }
}

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set west_x1 [expr {[ord::dbu_to_microns [[[$block findInst $WEST_BLOCK_EDGE] getBBox] xMin]] - $MACRO_HALO}]
set region [odb::dbRegion_create $block west_block]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $core_x0] [ord::microns_to_dbu $core_y0] \
  [ord::microns_to_dbu $west_x1] [ord::microns_to_dbu $core_y1]
set group [odb::dbGroup_create $region west_block]
dict for {name inst} $members {
  $group addInst $inst
}
puts [format "west block: %d cells in %.1f x %.1f um" [dict size $members] [expr {$west_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

set_placement_padding -masters $TIE_CELL_NAME -left $CELL_PAD_TIE -right $CELL_PAD_TIE
if {$GPL_TIMING_DRIVEN} {
  global_placement -timing_driven -density $PLACE_DENSITY
} else {
  global_placement -density $PLACE_DENSITY
}

save_stage 4_place_global
report_stage 4_place_global
