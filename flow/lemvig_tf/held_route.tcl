# Routing of an ECO's changed nets with every other wire held
#
# The router, left to itself, also moves routed neighbours to make way for
# new wires. Here the design goes to a separate routing session in which
# every routed net that the ECO did not change is a special net, its wires
# fixed shapes, except those whose wires lie over or beside a pin of a new
# cell, which the router may move to reach that pin. The changed nets are
# routed there, with the antenna cure and clean-up passes. Their wiring,
# and any diodes, come back into the design; the held nets, and the movable
# ones that the router left in place, keep their wiring word for word.
# scripts/held_wires.py converts and splices the DEF files.

# Nets whose pins or cells changed since the signatures were taken lose
# their wires; returns their names
proc touched_nets {before} {
  set block [ord::get_db_block]
  set names {}
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend names $name
  }
  return $names
}

# Supplies, as the power grid stage connects them, for fill and new cells
# in a design read from DEF
proc connect_supplies {} {
  add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
  add_global_connection -net VPWR -pin_pattern {^VPB$}
  add_global_connection -net VPWR -pin_pattern {^vccd1$}
  add_global_connection -net VGND -pin_pattern {^VGND$} -ground
  add_global_connection -net VGND -pin_pattern {^VNB$}
  add_global_connection -net VGND -pin_pattern {^vssd1$}
}

# A routed stage from its DEF, timed as open_clocked_stage times a database
proc open_clocked_def {def} {
  read_corner_libraries
  read_physical_libraries
  read_def $def
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER
  connect_supplies
  set ::clock_tree_built 1
  set_mode func
  read_constraints
  set_propagated_clock [all_clocks]
  read_extra_modes
}

# Routes the named nets (their wires already taken out) in a session of
# their own and loads the result in place of the design. antenna_options
# go to repair_antennas. The files stay in BUILD_DIR/held_STAGE.
proc route_held {stage names antenna_options} {
  global build_dir platform_dir
  set dir $build_dir/held_$stage
  file delete -force $dir
  file mkdir $dir
  set file [open $dir/route.txt w]
  puts $file [join [lsort $names] \n]
  close $file
  write_def $dir/edit.def
  set script $::env(FLOW_DIR)/../scripts/held_wires.py
  set tech $platform_dir/lef/sky130_fd_sc_hd.tlef
  exec {*}$::env(SCRIPT_PYTHON) $script split $dir/edit.def $dir/route.txt \
    $tech $platform_dir/lef/sky130_fd_sc_hd_merged.lef $build_dir/start_cells.txt $dir/scratch.def >@ stdout 2>@ stderr
  set status [catch {
    exec env HELD_DIR=$dir HELD_STAGE=$stage HELD_ANTENNA_OPTIONS=$antenna_options \
      {*}$::env(LAYOUT_COMMAND) $::env(FLOW_DIR)/lemvig_tf/held_route_scratch.tcl \
      </dev/null >$dir/route.log 2>@1
  } message]
  exec tail -n 12 $dir/route.log >@ stdout
  if {$status} {
    error "routing of the changed nets failed, see $dir/route.log: $message"
  }
  exec {*}$::env(SCRIPT_PYTHON) $script splice $dir/edit.def $dir/routed_scratch.def \
    $tech $dir/routed.def >@ stdout 2>@ stderr
  foreach {report name} {drc drc antenna antenna congestion held_congestion} {
    if {[file exists $dir/$report.rpt]} {
      file copy -force $dir/$report.rpt $build_dir/reports/${stage}_$name.rpt
    } else {
      exec echo "no report written" > $build_dir/reports/${stage}_$name.rpt
    }
  }
  ord::clear
  open_clocked_def $dir/routed.def
}
