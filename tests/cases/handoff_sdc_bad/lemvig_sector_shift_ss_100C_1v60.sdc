# Bad case of the hand-off constraints check: the partition's shift
# constraints at ss_100C_1v60 from make handoff, with config_time_of_flight
# misspelt, a port that the partition does not have

# Sector partition, scan shift and capture

# scan clock
# In test mode the top's clock multiplexer puts scan_clk on the partition's clk.
create_clock -name scan_clk -period 40.0 [get_ports clk]

# Margins, derates and loads of the sector partition, for every mode

# clock margins
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# transition limit, as at the top
set_max_transition 0.75 [current_design]

# port loads
set_load 0.010 [all_outputs]

# port drivers
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

# port budgets
# scan_en is left free, so shift and capture paths are both timed. Every port
# gets 20 ns of the 40 ns period for the top's side. The longest such leg is a
# chain input: 10 ns outside the chip and about 4.7 mm of route from the west
# pins, which took up to 6.0 ns in run 11. In test mode the collars return their write data in place of the macro
# data, so road_data and pt_data count from the rising edge here.
set scan_inputs [get_ports {scan_en scan_in* road_data* pt_data* config_enable config_time_of_flite*}]
set_input_delay -clock scan_clk -max 22.002 $scan_inputs
set_input_delay -clock scan_clk -min 2.002 $scan_inputs

# The cluster inputs come from the same top registers as in mode func, so
# they keep that mode's least delay of -0.2 ns.
set cluster_ports [get_ports {cluster_valid cluster_first cluster_data*}]
set_input_delay -clock scan_clk -max 22.002 $cluster_ports
set_input_delay -clock scan_clk -min 1.802 $cluster_ports

set scan_outputs [get_ports {scan_out* road_select* road_address* pt_select* pt_address* candidate_valid* candidate_first candidate_data* status_idle}]
set_output_delay -clock scan_clk -max 17.998 $scan_outputs
set_output_delay -clock scan_clk -min -2.202 $scan_outputs

# reset
# The top bypasses its reset synchronizers in test mode, so rst_n comes
# straight from the chip pin, asynchronous to scan_clk. Its route and tree
# inside the partition are bounded to 6 ns of the 10 ns that the top allows,
# and the hold check goes, because the tester holds rst_n steady around
# scan_clk edges.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The delays above include the clock tree's latency.
set_propagated_clock [all_clocks]
