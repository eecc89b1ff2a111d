# Floorplan and scan targets, held against a placed database (.odb) or DEF
# and the flow's settings for its level

set design $::env(DESIGN_NAME)
set root [file normalize [file join [file dirname [info script]] ..]]
set sram_lef_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : [file dirname $::env(CHECK_DATABASE)]}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/sky130hd"}]
source $root/flow/common/settings.tcl
source $root/flow/$design/settings.tcl
source $root/flow/common/geometry.tcl
source $root/flow/common/scan.tcl

# Targets of the specification
set target_utilization 52.0
set utilization_tolerance 1.0
set target_channel 30.0
set target_chain_length 1000
set target_chain_spread 0.10
set target_aspect 5.0
set target_layers [dict create lemvig_sector {met1 met4} lemvig_tf {met1 met5}]
set target_orientations [dict create \
  sky130_sram_2kbyte_1rw1r_32x512_8 R0 \
  sky130_sram_1kbyte_1rw1r_8x1024_8 MX \
  lemvig_sector R0]
set target_sides [dict create \
  lemvig_sector {north {cluster_*} east {road_* pt_* clk rst_n config_* status_idle scan_*}
    south {candidate_*}} \
  lemvig_tf {north {cluster_*} south {muon_*}
    west {s_axi_* clk axi_clk_out rst_n axi_rst_n scan_clk test_mode scan_en scan_in* scan_out*}}]
set sram_edge_offset {0.8 1.5}

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Design
set database $::env(CHECK_DATABASE)
if {[file extension $database] eq ".def"} {
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  foreach lef $MACRO_LEFS {
    if {[file exists $lef]} {
      read_lef $lef
    }
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "check $design on [file tail $database]"

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}

# Outline
if {$design eq "lemvig_sector"} {
  set stack [stack_geometry]
  verdict outline [expr {abs($die_height - [dict get $stack height]) < 0.01}] \
    [format "die %.2f x %.2f um, macro stack %.2f um tall" $die_width $die_height [dict get $stack height]]
} else {
  set aspect [expr {$die_width / $die_height}]
  verdict outline [expr {abs($aspect - $target_aspect) / $target_aspect < 0.01}] \
    [format "die %.2f x %.2f um, aspect %.3f to 1" $die_width $die_height $aspect]
}

# Utilization
# Standard cells without taps and fill, over the row area. The floorplan
# records the cell area that it sized the partition for.
set cell_area 0.0
set row_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set placed_utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 100.0}]
set start [odb::dbDoubleProperty_find $block start_cell_area]
set start_utilization [expr {$start ne "NULL" && $row_area > 0 ? 100.0 * [$start getValue] / $row_area : $placed_utilization}]
if {$design eq "lemvig_sector"} {
  verdict utilization_setting [expr {$CORE_UTILIZATION == $target_utilization}] "CORE_UTILIZATION $CORE_UTILIZATION"
  verdict utilization_start [expr {abs($start_utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% at the floorplan" $start_utilization]
}
verdict utilization_placed [expr {$placed_utilization <= $UTILIZATION_CEILING}] \
  [format "%.1f%% placed, ceiling %.0f%%" $placed_utilization $UTILIZATION_CEILING]

# Routing layers
lassign [dict get $target_layers $design] low high
set high_level [[$tech findLayer $high] getRoutingLevel]
verdict layer_settings [expr {$MIN_ROUTING_LAYER eq $low && $MAX_ROUTING_LAYER eq $high}] \
  "signal layers $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER"
set block_low [$tech findRoutingLayer [$block getMinRoutingLayer]]
set block_high [$tech findRoutingLayer [$block getMaxRoutingLayer]]
verdict layer_database [expr {$block_low ne "NULL" && $block_high ne "NULL" && [$block_low getName] eq $low && [$block_high getName] eq $high}] \
  "database routes on [expr {$block_low ne "NULL" ? [$block_low getName] : "?"}] to [expr {$block_high ne "NULL" ? [$block_high getName] : "?"}]"
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $high_level} {
        lappend above [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $high_level} {
        lappend above [$net getName]
      }
    }
  }
}
set above [lsort -unique $above]
verdict layer_shapes [expr {[llength $above] == 0}] "pins and supply wires above $high: [llength $above] [lrange $above 0 4]"

# Pin sides
proc pin_side {bterm} {
  lassign [die_box] x0 y0 x1 y1
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] bx0 by0 bx1 by1
      if {$by1 >= $y1 - 0.01} { lappend sides north }
      if {$by0 <= $y0 + 0.01} { lappend sides south }
      if {$bx1 >= $x1 - 0.01} { lappend sides east }
      if {$bx0 <= $x0 + 0.01} { lappend sides west }
    }
  }
  return [lsort -unique $sides]
}

proc pin_center {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  lassign [box_um [lindex [$bpin getBoxes] 0]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc expected_side {sides name} {
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] || [string match "$pattern\\\[*" $name]} {
        return $side
      }
    }
  }
  return ""
}

set wrong {}
set unplaced {}
set unlisted {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected [expected_side [dict get $target_sides $design] $name]
  if {$expected eq ""} {
    lappend unlisted $name
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced $name
    continue
  }
  incr checked
  if {[pin_side $bterm] ne $expected} {
    lappend wrong "$name ([pin_side $bterm], not $expected)"
  }
}
verdict pin_sides [expr {[llength $wrong] == 0 && [llength $unplaced] == 0 && [llength $unlisted] == 0}] \
  "$checked pins, [llength $wrong] on a wrong edge [lrange $wrong 0 3], [llength $unplaced] unplaced [lrange $unplaced 0 3], [llength $unlisted] of no interface [lrange $unlisted 0 3]"

# Test pins at the south end of the west edge, below the bus and reset pins
if {$design eq "lemvig_tf"} {
  set test_high ""
  set bus_low ""
  foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0 || [pin_side $bterm] ne "west"} {
      continue
    }
    set y [lindex [pin_center $bterm] 1]
    if {[string match {scan_*} [$bterm getName]] || [$bterm getName] eq "test_mode"} {
      if {$test_high eq "" || $y > $test_high} { set test_high $y }
    } elseif {[$bterm getName] ne "clk"} {
      if {$bus_low eq "" || $y < $bus_low} { set bus_low $y }
    }
  }
  verdict pins_test [expr {$test_high ne "" && $bus_low ne "" && $test_high < $bus_low}] \
    "test pins up to $test_high um on the west edge, bus and reset pins from $bus_low um"
}

proc pin_range {names axis} {
  set low ""
  set high ""
  foreach name $names {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      continue
    }
    set value [lindex [pin_center $bterm] [expr {$axis eq "x" ? 0 : 1}]]
    if {$low eq "" || $value < $low} { set low $value }
    if {$high eq "" || $value > $high} { set high $value }
  }
  return [list $low $high]
}

if {$design eq "lemvig_sector"} {
  # Lane 0 faces each table's port-0 pins
  set stack [stack_geometry]
  set pt_height [dict get $stack pt_height]
  set road_bottom [expr {$pt_height + [dict get $stack gap]}]
  lassign [macro_pin_span $ROAD_TABLE_MASTER {addr0* csb0 web0 clk0} west] low high
  lassign [pin_range [concat [bus_bits road_select 0 0] [bus_bits road_address 0 8]] y] pin_low pin_high
  verdict pins_road [expr {$pin_low ne "" && $pin_low >= $road_bottom + $low - 1.0 && $pin_high <= $road_bottom + $high + 1.0}] \
    [format "lane-0 road pins at %.1f to %.1f um, road table port 0 at %.1f to %.1f um" $pin_low $pin_high [expr {$road_bottom + $low}] [expr {$road_bottom + $high}]]
  lassign [macro_pin_span $PT_TABLE_MASTER {addr0* csb0 web0 clk0} west] low high
  lassign [pin_range [concat [bus_bits pt_select 0 0] [bus_bits pt_address 0 9]] y] pin_low pin_high
  verdict pins_pt [expr {$pin_low ne "" && $pin_low >= $pt_height - $high - 1.0 && $pin_high <= $pt_height - $low + 1.0}] \
    [format "lane-0 pT pins at %.1f to %.1f um, mirrored pT table port 0 at %.1f to %.1f um" $pin_low $pin_high [expr {$pt_height - $high}] [expr {$pt_height - $low}]]
} else {
  # Sectors west to east
  set previous ""
  set ordered 1
  set spans {}
  for {set sector 0} {$sector < 4} {incr sector} {
    set span [pin_range [bus_bits cluster_data [expr {128 * $sector}] [expr {128 * $sector + 127}]] x]
    lappend spans [format "%.0f-%.0f" {*}$span]
    if {$previous ne "" && [lindex $span 0] <= $previous} {
      set ordered 0
    }
    set previous [lindex $span 1]
  }
  verdict pins_sectors $ordered "cluster pins by sector, west to east: $spans um"
}

# Macros and partitions
set faults {}
foreach inst $blocks {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name not fixed"
  }
  if {$x0 < $core_x0 - 0.001 || $y0 < $core_y0 - 0.001 || $x1 > $core_x1 + 0.001 || $y1 > $core_y1 + 0.001} {
    lappend faults "$name outside the core"
  }
  if {[dict exists $target_orientations $master] && [$inst getOrient] ne [dict get $target_orientations $master]} {
    lappend faults "$name [$inst getOrient], not [dict get $target_orientations $master]"
  }
  if {[string match sky130_sram_* $master]} {
    set offset [expr {fmod($y1, $SRAM_EDGE_GRID)}]
    if {$offset < [lindex $sram_edge_offset 0] - 0.001 || $offset > [lindex $sram_edge_offset 1] + 0.001} {
      lappend faults [format "%s top edge %.2f um above the 6.9 um grid" $name $offset]
    }
  }
  foreach other $blocks {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
verdict macros [expr {[llength $faults] == 0}] "[llength $blocks] blocks, faults: [lrange $faults 0 5]"

if {$design eq "lemvig_tf"} {
  # Each pT table flush west under its road table, one gap below it: the
  # top's gap where the column is widened, else the one that makes the
  # stack as tall as the partition
  set stack [stack_geometry]
  lassign [master_size $PARTITION_MASTER] - partition_height
  set base_gap [expr {$partition_height - [dict get $stack pt_height] - [dict get $stack road_height]}]
  set faults {}
  set pairs 0
  foreach road $blocks {
    if {[[$road getMaster] getName] ne $ROAD_TABLE_MASTER || ![regexp {(\d+)} [$road getName] -> sector]} {
      continue
    }
    foreach pt $blocks {
      if {[[$pt getMaster] getName] ne $PT_TABLE_MASTER || ![regexp {(\d+)} [$pt getName] -> pt_sector] || $pt_sector != $sector} {
        continue
      }
      incr pairs
      lassign [box_um [$road getBBox]] rx0 ry0 rx1 ry1
      lassign [box_um [$pt getBBox]] px0 py0 px1 py1
      set gap [expr {[lindex $TABLE_STEP_SIDES $sector] eq "none" ? $base_gap : [dict get $stack gap]}]
      if {abs($rx0 - $px0) > 0.001 || abs($ry0 - $py1 - $gap) > 0.001} {
        lappend faults "sector $sector"
      }
    }
  }
  verdict macro_stacks [expr {$pairs == 4 && [llength $faults] == 0}] "$pairs stacks, misplaced: $faults"
}

# Keep-outs and plain channels
# A gap between two blocks, or between a block and the core edge, that no
# row covers is a plain channel.
proc row_cover {x0 y0 x1 y1} {
  set covered 0.0
  foreach row [[ord::get_db_block] getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    set dx [expr {min($x1, $rx1) - max($x0, $rx0)}]
    set dy [expr {min($y1, $ry1) - max($y0, $ry0)}]
    if {$dx > 0 && $dy > 0} {
      set covered [expr {$covered + $dx * $dy}]
    }
  }
  return [expr {$covered / (($x1 - $x0) * ($y1 - $y0))}]
}

set faults {}
set widest 0.0
set edges [list \
  [list core_west [expr {$core_x0 - 1}] $core_y0 $core_x0 $core_y1] \
  [list core_east $core_x1 $core_y0 [expr {$core_x1 + 1}] $core_y1] \
  [list core_south $core_x0 [expr {$core_y0 - 1}] $core_x1 $core_y0] \
  [list core_north $core_x0 $core_y1 $core_x1 [expr {$core_y1 + 1}]]]
set objects $edges
foreach inst $blocks {
  lappend objects [concat [list [$inst getName]] [box_um [$inst getBBox]]]
}
foreach first $objects {
  lassign $first name x0 y0 x1 y1
  foreach second $objects {
    lassign $second other ox0 oy0 ox1 oy1
    if {$other eq $name} {
      continue
    }
    # second lies east of first, or north of it
    foreach direction {east north} {
      if {$direction eq "east"} {
        set overlap_low [expr {max($y0, $oy0)}]
        set overlap_high [expr {min($y1, $oy1)}]
        set gap [expr {$ox0 - $x1}]
        set channel [list $x1 $overlap_low $ox0 $overlap_high]
      } else {
        set overlap_low [expr {max($x0, $ox0)}]
        set overlap_high [expr {min($x1, $ox1)}]
        set gap [expr {$oy0 - $y1}]
        set channel [list $overlap_low $y1 $overlap_high $oy0]
      }
      if {$gap <= 0.001 || $overlap_high - $overlap_low <= 1.0} {
        continue
      }
      # only facing pairs with nothing between them
      set between 0
      foreach third $objects {
        lassign $third third_name tx0 ty0 tx1 ty1
        if {$third_name in [list $name $other]} {
          continue
        }
        lassign $channel cx0 cy0 cx1 cy1
        if {$tx0 < $cx1 && $cx0 < $tx1 && $ty0 < $cy1 && $cy0 < $ty1} {
          set between 1
        }
      }
      if {$between} {
        continue
      }
      set cover [row_cover {*}$channel]
      if {$cover < 0.5} {
        set widest [expr {max($widest, $gap)}]
        if {$gap > $target_channel + 0.001} {
          lappend faults [format "%s to %s %.1f um" $name $other $gap]
        }
      }
    }
  }
}
verdict channels [expr {[llength $faults] == 0}] [format "widest plain channel %.1f um, over %.0f: %s" $widest $target_channel [lrange $faults 0 3]]

set faults {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
  if {min($x1 - $x0, $y1 - $y0) > $target_channel} {
    lappend faults [format "%.0f x %.0f um at %.0f %.0f" [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
  }
}
set halo [expr {[info exists MACRO_HALO] ? $MACRO_HALO : 0.0}]
verdict keepouts [expr {[llength $faults] == 0 && $halo <= $target_channel}] \
  "halo $halo um, hard blockages wider than $target_channel um: [llength $faults] [lrange $faults 0 3]"

# Scan chains
set lengths {}
set faults {}
foreach in_port $SCAN_IN_PORTS out_port $SCAN_OUT_PORTS {
  lassign [trace_chain $in_port] length end
  lappend lengths $length
  if {$end ne $out_port} {
    lappend faults "$in_port ends at [expr {$end eq {} ? {nothing} : $end}]"
  }
}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_scan_flop $master]} {
    incr scan_flops
  } elseif {[scan_twin [$master getName]] ne "" && ![excluded_from_scan [$inst getName]]} {
    lappend plain_flops [$inst getName]
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set total [tcl::mathop::+ {*}$lengths]
verdict scan_chains [expr {[llength $faults] == 0 && $longest <= $target_chain_length && $longest > 0 &&
  ($longest - $shortest) <= $target_chain_spread * $longest && $total == $scan_flops && [llength $plain_flops] == 0}] \
  "[llength $lengths] chains of $lengths flops, $total of $scan_flops scan flops chained, [llength $plain_flops] flops without scan, faults: $faults"

if {$design eq "lemvig_tf"} {
  # Partition chains straight to the top's pins
  set faults {}
  foreach inst $blocks {
    if {[[$inst getMaster] getName] ne "lemvig_sector" || ![regexp {(\d+)$} [$inst getName] -> sector]} {
      continue
    }
    for {set chain 0} {$chain < 5} {incr chain} {
      set port "scan_in\[[expr {5 * $sector + $chain}]\]"
      set loads [scan_loads [[$block findBTerm $port] getNet]]
      set reached [lmap load [lsearch -all -inline -index 0 $loads block] {[[lindex $load 1] getInst] getName}]
      if {$reached ne [list [$inst getName]]} {
        lappend faults "$port reaches $reached"
      }
      set out_port "scan_out\[[expr {5 * $sector + $chain}]\]"
      set out_net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      set ports [expr {$out_net eq "NULL" ? {} : [lmap load [lsearch -all -inline -index 0 [scan_loads $out_net] port] {[lindex $load 1] getName}]}]
      if {$ports ne [list $out_port]} {
        lappend faults "[$inst getName] scan_out\[$chain\] reaches $ports"
      }
    }
  }
  verdict scan_partitions [expr {[llength $faults] == 0}] "partition chains on their own top pins, faults: [lrange $faults 0 3]"
}

puts "check_floorplan: $failures failed"
if {$failures > 0} {
  exit 1
}
