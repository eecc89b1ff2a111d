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
