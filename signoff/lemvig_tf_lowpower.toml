# Lemvig-TF top level, clock-gated: revision B laid out again with the clock-gated partition
include = "signoff/lemvig_tf.limits.toml"
name = "lemvig_tf-lowpower"
design = "designs/lemvig_tf_revb.json"
patience = 3

[files]
synth = "build/lemvig_tf_lowpower/synth/lemvig_tf.v"
def = "build/lemvig_tf_lowpower/final/lemvig_tf.def"
gds = "build/lemvig_tf_lowpower/final/lemvig_tf.gds"

# The partition's own run, which the levels check reads and whose power each
# copy counts with, lies under the clock-gated configuration's name.
[[macro]]
name = "lemvig_sector"
lef = "build/lemvig_sector_lowpower/views/lemvig_sector.lef"
gds = "build/lemvig_sector_lowpower/final/lemvig_sector.gds"
lib = { slow = "build/lemvig_sector_lowpower/views/lemvig_sector_ss_100C_1v60.lib", typical = "build/lemvig_sector_lowpower/views/lemvig_sector_tt_025C_1v80.lib", fast = "build/lemvig_sector_lowpower/views/lemvig_sector_ff_n40C_1v95.lib" }
report = "build/signoff/lemvig_sector-lowpower/report.json"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/lemvig_tf_lowpower/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/lemvig_tf_lowpower/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/lemvig_tf_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lemvig_tf_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lemvig_tf_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

# Clock gates
# The netlist step after synthesis puts a gate on each SRAM clock pin,
# enabled by its chip select, with its test enable (SCE) tied low as
# synthesis leaves those of its own gates. Scan insertion joins every test
# enable to scan_en with the chains, after the first global placement, so
# that the tables' clocks run in shift. With scan_en held at 0 each gate
# follows its own enable alone.
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "the test enables of the clock gates on the SRAM clock pins are tied low in the synthesized netlist and joined to scan_en by scan insertion in layout"

# The RTL drives the tables' clock pins straight from the clock, so the
# comparison with the RTL holds each table gate open, and compares the rest
# of the design through it. That a gate left shut changes nothing rests on
# the macro's behaviour, which the comparison does not see: the macro acts
# only on clock edges with its chip select low (specification, Clock
# gating), and the testbench passes on the final netlist with the gates
# acting (gatesim, with the macro models).
[[inserted]]
hold = { "*u_sram_clock_gate*/GATE" = 1 }
stage = "synthesis"
reason = "the netlist step after synthesis puts a clock gate on each table clock pin, enabled by that port's chip select, which the RTL lacks; held open, each passes the clock as the RTL does"

# Ports that only the test modes or the flow bring
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_en"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# SRAM input pins
[[timing.macro_pin]]
name = ["u_road_table*.u_sram/addr0*", "u_road_table*.u_sram/addr1*", "u_road_table*.u_sram/wmask0*", "u_pt_table*.u_sram/addr0*", "u_pt_table*.u_sram/addr1*", "u_pt_table*.u_sram/wmask0*"]
reason = "the macros' 0.04 ns input transition limit is met by no sky130hd cell; each pin is driven from a buffer beside it and held to the SDC's transition limit"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func", "mbist"]
reason = "each reset asserts asynchronously and is released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester holds both resets steady during shift and capture"

[[allow]]
what = "latch"
names = ["*_lockup"]
reason = "lockup latches where a scan chain passes from the AXI clock branch to the core clock branch"

# Outline of release 1.2, fixed at RTL freeze (specification, Floorplan): 5:1
[[goal]]
figure = "die_width_um"
min = 5371.88
max = 5371.88

[[goal]]
figure = "die_height_um"
min = 1074.40
max = 1074.40

# Power
# Release 1.4 recorded 157.95 mW for revision B's top (power_mw, 157.948):
# the testbench's workload run at ss_100C_1v60, the corner of the limits,
# over the 248,550 ns of its workload_ns figure, with each partition copy
# counted at its own run's 15.40 mW and each SRAM at the 5 mW of the limits.
# This configuration sets no [power] window either, and the copies now count
# with the clock-gated partition's run, so the top is measured on the same
# run, span, corner and SRAM power, and must come 15% below it:
# 157.95 x 0.85 = 134.26 mW, which the goal takes as 134.2.
[[goal]]
figure = "power_mw"
max = 134.2
