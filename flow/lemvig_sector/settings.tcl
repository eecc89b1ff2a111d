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
# The npc shape of and2_0 has a finger 0.16 um from its edge, which comes
# closer than npc.2 allows (0.27 um) to the npc of several neighbours, as
# conb_1's does. Either cell may be mirrored, so both get a free site on
# each side.
set NPC_PADDED_MASTERS {sky130_fd_sc_hd__and2_0}
set CELL_PAD_NPC 1
set SETUP_SLACK_MARGIN 0.0
set UTILIZATION_CEILING 70

# global route
set ROUTING_LAYER_ADJUSTMENT 0.2
set LAYER_ADJUSTMENTS {}

# clock tree
# Skew stays bounded, so that port registers keep near the mean arrival
# that the port budgets count from.
set CTS_BUF_LIST {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set CTS_MAX_SKEW 0.15
# Extraction reads about 0.03 ns less hold at the fast corner than the
# placement estimate that repair works on.
set HOLD_SLACK_MARGIN 0.10
# Repair behind the tree keeps this much setup slack, hold repair too,
# because the delay cells that mode shift asks for on the table read data
# would otherwise use up their functional setup slack.
set CTS_SETUP_SLACK_MARGIN 0.2
# Mode shift is timed beside the flow constraints. There the table read data
# count from the rising edge, which gives their capture registers hold paths
# that the functional budgets, counted from the falling edge, do not have.
set EXTRA_MODES {shift constraints/lemvig_sector_shift.sdc}

# routing
set ANTENNA_RATIO_MARGIN 30

# finish
# Extraction rules of each corner's interconnect, as sign-off reads them
set RC_RULES_DIR $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set CORNER_RC {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
