# Sector partition of Lemvig-TF: the specification's limits.
kind = "block"
kit = "sky130hd"
cells = 34000                  # ceiling: twice the 17,000-cell estimate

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
ir_drop_pct = 1.0              # the partition's share of the 3% static drop

[routing]
top_layer = "met4"

[power]
corner = "ss_100C_1v60"          # the targets' corner, as at the top, for power and IR drop

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "*"                     # any other clock
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

# Outline at RTL freeze
# The core is sized for 52% start utilization with scan flops counted, and
# is as tall as the table stack. Its area stays the same whatever that height.
[[goal]]
figure = "die_area_um2"
max = 352000
