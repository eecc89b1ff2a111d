# Lemvig-TF top level, revision B: the ECO on release 1.2's routed top
include = "signoff/lemvig_tf.limits.toml"
name = "lemvig_tf-revb"
design = "designs/lemvig_tf_revb.json"
patience = 3

[files]
synth = "build/lemvig_tf_revb/synth/lemvig_tf.v"
def = "build/lemvig_tf_revb/final/lemvig_tf.def"
gds = "build/lemvig_tf_revb/final/lemvig_tf.gds"

[[macro]]
name = "lemvig_sector"
lef = "build/lemvig_sector/views/lemvig_sector.lef"
gds = "build/lemvig_sector/final/lemvig_sector.gds"
lib = { slow = "build/lemvig_sector/views/lemvig_sector_ss_100C_1v60.lib", typical = "build/lemvig_sector/views/lemvig_sector_tt_025C_1v80.lib", fast = "build/lemvig_sector/views/lemvig_sector_ff_n40C_1v95.lib" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/lemvig_tf/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/lemvig_tf/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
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

# Outline, fixed at RTL freeze (specification, Floorplan): 5:1
[[goal]]
figure = "die_width_um"
min = 5371.88
max = 5371.88

[[goal]]
figure = "die_height_um"
min = 1074.40
max = 1074.40

# The ECO keeps release 1.2's routed top: ports, pin shapes and order, the
# outline, every start cell's place and the clock tree. The ECO removes no
# cell. Its six registers are new sinks of the tree, each on the leaf of the
# start register beside it:
#   quality_min[0..2]           QUALITY_MIN, on a leaf of the command engine
#   crossing_quality_min[0..2]  the crossing threshold, on a leaf of the
#                               candidate stage's transport registers
[frozen]
start = "build/lemvig_tf/final/lemvig_tf.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_control.u_command_engine.quality_min[*]$_DFFE_PN0P_", "u_candidate_stage.crossing_quality_min[*]$_DFFE_PN0P_"]
reason = "revision B's QUALITY_MIN and crossing threshold registers are new flops, added as clock sinks on existing leaves of the tree; the ECO removes no cell"

# The ECO's size
# Synthesis of the patch module gives 343 cells: 264 gates that zero the
# candidates' bits and valids, 33 comparator cells, the decode, write
# enable, read-back and response gates of QUALITY_MIN and IDENTITY (40),
# and its six registers. Repair may add at most one buffer, hold buffer or diode for
# each of them.
[[goal]]
figure = "cells_added"
min = 343
max = 686

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The patch changes the pins of its own 343 nets (74 inside it and the 269
# new data-pin nets) and of 302 start nets (the 269 nets it cuts from the
# data pins, 25 register outputs it reads, two clock leaves, two reset nets,
# and the chain and scan-enable nets at its two chain places): 645. Each
# repair cell changes two nets at most, 686 for the bound on added cells.
# Besides the nets whose pins change, the router may move only nets whose
# wires lie over or beside a new cell's pin; counting at most one such net
# for each net it lays again, at most 2 x (645 + 686) nets are rerouted.
[[goal]]
figure = "nets_rerouted"
max = 2662
