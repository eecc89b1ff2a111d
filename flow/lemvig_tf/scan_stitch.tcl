# Top-level scan stitching by location
source $::env(FLOW_DIR)/common/setup.tcl

open_stage 4_place_global

# Flops by clock domain
# The partitions keep their own chains, which the netlist already joins to
# the top's pins. Of the top's own flops the largest domain (core clock) is
# split into bands from west to east; the others (bus interface) close the
# westmost chain, behind a lockup latch.
set domains [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    dict lappend domains [clock_root $inst] $inst
  }
}
set main ""
dict for {root members} $domains {
  if {$main eq "" || [llength $members] > [llength [dict get $domains $main]]} {
    set main $root
  }
}
set total 0
set minor {}
dict for {root members} $domains {
  incr total [llength $members]
  puts "scan: [llength $members] flops on $root"
  if {$root ne $main} {
    lappend minor $members
  }
}
set chains [llength $SCAN_IN_PORTS]
set lengths [balanced_lengths $total $chains]
set minor_count [expr {$total - [llength [dict get $domains $main]]}]
if {$minor_count > [lindex $lengths 0]} {
  error "scan: $minor_count flops off the main clock do not fit one chain of [lindex $lengths 0]"
}

# Chains over the length limit are still stitched, so that the layout goes
# on, and the floorplan check fails on them.
if {[lindex $lengths 0] > $SCAN_MAX_LENGTH} {
  puts "scan: warning, $total flops need chains of [lindex $lengths 0], over the limit of $SCAN_MAX_LENGTH"
}
lset lengths 0 [expr {[lindex $lengths 0] - $minor_count}]

set column_width [ord::microns_to_dbu $SCAN_COLUMN_WIDTH]
set bands [split_bands [dict get $domains $main] x $lengths]
set lockups 0
set first 1
foreach band $bands in_port $SCAN_IN_PORTS out_port $SCAN_OUT_PORTS {
  set chain [order_band $band $column_width]
  if {$first} {
    # The core part must not end on a synchronizer's first stage either,
    # since the lockup latch ahead of the bus interface's flops would then
    # load that stage.
    set chain [move_from_end $chain $SCAN_LAST_AVOID]
    foreach members $minor {
      lappend chain {*}[order_band $members $column_width]
    }
    set first 0
  }
  set chain [move_from_end $chain $SCAN_LAST_AVOID]
  puts "scan: $in_port to $out_port ends on [[lindex $chain end] getName]"
  incr lockups [stitch_scan_chain $chain $in_port $out_port $LOCKUP_CELL_NAME]
}
puts "scan: chain lengths [trace_scan_chains $SCAN_IN_PORTS], $lockups lockup latches"

# supplies of the lockup latches
global_connect

save_stage 5_scan_stitch
write_verilog $build_dir/5_scan_stitch.v
report_stage 5_scan_stitch
