# Top-level floorplan: outline, sector columns, rows and pins
source $::env(FLOW_DIR)/common/setup.tcl

read_physical_libraries
read_timing_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set site [find_site $PLACE_SITE]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Sector columns
# From west to east a column holds its partition, one gap, and the macro
# stack (road table on top, pT table mirrored and flush west under it).
# The partition's size is read from its own abstract.
# The top's table gap may be wider than the one that the partition's height
# was sized for. In a column that TABLE_STEP_SIDES widens, the stack then
# reaches that much beyond the partition, into the strip on the side named;
# in the others the gap is the partition's.
set stack [stack_geometry]
lassign [master_size $PARTITION_MASTER] partition_width partition_height
set table_step [expr {[dict get $stack height] - $partition_height}]
set base_gap [snap_grid [expr {$partition_height - [dict get $stack pt_height] - [dict get $stack road_height]}]]
if {$table_step < -0.01 || $base_gap < 0} {
  error "partition is $partition_height um tall, taller than the macro stack of [dict get $stack height] um"
}
if {[llength $TABLE_STEP_SIDES] != $SECTORS} {
  error "TABLE_STEP_SIDES names [llength $TABLE_STEP_SIDES] columns, not $SECTORS"
}
foreach side $TABLE_STEP_SIDES {
  if {$side ni {north south none}} {
    error "TABLE_STEP_SIDES has $side, not north, south or none"
  }
}
set road_width [dict get $stack road_width]
set column_width [expr {$partition_width + $PARTITION_GAP + $road_width}]
set columns_width [expr {$SECTORS * $column_width + ($SECTORS - 1) * $COLUMN_GAP}]

# Outline
# The die is held to 5:1. Its height is at least the partition with both
# strips and one step of the 6.9 um grid, by which the column may move, and
# the width that this asks for beyond the columns goes to the west block.
set margin_x [snap_up $CORE_MARGIN $site_width]
set margin_y [snap_up $CORE_MARGIN $row_height]
set least_height [expr {$partition_height + $NORTH_STRIP_MIN + $SOUTH_STRIP_MIN + $SRAM_EDGE_GRID + 2 * $margin_y}]
set height [expr {max($least_height, ($columns_width + $COLUMN_GAP + $WEST_BLOCK_MIN + 2 * $margin_x) / $DIE_ASPECT)}]
set rows [expr {int(ceil(($height - 2 * $margin_y) / $row_height - 1e-9))}]
set die_height [snap_grid [expr {2 * $margin_y + $rows * $row_height}]]
set sites [expr {int(round(($DIE_ASPECT * $die_height - 2 * $margin_x) / $site_width))}]
set die_width [snap_grid [expr {2 * $margin_x + $sites * $site_width}]]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [snap_grid [expr {$die_width - $margin_x}]]
set core_y1 [snap_grid [expr {$die_height - $margin_y}]]
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Column height in the core
# Both strips get half of the height left over beyond their least widths,
# over and under the partition. The column then moves by less than one grid
# step so that the partition's edge on the stack's far side sits at the
# offset that routed cleanly above the 6.9 um grid; the partition's other
# edge is flush with the stack's, and the table beyond the partition reaches
# the table step into its strip.
set strips [expr {$core_y1 - $core_y0 - $partition_height}]
set column_top [expr {$core_y0 + $SOUTH_STRIP_MIN + ($strips - $NORTH_STRIP_MIN - $SOUTH_STRIP_MIN) / 2.0 + $partition_height}]
set step [expr {floor(($column_top - $SRAM_EDGE_OFFSET) / $SRAM_EDGE_GRID)}]
set best ""
foreach candidate [list $step [expr {$step + 1}]] {
  set top [expr {$candidate * $SRAM_EDGE_GRID + $SRAM_EDGE_OFFSET}]
  set south [expr {$top - $partition_height - $core_y0}]
  set north [expr {$core_y1 - $top}]
  set spare [expr {min($north - $NORTH_STRIP_MIN, $south - $SOUTH_STRIP_MIN)}]
  if {$best eq "" || $spare > $best} {
    set best $spare
    set column_top $top
  }
}
set partition_y [snap_grid [expr {$column_top - $partition_height}]]
set north_strip [expr {$core_y1 - $partition_y - $partition_height}]
set south_strip [expr {$partition_y - $core_y0}]
if {$north_strip < $NORTH_STRIP_MIN || $south_strip < $SOUTH_STRIP_MIN} {
  error "strips of $north_strip and $south_strip um are too narrow"
}
# per column: the pT table's and the road table's y and the gap between them
set pt_ys {}
set road_ys {}
set table_gaps {}
set table_north_strip $north_strip
set table_south_strip $south_strip
foreach side $TABLE_STEP_SIDES {
  switch $side {
    south { set gap [dict get $stack gap] ; set pt_y [snap_grid [expr {$column_top - [dict get $stack height]}]] }
    north { set gap [dict get $stack gap] ; set pt_y $partition_y }
    none { set gap $base_gap ; set pt_y $partition_y }
  }
  set road_y [snap_grid [expr {$pt_y + [dict get $stack pt_height] + $gap}]]
  lappend pt_ys $pt_y
  lappend road_ys $road_y
  lappend table_gaps $gap
  set table_north_strip [expr {min($table_north_strip, $core_y1 - $road_y - [dict get $stack road_height])}]
  set table_south_strip [expr {min($table_south_strip, $pt_y - $core_y0)}]
}
if {min($table_north_strip, $table_south_strip) < $TABLE_STRIP_MIN} {
  error "strips of $table_north_strip and $table_south_strip um beside the tables are too narrow"
}

# Columns, packed against the east edge of the core
# The last road table stands one column gap from the core's east edge, so
# that its port-1 pins on that edge get a channel like the others'. Flush
# with the edge, their wires came down on met5 with nothing near for a
# diode (run 12).
# Width beyond the columns and the least west block widens the gaps between
# each partition and its stack, which hold the port-0 collars and where
# lane 1 turns into the table gap, or else the west block.
set spare [expr {$core_x1 - $core_x0 - $columns_width - $COLUMN_GAP - $WEST_BLOCK_MIN}]
set partition_gap $PARTITION_GAP
if {$SPARE_WIDTH eq "partition_gap" && $spare > 0} {
  set partition_gap [expr {$PARTITION_GAP + [snap_down [expr {$spare / $SECTORS}] $site_width]}]
}
set column_width [expr {$partition_width + $partition_gap + $road_width}]
set columns_width [expr {$SECTORS * $column_width + ($SECTORS - 1) * $COLUMN_GAP}]
set west_block [expr {$core_x1 - $core_x0 - $columns_width - $COLUMN_GAP}]
set column_x {}
for {set sector 0} {$sector < $SECTORS} {incr sector} {
  lappend column_x [snap_grid [expr {$core_x0 + $west_block + $sector * ($column_width + $COLUMN_GAP)}]]
}
puts [format "top: die %.2f x %.2f um, core %.2f x %.2f um, west block %.2f um, strips %.2f (north) and %.2f (south) um" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $west_block $north_strip $south_strip]
puts [format "top: partition %.2f x %.2f um at y %.2f, gap %.2f um, column %.2f um" \
  $partition_width $partition_height $partition_y $partition_gap $column_width]
puts "top: table gaps $table_gaps um, pT tables at y $pt_ys, road tables at y $road_ys"
puts [format "top: strips beside the tables at least %.2f (north) and %.2f (south) um" $table_north_strip $table_south_strip]

# Macros and partitions, found by master and numbered by sector
proc sector_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp {(\d+)} [$inst getName] -> sector]} {
      lappend found [list $sector $inst]
    }
  }
  if {[llength $found] != $::SECTORS} {
    error "found [llength $found] instances of $master_name, not $::SECTORS"
  }
  return [lsort -integer -index 0 $found]
}

foreach entry [sector_instances $PARTITION_MASTER] {
  lassign $entry sector inst
  place_macro -macro_name [$inst getName] -location [list [lindex $column_x $sector] $partition_y] -orientation R0 -exact
}
foreach entry [sector_instances $ROAD_TABLE_MASTER] {
  lassign $entry sector inst
  set x [snap_grid [expr {[lindex $column_x $sector] + $partition_width + $partition_gap}]]
  place_macro -macro_name [$inst getName] -location [list $x [lindex $road_ys $sector]] -orientation R0 -exact
}
foreach entry [sector_instances $PT_TABLE_MASTER] {
  lassign $entry sector inst
  set x [snap_grid [expr {[lindex $column_x $sector] + $partition_width + $partition_gap}]]
  place_macro -macro_name [$inst getName] -location [list $x [lindex $pt_ys $sector]] -orientation MX -exact
}

# Rows around the blocks
# The gaps between a road table and the next partition carry wires only, so
# they get no rows: every piece of row narrower than a column gap is cut.
# Under soft blockages, repair filled them with the buffers of nets that
# cross the columns on met5, and the wires that dropped to those buffers
# left the gaps short of vertical tracks (run 12's first global route).
cut_rows -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO -row_min_width [expr {max($ROW_MIN_WIDTH, $COLUMN_GAP)}]

# Pins: clusters north, each over the pin of its partition
proc partition_pin_x {pin} {
  set mterm [[master_of $::PARTITION_MASTER] findMTerm $pin]
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc place_pin_at {port side along layer} {
  lassign [die_box] die_x0 die_y0 die_x1 die_y1
  set length $::PIN_LENGTH
  switch $side {
    north { place_pin -pin_name $port -layer $layer -location [list $along [expr {$die_y1 - $length / 2.0}]] -pin_size [list $::PIN_WIDTH $length] -force_to_die_boundary }
    south { place_pin -pin_name $port -layer $layer -location [list $along [expr {$die_y0 + $length / 2.0}]] -pin_size [list $::PIN_WIDTH $length] -force_to_die_boundary }
  }
}

for {set sector 0} {$sector < $SECTORS} {incr sector} {
  set x0 [lindex $column_x $sector]
  for {set bit 0} {$bit < 128} {incr bit} {
    place_pin_at "cluster_data\[[expr {128 * $sector + $bit}]\]" north [expr {$x0 + [partition_pin_x "cluster_data\[$bit\]"]}] $IO_PLACER_V
  }
  place_pin_at "cluster_valid\[$sector\]" north [expr {$x0 + [partition_pin_x cluster_valid]}] $IO_PLACER_V
}
place_pin_at cluster_first north [expr {[lindex $column_x 0] + [partition_pin_x cluster_first] - 2 * $PIN_CORNER_CLEARANCE}] $IO_PLACER_V

# Pins: muons south, in the middle, where the sorter is
set muon_pins [concat [bus_bits muon_valid] [bus_bits muon_first] [bus_bits muon_data]]
set middle [expr {$die_width / 2.0}]
set half_span [expr {([llength $muon_pins] - 1) * $MUON_PIN_PITCH / 2.0}]
place_pin_row $muon_pins south [expr {$middle - $half_span}] [expr {$middle + $half_span}] $IO_PLACER_V

# Pins: clock, resets, bus and test west
# The clock enters level with the north strip, where its unloaded run to
# the middle of the die begins.
set clock_y [expr {$die_height - $margin_y - $north_strip / 2.0}]
place_pin_row [bus_bits clk] west $clock_y $clock_y $IO_PLACER_H
set west_pins [concat [bus_bits rst_n] [bus_bits axi_rst_n] [bus_bits axi_clk_out]]
set axi_pins {}
foreach prefix {s_axi_awaddr s_axi_awvalid s_axi_awready s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
    s_axi_bresp s_axi_bvalid s_axi_bready s_axi_araddr s_axi_arvalid s_axi_arready
    s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready} {
  lappend axi_pins {*}[bus_bits $prefix]
}
set west_pins [concat $west_pins $axi_pins]
set top [expr {$clock_y - 4 * $WEST_PIN_PITCH}]
place_pin_row [lreverse $west_pins] west [expr {$top - ([llength $west_pins] - 1) * $WEST_PIN_PITCH}] $top $IO_PLACER_H

# Pins: test
# Every test pin stands at the south end of the west edge, one row from the
# edge of the south strip upward: the chain ports of the partitions, each
# scan_in beside its scan_out, then the top's own chains, scan_en,
# test_mode and scan_clk. The partitions' chain wires cross the columns on
# met5 to the scan pins at the south end of each partition's east edge
# (placement's chain port repeaters).
set test_pins {}
for {set bit 0} {$bit < $SECTORS * $SECTOR_SCAN_CHAINS} {incr bit} {
  lappend test_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}
foreach in_port $SCAN_IN_PORTS out_port $SCAN_OUT_PORTS {
  lappend test_pins $in_port $out_port
}
lappend test_pins {*}[bus_bits scan_en] {*}[bus_bits test_mode] {*}[bus_bits scan_clk]
set bottom [expr {$margin_y + $south_strip / 2.0}]
set test_top [expr {$bottom + ([llength $test_pins] - 1) * $WEST_PIN_PITCH}]
set bus_bottom [expr {$top - ([llength $west_pins] - 1) * $WEST_PIN_PITCH}]
if {$test_top + $WEST_PIN_PITCH > $bus_bottom} {
  error [format "test pins up to %.2f um meet the bus pins from %.2f um" $test_top $bus_bottom]
}
place_pin_row $test_pins west $bottom $test_top $IO_PLACER_H

check_pins_placed

save_stage 1_floorplan
report_stage 1_floorplan
