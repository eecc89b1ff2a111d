# Sector partition floorplan: outline, rows and pins
source $::env(FLOW_DIR)/common/setup.tcl

read_physical_libraries
read_timing_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# Outline
# The partition stands beside its macro stack and is exactly as tall. Its
# width holds the cells, flops counted as their scan twins, at the
# starting utilization, unless a variant keeps the released width so that
# its partition replaces the released one pin for pin.
set stack [stack_geometry]
set die_height [dict get $stack height]
set site [find_site $PLACE_SITE]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set margin_x [snap_up $CORE_MARGIN $site_width]
set margin_y [snap_up $CORE_MARGIN $row_height]
set rows [expr {int(floor(($die_height - 2 * $margin_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]

set cell_area [scan_cell_area]
if {[info exists PARTITION_DIE_WIDTH]} {
  set core_width [snap_up [expr {$PARTITION_DIE_WIDTH - 2 * $margin_x}] $site_width]
} else {
  set core_width [snap_up [expr {$cell_area / ($CORE_UTILIZATION / 100.0) / $core_height}] $site_width]
}
set die_width [snap_grid [expr {$core_width + 2 * $margin_x}]]
puts [format "partition: cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, %d rows" \
  $cell_area $core_width $core_height $die_width $die_height $rows]

# Kept in the database for the floorplan check
odb::dbDoubleProperty_create [ord::get_db_block] start_cell_area $cell_area

initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Table pin spans, in partition coordinates
# The partition's bottom edge lines up with the pT table's, the pT table
# is mirrored (MX) and the road table sits one gap above it.
set pt_height [dict get $stack pt_height]
set road_bottom [expr {$pt_height + [dict get $stack gap]}]
lassign [macro_pin_span $ROAD_TABLE_MASTER {addr0* csb0 web0 clk0} west] low high
set road_request_span [list [expr {$road_bottom + $low}] [expr {$road_bottom + $high}]]
lassign [macro_pin_span $PT_TABLE_MASTER {addr0* csb0 web0 clk0} west] low high
set pt_request_span [list [expr {$pt_height - $high}] [expr {$pt_height - $low}]]

# Pins: clusters north
set clearance $PIN_CORNER_CLEARANCE
place_pin_row [concat [bus_bits cluster_first] [bus_bits cluster_valid] [bus_bits cluster_data]] \
  north $clearance [expr {$die_width - $clearance}] $IO_PLACER_V

# Pins: candidates south
place_pin_row [concat [bus_bits candidate_first] [bus_bits candidate_valid] [bus_bits candidate_data]] \
  south $clearance [expr {$die_width - $clearance}] $IO_PLACER_V

# Pins: table lookups east
# Lane 0 faces the port-0 pins on each table's west edge, with its read data
# next to the gap, where the port-0 data pins are. Lane 1 crosses the gap to
# the port-1 side east of the pT table, and its read data comes back through
# the north strip (road table) and the south strip (pT table).
set lane_data_span 40.0
place_pin_row [concat [bus_bits road_select 1 1] [bus_bits road_address 9 17] [bus_bits pt_select 1 1] [bus_bits pt_address 10 19]] \
  east [expr {$pt_height + 2.0}] [expr {$road_bottom - 2.0}] $IO_PLACER_H
place_pin_row [concat [bus_bits road_select 0 0] [bus_bits road_address 0 8]] \
  east {*}$road_request_span $IO_PLACER_H
place_pin_row [bus_bits road_data 0 31] \
  east [expr {$road_bottom + 2.0}] [expr {[lindex $road_request_span 0] - 2.0}] $IO_PLACER_H
place_pin_row [bus_bits road_data 32 63] \
  east [expr {$die_height - $clearance - $lane_data_span}] [expr {$die_height - $clearance}] $IO_PLACER_H
place_pin_row [concat [bus_bits pt_select 0 0] [bus_bits pt_address 0 9]] \
  east {*}$pt_request_span $IO_PLACER_H
place_pin_row [bus_bits pt_data 0 7] \
  east [expr {[lindex $pt_request_span 1] + 2.0}] [expr {$pt_height - 2.0}] $IO_PLACER_H
place_pin_row [bus_bits pt_data 8 15] \
  east $clearance [expr {$clearance + $lane_data_span}] $IO_PLACER_H

# Pins: clock, configuration, reset and status east, above the road requests
# Their drivers and loads in the top stand in the gap east of the partition
# and come down from the north strip, so the pins face them there. The clock
# pin is the northernmost, with free tracks below it.
set control [concat [bus_bits config_enable] [lreverse [bus_bits config_time_of_flight]] \
  [bus_bits status_idle] [bus_bits rst_n]]
set control_top [expr {$die_height - $clearance - $lane_data_span - 2 * $CONFIG_PIN_PITCH}]
set clock_space [expr {3 * $CONFIG_PIN_PITCH}]
set control_low [expr {$control_top - $clock_space - ([llength $control] - 1) * $CONFIG_PIN_PITCH}]
if {$control_low < [lindex $road_request_span 1] + 2.0} {
  error "the control pins reach down to $control_low um, into the road requests"
}
place_pin_row [bus_bits clk] east $control_top $control_top $IO_PLACER_H
place_pin_row [lreverse $control] east $control_low [expr {$control_top - $clock_space}] $IO_PLACER_H

# Pins: scan east, above lane 1's pT data
# The top's chain ports come along the south strip from the chip's west
# edge, and the gap east of the partition takes them up to here, clear of
# the table gap.
set scan [concat [bus_bits scan_en] [bus_bits scan_in] [bus_bits scan_out]]
set scan_low [expr {$clearance + $lane_data_span + 2 * $CONFIG_PIN_PITCH}]
set scan_high [expr {$scan_low + ([llength $scan] - 1) * $CONFIG_PIN_PITCH}]
if {$scan_high > [lindex $pt_request_span 0] - 2.0} {
  error "the scan pins reach up to $scan_high um, into the pT requests"
}
place_pin_row $scan east $scan_low $scan_high $IO_PLACER_H

check_pins_placed

save_stage 1_floorplan
report_stage 1_floorplan
