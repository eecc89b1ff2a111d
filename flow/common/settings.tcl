# Settings shared by both levels

# cells
set PLACE_SITE unithd
set DONT_USE_CELLS {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
set TAP_CELL_NAME sky130_fd_sc_hd__tapvpwrvgnd_1
set TIE_CELL_NAME sky130_fd_sc_hd__conb_1

# table macros
set ROAD_TABLE_MASTER sky130_sram_2kbyte_1rw1r_32x512_8
set PT_TABLE_MASTER sky130_sram_1kbyte_1rw1r_8x1024_8
# Up to 198 nets must enter a table gap at its west mouth (port-0 read
# data, write data and mask, lane 1's address and the BIST's), against some
# 3.1 free tracks per um on met1 and met3. At 90% of them that takes 71 um;
# the 45.76 um of run 11 overflowed there.
set TABLE_GAP_MIN 71.0
set SRAM_EDGE_GRID 6.9

# pins
set PIN_LENGTH 1.5
set PIN_WIDTH 0.3

# flops left off the scan chains, by instance name pattern
set SCAN_EXCLUDE {}

# timing corners from the clock tree on
# Setup binds at the slow corner and hold at the fast one, so both are
# loaded for repair.
set REPAIR_CORNERS {ss_100C_1v60 ff_n40C_1v95}
# further modes and their constraints, {name sdc ...}, timed beside the flow's
set EXTRA_MODES {}
set FILL_CELLS {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set DIODE_CELL_NAME sky130_fd_sc_hd__diode_2
