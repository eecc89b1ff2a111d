# Lemvig-TF top, functional mode

# Test mode is off: the clock multiplexers pass clk and the divided clock, and
# the reset synchronizers are in use. Scan is off as well.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# core clock
create_clock -name core_clk -period 12.5 [get_ports clk]

# AXI clock
# The divided clock is created on the AXI clock multiplexer's output, the
# first gate after the divider flop (on the flop's own output it stops the
# clock tree builder). It leaves the chip on axi_clk_out, where the bus
# master takes it.
set axi_clock_pin [get_pins u_clock_reset.u_axi_clock_mux.u_mux/X]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 $axi_clock_pin
create_generated_clock -name axi_clk_out -source $axi_clock_pin -divide_by 1 [get_ports axi_clk_out]

source constraints/lemvig_tf_common.sdc
source constraints/lemvig_tf_ports.sdc
