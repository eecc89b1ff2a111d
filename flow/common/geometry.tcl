# Sector column geometry, read from the table macros' views

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no view of $name is loaded"
  }
  return $master
}

proc master_size {name} {
  set master [master_of $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_grid {value} {
  return [expr {round($value * 200.0) / 200.0}]
}

# The table gap is widened from its least value until both tables' top
# edges sit at the same offset from the 6.9 um grid, which routed cleanly.
proc stack_geometry {} {
  lassign [master_size $::ROAD_TABLE_MASTER] road_width road_height
  lassign [master_size $::PT_TABLE_MASTER] pt_width pt_height
  set gap [expr {[snap_up [expr {$::TABLE_GAP_MIN + $road_height}] $::SRAM_EDGE_GRID] - $road_height}]
  set gap [snap_grid $gap]
  return [dict create \
    road_width $road_width road_height $road_height \
    pt_width $pt_width pt_height $pt_height \
    gap $gap height [snap_grid [expr {$pt_height + $gap + $road_height}]]]
}

# Span {low high} along an edge of the macro's pins that match the patterns
# and touch that edge, in the macro's own coordinates (R0)
proc macro_pin_span {master_name patterns side} {
  set master [master_of $master_name]
  set width [$master getWidth]
  set height [$master getHeight]
  set touch [ord::microns_to_dbu 1.0]
  set low ""
  set high ""
  foreach mterm [$master getMTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$mterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        switch $side {
          west { set on [expr {[$box xMin] < $touch}] ; set along [list [$box yMin] [$box yMax]] }
          east { set on [expr {[$box xMax] > $width - $touch}] ; set along [list [$box yMin] [$box yMax]] }
          south { set on [expr {[$box yMin] < $touch}] ; set along [list [$box xMin] [$box xMax]] }
          north { set on [expr {[$box yMax] > $height - $touch}] ; set along [list [$box xMin] [$box xMax]] }
        }
        if {!$on} {
          continue
        }
        lassign $along from to
        if {$low eq "" || $from < $low} { set low $from }
        if {$high eq "" || $to > $high} { set high $to }
      }
    }
  }
  if {$low eq ""} {
    error "no pin of $master_name matches $patterns on its $side edge"
  }
  return [list [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
}

# Bits of a bus port from low to high, or the scalar port itself
proc bus_bits {name {from 0} {to -1}} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp {^(.*)\[(\d+)\]$} $port -> base index] && $base eq $name} {
      if {$index >= $from && ($to < 0 || $index <= $to)} {
        lappend bits [list $index $port]
      }
    }
  }
  set ports {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ports [lindex $bit 1]
  }
  return $ports
}

# Ports spread evenly along one die edge between two distances from its
# lower (south or west) end, snapped to free tracks of the layer
proc place_pin_row {ports side from to layer} {
  if {[llength $ports] == 0} {
    return
  }
  lassign [die_box] die_x0 die_y0 die_x1 die_y1
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]
  set length $::PIN_LENGTH
  set width $::PIN_WIDTH
  set index 0
  foreach port $ports {
    set along [expr {$count > 1 ? $from + $index * $step : ($from + $to) / 2.0}]
    set along [snap_track $layer [expr {$side in {north south}}] $along]
    switch $side {
      north { set location [list [expr {$die_x0 + $along}] [expr {$die_y1 - $length / 2.0}]] ; set size [list $width $length] }
      south { set location [list [expr {$die_x0 + $along}] [expr {$die_y0 + $length / 2.0}]] ; set size [list $width $length] }
      east { set location [list [expr {$die_x1 - $length / 2.0}] [expr {$die_y0 + $along}]] ; set size [list $length $width] }
      west { set location [list [expr {$die_x0 + $length / 2.0}] [expr {$die_y0 + $along}]] ; set size [list $length $width] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc check_pins_placed {} {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced] > 0} {
    error "ports without a pin: [lrange $unplaced 0 19]"
  }
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}

# Nearest routing track of the layer, in x for vertical tracks, else in y
proc snap_track {layer_name vertical value} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer_name]]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set origin [ord::dbu_to_microns [lindex $tracks 0]]
  set step [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}
