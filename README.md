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

The design is **not signed off**. It has been placed at both levels and
routed globally; clock trees, detailed routing, GDS and the whole sign-off
run are still to come. The table below and `signoff/pending` say what is
open.

## Targets and results

Figures come from the commit named in the last column and the run or bench
test named there. Runs are recorded in `runs/`. Figures on paths through the
SRAMs rest on their typical-only model and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at ss_100C_1v60, placed | 12.5 ns, WNS no worse than -0.63 ns at this stage | partition +0.62 ns; top -0.29 ns at the global-route estimate | runs 02e |
| routing overflow at global route | none | partition 0; top 4,773 tracks | runs 02e |
| latency, cluster port to muon port | at most 32 cycles | 25 cycles, the same for every crossing | bench `test=workload` |
| seeds resolved per crossing and sector | 4 | 4.00 | bench `test=workload` |
| MBIST, March C- on all macros in parallel | at most 25,000 cycles | 10,250 cycles (RTL) | bench `test=mbist` |
| partition cells | estimate 17,000, ceiling 34,000 | 13,861 synthesized, 16,198 placed | runs 02e |
| top's own cells | estimate 14,000, ceiling 28,000 | 15,083 placed | runs 02e |
| partition utilization at start | 52% | 52.0% at the floorplan | runs 02e |
| top outline | 5:1 | 5154.30 x 1030.88 um | runs 02e |
| plain channels | at most 30 um | pass | floorplan check |
| scan chains | at most 1,000 flops, within 10% | partition 5 chains of 643 to 644; top 3 of 1,041 (fails) | runs 02e |
| routing layers | partition met1-met4, top met1-met5 | pass | floorplan check |
| static IR drop | 1% partition, 2% top | not run | |
| hold buffers | under 8% of cell area | not run | |
| functional macro paths with BIST in | 1.0 ns setup slack | not run | |
| sign-off, both levels | SIGNOFF PASS | not run | |

## Building and testing

The test command, which CI runs on every landing, is

    make check

It runs the sign-off command's function checks at both levels (lock,
design, bench and mutants), synthesis of both levels, the partition through
global placement and stitching with the flow's own checks, the equivalence
check of that netlist with the RTL, the early sign-off of both levels, the
floorplan check, and the four-state reset check, each also on its
deliberate bad cases.

Other targets: `make synth`, `make place`, `make route-global`,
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
