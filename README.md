# Lemvig-TF

Lemvig-TF is the backup track finder of the barrel muon trigger. When the
drift-tube chambers fail, it builds muon tracks from RPC strip clusters alone
and sends the best four muons of every bunch crossing to the barrel sorter.
One chip covers four sectors: a top level, `lemvig_tf`, holds four hardened
copies of the sector partition `lemvig_sector`, eight SRAM macros (a road
table and a pT table per sector) and its own logic, with an AXI4-Lite
interface, scan and memory BIST. It is built in sky130 with the sky130hd
cells at 80 MHz.

![Top level after placement](runs/pictures/lemvig_tf_place.png)

The design is **not signed off**. The partition has been taken to GDS, and
its whole sign-off run (run 03c) passed every check but `gatesim`, which
failed on the testbench's reset start values, since corrected. The top has
been placed and routed globally (run 04i); its clock tree, detailed routing,
GDS and whole sign-off run are still to come. `signoff/pending` and the
table below say what is open.

## Targets and results

Figures come from the run named in the last column (records in `runs/`) or
from the bench test named there. Figures on paths through the SRAMs rest on
their typical-only model and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| partition setup, sign-off, ss_100C_1v60 | 0 ns slack at 12.5 ns | +0.20 ns | run 03c |
| partition hold, sign-off, all corners and modes | 0 ns | +0.07 ns | run 03c |
| top setup at the global-route estimate, ss | within 0.63 ns of 12.5 ns | +1.06 ns | run 04i |
| routing overflow at global route | none | partition 0; top 929 tracks | runs 03c, 04i |
| latency, cluster port to muon port | at most 32 cycles | 25 cycles, the same for every crossing | bench `test=workload` |
| seeds resolved per crossing and sector | 4 | 4.00 | bench `test=workload` |
| MBIST, March C- on all macros in parallel | at most 25,000 cycles | 10,250 cycles (RTL) | bench `test=mbist` |
| partition cells | estimate 17,000, ceiling 34,000 | 13,790 synthesized, 16,997 routed | run 03c |
| top's own cells | estimate 14,000, ceiling 28,000 | 7,989 synthesized, 14,802 placed | run 04i |
| partition utilization at start | 52% | 52.0% at the floorplan, 57.4% routed | run 03c |
| top outline | 5:1 | 5195.24 x 1039.04 um | run 04i |
| plain channels | at most 30 um | pass | floorplan check, run 04i |
| scan chains | at most 1,000 flops, within 10% | partition 5 of 644; top 4 of 751 to 752 | runs 03c, 04i |
| routing layers | partition met1-met4, top met1-met5 | pass | floorplan check |
| static IR drop | 1% partition, 2% top | partition 0.0075%; top not run | run 03c |
| hold buffers | under 8% of cell area | partition 0.52%; top not run | run 03c |
| functional macro paths with BIST in | 1.0 ns setup slack | not run | |
| mutants | 26 of 30 and 14 of 20 caught | pass, one survivor (see below) | `make check` |
| line and branch coverage | 90% | pass at the partition | run 03c |
| sign-off, both levels | SIGNOFF PASS | partition: all but gatesim; top: not run | run 03c |

One mutant survives: `latched_valid` in the lane losing its reset. The flop
samples a signal that is itself reset on every clock edge, and the
partition's reset lasts at least two edges, so no stimulus at the chip's
ports can show it.

## RTL freeze

The RTL is frozen as of commit `45185b9` ("Sign-extend the fit products by
hand"), declared in the commit that adds this section. The bench was last
changed in `fa40406`. At the freeze the bench passes all 12 runs, coverage is
100% of lines at both levels and 98.2% of branches at the top (100% in the
partition), and 29 of 30 mutants are caught. From here on, a change to
`rtl/` names in its commit message the report, review finding or failing
test that calls for it.

## Building and testing

The test command, which CI runs on every landing, is

    make check

It runs the sign-off command's function checks at both levels (lock,
design, bench and mutants), synthesis of both levels, the partition through
global placement and stitching with the flow's own checks, the equivalence
check of that netlist with the RTL, the early sign-off of both levels, the
floorplan check, and the four-state reset check, each also on its
deliberate bad cases.

Other targets: `make synth`, `make place`, `make route-global`, `make final-lemvig_sector`, `make views-lemvig_sector`,
`make pictures`, `make check-floorplan`.

Required tools: the sign-off command `signoff`, the open tools of the
machine (OpenROAD, KLayout, Verilator) and the synthesis, layout,
simulation and equivalence tools described, with their versions, in
[tools/README.rst](tools/README.rst). Build output goes to `build/`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, wrappers), `sector/` (partition), `top/` (top level) |
| `tb/` | reference model, top-level testbench, SRAM simulation models |
| `tests/` | test inputs the project writes (`cases/`), the reset check (`xcheck/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages of both levels |
| `scripts/` | floorplan check, CI, SRAM view copies |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
