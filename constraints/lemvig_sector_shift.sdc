# Sector partition, scan shift and capture

# scan clock
# In test mode the top's clock multiplexer puts scan_clk on the partition's clk.
create_clock -name scan_clk -period 40.0 [get_ports clk]

source constraints/lemvig_sector_common.sdc

# port drivers
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

# port budgets
# scan_en is left free, so shift and capture paths are both timed. Every port
# gets 20 ns of the 40 ns period for the top's side. The longest such leg is a
# chain input: 10 ns outside the chip and about 4.7 mm of route from the west
# pins, which took up to 6.0 ns in run 11. In test mode the collars return their write data in place of the macro
# data, so road_data and pt_data count from the rising edge here.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

set scan_inputs [get_ports {scan_en scan_in* road_data* pt_data* config_enable config_time_of_flight*}]
set_input_delay {*}$scan -max 20.0 $scan_inputs
set_input_delay {*}$scan -min 0.0 $scan_inputs

# The cluster inputs come from the same top registers as in mode func, so
# they keep that mode's least delay of -0.2 ns.
set cluster_ports [get_ports {cluster_valid cluster_first cluster_data*}]
set_input_delay {*}$scan -max 20.0 $cluster_ports
set_input_delay {*}$scan -min -0.2 $cluster_ports

set scan_outputs [get_ports {scan_out* road_select* road_address* pt_select* pt_address* candidate_valid* candidate_first candidate_data* status_idle}]
set_output_delay {*}$scan -max 20.0 $scan_outputs
set_output_delay {*}$scan -min -0.2 $scan_outputs

# reset
# The top bypasses its reset synchronizers in test mode, so rst_n comes
# straight from the chip pin, asynchronous to scan_clk. Its route and tree
# inside the partition are bounded to 6 ns of the 20 ns that the top allows,
# and the hold check goes, because the tester holds rst_n steady around
# scan_clk edges.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
