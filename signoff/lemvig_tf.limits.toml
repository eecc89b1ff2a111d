# Lemvig-TF top level: the specification's limits.
kind = "block"
kit = "sky130hd"
cells = 28000                  # ceiling: twice the 14,000-cell estimate of the top's own logic

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop

[routing]
top_layer = "met5"

[power]
corner = "ss_100C_1v60"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "axi_clk*"
modes = ["func", "mbist"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "*"                     # any other clock, a forwarded one in shift mode for instance
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

# Ports
[[timing.port]]
name = "cluster_*"
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "muon_*"
modes = ["func", "mbist"]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 11.3]
output_ns = [0.0, 11.3]
against = "pin"                # the bus master runs on the clock forwarded on axi_clk_out
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Throughput, latency and MBIST length, from the testbench's FIGURE lines
[[goal]]
figure = "bench_seeds_per_crossing"
min = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 32

[[goal]]
figure = "bench_mbist_cycles"
max = 25000

# Outline at RTL freeze
# A 5:1 strip of four columns, each a partition at 52% start utilization
# beside its table stack, with plain channels of at most 30 um. The ceiling
# is about 7% above the outline of run 11 (5.40 mm2), which leaves room for
# the taller table gaps and strips that the top's routing capacity calls for.
[[goal]]
figure = "die_area_um2"
max = 5800000
