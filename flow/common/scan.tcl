# Scan flop swap and stitching by location, on the database

# Scan twin of a flop master (sky130_fd_sc_hd__dfrtp_1 to __sdfrtp_1,
# __edfxtp_1 to __sedfxtp_1), or "" for any other cell
proc scan_twin {master_name} {
  if {![regexp {^(sky130_fd_sc_hd__)(d|ed)(f.*)$} $master_name -> library kind rest]} {
    return ""
  }
  set twin [[ord::get_db] findMaster "${library}s${kind}${rest}"]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

proc is_scan_flop {master} {
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Standard-cell area of the netlist with every flop counted as its scan twin
proc scan_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master $twin
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc excluded_from_scan {name} {
  foreach pattern $::SCAN_EXCLUDE {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Each flop is rebuilt under its own name on the scan master, with its
# enable on the scan_en port; scan data inputs stay open until stitching.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set enable [port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    if {[excluded_from_scan $name]} {
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable
    incr swapped
  }
  return $swapped
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops in a serpentine through columns of the given width, so that
# successive flops stay close
proc serpentine {flops column_width {reverse 0}} {
  set keyed {}
  foreach flop $flops {
    lassign [instance_center $flop] x y
    set column [expr {int($x / $column_width)}]
    if {$reverse} {
      set column [expr {-$column}]
    }
    set key [expr {($column % 2 == 0) ? $y : -$y}]
    lappend keyed [list $column $key $flop]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $ordered {lindex $entry 2}]
}

# Flops of one band in the order of their chain: east through the upper
# half of the band and back west through the lower half, so that the chain
# starts and ends at the west edge, where its ports are
proc order_band {flops column_width} {
  set by_y {}
  foreach flop $flops {
    lassign [instance_center $flop] x y
    lappend by_y [list $y $flop]
  }
  set by_y [lsort -real -decreasing -index 0 $by_y]
  set half [expr {([llength $by_y] + 1) / 2}]
  set outward [lmap entry [lrange $by_y 0 [expr {$half - 1}]] {lindex $entry 1}]
  set homeward [lmap entry [lrange $by_y $half end] {lindex $entry 1}]
  return [concat [serpentine $outward $column_width 0] [serpentine $homeward $column_width 1]]
}

# Chain lengths that differ by one at most
proc balanced_lengths {total chains} {
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  }
  return $lengths
}

# Consecutive bands of the given sizes, north to south (axis y) or west to
# east (axis x)
proc split_bands {flops axis sizes} {
  set keyed {}
  foreach flop $flops {
    lassign [instance_center $flop] x y
    lappend keyed [list [expr {$axis eq "y" ? -$y : $x}] $flop]
  }
  set keyed [lsort -real -index 0 $keyed]
  set bands {}
  set start 0
  foreach size $sizes {
    lappend bands [lmap entry [lrange $keyed $start [expr {$start + $size - 1}]] {lindex $entry 1}]
    incr start $size
  }
  return $bands
}

# A chain must not end on the first stage of a synchronizer, so such a
# flop at the end trades places with the nearest one before it that is not.
proc move_from_end {chain patterns} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set avoid 0
    foreach pattern $patterns {
      if {[string match $pattern [[lindex $chain $index] getName]]} {
        set avoid 1
      }
    }
    if {!$avoid} {
      break
    }
  }
  if {$index < 0 || $index == $last} {
    return $chain
  }
  set flop [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $flop]]
}

# Net that clocks a flop, traced back through buffers, inverters and clock
# gates; a flop behind an odd number of inverters is on the inverted clock
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[is_repeater [$driver getMaster]]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {[regexp {inv} $master]} {
        set inverted [expr {!$inverted}]
      }
    } elseif {[regexp {__s?dlclkp_} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  set root [expr {$net eq "NULL" ? "" : [$net getName]}]
  return [expr {$inverted ? "$root (inverted)" : $root}]
}

# Removes cells left driving nothing, such as the tie cells and buffers that
# held the scan outputs low
proc remove_dangling {insts} {
  set block [ord::get_db_block]
  while {[llength $insts] > 0} {
    set next {}
    foreach inst $insts {
      set used 0
      set inputs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          if {[llength [$net getBTerms]] > 0 || [$net getITermCount] > 1} {
            set used 1
          }
        } else {
          lappend inputs $net
        }
      }
      if {$used} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      foreach net $inputs {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend next [$iterm getInst]
          }
        }
      }
    }
    set insts [lsort -unique $next]
  }
}

# Synthesis leaves the test enable of every clock gate tied low. It joins
# the scan enable here, with the chains, so that every gated clock runs in
# shift; tie cells left without loads go. Joined in the netlist, ahead of
# the first global placement, the partition's tree took 376 buffers and the
# partition 13.08 mW; joined here, 315 and 12.79 mW (run 21). Returns the
# gates joined.
proc join_gate_test_enables {enable_port} {
  set enable_net [port_net $enable_port]
  set ties {}
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    set test [$inst findITerm SCE]
    if {![regexp {__sdlclkp_} [[$inst getMaster] getName]] || [$test getNet] eq $enable_net} {
      continue
    }
    set net [$test getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      lappend ties [[$net getFirstOutput] getInst]
    }
    $test disconnect
    $test connect $enable_net
    incr joined
  }
  remove_dangling [lsort -unique $ties]
  return $joined
}

proc output_net {inst pin} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Wires a chain from its scan_in port through SCD and Q to its scan_out
# port, which is taken off the tie that held it low. Where the clock changes
# between two flops, a latch that is open while the launching clock is low
# holds the data for half a cycle against the skew between the trees.
proc stitch_scan_chain {flops in_port out_port {lockup_master ""}} {
  set block [ord::get_db_block]
  set previous [port_net $in_port]
  set previous_clock ""
  set previous_flop ""
  set lockups 0
  foreach flop $flops {
    set clock [[$flop findITerm CLK] getNet]
    if {$previous_clock ne "" && [clock_root $flop] ne [clock_root $previous_flop]} {
      set name "[$previous_flop getName]_lockup"
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] $name]
      lassign [instance_center $previous_flop] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect $previous_clock
      set previous [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous
      incr lockups
    }
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $flop Q]
    set previous_clock $clock
    set previous_flop $flop
  }
  set out [$block findBTerm $out_port]
  set old [$out getNet]
  set drivers {}
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    $out disconnect
    if {[$old getITermCount] == 0 || [llength $drivers] == [$old getITermCount]} {
      foreach iterm [$old getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $old
    }
  }
  $out connect $previous
  remove_dangling $drivers
  return $lockups
}

# A buffer or inverter of any kind: one signal input, one signal output,
# no clock
proc is_repeater {master} {
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Loads of a chain net: the next flop's SCD, through buffers, inverters
# (repair puts them in pairs) and lockup latches, a partition's scan input
# or an output port
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend loads [list flop $inst]
    } elseif {[is_repeater $master]} {
      set out [repeater_output $inst]
      if {$out ne "NULL"} {
        lappend loads {*}[scan_loads $out]
      }
    } elseif {[regexp {__dlxtn_} [$master getName]] && $pin eq "D"} {
      set out [[$inst findITerm Q] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[scan_loads $out]
      }
    } elseif {[$master isBlock] && [string match scan_in* $pin]} {
      lappend loads [list block $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port $bterm]
    }
  }
  return $loads
}

# Length of the chain from a scan_in port, and the port where it ends
proc trace_chain {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    return [list 0 ""]
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    if {[llength $flops] != 1} {
      foreach load [lsearch -all -inline -index 0 $loads port] {
        if {$end eq "" || [string match scan_out* [[lindex $load 1] getName]]} {
          set end [[lindex $load 1] getName]
        }
      }
      break
    }
    incr length
    set net [[[lindex $flops 0 1] findITerm Q] getNet]
  }
  return [list $length $end]
}

proc trace_scan_chains {in_ports} {
  return [lmap port $in_ports {lindex [trace_chain $port] 0}]
}

# Ordering by free region
# The procs below take entries {x y inst}, in database units.

proc placed_entries {insts} {
  return [lmap inst $insts {list {*}[instance_center $inst] $inst}]
}

# Entries through bands of the given width across an axis, walked forward
# or backward along it, the bands alternately up and down (axis x) or east
# and west (axis y)
proc serpentine_along {entries axis forward width} {
  set along [expr {$axis eq "x" ? 0 : 1}]
  set across [expr {1 - $along}]
  set keyed {}
  foreach entry $entries {
    set band [expr {int([lindex $entry $along] / $width)}]
    if {!$forward} {
      set band [expr {-$band}]
    }
    set position [lindex $entry $across]
    lappend keyed [list $band [expr {$band % 2 == 0 ? $position : -$position}] $entry]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $ordered {lindex $item 2}]
}

# Into a pocket and back: the half of the entries on the outward side
# across the axis is walked forward, the other half backward, so that the
# walk ends where it began
proc out_and_back {entries axis forward width outward_high} {
  set across [expr {$axis eq "x" ? 1 : 0}]
  set sorted [lsort -real -index $across [expr {$outward_high ? "-decreasing" : "-increasing"}] $entries]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat \
    [serpentine_along [lrange $sorted 0 [expr {$half - 1}]] $axis $forward $width] \
    [serpentine_along [lrange $sorted $half end] $axis [expr {!$forward}] $width]]
}

proc box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
}

# Entries sorted into named regions, each a list of boxes. An entry in no
# region, such as a flop that global placement left over a block, goes to
# the nearest one and is moved to that region's nearest point.
proc sort_into_regions {entries regions} {
  set sorted [dict create]
  foreach name [dict keys $regions] {
    dict set sorted $name {}
  }
  foreach entry $entries {
    lassign $entry x y inst
    set best ""
    dict for {name boxes} $regions {
      foreach box $boxes {
        set distance [box_distance $x $y $box]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $name $box]
        }
      }
    }
    lassign $best distance name box
    lassign $box x0 y0 x1 y1
    dict lappend sorted $name [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}] $inst]
  }
  return $sorted
}

proc block_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$inst getMaster] getName]]
    }
  }
  return $boxes
}

# Free regions of the top, each a list of boxes: the west block, and for
# each partition, with its two tables stacked east of it up to the next
# partition, the strips above and below, the gap between partition and
# tables, the gap between the tables with the channel beside the upper
# table, and the area east of the lower table
proc column_regions {partition_master} {
  set core [[ord::get_db_block] getCoreArea]
  set partitions {}
  set tables {}
  foreach box [block_boxes] {
    if {[lindex $box 4] eq $partition_master} {
      lappend partitions [lrange $box 0 3]
    } else {
      lappend tables [lrange $box 0 3]
    }
  }
  set partitions [lsort -integer -index 0 $partitions]
  set regions [dict create west [list [list [$core xMin] [$core yMin] [lindex $partitions 0 0] [$core yMax]]]]
  set column 0
  foreach partition $partitions {
    lassign $partition px0 py0 px1 py1
    set next [lindex $partitions [expr {$column + 1}] 0]
    set x1 [expr {$next eq "" ? [$core xMax] : $next}]
    set stack {}
    foreach box $tables {
      if {[lindex $box 0] >= $px1 && [lindex $box 2] <= $x1} {
        lappend stack $box
      }
    }
    if {[llength $stack] != 2} {
      error "scan: column $column has [llength $stack] tables, not two stacked"
    }
    lassign [lsort -integer -index 1 $stack] lower upper
    lassign $lower lx0 ly0 lx1 ly1
    lassign $upper ux0 uy0 ux1 uy1
    set stack_x0 [expr {min($lx0, $ux0)}]
    set stack_y0 [expr {min($py0, $ly0)}]
    set stack_y1 [expr {max($py1, $uy1)}]
    dict set regions north$column [list [list $px0 $stack_y1 $x1 [$core yMax]]]
    dict set regions south$column [list [list $px0 [$core yMin] $x1 $stack_y0]]
    dict set regions gap$column [list [list $px1 $stack_y0 $stack_x0 $stack_y1]]
    dict set regions tables$column [list [list $stack_x0 $ly1 $ux1 $uy0] [list $ux1 $ly1 $x1 $stack_y1]]
    dict set regions east$column [list [list $lx1 $stack_y0 $x1 $ly1]]
    incr column
  }
  return $regions
}

# Tour of one column, as {region entries} pairs. It enters the north strip
# from the west and comes down the east half of the partition gap, turns
# into the gap between the tables and back, walks the south strip west and
# back east, with a turn up the area east of the lower table, climbs the
# partition gap's west half and leaves along the north strip to the east.
# Successive flops then share a region or face each other across the
# boundary between two, and no chain wire has to cross a block.
proc column_tour {regions sorted column width} {
  lassign [lindex [dict get $regions gap$column] 0] gx0 gy0 gx1 gy1
  lassign [lindex [dict get $regions tables$column] 0] tx0 ty0 tx1 ty1
  set middle [expr {($gx0 + $gx1) / 2}]
  set mouth [expr {($ty0 + $ty1) / 2}]
  set parts [dict create]
  foreach part {north_west north_east south_west south_east gap_west gap_upper gap_lower} {
    dict set parts $part {}
  }
  foreach name {north south gap} {
    foreach entry [dict get $sorted $name$column] {
      lassign $entry x y
      if {$x < $middle} {
        dict lappend parts ${name}_west $entry
      } elseif {$name ne "gap"} {
        dict lappend parts ${name}_east $entry
      } elseif {$y >= $mouth} {
        dict lappend parts gap_upper $entry
      } else {
        dict lappend parts gap_lower $entry
      }
    }
  }
  set south_east [lsort -real -index 1 [dict get $parts south_east]]
  set half [expr {([llength $south_east] + 1) / 2}]
  return [list \
    north$column [serpentine_along [dict get $parts north_west] x 1 $width] \
    gap$column [serpentine_along [dict get $parts gap_upper] y 0 $width] \
    tables$column [out_and_back [dict get $sorted tables$column] x 1 $width 1] \
    gap$column [serpentine_along [dict get $parts gap_lower] y 0 $width] \
    south$column [out_and_back [dict get $parts south_west] x 0 $width 0] \
    south$column [serpentine_along [lrange $south_east 0 [expr {$half - 1}]] x 1 $width] \
    east$column [out_and_back [dict get $sorted east$column] y 1 $width 1] \
    south$column [serpentine_along [lrange $south_east $half end] x 0 $width] \
    gap$column [serpentine_along [dict get $parts gap_west] y 1 $width] \
    north$column [serpentine_along [dict get $parts north_east] x 1 $width]]
}

# Whether the straight line between two points passes through a box
proc line_crosses {x0 y0 x1 y1 box} {
  lassign $box bx0 by0 bx1 by1
  set low 0.0
  set high 1.0
  foreach {step room} [list [expr {$x0 - $x1}] [expr {$x0 - $bx0}] [expr {$x1 - $x0}] [expr {$bx1 - $x0}] \
      [expr {$y0 - $y1}] [expr {$y0 - $by0}] [expr {$y1 - $y0}] [expr {$by1 - $y0}]] {
    if {$step == 0} {
      if {$room <= 0} {
        return 0
      }
    } elseif {$step < 0} {
      set low [expr {max($low, double($room) / $step)}]
    } else {
      set high [expr {min($high, double($room) / $step)}]
    }
  }
  return [expr {$high - $low > 1e-9}]
}

proc port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Wire estimate of a chain of points from its input port to its output
# port: the sum of Manhattan distances, and the steps whose straight line
# crosses a block, those from and to the ports apart
proc chain_wire {points boxes} {
  set length 0
  set crossings {}
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    foreach box $boxes {
      if {[line_crosses $x0 $y0 $x1 $y1 $box]} {
        lappend crossings [expr {$index == 1 || $index == [llength $points] - 1 ? "port" : "inner"}]
        break
      }
    }
  }
  return [list $length [llength [lsearch -all $crossings inner]] [llength [lsearch -all $crossings port]]]
}

# A chain's last flop must also drive no output port, where its scan output
# would share a net with a functional one and a trace may take either.
# Such a flop, or a synchronizer's first stage, at the end trades places
# with the nearest one before it that is neither.
proc settle_chain_end {chain patterns} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set flop [lindex $chain $index]
    set avoid 0
    foreach pattern $patterns {
      if {[string match $pattern [$flop getName]]} {
        set avoid 1
      }
    }
    set net [[$flop findITerm Q] getNet]
    if {$net ne "NULL" && [llength [lsearch -all -index 0 [scan_loads $net] port]] > 0} {
      set avoid 1
    }
    if {!$avoid} {
      break
    }
  }
  if {$index < 0 || $index == $last} {
    return $chain
  }
  set flop [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $flop]]
}

# Repeaters of the partitions' chain wires at the top, by name, and the
# nets on both sides of them
proc chain_wire_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $::SCAN_TRUNK_INSTANCES {
      if {[string match $pattern [$inst getName]]} {
        foreach pin {A X} {
          lappend nets [[$inst findITerm $pin] getNet]
        }
      }
    }
  }
  return [lsort -unique $nets]
}

# The chain wires are held as built through every repair, which also keeps
# antenna repair off them, so they are freed for the passes with diodes.
proc set_chain_nets_free {free} {
  foreach net [chain_wire_nets] {
    if {$free} {
      unset_dont_touch [$net getName]
    } else {
      set_dont_touch [$net getName]
    }
  }
}
