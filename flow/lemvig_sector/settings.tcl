# Sector partition settings, by stage

# views
set MACRO_LEFS [list $sram_lef_dir/$ROAD_TABLE_MASTER.lef $sram_lef_dir/$PT_TABLE_MASTER.lef]
set MACRO_LIBS {}

# floorplan
set CORE_UTILIZATION 52
set CORE_MARGIN 4.0
set IO_PLACER_H met3
set IO_PLACER_V met4
set PIN_CORNER_CLEARANCE 6.0
set CONFIG_PIN_PITCH 4.08
set MIN_ROUTING_LAYER met1
set MAX_ROUTING_LAYER met4

# taps and power grid
set TAP_DISTANCE 14
set PDN_RAIL_WIDTH 0.48
set PDN_STRAP_LAYER met4
set PDN_STRAP_WIDTH 1.6
set PDN_STRAP_PITCH 27.6
set PDN_STRAP_OFFSET 13.8

# scan
set SCAN_ENABLE_PORT scan_en
set SCAN_IN_PORTS {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}
set SCAN_OUT_PORTS {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}
set SCAN_MAX_LENGTH 1000
set SCAN_BALANCE 0.10
set SCAN_COLUMN_WIDTH 20.0

# global placement
set PLACE_DENSITY 0.60
set GPL_TIMING_DRIVEN 1

# placement and repair
set CELL_PAD_TIE 1
set SETUP_SLACK_MARGIN 0.0
set UTILIZATION_CEILING 70

# global route
set ROUTING_LAYER_ADJUSTMENT 0.2
set LAYER_ADJUSTMENTS {}
