# Bad case of the hand-off constraints check: the partition's functional
# constraints at ss_100C_1v60 from make handoff, which source the sign-off
# command's helper again as the constraints/ files do

# Sector partition, functional mode

# Scan is off in this mode: scan_en at 0 selects the functional data of every scan flop.
set_case_analysis 0 [get_ports scan_en]

# core clock
create_clock -name core_clk -period 12.5 [get_ports clk]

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

# Functional port budgets of the sector partition on core_clk
#
# Each delay is the share of the period that the top's side of the path may
# take, counted from the mean clock arrival at the partition's registers. It
# must hold in all four placed columns. The top balances its column registers
# and both macros to the partition within about 0.2 ns, which every budget
# below counts as clock spread. Slow-corner cell figures include the 5% derate.

# clusters
# Top input register in the north strip (0.65 ns clock to output) and up to
# 300 um of route (1.0 ns), plus 0.2 ns of spread: 1.85 ns, given 4.0 ns. The
# partition's input register keeps 8.1 ns. The top's registers stand right
# above the pins, so at the fast corner their data can reach a pin as soon as
# the clock's mean arrival (0.003 ns after it at u_sector3 in run 14), and
# 0.2 ns earlier where they are clocked early within the spread. The budget
# is therefore -0.2 ns, and the partition delays its own input registers' data
# to hold against it.
source /opt/signoff/sdc.tcl

set cluster_ports [get_ports {cluster_valid cluster_first cluster_data*}]
set_input_delay -clock core_clk -max 6.002 $cluster_ports
set_input_delay -clock core_clk -min 1.802 $cluster_ports

# table requests
# Select and address registers to the macro pins, to be latched on the next
# rising edge. The top's side: 0.2 ns of spread, the macro setup (0.103 ns,
# 0.113 ns with the 10% derate of a typical-only model), the 1.0 ns that macro
# paths keep, and 7.69 ns for the collar's two multiplexer levels and up to
# 1.2 mm of route (lane 1, east of the pT table): 9.0 ns. The partition keeps
# 3.1 ns from its output register. The macro's hold time is -0.056 ns, so
# with 0.2 ns of spread and at least 0.1 ns through the collar the data must
# hold for 0.05 ns after the edge, given 0.1 ns.
set request_ports [get_ports {road_select* road_address* pt_select* pt_address*}]
set_output_delay -clock core_clk -max 6.998 $request_ports
set_output_delay -clock core_clk -min -2.102 $request_ports

# table read data
# The macro drives its data after the falling edge and the register at the
# partition pin takes it on the next rising edge, so these delays count from
# the falling edge. From that edge: 0.2 ns of spread, 0.58 ns of read time
# (0.529 ns at the full 27.6 fF pin load, 10% up for the typical-only model),
# 2.72 ns for the bypass multiplexer at the macro pin and the route to the
# partition edge, and the 1.0 ns that macro paths keep: 4.5 ns. The capture
# register keeps 1.375 ns of the half cycle. Its hold check is against the
# rising edge half a period before the falling edge that launches the data,
# so the data may change as early as 6.25 ns before that falling edge. Less
# 0.2 ns of spread, the register's hold (up to 0.05 ns) and the 1.0 ns that
# macro paths keep, the earliest data may come 5.0 ns before the falling edge.
set read_ports [get_ports {road_data* pt_data*}]
set_input_delay -clock core_clk -clock_fall -max 6.398 $read_ports
set_input_delay -clock core_clk -clock_fall -min -3.102 $read_ports

# candidates
# To the top's candidate registers in the south strip: up to 500 um of route
# (1.2 ns), their setup (0.3 ns) and 0.2 ns of spread: 1.7 ns, given 4.0 ns.
# Those registers need up to 0.05 ns of hold and may be clocked 0.2 ns late,
# against a few tens of picoseconds of wire, so the data must hold for 0.2 ns.
set candidate_ports [get_ports {candidate_valid* candidate_first candidate_data*}]
set_output_delay -clock core_clk -max 1.998 $candidate_ports
set_output_delay -clock core_clk -min -2.202 $candidate_ports

# configuration and status
# Written and read by the command engine in the gap east of sector 0, which
# lies up to 3.6 mm from the east column's pins. That route with repeaters
# (up to 4.5 ns where it runs round the tables), the register (0.65 ns) and
# 0.3 ns of spread take 5.45 ns, given 7.0 ns in and 8.0 ns out; in run 11
# the east column's configuration arrived at 6.25 ns and status needed up to
# 7.85 ns. These registers change only on a bus write, yet they get a full
# budget so that every path to and from them is timed.
set config_ports [get_ports {config_enable config_time_of_flight*}]
set_input_delay -clock core_clk -max 9.002 $config_ports
set_input_delay -clock core_clk -min 2.002 $config_ports
set_output_delay -clock core_clk -max 5.998 [get_ports status_idle]
set_output_delay -clock core_clk -min -2.002 [get_ports status_idle]

# reset
# rst_n comes from the top's release stage beside the partition, so in this
# mode it is a core_clk input with a short route. Its recovery and removal
# checks are timed at the partition's registers.
set_input_delay -clock core_clk -max 8.002 [get_ports rst_n]
set_input_delay -clock core_clk -min 2.002 [get_ports rst_n]

# scan chains on the core clock
# Scan flops take scan_in only while scan_en is 1, which mode shift times on
# scan_clk. Here the chain ports keep a loose core_clk budget so that every
# port stays timed. The top's 4.0 ns at its pins and up to 4.7 mm of route to
# the east column (5.0 to 6.0 ns in run 11) take 10.5 ns in and 10.0 ns out,
# which leaves the partition 2.0 ns from its pin to the first flop of a chain
# and 2.5 ns from the last one, both of which stand next to the pin. scan_en
# keeps 8.0 ns, because it drives every flop through a tree of its own; the
# top holds it at 0 in this mode.
set_input_delay -clock core_clk -max 12.502 [get_ports scan_in*]
set_input_delay -clock core_clk -min 2.002 [get_ports scan_in*]
set_input_delay -clock core_clk -max 10.002 [get_ports scan_en]
set_input_delay -clock core_clk -min 2.002 [get_ports scan_en]
set_output_delay -clock core_clk -max 7.998 [get_ports scan_out*]
set_output_delay -clock core_clk -min -2.202 [get_ports scan_out*]


# The delays above include the clock tree's latency.
set_propagated_clock [all_clocks]
