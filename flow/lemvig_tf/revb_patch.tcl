# Revision B: the patch into the released routed top, placed in free sites
# beside its logic, and only the nets whose pins changed routed again
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/lemvig_tf/parasitics.tcl
source $::env(FLOW_DIR)/lemvig_tf/clock_tree.tcl
source $::env(FLOW_DIR)/lemvig_tf/reroute.tcl
source $::env(FLOW_DIR)/lemvig_tf/held_route.tcl
source $::env(FLOW_DIR)/lemvig_tf/revb_settings.tcl
source $::env(PATCH_CELLS)
set start_dir $::env(START_DIR)

# start: the released routed top with its extracted wires
read_corner_libraries
read_db $start_dir/11_finish.odb
set ::clock_tree_built 1
set_mode func
read_constraints
set_propagated_clock [all_clocks]
read_extra_modes
foreach scene [sta::scenes] {
  foreach {corner rc} $CORNER_RC {
    if {[string match *$corner [$scene name]]} {
      read_spef -corner [$scene name] $start_dir/final/${design}_$rc.spef
    }
  }
}
set block [ord::get_db_block]
set db [ord::get_db]
report_corner_slack 12_revb_start
report_patch_paths 12_revb_start
set start_cells [llength [$block getInsts]]
set start_names [lmap inst [$block getInsts] {$inst getName}]
set file [open $build_dir/start_cells.txt w]
puts $file [join $start_names \n]
close $file

set_placement_padding -masters $TIE_CELL_NAME -left $CELL_PAD_TIE -right $CELL_PAD_TIE
set_placement_padding -masters $NPC_PADDED_MASTERS -left $CELL_PAD_NPC -right $CELL_PAD_NPC
remove_fillers
set unfilled_cells [llength [$block getInsts]]
set before [net_signatures]
global_route -start_incremental

# Names as the database keeps those read from the netlist, brackets escaped,
# so that a register's bits stay one name and are not read as a bus
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "revision B: no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "revision B: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# The net and its copies behind non-inverting buffers, each with its driver
proc net_copies {net} {
  set copies [list [list $net [[$net getFirstOutput] getInst]]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    foreach pattern $::REVB_COPY_MASTERS {
      if {[string match $pattern $master]} {
        set out [repeater_output $inst]
        if {$out ne "NULL"} {
          lappend copies {*}[net_copies $out]
        }
        break
      }
    }
  }
  return $copies
}

# patch cells
set port_bindings [dict create]
foreach {port kind name pin} $REVB_BINDINGS {
  dict set port_bindings $port [list $kind $name $pin]
}
set registers [dict create {*}$REVB_REGISTERS]
set patch_insts {}
set patch_nets [dict create]
set cell_pins [dict create]
foreach cell $PATCH_CELLS {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "revision B: no master $master_name"
  }
  if {[dict exists $registers $name]} {
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
      error "revision B: register $name ($master_name) has no scan twin"
    }
    set inst [odb::dbInst_create $block $twin [db_name [dict get $registers $name]]]
  } else {
    set inst [odb::dbInst_create $block $master [db_name $REVB_PREFIX$name]]
  }
  lappend patch_insts $inst
  dict set cell_pins $inst $pins
}
set patch_set [dict create]
foreach inst $patch_insts {
  dict set patch_set $inst 1
}

# Ports by kind. A cut port takes the pin's old net for ..._in and gives
# the pin a new net for ..._out.
set port_nets [dict create]
set anchors [dict create]
set cut_ports [dict create]
set cut_count 0
dict for {port binding} $port_bindings {
  lassign $binding kind name pin
  if {$kind ne "nearest"} {
    set inst [find_inst $name]
  }
  switch $kind {
    cut {
      regexp {^(.*)\[(\d+)\]$} $port -> base bit
      set old [pin_net $inst $pin]
      set new [odb::dbNet_create $block [db_name "$REVB_PREFIX${base}_next\[$bit\]"]]
      [$inst findITerm $pin] disconnect
      [$inst findITerm $pin] connect $new
      dict set port_nets "${base}_in\[$bit\]" $old
      dict set port_nets "${base}_out\[$bit\]" $new
      dict set anchors "${base}_in\[$bit\]" [point $inst]
      dict set anchors "${base}_out\[$bit\]" [point $inst]
      dict set cut_ports "${base}_out\[$bit\]" 1
      dict set cut_ports "${base}_in\[$bit\]" 1
      incr cut_count
    }
    source {
      dict set port_nets $port [list source [pin_net $inst $pin]]
      dict set anchors $port [point $inst]
    }
    nearest {
      dict set port_nets $port [list nearest $name $pin]
    }
    default {
      error "revision B: unknown binding $kind for $port"
    }
  }
}

# A held net, a clock leaf for instance, is freed only while a pin joins it.
proc join_net {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# Nets of the patch's own wires
proc patch_net {wire} {
  global patch_nets block REVB_PREFIX
  if {![dict exists $patch_nets $wire]} {
    dict set patch_nets $wire [odb::dbNet_create $block [db_name $REVB_PREFIX$wire]]
  }
  return [dict get $patch_nets $wire]
}

# First placement: each cell at the mean of the fixed ends of its ports and
# of the cells it shares wires with, a few rounds over. A wire to many cells
# (a candidate's keep, a threshold bit) pulls only its driver, to its loads,
# or every gate of a candidate would gather at its comparator and not at its
# register.
set wire_cells [dict create]
foreach inst $patch_insts {
  foreach {pin net} [dict get $cell_pins $inst] {
    if {[string match wire:* $net]} {
      dict lappend wire_cells [string range $net 5 end] $inst
    }
  }
}
proc is_output_pin {inst pin} {
  return [expr {[[[$inst getMaster] findMTerm $pin] getIoType] eq "OUTPUT"}]
}
set die [$block getDieArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
set places [dict create]
foreach inst $patch_insts {
  dict set places $inst $centre
}
for {set round 0} {$round < $REVB_PLACE_ROUNDS} {incr round} {
  set next [dict create]
  foreach inst $patch_insts {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach {pin net} [dict get $cell_pins $inst] {
      set name [string range $net 5 end]
      if {[string match port:* $net]} {
        if {[dict exists $anchors $name]} {
          lassign [dict get $anchors $name] x y
          set weight [expr {[dict exists $cut_ports $name] ? $REVB_CUT_WEIGHT : 1}]
          set sx [expr {$sx + $weight * $x}]
          set sy [expr {$sy + $weight * $y}]
          incr count $weight
        }
      } else {
        set others [dict get $wire_cells $name]
        if {[llength $others] > $REVB_PLACE_FANOUT && ![is_output_pin $inst $pin]} {
          continue
        }
        foreach other $others {
          if {$other ne $inst} {
            lassign [dict get $places $other] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr count
          }
        }
      }
    }
    if {$count > 0} {
      dict set next $inst [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
    } else {
      dict set next $inst [dict get $places $inst]
    }
  }
  set places $next
}

# The patch's registers join the clock leaf of a start register, so each
# register of the patch goes beside the nearest start register of its
# clock binding's pattern, where that leaf already runs.
proc nearest_start_register {pattern target} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::patch_set $inst] || ![string match $pattern [$inst getName]]} {
      continue
    }
    set gap [distance [point $inst] $target]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  if {$best eq ""} {
    error "revision B: no register matches $pattern"
  }
  return [lindex $best 1]
}
set clock_groups [dict create]
foreach inst $patch_insts {
  if {[[$inst getMaster] isSequential]} {
    foreach {pin net} [dict get $cell_pins $inst] {
      if {$pin eq "CLK"} {
        dict lappend clock_groups [string range $net 5 end] $inst
      }
    }
  }
}
dict for {port flops} $clock_groups {
  lassign [dict get $port_bindings $port] kind pattern
  if {$kind ne "nearest"} {
    error "revision B: the clock port $port is not bound to the nearest register"
  }
  set sx 0
  set sy 0
  foreach flop $flops {
    lassign [dict get $places $flop] x y
    incr sx $x
    incr sy $y
  }
  set target [list [expr {$sx / [llength $flops]}] [expr {$sy / [llength $flops]}]]
  set beside [nearest_start_register $pattern $target]
  foreach flop $flops {
    dict set places $flop [point $beside]
  }
  puts "revision B: registers on $port placed beside [$beside getName]"
}

# Off the macros and partitions, to the nearest side of each
set margin [expr {round($REVB_MACRO_MARGIN * [$block getDbUnitsPerMicron])}]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}
foreach inst $patch_insts {
  lassign [dict get $places $inst] x y
  foreach box $blocks {
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] -> x y
    }
  }
  set x [expr {max([$die xMin], min($x, [$die xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$die yMin], min($y, [$die yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legalization moves only the patch cells. The gates that drive a cut data
# pin take the free sites first, since the registers they feed end some of
# the top's latest paths (the response registers, from the partitions'
# status_idle) and each of their wires lengthens those.
set placed [lock_placed]
set ends {}
set others {}
foreach inst $patch_insts {
  dict unset placed $inst
  set end 0
  foreach {pin net} [dict get $cell_pins $inst] {
    if {[is_output_pin $inst $pin] && [dict exists $cut_ports [string range $net 5 end]]} {
      set end 1
    }
  }
  if {$end} {
    lappend ends $inst
  } else {
    lappend others $inst
  }
}
foreach inst $others {
  $inst setPlacementStatus NONE
}
foreach inst $ends {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $ends {
  $inst setPlacementStatus LOCKED
}
foreach inst $others {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $patch_insts {
  $inst setPlacementStatus LOCKED
}
puts "revision B: [llength $ends] gates at cut pins legalized ahead of [llength $others] other cells"

# Connections. A source port takes the copy nearest the mean of the cells
# on it; a nearest port the net of the nearest register of the pattern that
# the patch did not add.
set port_cells [dict create]
foreach inst $patch_insts {
  foreach {pin net} [dict get $cell_pins $inst] {
    if {[string match port:* $net]} {
      dict lappend port_cells [string range $net 5 end] $inst
    }
  }
}
proc mean_point {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [point $inst] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}
set resolved [dict create]
dict for {port cells} $port_cells {
  if {![dict exists $port_nets $port]} {
    error "revision B: port $port of the patch has no binding"
  }
  set binding [dict get $port_nets $port]
  if {[lindex $binding 0] eq "source"} {
    set target [mean_point $cells]
    set best ""
    foreach copy [net_copies [lindex $binding 1]] {
      lassign $copy net driver
      set gap [distance [point $driver] $target]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $net]
      }
    }
    dict set resolved $port [lindex $best 1]
  } elseif {[lindex $binding 0] eq "nearest"} {
    lassign $binding -> pattern pin
    set target [mean_point $cells]
    set best ""
    foreach inst [$block getInsts] {
      if {[dict exists $patch_set $inst] || ![string match $pattern [$inst getName]]} {
        continue
      }
      set gap [distance [point $inst] $target]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $inst]
      }
    }
    if {$best eq ""} {
      error "revision B: no register matches $pattern for $port"
    }
    dict set resolved $port [pin_net [lindex $best 1] $pin]
    puts "revision B: $port from [[lindex $best 1] getName]/$pin"
  } else {
    dict set resolved $port $binding
  }
}
foreach inst $patch_insts {
  foreach {pin net} [dict get $cell_pins $inst] {
    set name [string range $net 5 end]
    if {[string match port:* $net]} {
      set target [dict get $resolved $name]
    } else {
      set target [patch_net $name]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "revision B: [$inst getName] has no pin $pin"
    }
    join_net $iterm $target
  }
}
foreach {port binding} [dict get $port_nets] {
  if {[string match *_out* $port] && ![dict exists $port_cells $port]} {
    error "revision B: patch output $port drives nothing"
  }
}

# Scan: each register of the patch goes into the chain just ahead of the
# nearest top register on its clock leaf, and takes that register's enable.
proc chain_insert {flops} {
  set block [ord::get_db_block]
  set clock [pin_net [lindex $flops 0] CLK]
  set target [mean_point $flops]
  set best ""
  foreach iterm [$clock getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $::patch_set $inst] || ![is_scan_flop [$inst getMaster]]} {
      continue
    }
    set gap [distance [point $inst] $target]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  if {$best eq ""} {
    error "revision B: no scan register on [$clock getName]"
  }
  set next [lindex $best 1]
  set chain_net [pin_net $next SCD]
  set enable [pin_net $next SCE]
  foreach flop $flops {
    join_net [$flop findITerm SCD] $chain_net
    join_net [$flop findITerm SCE] $enable
    set chain_net [pin_net $flop Q]
  }
  [$next findITerm SCD] disconnect
  join_net [$next findITerm SCD] $chain_net
  puts "revision B: [llength $flops] registers into the chain ahead of [$next getName]"
}
set groups [dict create]
foreach inst $patch_insts {
  if {[is_scan_flop [$inst getMaster]]} {
    regexp {^(.*)\[\d+\]} [string map {\\ {}} [$inst getName]] -> register
    dict lappend groups $register $inst
  }
}
dict for {register flops} $groups {
  chain_insert [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
}
global_connect
puts "revision B: [llength $patch_insts] patch cells, [dict size $patch_nets] patch nets, $cut_count pins cut"

# Repair of what the patch touched
# The start's cells are held as they are, so that repair only buffers and
# sizes the patch's own nets and cells.
set held [hold_start_cells $start_names]
foreach inst $patch_insts {
  $inst setPlacementStatus PLACED
}
set repaired_from [llength [$block getInsts]]
repair_design -slew_margin $ECO_SLEW_MARGIN -cap_margin $ECO_CAP_MARGIN
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -setup_margin $CTS_SETUP_SLACK_MARGIN -hold_missed_only
puts "revision B: [unlock_resized $placed] start cells resized, [expr {[llength [$block getInsts]] - $repaired_from}] repair cells"
detailed_placement
unlock_all $placed
release_start_cells $held
check_placement

set touched [touched_nets $before]
puts "revision B: [llength $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $build_dir/reports/12_revb_patch_congestion.rpt
route_held 12_revb_patch $touched [list -ratio_margin $ANTENNA_RATIO_MARGIN]
set block [ord::get_db_block]
set violations [check_antennas -report_file $build_dir/reports/12_revb_patch_antenna.rpt]
puts "revision B: antenna violations $violations, router markers [router_markers $build_dir/reports/12_revb_patch_drc.rpt]"

puts "revision B: [llength [$block getInsts]] cells, [expr {[llength [$block getInsts]] - $unfilled_cells}] more than the start without its fill"

save_stage 12_revb_patch
write_extracted_wires $build_dir/spef_12_revb_patch
read_extracted_wires $build_dir/spef_12_revb_patch
report_stage 12_revb_patch
report_corner_slack 12_revb_patch
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/12_revb_patch_limits.txt
