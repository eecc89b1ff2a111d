# Wires that must cross the top's narrow places, by net group, against the tracks there (env: WIRE_DEMAND_DATABASE .odb to read, WIRE_DEMAND_GLOBAL_ROUTE=1 to route it globally first, else its own guides)

set root [file normalize [file join [file dirname [info script]] ..]]
set database $::env(WIRE_DEMAND_DATABASE)
set build_dir [file dirname $database]
if {![info exists ::env(PARTITION_DIR)]} {
  set ::env(PARTITION_DIR) [file join [file dirname $build_dir] lemvig_sector]
}
set design lemvig_tf
source $root/flow/common/settings.tcl
source $root/flow/$design/settings.tcl

read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$tech getDbUnitsPerMicron]
puts "wire demand of [file tail $database]"

# Global route with the flow's adjustments
set adjustment [dict create]
foreach layer {met1 met2 met3 met4 met5} {
  dict set adjustment $layer $ROUTING_LAYER_ADJUSTMENT
}
foreach {layer value} $LAYER_ADJUSTMENTS {
  dict set adjustment $layer $value
}
if {[info exists ::env(WIRE_DEMAND_GLOBAL_ROUTE)] && $::env(WIRE_DEMAND_GLOBAL_ROUTE)} {
  set_thread_count 4
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
  set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
  foreach {layer value} $LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $value
  }
  global_route -allow_congestion {*}$GLOBAL_ROUTE_OPTIONS
}

# Columns, found by master and numbered by sector
proc sector_boxes {master_name} {
  set boxes [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp {(\d+)} [$inst getName] -> sector]} {
      set box [$inst getBBox]
      dict set boxes $sector [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[dict size $boxes] != $::SECTORS} {
    error "found [dict size $boxes] instances of $master_name, not $::SECTORS"
  }
  return $boxes
}
set partitions [sector_boxes $PARTITION_MASTER]
set road_tables [sector_boxes $ROAD_TABLE_MASTER]
set pt_tables [sector_boxes $PT_TABLE_MASTER]
set core [$block getCoreArea]

# Block outlines close met1 to met4 for the top
set blocked_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set block_layers {met1 met2 met3 met4}

# Power straps and rails, by layer
set strap_boxes [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      dict lappend strap_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Pin points
# A block's pin is moved half a micron out of the block across its nearest
# edge, so that it lies in the channel that its wire leaves through.
proc pin_point {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock]} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set out [expr {$::micron / 2}]
  set distances [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $out}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $out}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $out}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $out}]]]
  return [lrange [lindex [lsort -integer -index 0 $distances] 0] 1 2]
}

proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [pin_point $iterm]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# Net groups
# Patterns are tried in this order on the net's own name, its ports and
# every pin as instance/pin. Scan comes last, since a flop's output often
# feeds the next flop's scan input beside its own logic. A net that matches none is traced back through
# buffers and inverters to its driver's input, then forward to the outputs
# of buffers that it drives.
set groups {
  clock {^clk$ /clk$ /clk[01]$ /CLK$ /GATE$ ^clknet ^clock_ ^scan_clk}
  reset_test {^rst_n$ ^axi_rst_n$ ^test_mode$ /rst_n$ /test_mode$ /RESET_B$ /SET_B$ _reset_sync}
  dout0 {sram/dout0 {/road_data\[([0-9]|[12][0-9]|3[01])\]$} {/pt_data\[[0-7]\]$} captured0 chained_word bus_read_register road_capture pt_capture}
  dout1 {sram/dout1 {/road_data\[(3[2-9]|[4-6][0-9])\]$} {/pt_data\[([89]|1[0-5])\]$} captured1}
  lane1 {sram/addr1 sram/csb1 {/road_address\[(9|1[0-7])\]$} {/road_select\[1\]$} {/pt_address\[1[0-9]\]$} {/pt_select\[1\]$}}
  write {sram/din0 sram/wmask0 table_write_data table_mask}
  bist {u_mbist local_ compare_ expected_ {\.fail} compare_pending expected_pending}
  port0 {sram/addr0 sram/csb0 sram/web0 {/road_address\[[0-8]\]$} {/road_select\[0\]$} {/pt_address\[[0-9]\]$} {/pt_select\[0\]$} table_address table_select}
  config {/config_ /status_idle$ time_of_flight enable}
  candidates {/candidate_ u_candidate_stage u_duplicate_cancel u_sorter}
  cluster {cluster_ u_input_stage}
  bus {^s_axi_ u_control\.u_axi_interface}
  scan {^scan_ /scan_ /SCE$ /SCD$}
}
set group_names [concat [dict keys $groups] other]
set group_titles [dict create clock clock reset_test reset dout0 dout0 dout1 dout1 lane1 lane1 write din0 \
  bist bist port0 port0 config config candidates cand cluster clust bus bus scan scan other other]

proc match_group {net} {
  set names [list [$net getName]]
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach {group patterns} $::groups {
    if {$group eq "scan" && ![scan_only $net]} {
      continue
    }
    foreach pattern $patterns {
      foreach name $names {
        if {[regexp -- $pattern $name]} {
          return $group
        }
      }
    }
  }
  return ""
}

# A net is a scan wire only if it loads nothing but scan inputs. A flop's
# output that also feeds the next flop's scan input is counted with its
# function.
proc scan_only {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_buffer $inst]} {
      continue
    }
    if {[$inst findITerm CLK] ne "NULL" && $pin in {SCD SCE}} {
      continue
    }
    if {[[$inst getMaster] isBlock] && [string match scan_* $pin]} {
      continue
    }
    return 0
  }
  return 1
}

proc is_buffer {inst} {
  return [regexp {__(buf|bufbuf|clkbuf|inv|clkinv|bufinv|clkinvlp|dlygate|dlymetal|clkdlybuf)[a-z0-9_]*_[0-9]+$} [[$inst getMaster] getName]]
}

proc net_group {net {depth 0}} {
  set name [$net getName]
  if {[dict exists $::net_groups $name]} {
    return [dict get $::net_groups $name]
  }
  # a loop of buffers ends here
  dict set ::net_groups $name other
  if {[$net getSigType] eq "CLOCK"} {
    set group clock
  } else {
    set group [match_group $net]
  }
  if {$group eq "" && $depth < 30} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set group [net_group [$input getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  if {$group in {"" other} && $depth < 30} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set found [net_group [$output getNet] [expr {$depth + 1}]]
            if {$found ne "other"} {
              set group $found
              break
            }
          }
        }
      }
      if {$group ni {"" other}} {
        break
      }
    }
  }
  if {$group in {"" other} && $depth < 2} {
    set group [logic_group $net $depth]
  }
  if {$group eq ""} {
    set group other
  }
  dict set ::net_groups $name $group
  return $group
}

# A net still without a group takes the group of a gate output that it
# feeds, two gates deep at most (a collar's multiplexer takes that of the
# table pin behind it).
proc logic_group {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [net_group [$output getNet] [expr {$depth + 1}]]
        if {$found ne "other"} {
          return $found
        }
      }
    }
  }
  return ""
}

set net_groups [dict create]
set signal_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set points [net_points $net]
  if {[llength $points] < 2} {
    continue
  }
  lappend signal_nets [list $net $points]
}

# Places
# Each place is a cut: vertical (at x, over y from..to) or horizontal
# (at y, over x from..to), with the rule that decides which nets must cross
# it. Coordinates are in database units.
proc inside {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

# Pins on both sides of a vertical line; the nearest pin on each side picks
# the band: both in the north strip, both in the south strip, or else the
# band between the strips. The strips end at the edges (low, high) of the
# block at the cut: a partition, or a stack, which may reach beyond its
# partition.
proc cross_vertical {points x band low high} {
  set west ""
  set east ""
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x)}]
    if {[lindex $point 0] < $x} {
      if {$west eq "" || $distance < [lindex $west 0]} { set west [list $distance {*}$point] }
    } else {
      if {$east eq "" || $distance < [lindex $east 0]} { set east [list $distance {*}$point] }
    }
  }
  if {$west eq "" || $east eq ""} {
    return 0
  }
  set west_y [lindex $west 2]
  set east_y [lindex $east 2]
  if {$west_y > $high && $east_y > $high} {
    set found north
  } elseif {$west_y < $low && $east_y < $low} {
    set found south
  } else {
    set found middle
  }
  return [expr {$band eq "all" || $band eq $found}]
}

# Pins in the pocket behind a mouth and pins west of it
proc cross_mouth {points x pockets} {
  set in 0
  set west 0
  foreach point $points {
    set pocket 0
    foreach box $pockets {
      if {[inside $point $box]} { set pocket 1 }
    }
    if {$pocket} { set in 1 } elseif {[lindex $point 0] < $x} { set west 1 }
  }
  return [expr {$in && $west}]
}

# Pins on both sides of a horizontal line, with one side's pins in the zone
# that the cut closes
proc cross_horizontal {points y zone side} {
  set above 0
  set below 0
  set zone_above 0
  set zone_below 0
  foreach point $points {
    set in [inside $point $zone]
    if {[lindex $point 1] > $y} {
      set above 1
      if {$in} { set zone_above 1 }
    } else {
      set below 1
      if {$in} { set zone_below 1 }
    }
  }
  if {!$above || !$below} {
    return 0
  }
  switch $side {
    above { return $zone_above }
    below { return $zone_below }
    either { return [expr {$zone_above || $zone_below}] }
  }
}

set places {}
# Tracks are counted a micron to the side given (probe), inside the block
# or gap that the cut looks into.
proc add_place {name direction at from to rule {probe 0}} {
  lappend ::places [list $name $direction $at $from $to $rule [expr {$probe * $::micron}]]
}
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
for {set sector 0} {$sector < $SECTORS} {incr sector} {
  lassign [dict get $partitions $sector] px0 py0 px1 py1
  lassign [dict get $road_tables $sector] rx0 ry0 rx1 ry1
  lassign [dict get $pt_tables $sector] tx0 ty0 tx1 ty1

  # column boundary: stack side (east edge of the previous road table) and partition side
  if {$sector > 0} {
    lassign [dict get $road_tables [expr {$sector - 1}]] - - x sy1
    lassign [dict get $pt_tables [expr {$sector - 1}]] - sy0
    add_place "R[expr {$sector - 1}]e.N" v $x $sy1 $core_y1 [list cross_vertical $x north $sy0 $sy1] -1
    add_place "R[expr {$sector - 1}]e.M" v $x $sy0 $sy1 [list cross_vertical $x middle $sy0 $sy1] -1
    add_place "R[expr {$sector - 1}]e.S" v $x $core_y0 $sy0 [list cross_vertical $x south $sy0 $sy1] -1
  }
  add_place "P${sector}w.N" v $px0 $py1 $core_y1 [list cross_vertical $px0 north $py0 $py1] 1
  add_place "P${sector}w.M" v $px0 $py0 $py1 [list cross_vertical $px0 middle $py0 $py1] 1
  add_place "P${sector}w.S" v $px0 $core_y0 $py0 [list cross_vertical $px0 south $py0 $py1] 1

  # north strip over the road table's west end, where its port-1 data and
  # the wires that pass the column share the strip
  set x [expr {$rx0 + 80 * $::micron}]
  add_place "R${sector}w.N" v $x $ry1 $core_y1 [list cross_vertical $x north $ty0 $ry1]

  # table gap west mouth, with the gap and the area east of the pT table behind it
  set pockets [list [list $rx0 $ty1 $rx1 $ry0] [list $tx1 $ty0 $rx1 $ty1]]
  add_place "G${sector}m" v $rx0 $ty1 $ry0 [list cross_mouth $rx0 $pockets] 1

  # partition gap at the table gap's height and at the stack's ends
  set zone [list $px1 $ty0 $rx1 $ry1]
  add_place "Pg${sector}.top" h $ry1 $px1 $rx0 [list cross_horizontal $ry1 $zone below]
  add_place "Pg${sector}.mid" h $ry0 $px1 $rx0 [list cross_horizontal $ry0 $zone either]
  add_place "Pg${sector}.bot" h $ty0 $px1 $rx0 [list cross_horizontal $ty0 $zone above]
}

# north-west corner: the west block's top against the north strip, and the
# north strip over the middle of sector 0
lassign [dict get $partitions 0] px0 py0 px1 py1
set x [expr {($px0 + $px1) / 2}]
add_place "NW.strip" v $x $py1 $core_y1 [list cross_vertical $x north $py0 $py1]
add_place "NW.block" h $py1 $core_x0 $px0 [list cross_horizontal $py1 [list $core_x0 $core_y0 $px0 $core_y1] either]

# Demand by group
set demand [dict create]
foreach entry $signal_nets {
  lassign $entry net points
  foreach place $places {
    lassign $place name direction at from to rule
    if {[{*}[linsert $rule 1 $points]]} {
      dict incr demand "$name [net_group $net]"
      dict incr demand "$name total"
    }
  }
}

# Tracks
# A track counts where no block closes its layer and no strap or rail comes
# within the layer's spacing of a wire on it. It is then scaled by the
# route's adjustment, as the global route does.
proc cut_layers {direction} {
  set layers {}
  foreach layer [$::tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getName] eq "li1"} {
      continue
    }
    set preferred [$layer getDirection]
    if {($direction eq "v" && $preferred eq "HORIZONTAL") || ($direction eq "h" && $preferred eq "VERTICAL")} {
      lappend layers $layer
    }
  }
  return $layers
}

proc cut_spans {layer direction at} {
  set name [$layer getName]
  set straps {}
  if {[dict exists $::strap_boxes $name]} {
    foreach box [dict get $::strap_boxes $name] {
      lassign $box x0 y0 x1 y1
      if {$direction eq "v" && $at >= $x0 && $at <= $x1} { lappend straps [list $y0 $y1] }
      if {$direction eq "h" && $at >= $y0 && $at <= $y1} { lappend straps [list $x0 $x1] }
    }
  }
  set blocks {}
  if {$name in $::block_layers} {
    foreach box $::blocked_boxes {
      lassign $box x0 y0 x1 y1
      if {$direction eq "v" && $at > $x0 && $at < $x1} { lappend blocks [list $y0 $y1] }
      if {$direction eq "h" && $at > $y0 && $at < $y1} { lappend blocks [list $x0 $x1] }
    }
  }
  return [list $straps $blocks]
}

proc free_tracks {layer direction spans from to} {
  lassign $spans straps blocks
  set grid [$::block findTrackGrid $layer]
  set tracks [expr {$direction eq "v" ? [$grid getGridY] : [$grid getGridX]}]
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set free 0
  foreach track $tracks {
    if {$track < $from || $track > $to} {
      continue
    }
    set ok 1
    foreach span $blocks {
      if {$track > [lindex $span 0] && $track < [lindex $span 1]} { set ok 0 ; break }
    }
    foreach span $straps {
      if {$track + $half > [lindex $span 0] && $track - $half < [lindex $span 1]} { set ok 0 ; break }
    }
    incr free $ok
  }
  return $free
}

# Global route usage per gcell edge
# The cut moves to the nearest gcell edge, on the side that its tracks are
# counted on. A guide on a layer of the cut's
# direction that spans that edge is one wire over it.
set gcell_grid [$block getGCellGrid]
set guides_by_layer [dict create]
set have_guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict lappend guides_by_layer [[$guide getLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set have_guides 1
  }
}

proc nearest {values value} {
  set best [lindex $values 0]
  foreach candidate $values {
    if {abs($candidate - $value) < abs($best - $value)} { set best $candidate }
  }
  return $best
}

proc edge_report {direction at from to probe} {
  set across [expr {$direction eq "v" ? [$::gcell_grid getGridX] : [$::gcell_grid getGridY]}]
  set along [expr {$direction eq "v" ? [$::gcell_grid getGridY] : [$::gcell_grid getGridX]}]
  set edge [nearest $across [expr {$at + 3 * $probe}]]
  set layers {}
  foreach layer [cut_layers $direction] {
    set name [$layer getName]
    set spanning {}
    if {[dict exists $::guides_by_layer $name]} {
      foreach box [dict get $::guides_by_layer $name] {
        lassign $box x0 y0 x1 y1
        if {$direction eq "v" && $x0 < $edge && $x1 > $edge} { lappend spanning [list $y0 $y1] }
        if {$direction eq "h" && $y0 < $edge && $y1 > $edge} { lappend spanning [list $x0 $x1] }
      }
    }
    lappend layers [list $layer [cut_spans $layer $direction $edge] $spanning]
  }
  set worst 0.0
  set full 0
  set usage 0
  set capacity 0.0
  for {set i 0} {$i < [llength $along] - 1} {incr i} {
    set low [lindex $along $i]
    set high [lindex $along [expr {$i + 1}]]
    set middle [expr {($low + $high) / 2}]
    if {$middle < $from || $middle > $to} {
      continue
    }
    set edge_usage 0
    set edge_capacity 0.0
    foreach entry $layers {
      lassign $entry layer spans spanning
      set free [free_tracks $layer $direction $spans $low [expr {$high - 1}]]
      set edge_capacity [expr {$edge_capacity + $free * (1.0 - [dict get $::adjustment [$layer getName]])}]
      foreach span $spanning {
        if {[lindex $span 0] < $middle && [lindex $span 1] > $middle} { incr edge_usage }
      }
    }
    set usage [expr {$usage + $edge_usage}]
    set capacity [expr {$capacity + $edge_capacity}]
    if {$edge_capacity > 0} {
      set ratio [expr {double($edge_usage) / $edge_capacity}]
    } else {
      set ratio [expr {$edge_usage > 0 ? 9.99 : 0.0}]
    }
    set worst [expr {max($worst, $ratio)}]
    if {$ratio > 0.9} {
      incr full
    }
  }
  return [list $usage $capacity $worst $full]
}

# Table
proc um {value} {
  return [format %.2f [expr {double($value) / $::micron}]]
}

puts ""
puts "places (um)"
foreach place $places {
  lassign $place name direction at from to rule probe
  set axis [expr {$direction eq "v" ? "x" : "y"}]
  set span [expr {$direction eq "v" ? "y" : "x"}]
  puts [format "  %-9s %s = %8s, %s %8s .. %8s" $name $axis [um $at] $span [um $from] [um $to]]
}

puts ""
puts "nets that must cross, by group (as placed, repair buffers counted as their own nets)"
set header [format "%-9s" place]
foreach group $group_names {
  append header [format " %6s" [dict get $group_titles $group]]
}
append header [format " %6s" total]
puts $header
foreach place $places {
  set name [lindex $place 0]
  set line [format "%-9s" $name]
  foreach group [concat $group_names total] {
    set count 0
    if {[dict exists $demand "$name $group"]} {
      set count [dict get $demand "$name $group"]
    }
    append line [format " %6d" $count]
  }
  puts $line
}

puts ""
puts "tracks across each place, free of blocks and straps, and after the route's adjustment"
puts "(groute: global route wires over the nearest gcell edges, their adjusted capacity, the worst edge and the edges over 90%)"
puts [format "%-9s %-34s %8s %7s %6s %7s %8s %6s %5s" place "free tracks by layer" adjusted demand ratio groute capacity worst >90%]
foreach place $places {
  lassign $place name direction at from to rule probe
  set at [expr {$at + $probe}]
  set layers ""
  set adjusted 0.0
  foreach layer [cut_layers $direction] {
    set free [free_tracks $layer $direction [cut_spans $layer $direction $at] $from $to]
    append layers [format "%s %d " [$layer getName] $free]
    set adjusted [expr {$adjusted + $free * (1.0 - [dict get $adjustment [$layer getName]])}]
  }
  set count 0
  if {[dict exists $demand "$name total"]} {
    set count [dict get $demand "$name total"]
  }
  set ratio [expr {$adjusted > 0 ? $count / $adjusted : 0.0}]
  if {$have_guides} {
    lassign [edge_report $direction $at $from $to $probe] usage capacity worst full
    puts [format "%-9s %-34s %8.0f %7d %6.2f %7d %8.0f %6.2f %5d" $name $layers $adjusted $count $ratio $usage $capacity $worst $full]
  } else {
    puts [format "%-9s %-34s %8.0f %7d %6.2f %7s %8s %6s %5s" $name $layers $adjusted $count $ratio - - - -]
  }
}
if {!$have_guides} {
  puts "no route guides in [file tail $database]: global route usage not read"
}
