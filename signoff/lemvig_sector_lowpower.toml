# Sector partition, clock-gated: the implementation's part of its sign-off configuration
include = "signoff/lemvig_sector.limits.toml"
name = "lemvig_sector-lowpower"
design = "designs/lemvig_sector_lowpower.json"

[files]
synth = "build/lemvig_sector_lowpower/synth/lemvig_sector.v"
def = "build/lemvig_sector_lowpower/final/lemvig_sector.def"
gds = "build/lemvig_sector_lowpower/final/lemvig_sector.gds"

# Table macros of the top's testbench, which tests the partition where it stands
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/lemvig_sector_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lemvig_sector_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

# Clock gates
# Synthesis leaves the test enable (SCE) of every sdlclkp gate tied low, and
# scan insertion joins it to scan_en with the chains, after the first global
# placement, so that the registers behind a gate shift. With scan_en held at
# 0 each gate follows its own enable alone.
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "the test enables of the clock gates that synthesis inferred are tied low in its netlist and joined to scan_en by scan insertion in layout"

# Port budgets of the partition, derived from the top's paths in the
# constraints (cluster, lookup, candidate and configuration legs)
[[timing.port]]
name = "cluster_*"
modes = ["func"]
input_ns = [-0.2, 4.0]

[[timing.port]]
name = "road_data*"
modes = ["func"]
input_ns = [-5.0, 4.5]

[[timing.port]]
name = "pt_data*"
modes = ["func"]
input_ns = [-5.0, 4.5]

[[timing.port]]
name = "config_*"
modes = ["func"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 10.5]

[[timing.port]]
name = "road_select*"
modes = ["func"]
output_ns = [-0.1, 9.0]

[[timing.port]]
name = "road_address*"
modes = ["func"]
output_ns = [-0.1, 9.0]

[[timing.port]]
name = "pt_select*"
modes = ["func"]
output_ns = [-0.1, 9.0]

[[timing.port]]
name = "pt_address*"
modes = ["func"]
output_ns = [-0.1, 9.0]

[[timing.port]]
name = "candidate_*"
modes = ["func"]
output_ns = [-0.2, 4.0]

[[timing.port]]
name = "status_idle"
modes = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.2, 10.0]

[[timing.port]]
name = "cluster_*"
modes = ["shift"]
input_ns = [-0.2, 20.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [-0.2, 20.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the top bypasses its reset synchronizers and the tester holds rst_n steady during shift and capture"

[[allow]]
what = "unread_input"
names = ["road_data[31]", "road_data[63]"]
reason = "bit 31 of a road entry is unused by the track finder (Lemvig-TF specification, section Road lookup), so neither lane reads it"

# Outline of release 1.2, whose partition this one replaces pin for pin
[[goal]]
figure = "die_width_um"
min = 368.00
max = 368.00

[[goal]]
figure = "die_height_um"
min = 936.36
max = 936.36

# Power
# Release 1.4 recorded 15.40 mW for the partition (power_mw, 15.3999): the
# testbench's workload run at ss_100C_1v60, the corner of the limits, over
# the 248,550 ns of its workload_ns figure. This configuration sets no
# [power] window either, so the clock-gated partition is measured on the
# same run, span and corner, and must come 15% below it:
# 15.40 x 0.85 = 13.09 mW, which the goal takes as 13.1.
[[goal]]
figure = "power_mw"
max = 13.1
