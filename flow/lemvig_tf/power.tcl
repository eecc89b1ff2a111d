# Top-level taps and power grid
source $::env(FLOW_DIR)/common/setup.tcl

open_stage 1_floorplan

# Taps
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO -row_min_width $ROW_MIN_WIDTH

# Supplies
# Cells, partitions and tables share one supply pair. The tables' own
# pins are vccd1 and vssd1.
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Core grid
# Rails and met4 straps serve the rows (west block, strips, gaps and the
# areas east of the pT tables). The met5 straps run the whole width, over
# partitions and tables, and are the top's supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $PDN_STRAP_WIDTH -pitch $PDN_STRAP_PITCH -offset $PDN_STRAP_OFFSET
add_pdn_stripe -grid core_grid -layer met5 -width $PDN_TOP_WIDTH -pitch $PDN_TOP_PITCH -offset $PDN_TOP_OFFSET
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Block grids
# The met5 straps land on the partitions' met4 straps and on the tables'
# met4 rings.
define_pdn_grid -name table_grid -voltage_domains CORE -macro -cells {sky130_sram_.*} \
  -halo [list $PDN_MACRO_HALO $PDN_MACRO_HALO $PDN_MACRO_HALO $PDN_MACRO_HALO] -grid_over_boundary
add_pdn_connect -grid table_grid -layers {met4 met5}
define_pdn_grid -name partition_grid -voltage_domains CORE -macro -cells [list $PARTITION_MASTER] \
  -halo [list $PDN_MACRO_HALO $PDN_MACRO_HALO $PDN_MACRO_HALO $PDN_MACRO_HALO] -grid_over_boundary
add_pdn_connect -grid partition_grid -layers {met4 met5}
pdngen

save_stage 2_power
report_stage 2_power
