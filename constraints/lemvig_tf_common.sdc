# Margins, derates, port environment and SRAM pin limits of the top, for every mode

# clock margins
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derates
# The macros have a typical view only, so their delays get 10% each way in
# place of the 5% above.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# transition limit
# The macros' Liberty limits addr0, addr1 and wmask0 to 0.04 ns, which no
# sky130hd cell meets. The timer takes no limit on a single pin, so these pins
# are held to the design's limit here and listed as macro pin cases. The flow
# reads a copy of the macro views with 0.10 ns on them in place of 0.04 ns, so
# that repair drives each from a buffer next to the pin.
set_max_transition 0.75 [current_design]
