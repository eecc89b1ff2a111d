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
