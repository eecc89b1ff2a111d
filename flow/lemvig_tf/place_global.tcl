# Top-level first global placement
source $::env(FLOW_DIR)/common/setup.tcl

open_stage 3_scan_swap

# Regions
# The bus interface and the clock unit stay in the block west of sector 0,
# next to their pins, and below the north strip: from its corner the bus
# interface's link to the command engine filled the strip (run 12), where
# from lower down it runs straight over sector 0 on met5. The command engine
# gets a region of its own in the upper part of the gap between sector 0 and
# its tables, where the collars' read chain ends. It starts at the road table's bottom edge, so that the
# west mouth of the table gap is left to column 0's collars: reaching down
# beside it, the engine's cells took the mouth's tracks too. It ends at the
# road table's top edge: reaching into the north strip, its cells stood where
# the strip's wires turn down into the gap (run 16). Left free, it spread
# along 1.7 mm of the north strip, with its response multiplexer. Held in
# the west block, it sent its table buses, the partitions' configuration and
# the read chain across sector 0, whose crossing then ran short of tracks,
# and the block itself ran short of vertical tracks. The room left by the tables' west edges keeps column 0's
# port-0 collars outside the engine's region. The MBIST sequencer shares the
# region, since the engine starts it from the partitions' idle flags.
#
# The netlist is flat, so a region takes its modules' registers and the logic
# cones that feed them, up to the next register. A gate that also reads a
# register or block outside the region stays out, with the cone behind it:
# the collars' read chain feeds the engine through such gates, and taken in,
# it pulled all eight collars' words into the region.
proc reads_outside {inst members} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$driver isOutputSignal] && ([$master isBlock] || [$master isSequential]) && ![dict exists $members [$source getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc module_members {modules} {
  set members [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach module $modules {
      if {[string match "$module.*" [$inst getName]]} {
        dict set members [$inst getName] $inst
      }
    }
  }
  return $members
}

proc make_region {name members box} {
  set block [ord::get_db_block]
  set queue [dict values $members]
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
        if {![$driver isOutputSignal] || [$master isBlock] || [$master isSequential] || [$source getGroup] ne "NULL"
            || [dict exists $members [$source getName]] || [reads_outside $source $members]} {
          continue
        }
        dict set members [$source getName] $source
        lappend queue $source
      }
    }
  }
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  dict for {member inst} $members {
    $group addInst $inst
  }
  puts [format "%s: %d cells in %.1f x %.1f um at (%.1f, %.1f)" $name [dict size $members] [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
}

proc instance_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [instance_box $WEST_BLOCK_EDGE] sector_x0 sector_y0 sector_x1 sector_y1
make_region west_block [module_members $WEST_BLOCK_MODULES] [list $core_x0 $core_y0 [expr {$sector_x0 - $MACRO_HALO}] [expr {$sector_y1 - $WEST_BLOCK_TOP_ROOM}]]

lassign [instance_box $ENGINE_ROAD_TABLE] road_x0 road_y0 road_x1 road_y1
lassign [instance_box $ENGINE_PT_TABLE] pt_x0 pt_y0 pt_x1 pt_y1
make_region engine_block [module_members $ENGINE_MODULES] [list [expr {$sector_x1 + $MACRO_HALO}] $road_y0 \
  [expr {$road_x0 - $ENGINE_COLLAR_ROOM}] [expr {$road_y1 + $MACRO_HALO}]]

# Routing room
# The north strip's wires turn down into each partition gap, and a road
# table's port-1 data joins them from its top edge. Cells packed there took
# the tracks of both (run 16: 450 of the 613 tracks over ahead of the
# detailed route lay in the strip at the gaps and the tables' west ends), so
# the global placement keeps that corner sparse. The blockages go again
# before legalization, since the taps under them would fail its check.
set room_blockages {}
for {set sector 0} {$sector < $SECTORS} {incr sector} {
  lassign [instance_box u_sector$sector] - - gap_x0 -
  lassign [instance_box u_road_table$sector.u_sram] gap_x1 - - strip_y0
  lappend room_blockages [create_blockage -region [list [expr {$gap_x0 + $MACRO_HALO}] [expr {$strip_y0 + $MACRO_HALO}] \
    [expr {$gap_x1 + $ROOM_TABLE_REACH}] $core_y1] -max_density $ROOM_MAX_DENSITY]
}

# The candidates of columns 2 and 3 reach the sorter's pocket along the
# south strip, past the column gap east of road table 1, where the strip's
# every track was taken (run 17). Cells are kept sparse there too.
lassign [instance_box u_road_table1.u_sram] - - entry_x0 -
lassign [instance_box u_sector2] entry_x1 entry_y1 - -
lappend room_blockages [create_blockage -region [list [expr {$entry_x0 - $SORTER_ENTRY_WEST}] $core_y0 \
  [expr {$entry_x1 + $SORTER_ENTRY_EAST}] [expr {$entry_y1 - $MACRO_HALO}]] -max_density $ROOM_MAX_DENSITY]

# Column 1's candidates leave sector 1 along its south edge and meet column
# 0's at its east corner, beside the sorter's logic under pT table 1, and
# the strip there ran a track short on some 40 gcell edges (run 24). Cells
# are kept sparse there as well.
if {$CAPTURE_ROOM_WEST > 0 || $CAPTURE_ROOM_EAST > 0} {
  lassign [instance_box u_sector1] - strip_top corner_x -
  lappend room_blockages [create_blockage -region [list [expr {$corner_x - $CAPTURE_ROOM_WEST}] $core_y0 \
    [expr {$corner_x + $CAPTURE_ROOM_EAST}] [expr {$strip_top - $MACRO_HALO}]] -max_density $ROOM_MAX_DENSITY]
}

set_placement_padding -masters $TIE_CELL_NAME -left $CELL_PAD_TIE -right $CELL_PAD_TIE
set options [list -density $PLACE_DENSITY]
if {$GPL_TIMING_DRIVEN} {
  lappend options -timing_driven
}
if {$GPL_ROUTABILITY_DRIVEN} {
  lappend options -routability_driven
}
global_placement {*}$options
foreach blockage $room_blockages {
  odb::dbBlockage_destroy $blockage
}

# Core clock multiplexer
# It joins clk and scan_clk, whose pins stand at the two ends of the west
# edge, so the placer puts it halfway between them, some 450 um below the
# trunk's row, and its output, which drives the unloaded trunk from there,
# missed the clock slew bound after the tree. It goes to the top of the west
# block's region, under the clock pin, where the trunk turns east, and the
# detailed placement legalizes it there.
set clock_pin_box [[[ord::get_db_block] findBTerm clk] getBBox]
set mux_x [expr {[ord::dbu_to_microns [$clock_pin_box xMax]] + $CORE_MARGIN}]
set mux_y [expr {min([ord::dbu_to_microns [$clock_pin_box yMin]], $sector_y1 - $WEST_BLOCK_TOP_ROOM - 10.0)}]
place_inst -name $CORE_CLOCK_MUX -location [list $mux_x $mux_y] -status PLACED
puts [format "clock multiplexer at (%.1f, %.1f) um" $mux_x $mux_y]

save_stage 4_place_global
report_stage 4_place_global
