# Lemvig-TF top, scan shift and capture

# Test mode is on: both clock multiplexers pass scan_clk and the reset
# synchronizers are bypassed. scan_en stays free, so that shift and capture
# paths are both timed, between the core and AXI flops too.
set_case_analysis 1 [get_ports test_mode]

# scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# forwarded clock
# In test mode the AXI clock multiplexer passes scan_clk, which still leaves on axi_clk_out.
create_generated_clock -name axi_clk_out -source [get_ports scan_clk] -divide_by 1 [get_ports axi_clk_out]

source constraints/lemvig_tf_common.sdc

# port budgets
# The tester drives and strobes every port on scan_clk, 10 ns from its edge.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

set scan_inputs [get_ports {scan_en scan_in* cluster_valid* cluster_first cluster_data* s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_input_delay {*}$scan -max 10.0 $scan_inputs
set_input_delay {*}$scan -min 0.0 $scan_inputs

set scan_outputs [get_ports {scan_out* muon_valid muon_first muon_data* s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_output_delay {*}$scan -max 10.0 $scan_outputs
set_output_delay {*}$scan -min 0.0 $scan_outputs

# resets
# With the synchronizers bypassed, rst_n and axi_rst_n reach the flops
# straight from their pins, across the whole strip. The bound holds the route
# and the reset trees to half a scan_clk period, 20 ns (6 ns of it inside each
# partition), and the hold check goes because the tester holds both resets
# steady around scan_clk edges.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
