# Core clock trunk, column taps and their balance

proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [master_of $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Repeaters at equal steps from x0 to x1 along the trunk row; the last one
# stands at x1. Returns the net that leaves it.
proc clock_run {prefix x0 x1 input_net} {
  set steps [expr {max(1, int(ceil(abs($x1 - $x0) / $::CLOCK_TRUNK_SPACING - 1e-6)))}]
  set net $input_net
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set net [clock_buffer ${prefix}_$step $::CLOCK_TRUNK_CELL $x $::clock_trunk_y $net]
  }
  return $net
}

proc instance_center_x {inst} {
  set box [$inst getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc clock_pin_of {inst} {
  foreach pin {CLK GATE_N GATE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Late rising arrival at a clock pin, in ns
proc clock_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc offset_arrival {iterm offset} {
  return [expr {[clock_arrival $iterm] + $offset}]
}

# Mean late arrival over the register clock pins behind a net, found by
# walking through the tree's buffers
proc register_pins_below {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        lappend pins $iterm
      } elseif {[is_repeater $master]} {
        lappend queue [repeater_output $inst]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach iterm $pins {
    set arrival [clock_arrival $iterm]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}

# Clock tree delay inside a partition at the given input slew, from the
# max_clock_tree_path table of its timing view (ns)
proc view_insertion {lib_file slew} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $text -> template values]} {
    error "no max_clock_tree_path in $lib_file"
  }
  set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"\)} $template]
  regexp $pattern $text -> index
  set index [split $index ,]
  set values [split $values ,]
  set last [expr {min([llength $index], [llength $values]) - 1}]
  for {set i 1} {$i < $last && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * (min($slew, $x1) - $x0) / ($x1 - $x0)}]
}

# Arrival at the registers inside a partition: its clock pin's arrival and
# the tree delay of its view
proc partition_arrival {iterm lib_file} {
  set pin [get_pins [pin_name $iterm]]
  return [expr {[get_property $pin arrival_max_rise] + [view_insertion $lib_file [get_property $pin slew_max_rise]]}]
}

# Takes a buffer out again: the driver of its input takes over its output
# net, which keeps its loads and wires.
proc remove_clock_buffer {buffer} {
  set block [ord::get_db_block]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  set driver [$input getFirstOutput]
  odb::dbInst_destroy [$block findInst [$buffer getName]]
  $driver disconnect
  $driver connect $output
  odb::dbNet_destroy $input
}

# Delays every load of a net until the measure (a command that returns an
# arrival) reaches the target, one buffer at a time, each next to the net's
# driver. A buffer that would leave the measure further from the target
# than it was is taken out again. Returns the buffers added. On a routed
# layout with extracted wires, estimate is 0: each buffer goes in on the
# driver's side of the net, which keeps its wires, so the measure stays
# true without a new estimate.
proc pad_clock_net {net measure target prefix {estimate 1}} {
  set added 0
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  if {$estimate} {
    estimate_parasitics -placement
  }
  set late [expr {$target - [{*}$measure]}]
  while {$added < $::CLOCK_PAD_MAX && $late > $::CLOCK_PAD_TOLERANCE} {
    set buffer [insert_buffer -buffer_cell $::CLOCK_PAD_CELL -net [$net getName] -location $location \
      -buffer_name ${prefix}_pad -net_name ${prefix}_pad]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    [[$buffer findITerm A] getNet] setSigType CLOCK
    if {$estimate} {
      estimate_parasitics -placement
    }
    set after [expr {$target - [{*}$measure]}]
    if {abs($after) > abs($late)} {
      remove_clock_buffer $buffer
      if {$estimate} {
        estimate_parasitics -placement
      }
      break
    }
    set late $after
    incr added
  }
  return $added
}
