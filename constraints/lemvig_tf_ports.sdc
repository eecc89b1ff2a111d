# Functional port budgets of the top
#
# Cluster and muon ports count from the mean core clock arrival at the top's
# registers, and the AXI4-Lite ports from the forwarded clock at the
# axi_clk_out pin, where the bus master takes its clock.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# clusters
set cluster_ports [get_ports {cluster_valid* cluster_first cluster_data*}]
set_input_delay {*}$core -max 5.0 $cluster_ports
set_input_delay {*}$core -min 0.0 $cluster_ports

# muons
set muon_ports [get_ports {muon_valid muon_first muon_data*}]
set_output_delay {*}$core -max 5.6 $muon_ports
set_output_delay {*}$core -min 0.0 $muon_ports

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay -clock axi_clk_out -max 11.3 $axi_inputs
set_input_delay -clock axi_clk_out -min 0.0 $axi_inputs
set_output_delay -clock axi_clk_out -max 11.3 $axi_outputs
set_output_delay -clock axi_clk_out -min 0.0 $axi_outputs

# scan chains on the core clock
# Scan flops take scan_in only while scan_en is 1, which mode shift times on
# scan_clk. Here the chain ports keep a core_clk budget so that every port
# stays timed. 4.0 ns each way and about 3 ns of route to the east column fit
# in the 8.0 ns that each partition gives its chain ports.
set_input_delay {*}$core -max 4.0 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 4.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# resets
# rst_n and axi_rst_n assert asynchronously and are released through
# synchronizers, so they have no clock. The bound keeps each assertion within
# one core period of the pin, and the hold check goes because no clock edge
# samples them.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
