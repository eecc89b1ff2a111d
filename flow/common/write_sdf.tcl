# Delays of a finished level for timed simulation, and its clock arrivals

set corner $::env(SDF_CORNER)
set top $::env(SDF_TOP)
set blocks $::env(SDF_BLOCKS)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# libraries
# The tables have a typical Liberty view only, which serves every corner.
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {[llength $blocks]} {
  foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    read_lef $sram_dir/lef/$sram.lef
    read_liberty $sram_dir/lib/${sram}_TT_1p8V_25C.lib
  }
}

# netlists, linked flat
# A block copy's parasitics are read under its instance path, which needs
# the hierarchy kept.
if {[llength $blocks]} {
  read_verilog $::env(SDF_BLOCK_NETLIST)
}
read_verilog $::env(SDF_NETLIST)
if {[llength $blocks]} {
  link_design -hier $top
} else {
  link_design $top
}

proc read_parasitics {} {
  read_spef $::env(SDF_SPEF)
  foreach block $::blocks {
    read_spef -path $block $::env(SDF_BLOCK_SPEF)
  }
}

# constraints
# The port budgets count from the mean clock arrival, so the parasitics
# come ahead of the constraints, and again after them for the port loads.
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# delays
# Without -compute_unused_arcs the writer leaves at 0 every arc that timing
# does not use, reset-to-output arcs among them.
write_sdf -divider / -digits 4 -compute_unused_arcs $::env(SDF_OUT)
puts "written $::env(SDF_OUT)"

# Clock arrivals at the top's own registers
# As the hand-off's table of clock arrivals takes them: registers on the
# rising edge, macros, clock sources and the block copies' registers left
# out, each at the mean of its early and late arrival. {register arrival}
proc top_register_arrivals {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[string match */* $name] && [lindex [split $name /] 0] in $::blocks} {
      continue
    }
    if {[get_property $cell is_macro]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock at [get_full_name $pin]"
    }
    dict set found $name [expr {($early + $late) / 2}]
  }
  if {![dict size $found]} {
    error "$clock reaches no register of $::top"
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# measured registers among the cells of the pins
proc port_registers {pins found} {
  set names {}
  foreach cell [get_cells -of_objects $pins] {
    set name [get_full_name $cell]
    if {[dict exists $found $name]} {
      lappend names $name
    }
  }
  lsort -unique $names
}

# tops only
if {$::env(SDF_ARRIVALS) eq ""} {
  exit
}

# functional mode
set found [top_register_arrivals core_clk]
set cluster_ends [get_fanout -from [get_ports {cluster_valid* cluster_first cluster_data*}] -endpoints_only]
set muon_starts [get_fanin -to [get_ports {muon_valid muon_first muon_data*}] -startpoints_only]
set figures {}
foreach {group pins} [list cluster $cluster_ends muon $muon_starts] {
  set names [port_registers $pins $found]
  if {![llength $names]} {
    error "no registers of core_clk behind the $group ports"
  }
  lappend figures ${group}_mean [mean [lmap name $names {dict get $found $name}]] ${group}_registers [llength $names]
}
lappend figures register_mean [mean [dict values $found]] registers [dict size $found]

# shift mode
# The first new mode drops the functional constraints. The scan ports'
# budgets count from the mean scan_clk arrival at the top's registers.
set_mode shift
read_sdc $::env(SDF_SHIFT_SDC)
set_propagated_clock [all_clocks]
read_parasitics
set found [top_register_arrivals scan_clk]
lappend figures scan_mean [mean [dict values $found]] scan_registers [dict size $found]

set out [open $::env(SDF_ARRIVALS) w]
foreach {name value} $figures {
  if {![string is integer $value]} {
    set value [format %.4f $value]
  }
  puts $out "$name $value"
}
close $out
puts "written $::env(SDF_ARRIVALS)"
