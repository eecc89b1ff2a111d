# Top-level scan stitching by location
source $::env(FLOW_DIR)/common/setup.tcl

open_stage 4_place_global

# Flops by clock domain
# The partitions keep their own chains, which the netlist already joins to
# the top's pins. The largest domain (core clock) is ordered by region, and
# the others (bus interface) close the first chain, behind a lockup latch.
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

# Tour of the free regions
# Partitions and tables close met1 to met4, so a chain wire from one side
# of a block to the other detours round it or takes met5. The tour climbs
# the west block and then walks each column in turn (see column_tour).
set column_width [ord::microns_to_dbu $SCAN_COLUMN_WIDTH]
set regions [column_regions $PARTITION_MASTER]
set sorted [sort_into_regions [placed_entries [dict get $domains $main]] $regions]
set tour [list west [serpentine_along [dict get $sorted west] y 1 $column_width]]
for {set column 0} {[dict exists $regions north$column]} {incr column} {
  lappend tour {*}[column_tour $regions $sorted $column $column_width]
}
set walk {}
set place [dict create]
foreach {region entries} $tour {
  foreach entry $entries {
    lassign $entry x y flop
    lappend walk $flop
    dict set place $flop [list $x $y $region]
  }
}
if {[llength $walk] != [llength [dict get $domains $main]]} {
  error "scan: the tour holds [llength $walk] of [llength [dict get $domains $main]] flops"
}

# Chains cut from the tour
# Each piece is shifted from its east end to its west end, so that the
# first chain's core part ends in the west block beside the bus interface's
# flops. That part must not end on a synchronizer's first stage either,
# since the lockup latch ahead of the bus interface's flops would then load
# that stage.
set start 0
set pieces {}
foreach length $lengths {
  lappend pieces [lreverse [lrange $walk $start [expr {$start + $length - 1}]]]
  incr start $length
}
set first [move_from_end [lindex $pieces 0] $SCAN_LAST_AVOID]
foreach members $minor {
  foreach entry [serpentine_along [placed_entries $members] y 0 $column_width] {
    lassign $entry x y flop
    lappend first $flop
    dict set place $flop [list $x $y west]
  }
}
lset pieces 0 $first

# Stitching, with each chain's wire estimate
set boxes [lmap box [block_boxes] {lrange $box 0 3}]
set lockups 0
set report {}
foreach piece $pieces in_port $SCAN_IN_PORTS out_port $SCAN_OUT_PORTS {
  set chain [settle_chain_end $piece $SCAN_LAST_AVOID]
  incr lockups [stitch_scan_chain $chain $in_port $out_port $LOCKUP_CELL_NAME]

  set visited {}
  set points [list [port_center $in_port]]
  foreach flop $chain {
    lassign [dict get $place $flop] x y region
    lappend points [list $x $y]
    if {$region ne [lindex $visited end]} {
      lappend visited $region
    }
  }
  lappend points [port_center $out_port]
  lassign [chain_wire $points $boxes] length inner port
  lappend report [format "%-13s %-14s %6d %9.0f %6d %6d  %s" $in_port $out_port [llength $chain] \
    [ord::dbu_to_microns $length] $inner $port [join $visited " "]]
}
set file [open $build_dir/reports/5_scan_stitch_chains.txt w]
puts $file [format "%-13s %-14s %6s %9s %6s %6s  %s" "scan in" "scan out" flops "wire um" blocks "ports" "regions in shift order"]
puts $file "(blocks: steps between flops whose straight line crosses a partition or table; ports: the same for the steps from and to the ports)"
puts $file [join $report \n]
close $file
puts [exec cat $build_dir/reports/5_scan_stitch_chains.txt]
puts "scan: chain lengths [trace_scan_chains $SCAN_IN_PORTS], $lockups lockup latches"
puts "scan: [join_gate_test_enables $SCAN_ENABLE_PORT] clock gates on the scan enable"

# supplies of the lockup latches
global_connect

save_stage 5_scan_stitch
write_verilog $build_dir/5_scan_stitch.v
report_stage 5_scan_stitch
