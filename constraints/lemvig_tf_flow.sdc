# Lemvig-TF top, for placement, clock tree and repair

# test_mode and scan_en are left free here, unlike in sign-off's modes, so
# that the functional clocks and scan_clk both reach every register through
# the clock multiplexers, and one pass repairs functional and shift paths.
create_clock -name core_clk -period 12.5 [get_ports clk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# AXI clock
# Created on the AXI clock multiplexer's output, the first gate after the
# divider flop, and forwarded on axi_clk_out.
set axi_clock_pin [get_pins u_clock_reset.u_axi_clock_mux.u_mux/X]
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock core_clk -divide_by 2 $axi_clock_pin
create_generated_clock -name axi_clk_out -source $axi_clock_pin -master_clock axi_clk -divide_by 1 [get_ports axi_clk_out]

# axi_clk_out carries the forwarded clock, which times every bus port, and
# takes no data. The flow check still lists an output without a delay as
# unconstrained, so the port gets a loose bound of one core period on the
# forwarded clock's delay from clk, which only keeps it timed.
set_max_delay 12.5 -to [get_ports axi_clk_out]

# The clock multiplexers pass either the functional clocks or scan_clk, never both.
set_clock_groups -logically_exclusive -group {core_clk axi_clk axi_clk_out} -group scan_clk

source constraints/lemvig_tf_common.sdc
source constraints/lemvig_tf_ports.sdc

# resets
# With test_mode free, the bypass from the reset pins to every flop of the
# strip is live here too, and those paths get the bound of mode shift,
# 20 ns. The synchronizers and the divider's hold in the west block, which
# are the only ends of the reset pins in modes func and mbist, keep the
# functional 10 ns, so that repair works to sign-off's bound there.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}] -to [get_cells u_clock_reset.*]

# Each column's reset release stage passes the synchronized reset on its
# register and, in test mode, the reset pin on its bypass. From the core
# reset synchronizer a path through that bypass to a partition's reset pin
# would need test_mode at 0 at the synchronizer's own bypass, which must
# pass the synchronizer, and at 1 at the stage's, which must pass the
# bypass; both are driven by the one test_mode pin, so no such path can be
# sensitized. Sign-off's modes hold test_mode, so they never time it; with
# test_mode free here it would be, and it is cut.
set_false_path -from [get_cells u_clock_reset.u_core_reset_sync.second_stage*] -to [get_pins u_sector*/rst_n]

# The divider hold synchronizer's first stage samples !rst_n && !axi_rst_n,
# so the reset pins are the only start of its data path. The flow check
# counts an endpoint as timed only where a clock launches a path to it, so
# both pins get a zero input delay on core_clk. The bound above still
# replaces every setup and recovery check from them, and the hold check stays
# removed, so no requirement changes.
set_input_delay 0.0 -clock core_clk [get_ports {rst_n axi_rst_n}]

# scan ports on the scan clock, as in mode shift
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 10.0 -add_delay [get_ports {scan_en scan_in*}]
set_input_delay {*}$scan -min 0.0 -add_delay [get_ports {scan_en scan_in*}]
set_output_delay {*}$scan -max 10.0 -add_delay [get_ports scan_out*]
set_output_delay {*}$scan -min 0.0 -add_delay [get_ports scan_out*]
