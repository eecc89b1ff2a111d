# Top-level placement and repair
source $::env(FLOW_DIR)/common/setup.tcl

open_stage 5_scan_stitch

# Port buffers
buffer_ports -inputs -outputs

# Chain port repeaters
# A partition's chain wires run from the test pins at the south end of the
# west edge to its scan pins, up to 4.4 mm east. Repair put their buffers
# into the south strip, the nearest rows to a straight wire over the
# partitions, and the wires then ran along the strip beside the candidates
# and took its tracks (run 23). Each wire instead crosses the partitions and
# tables on met5 at a level of its own, off the supply straps and below the
# table gaps, where the engine's region and the tables' own wires are.
# Repeaters at that level stand at the east edge of the west block, in
# every partition gap and beside every pT table on its way, with one more
# beside the port buffer of an input and beside the scan pin of an output,
# and the wire drops to its pin inside the gap. The repeaters and their
# nets are kept from repair, which had put inverter pairs off their levels
# (run 24). The ports have plain buffers: the wires give the hold time that
# delay cells at the ports gave when the ports stood beside the scan pins.
proc partitions_west_to_east {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::PARTITION_MASTER} {
      lappend found [list [ord::dbu_to_microns [[$inst getBBox] xMin]] $inst]
    }
  }
  return [lmap entry [lsort -real -index 0 $found] {lindex $entry 1}]
}

# A buffer ahead of the load pin at a point; returns the buffer's input pin
proc chain_repeater {load point name {group ""}} {
  set buffer [insert_buffer -buffer_cell $::SCAN_TRUNK_CELL -load_pins $load -location $point \
    -buffer_name $name -net_name $name]
  set inst [[ord::get_db_block] findInst [$buffer getName]]
  if {$group ne ""} {
    [[ord::get_db_block] findGroup $group] addInst $inst
  }
  lappend ::chain_repeaters [$inst getName]
  return "[$inst getName]/A"
}

# The timing-driven global placement leaves its own buffers and inverter
# pairs on the chain wires. Each partition pin is joined straight to its port
# buffer again, and the cells between go.
proc input_signal {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no signal input"
}

proc join_port_buffer {pin} {
  set between {}
  if {[$pin isInputSignal]} {
    set net [$pin getNet]
    while {1} {
      set inst [[$net getFirstOutput] getInst]
      set input [[input_signal $inst] getNet]
      if {[llength [$input getBTerms]] > 0} {
        break
      }
      if {![is_repeater [$inst getMaster]] || [$net getITermCount] != 2} {
        error "[[$pin getInst] getName]/[[$pin getMTerm] getName] is driven through [$inst getName], no repeater"
      }
      lappend between $inst
      set net $input
    }
    $pin disconnect
    $pin connect [repeater_output $inst]
  } else {
    set net [$pin getNet]
    while {1} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1 || ![is_repeater [[[lindex $loads 0] getInst] getMaster]]} {
        error "[[$pin getInst] getName]/[[$pin getMTerm] getName] reaches [llength $loads] loads, not one repeater"
      }
      set inst [[lindex $loads 0] getInst]
      set output [repeater_output $inst]
      if {[llength [$output getBTerms]] > 0} {
        break
      }
      lappend between $inst
      set net $output
    }
    set input [input_signal $inst]
    $input disconnect
    $input connect [$pin getNet]
  }
  foreach cell $between {
    set output [repeater_output $cell]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
  return $inst
}

set partitions [partitions_west_to_east]
set gap_x [lmap partition $partitions {expr {[ord::dbu_to_microns [[$partition getBBox] xMax]] + $SCAN_TRUNK_GAP_OFFSET}}]
set west_x [expr {[ord::dbu_to_microns [[[lindex $partitions 0] getBBox] xMin]] - $SCAN_TRUNK_GAP_OFFSET}]
# rows beside each column's pT table, east of it, up to the table's top
set step_x {}
set step_top {}
foreach partition $partitions {
  regexp {\d+} [$partition getName] sector
  set box [[[ord::get_db_block] findInst u_pt_table$sector.u_sram] getBBox]
  lappend step_x [expr {[ord::dbu_to_microns [$box xMax]] + $SCAN_TRUNK_GAP_OFFSET}]
  lappend step_top [ord::dbu_to_microns [$box yMax]]
}

# Levels lie a quarter and half the strap pitch from the met5 supply
# straps, three between each pair, from the first strap below the start
# height up. The east column's wires take the lowest, nearest the scan
# pins, and each chain's input lies below its output.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set strap_pitch $PDN_TOP_PITCH
set lowest [expr {[ord::dbu_to_microns [[[lindex $partitions 0] getBBox] yMin]] + $SCAN_TRUNK_LEVEL_START}]
set strap_y0 [expr {$core_y0 + $PDN_TOP_OFFSET}]
set strap_y0 [expr {$strap_y0 + floor(($lowest - $strap_y0) / $strap_pitch) * $strap_pitch}]
proc level_y {index} {
  return [expr {$::strap_y0 + $::strap_pitch * ($index / 3) + $::strap_pitch / 4.0 * (1 + $index % 3)}]
}

set chain_repeaters {}
set columns [llength $partitions]
for {set column 0} {$column < $columns} {incr column} {
  set partition [lindex $partitions $column]
  for {set chain 0} {$chain < $SECTOR_SCAN_CHAINS} {incr chain} {
    set name [$partition getName]_chain$chain
    set level [expr {2 * (($columns - 1 - $column) * $SECTOR_SCAN_CHAINS + $chain)}]
    set in_y [level_y $level]
    set out_y [level_y [expr {$level + 1}]]
    foreach y [list $in_y $out_y] {
      if {$y > [tcl::mathfunc::min {*}$step_top] - $SCAN_TRUNK_GAP_OFFSET} {
        error "chain level at $y um lies above the rows beside the pT tables"
      }
    }

    # in: from the partition's own gap back to the port buffer
    set pin [$partition findITerm "scan_in\[$chain\]"]
    set port_buffer [join_port_buffer $pin]
    set load "[$partition getName]/scan_in\[$chain\]"
    set load [chain_repeater $load [list [lindex $gap_x $column] $in_y] ${name}_in_$column]
    for {set gap [expr {$column - 1}]} {$gap >= 0} {incr gap -1} {
      set load [chain_repeater $load [list [lindex $step_x $gap] $in_y] ${name}_in_step$gap]
      set load [chain_repeater $load [list [lindex $gap_x $gap] $in_y] ${name}_in_$gap]
    }
    set load [chain_repeater $load [list $west_x $in_y] ${name}_in_west west_block]
    lassign [$port_buffer getLocation] buffer_x buffer_y
    chain_repeater $load [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $buffer_y]] ${name}_in_port west_block

    # out: from the west block to the partition's own gap, and one more
    # beside the pin, which drives the drop to the level
    set pin [$partition findITerm "scan_out\[$chain\]"]
    set port_buffer [join_port_buffer $pin]
    lassign [$pin getAvgXY] found pin_x pin_y
    set load [chain_repeater "[$port_buffer getName]/A" [list $west_x $out_y] ${name}_out_west west_block]
    for {set gap 0} {$gap < $column} {incr gap} {
      set load [chain_repeater $load [list [lindex $gap_x $gap] $out_y] ${name}_out_$gap]
      set load [chain_repeater $load [list [lindex $step_x $gap] $out_y] ${name}_out_step$gap]
    }
    set load [chain_repeater $load [list [lindex $gap_x $column] $out_y] ${name}_out_$column]
    chain_repeater $load [list [lindex $gap_x $column] [ord::dbu_to_microns $pin_y]] ${name}_out_pin
  }
}
foreach name $chain_repeaters {
  set_dont_touch $name
}
set_chain_nets_free 0
puts "scan: [llength $chain_repeaters] repeaters on the partitions' chain wires"

# Region membership
# A region keeps every cell of other groups out, and repair buffers join or
# leave groups by rules of their own. So before each legalization the groups
# are settled again: a gate or buffer stays in a group only while every load
# it drives is in it, and one that only links members of one group joins it.
# A register placed in a group stays there, since its scan output alone
# leads out of most groups, and so does a cell kept from repair. The buffers of the west pins join the west block. Left outside, they were
# pushed to the corners of the strips, up to 600 um from their pins, and a
# member buffer that fed registers at the east end held its wire 4 mm long.
set region_modules [dict create west_block $WEST_BLOCK_MODULES engine_block $ENGINE_MODULES]

proc region_of_name {name} {
  dict for {region modules} $::region_modules {
    foreach module $modules {
      if {[string match "$module.*" $name]} {
        return $region
      }
    }
  }
  return ""
}

proc group_name {inst} {
  set group [$inst getGroup]
  return [expr {$group eq "NULL" ? "" : [$group getName]}]
}

proc cell_links {inst} {
  set loads {}
  set sources {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {[$iterm isOutputSignal] && [$other isInputSignal]} {
        lappend loads [group_name [$other getInst]]
      }
      if {[$iterm isInputSignal] && [$other isOutputSignal]} {
        lappend sources [group_name [$other getInst]]
      }
    }
  }
  return [list $loads $sources]
}

proc settle_regions {} {
  set block [ord::get_db_block]
  set west [$block findGroup west_block]
  set die_x0 [[$block getDieArea] xMin]
  set pinned [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [[$bterm getBBox] xMin] > $die_x0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        dict set pinned [$inst getName] 1
        if {[group_name $inst] ne "west_block"} {
          if {[$inst getGroup] ne "NULL"} {
            [$inst getGroup] removeInst $inst
          }
          $west addInst $inst
        }
      }
    }
  }
  set changed 1
  for {set round 0} {$changed && $round < 20} {incr round} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [region_of_name [$inst getName]] ne ""
          || [dict exists $pinned [$inst getName]] || ([$master isSequential] && [$inst getGroup] ne "NULL")
          || [$inst isDoNotTouch]} {
        continue
      }
      lassign [cell_links $inst] loads sources
      set loads [lsort -unique $loads]
      set sources [lsort -unique $sources]
      set group [group_name $inst]
      if {$group ne "" && $loads ne [list $group] && [llength $loads] > 0} {
        [$inst getGroup] removeInst $inst
        set changed 1
      } elseif {$group eq "" && [llength $loads] == 1 && [lindex $loads 0] ne "" && $sources eq $loads
          && ![$master isSequential]} {
        [$block findGroup [lindex $loads 0]] addInst $inst
        set changed 1
      }
    }
  }
  foreach group [$block getGroups] {
    puts "[$group getName]: [llength [$group getInsts]] cells"
  }
}

settle_regions

# Electrical repair
set_placement_padding -masters $TIE_CELL_NAME -left $CELL_PAD_TIE -right $CELL_PAD_TIE
estimate_parasitics -placement
repair_design
settle_regions
detailed_placement
improve_placement

# Setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
settle_regions
detailed_placement
check_placement

estimate_parasitics -placement
save_stage 6_place
write_verilog $build_dir/6_place.v
report_stage 6_place
report_timing_summary 6_place
