# Nets that an ECO touched, and the router's markers

# Pins and places of every net's cells, to find the nets that the repair
# touched
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Every placed cell is locked while new ones are legalized, so that only
# the repair's own cells move and few routed nets are touched. Returns each
# locked cell with its master.
proc lock_placed {} {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set placed $inst [[$inst getMaster] getName]
      $inst setPlacementStatus LOCKED
    }
  }
  return $placed
}

# Cells that repair resized may move again; returns their count
proc unlock_resized {placed} {
  set resized 0
  dict for {inst master} $placed {
    if {[[$inst getMaster] getName] ne $master} {
      $inst setPlacementStatus PLACED
      incr resized
    }
  }
  return $resized
}

proc unlock_all {placed} {
  foreach inst [dict keys $placed] {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every net whose pins or cells changed since the signatures were
# taken are taken out for the router; returns their count
proc destroy_touched_wires {before} {
  set block [ord::get_db_block]
  set touched 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  return $touched
}

# Count of the markers in a report of the router's checks
proc router_markers {report} {
  set text [string trim [exec cat $report]]
  return [expr {$text eq "" ? 0 : [llength [split $text \n]]}]
}
