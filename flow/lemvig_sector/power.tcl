# Sector partition taps and power grid
source $::env(FLOW_DIR)/common/setup.tcl

open_stage 1_floorplan

# Taps
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME

# Supplies
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Grid
# The met4 straps are the partition's supply pins. The top reaches them
# from its met5 straps, which cross the whole partition.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $PDN_STRAP_LAYER
add_pdn_stripe -grid core_grid -layer met1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core_grid -layer $PDN_STRAP_LAYER -width $PDN_STRAP_WIDTH \
  -pitch $PDN_STRAP_PITCH -offset $PDN_STRAP_OFFSET
add_pdn_connect -grid core_grid -layers [list met1 $PDN_STRAP_LAYER]
pdngen

save_stage 2_power
report_stage 2_power
