# Lemvig-TF top, for writing its timing views

# This is the functional mode without the port drivers. The tool that writes
# the views counts a driver into every arc, and the chip's integrator adds its
# own. So the margins of lemvig_tf_common.sdc are repeated here without its
# set_driving_cell line, and must follow that file when it changes. scan_en
# stays free, as in the partition's views, so that the chain ports keep their
# core clock budgets. One view is written for each corner, each in a session
# of its own.
set_case_analysis 0 [get_ports test_mode]

# core clock
create_clock -name core_clk -period 12.5 [get_ports clk]

# AXI clock, forwarded on axi_clk_out
set axi_clock_pin [get_pins u_clock_reset.u_axi_clock_mux.u_mux/X]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 $axi_clock_pin
create_generated_clock -name axi_clk_out -source $axi_clock_pin -divide_by 1 [get_ports axi_clk_out]

# clock margins
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derates, for their typical-only view
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# port loads and transition limit
set_load 0.010 [all_outputs]
set_max_transition 0.75 [current_design]

source constraints/lemvig_tf_ports.sdc
