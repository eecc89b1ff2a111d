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
      } elseif {[is_repeater $master] && [repeater_output $inst] ne "NULL"} {
        # antenna repair may hang a gate with an open output on a clock net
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

# Clock nets
# Every net from a clock pin of a register, latch, table or partition back
# through repeaters, the clock multiplexers and the divider to the ports
proc clock_nets {} {
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  set nets [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $nets $net]} {
      continue
    }
    dict set nets $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set repeater [is_repeater $master]
    set mux [string match *mux2* [$master getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set mterm [$iterm getMTerm]
      if {$repeater || [$mterm getSigType] eq "CLOCK" || ($mux && [$mterm getName] ne "S")} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return [dict keys $nets]
}

# Clock gates
proc is_clock_gate {master} {
  return [regexp {__s?dlclkp_} [$master getName]]
}

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_gate [$inst getMaster]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Clock pins behind a gate: its registers', or else the tables' pins that
# its output drives
proc gated_pins {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set pins [register_pins_below $net]
  set queue [list $net]
  while {[llength $pins] == 0 && [llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [clock_loads $net] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        lappend pins $iterm
      } elseif {[is_repeater $master] && [repeater_output [$iterm getInst]] ne "NULL"} {
        lappend queue [repeater_output [$iterm getInst]]
      }
    }
  }
  if {[llength $pins] == 0} {
    error "clock gate [$gate getName] drives no register or table clock pin"
  }
  return $pins
}

# Gates whose output drives table clock pins alone
proc is_table_gate {gate} {
  return [expr {[llength [register_pins_below [[$gate findITerm GCLK] getNet]]] == 0}]
}

# Each gate stands beside what it drives: a table's gate at the table's
# clock pin, so that its output needs no tree, and a register bank's gate
# in the middle of the bank, in the bank's group if it has one, since the
# groups' regions keep other cells out.
proc place_clock_gates {} {
  set placed 0
  foreach gate [clock_gates] {
    set pins [gated_pins $gate]
    if {[is_table_gate $gate]} {
      lassign [[lindex $pins 0] getAvgXY] found x y
    } else {
      lassign [load_center $pins] x y
      set x [ord::microns_to_dbu $x]
      set y [ord::microns_to_dbu $y]
      set group [common_group $pins]
      if {$group ne "" && [$gate getGroup] eq "NULL"} {
        [[ord::get_db_block] findGroup $group] addInst $gate
      }
    }
    set master [$gate getMaster]
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    incr placed
  }
  return $placed
}

# Tree net among roots that a net's clock comes from, or NULL
proc net_root {net roots} {
  while {$net ne "NULL"} {
    if {[lsearch -exact $roots $net] >= 0} {
      return $net
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [[$driver getInst] getMaster]]} {
      return NULL
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

# Tree net of a root, driven within reach of a gate by a buffer that is not
# a designed cell (but for the root's own driver where allowed is the root),
# whose driver's arrival is the latest at or before the wanted one; or NULL
proc tree_net_for {gate wanted root roots reach {allowed NULL} {open_only 0}} {
  lassign [$gate getLocation] gate_x gate_y
  set boxes [lmap box [block_boxes] {lrange $box 0 3}]
  set best NULL
  set best_arrival ""
  foreach net [clock_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ($net eq $root && $net ne $allowed)} {
      continue
    }
    set inst [$driver getInst]
    # A cell's own output would close a loop through its clock input.
    if {$inst eq $gate} {
      continue
    }
    if {$net ne $allowed && (![is_repeater [$inst getMaster]] || [is_designed_clock_cell $inst] || [net_root $net $roots] ne $root)} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[ord::dbu_to_microns [expr {abs($gate_x - $x) + abs($gate_y - $y)}]] > $reach} {
      continue
    }
    if {$open_only && ![vertical_leg_clear $x $y $gate_x $gate_y $boxes]} {
      continue
    }
    set arrival [clock_arrival $driver]
    if {$arrival eq "" || $arrival > $wanted + $::CLOCK_PAD_TOLERANCE} {
      continue
    }
    if {$best_arrival eq "" || $arrival > $best_arrival} {
      set best $net
      set best_arrival $arrival
    }
  }
  return $best
}

# The registers behind a gate come the gate's delay, and its own tree's,
# later than those of its root. The gate's clock pin is therefore taken from
# the tree net of the same root whose driver's arrival is the latest that
# still lets them arrive by the target: directly from one within
# CLOCK_GATE_REACH of the gate, or else through a buffer of its own beside
# the driver of one within CLOCK_BRANCH_REACH, the root's included, since a
# long wire shared with other loads breaks the slew bound at the gate's
# clock pin once repair splits that net. The pin is then padded until the registers meet the target. A
# tree buffer left without loads goes. Returns how the pin was taken and the
# pads added.
# A gate's clock pin is taken only from a tree net that an L-shaped wire
# can reach with its north-south leg clear of the partitions and tables,
# over which met4 is closed and met5 runs east and west. Taken from the
# table gap for a gate in the north strip, a branch ran 997 um round road
# table 1, missed its slew bound, and its split left the gate's registers
# 0.44 ns late (run 24).
proc retap_clock_gate {gate target root roots} {
  return [retap_clock_input $gate CLK [gated_pins $gate] $target $root $roots 1]
}

proc vertical_leg_clear {x0 y0 x1 y1 boxes} {
  foreach x [list $x0 $x1] {
    set clear 1
    foreach box $boxes {
      if {[line_crosses $x $y0 $x $y1 $box]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return 1
    }
  }
  return 0
}

# The same for any cell of the tree: its clock input, and the pins whose
# mean arrival is to meet the target
proc retap_clock_input {gate input pins target root roots {open_only 0}} {
  set clock_pin [$gate findITerm $input]
  set wanted [expr {$target - ([mean_arrival $pins] - [clock_arrival $clock_pin])}]
  set old [$clock_pin getNet]
  set name [string map {. _ / _ [ _ ] _ $ _} [$gate getName]]
  set how kept
  set net [tree_net_for $gate $wanted $root $roots $::CLOCK_GATE_REACH NULL $open_only]
  if {$net ne "NULL" && $net ne $old} {
    $clock_pin disconnect
    $clock_pin connect $net
    set how moved
    # A net of the tree's upper levels can be long. Taken there, the pin
    # missed its slew bound, and the buffer that repair then put in made the
    # gate's registers 0.4 ns late (run 23), so such a net is refused.
    estimate_parasitics -placement
    if {[net_load_slew $net] > $::CLOCK_SINK_MAX_SLEW - $::CLOCK_RETAP_SLEW_MARGIN} {
      $clock_pin disconnect
      $clock_pin connect $old
      set how kept
      set net NULL
      estimate_parasitics -placement
    }
  }
  # Where no tree net within the branch reach is early enough, one within
  # twice that reach is taken.
  set net_found $net
  foreach reach [list $::CLOCK_BRANCH_REACH [expr {2 * $::CLOCK_BRANCH_REACH}]] {
    if {$net_found ne "NULL" || [mean_arrival $pins] - $target <= $::CLOCK_PAD_TOLERANCE} {
      break
    }
    set net [tree_net_for $gate [expr {$wanted - $::CLOCK_BRANCH_DELAY}] $root $roots $reach $root $open_only]
    set net_found $net
    if {$net ne "NULL"} {
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      $clock_pin disconnect
      $clock_pin connect $net
      set buffer [insert_buffer -buffer_cell $::CLOCK_PAD_CELL -load_pins [pin_name $clock_pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${name}_branch -net_name ${name}_branch]
      [[$buffer findITerm X] getNet] setSigType CLOCK
      # It stays beside the tree net's driver, in that driver's region if it
      # has one: joined to the region of its load, a branch to the west
      # block was legalized 475 um from its source, and its registers came
      # 0.39 ns late (run 24).
      set source_group [[[$net getFirstOutput] getInst] getGroup]
      if {$source_group ne "NULL"} {
        $source_group addInst [[ord::get_db_block] findInst [$buffer getName]]
      }
      set how branched
    }
  }
  while {$how ne "kept" && $old ne "NULL" && [llength [clock_loads $old]] == 0} {
    set driver [[$old getFirstOutput] getInst]
    if {![is_repeater [$driver getMaster]] || [is_designed_clock_cell $driver]} {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    unset_dont_touch [$driver getName]
    unset_dont_touch [$old getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $upstream
  }
  estimate_parasitics -placement
  set added 0
  if {$target - [mean_arrival $pins] > $::CLOCK_PAD_TOLERANCE} {
    set buffer [insert_buffer -buffer_cell $::CLOCK_PAD_CELL -load_pins [pin_name $clock_pin] \
      -buffer_name ${name}_clock -net_name ${name}_clock]
    set pad_net [[$buffer findITerm X] getNet]
    $pad_net setSigType CLOCK
    set added [expr {1 + [pad_clock_net $pad_net [list mean_arrival $pins] $target ${name}_clock]}]
  }
  return [list $how $added]
}

# Leaves of a root's tree, by the nets that drive registers directly
proc leaf_nets {root roots} {
  set leaves {}
  foreach net [clock_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $net eq $root} {
      continue
    }
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]] || [is_designed_clock_cell $inst] || [net_root $net $roots] ne $root} {
      continue
    }
    foreach iterm [clock_loads $net] {
      if {[[[$iterm getInst] getMaster] isSequential] && ![is_clock_gate [[$iterm getInst] getMaster]]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

# Leaves whose registers arrive more than CLOCK_LEAF_TOLERANCE off their
# root's mean: a late one is taken from an earlier net, as a gate is, and an
# early one padded. Returns the leaves mended.
proc mend_clock_leaves {root roots} {
  set target [mean_arrival [register_pins_below $root]]
  set mended 0
  foreach net [leaf_nets $root $roots] {
    if {[$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set pins {}
    foreach iterm [clock_loads $net] {
      if {[[[$iterm getInst] getMaster] isSequential] && ![is_clock_gate [[$iterm getInst] getMaster]]} {
        lappend pins $iterm
      }
    }
    set arrival [mean_arrival $pins]
    if {abs($arrival - $target) > $::CLOCK_LEAF_TOLERANCE} {
      lassign [retap_clock_input $driver A $pins $target $root $roots] how added
      puts [format "clock: leaf %s at %.3f ns against %.3f ns, %s, padded with %d, now %.3f ns" \
        [$net getName] $arrival $target $how $added [mean_arrival $pins]]
      incr mended
    }
  }
  return $mended
}

# Gates whose registers arrive more than twice the pad tolerance off their
# root's mean, as a buffer that repair puts ahead of them leaves them, are
# taken again. Returns the gates taken.
proc rebalance_clock_gates {roots} {
  set taken 0
  foreach gate [clock_gates] {
    set root [net_root [[$gate findITerm CLK] getNet] $roots]
    if {$root eq "NULL"} {
      error "clock gate [$gate getName] hangs on none of the trees below the taps and the AXI root"
    }
    set target [mean_arrival [register_pins_below $root]]
    set arrival [mean_arrival [gated_pins $gate]]
    if {abs($arrival - $target) > 2 * $::CLOCK_PAD_TOLERANCE} {
      lassign [retap_clock_gate $gate $target $root $roots] how added
      puts [format "clock: gate %s at %.3f ns against %.3f ns, %s, padded with %d, now %.3f ns" \
        [$gate getName] $arrival $target $how $added [mean_arrival [gated_pins $gate]]]
      incr taken
    }
  }
  return $taken
}

# Cells of the designed structure: trunk, branches, taps, roots and their pads
proc is_designed_clock_cell {inst} {
  return [expr {[string match clock_* [$inst getName]] || [string match scan_clock_* [$inst getName]]}]
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Middle of the loads' pins, in um
proc load_center {loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $loads]
  return [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] [ord::dbu_to_microns [expr {round($sum_y / $count)}]]]
}

# Group that every load belongs to, or ""
proc common_group {loads} {
  set names {}
  foreach iterm $loads {
    set group [[$iterm getInst] getGroup]
    lappend names [expr {$group eq "NULL" ? "" : [$group getName]}]
  }
  set names [lsort -unique $names]
  return [expr {[llength $names] == 1 ? [lindex $names 0] : ""}]
}

# Group membership of the clock cells
# The west block and the engine block are regions that keep every cell of
# other groups out, and the tree builder's buffers belong to no group. The
# legalizer then puts a buffer meant for registers deep in the west block
# above the region or east of sector 0, hundreds of microns from them, with
# the size that the tree builder chose for its planned place (run 14: the
# divider's buffer went 244 um, and the AXI tree's leaves drove 400 um
# each). So a clock buffer whose loads all belong to one group joins it,
# leaves first, and with move it is also put in the middle of its loads.
# The designed cells keep their places, locked cells are left as they are,
# and a gate's or leaf's branch buffer stays beside its source.
proc settle_clock_groups {move} {
  set block [ord::get_db_block]
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach net [clock_nets] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set loads [clock_loads $net]
      if {[$inst getGroup] ne "NULL" || ![is_repeater [$inst getMaster]] || [llength $loads] == 0
          || [$inst getPlacementStatus] in {LOCKED FIRM FIXED COVER} || [string match *_branch* [$inst getName]]} {
        continue
      }
      set group [common_group $loads]
      if {$group eq ""} {
        continue
      }
      [$block findGroup $group] addInst $inst
      if {$move && ![is_designed_clock_cell $inst]} {
        lassign [load_center $loads] x y
        set master [$inst getMaster]
        $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
          [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
      }
      incr joined
      set changed 1
    }
  }
  return $joined
}

# Worst slew at a net's loads over all scenes (ns)
proc net_load_slew {net} {
  set worst 0.0
  foreach iterm [clock_loads $net] {
    set pin [get_pins [pin_name $iterm]]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Routed length of a net, or the half perimeter of its pins (um)
proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [ord::dbu_to_microns [$wire getLength]]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Slew of every clock net with its bound, worst first, each as {net slew
# bound}. A net into clock pins of registers, tables or partitions is held
# to CLOCK_SINK_MAX_SLEW, any other clock net to CLOCK_NET_MAX_SLEW.
proc clock_slews {} {
  set slews {}
  foreach net [clock_nets] {
    set bound $::CLOCK_NET_MAX_SLEW
    foreach iterm [clock_loads $net] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set bound $::CLOCK_SINK_MAX_SLEW
      }
    }
    lappend slews [list $net [net_load_slew $net] $bound]
  }
  return [lsort -real -decreasing -index 1 $slews]
}

proc clock_limit_misses {} {
  set misses {}
  foreach entry [clock_slews] {
    if {[lindex $entry 1] > [lindex $entry 2]} {
      lappend misses $entry
    }
  }
  return $misses
}

# A new buffer takes over every load of a net. It stands halfway between
# the driver and the loads, and joins their group if they share one. Held
# loads are freed while it goes in, which the buffer insertion requires.
# Where the net also feeds repeaters, the buffer takes over only the clock
# pins of registers and gates and stands among them: the run to the
# repeaters then keeps the looser bound of a net without sinks. A gate that
# shared a leaf with the branches to the west block had otherwise given
# each new buffer the same long run around sector 0 (the clock-gated top).
proc split_clock_net {net} {
  set loads [clock_loads $net]
  set sinks {}
  foreach iterm $loads {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] > 0 && [llength $sinks] < [llength $loads]} {
    set loads $sinks
    lassign [load_center $loads] x y
  } else {
    lassign [load_center $loads] load_x load_y
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set x [expr {([ord::dbu_to_microns $driver_x] + $load_x) / 2.0}]
    set y [expr {([ord::dbu_to_microns $driver_y] + $load_y) / 2.0}]
  }
  set group [common_group $loads]
  set held {}
  foreach iterm $loads {
    if {[[$iterm getInst] isDoNotTouch]} {
      lappend held [[$iterm getInst] getName]
      unset_dont_touch [[$iterm getInst] getName]
    }
  }
  set buffer [insert_buffer -buffer_cell $::CLOCK_PAD_CELL -load_pins [lmap iterm $loads {pin_name $iterm}] \
    -location [list $x $y] -buffer_name clkbuf_split -net_name clknet_split]
  set block [ord::get_db_block]
  set inst [$block findInst [$buffer getName]]
  set output [[$inst findITerm X] getNet]
  $output setSigType CLOCK
  if {$group ne ""} {
    [$block findGroup $group] addInst $inst
  }
  foreach name $held {
    set_dont_touch $name
  }
  return $output
}

# Clock net repair
# Each net over its bound gets the strongest clock buffer as its driver
# where a weaker buffer drives it, and a buffer halfway to its loads where
# the strongest already does. A cell of the designed structure, or any
# driver but a buffer, is left as it is. On a placement the nets are
# measured again after each round, up to rounds; on routed wires one round
# is made and the next extraction judges it. Returns the nets whose pins
# changed.
proc repair_clock_limits {rounds estimate} {
  set touched {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set misses [clock_limit_misses]
    if {[llength $misses] == 0} {
      break
    }
    set mended 0
    foreach miss $misses {
      lassign $miss net slew bound
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[is_designed_clock_cell $inst] || ![is_repeater $master] || [$inst findITerm X] eq "NULL"} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set held [expr {[$inst isDoNotTouch] || [$net isDoNotTouch]}]
      set held_cells [list $inst $net]
      unset_dont_touch [$inst getName]
      unset_dont_touch [$net getName]
      if {[$master getName] ne $::CLOCK_PAD_CELL} {
        replace_cell [$inst getName] $::CLOCK_PAD_CELL
        set action "driver [$master getName] to $::CLOCK_PAD_CELL"
        lappend touched $input $net
      } else {
        set output [split_clock_net $net]
        set split [[$output getFirstOutput] getInst]
        lappend held_cells $split $output
        set action "split by [$split getName]"
        lappend touched $net $output
      }
      if {$held} {
        foreach object $held_cells {
          set_dont_touch [$object getName]
        }
      }
      puts [format "clock: %s at %.3f ns (bound %.2f ns), %.0f um: %s" [$net getName] $slew $bound [net_length $net] $action]
      incr mended
    }
    if {$mended == 0 || !$estimate} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  return [lsort -unique $touched]
}

# Worst clock nets into the stage's report; returns the misses
proc report_clock_limits {stage} {
  global build_dir
  set slews [clock_slews]
  set misses 0
  set report [open $build_dir/reports/${stage}_clock_nets.txt w]
  puts $report [format "%-44s %8s %8s %8s  %s" net "slew ns" "bound" "um" driver]
  foreach entry $slews {
    lassign $entry net slew bound
    if {$slew > $bound} {
      incr misses
    }
    set driver [$net getFirstOutput]
    set cell [expr {$driver eq "NULL" ? "port" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
    puts $report [format "%-44s %8.3f %8.2f %8.0f  %s" [$net getName] $slew $bound [net_length $net] $cell]
  }
  close $report
  lassign [lindex $slews 0] net slew bound
  puts [format "clock: %d clock nets, %d over their slew bound, worst %s at %.3f ns (bound %.2f ns)" \
    [llength $slews] $misses [$net getName] $slew $bound]
  return $misses
}

# The clock buffers and their nets are held as built through every repair.
proc hold_clock_tree {} {
  foreach net [clock_nets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_repeater [[$driver getInst] getMaster]]} {
      set_dont_touch [[$driver getInst] getName]
      set_dont_touch [$net getName]
    }
  }
}

proc set_clock_nets_free {free} {
  foreach net [clock_nets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_repeater [[$driver getInst] getMaster]]} {
      if {$free} {
        unset_dont_touch [$net getName]
      } else {
        set_dont_touch [$net getName]
      }
    }
  }
}

# Takes out the wires of nets whose driver changed size, for the router
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
