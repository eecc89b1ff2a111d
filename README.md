# Lemvig-TF

Lemvig-TF is the backup track finder of the barrel muon trigger. When the
drift-tube chambers fail, it builds muon tracks from RPC strip clusters alone
and sends the best four muons of every bunch crossing to the barrel sorter.
One chip covers four sectors: a top level, `lemvig_tf`, holds four hardened
copies of the sector partition `lemvig_sector`, eight SRAM macros (a road
table and a pT table per sector) and its own logic, with an AXI4-Lite
interface, scan and memory BIST. It is built in sky130 with the sky130hd
cells at 80 MHz.

![Top level, routed](runs/pictures/lemvig_tf_route.png)

The design is **not signed off**. Both levels are routed and have a GDS.
The partition passes its whole sign-off run (run 05). The top's latest whole
run (run 11) fails slack, electrical, clocks and antenna and passes the
other 26 checks, DRC and LVS among them; `signoff/pending` lists every miss with its
figure and cause, and the table below gives the results.

## Targets and results

Figures come from the run named in the last column (records in `runs/`), from
the project's own checks on that run's layout (`make signoff-checks`, see
[scripts/signoff/README.rst](scripts/signoff/README.rst)) or from the bench
test named there. Figures on paths through the SRAMs rest on their
typical-only model and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | PASS, 29 checks | run 05 (second run) |
| sign-off, top | SIGNOFF PASS | FAIL: slack, electrical, clocks, antenna | run 11 |
| partition setup, ss_100C_1v60 | 0 ns slack at 12.5 ns | +0.20 ns | run 05 |
| partition hold, all corners and modes | 0 ns | +0.07 ns | run 05 |
| top setup, ss, by the partition's views | 0 ns | -0.203 ns on one endpoint (core reset to sector 3) | run 11 |
| top hold, all corners and modes | 0 ns | +0.126 ns | run 11 |
| flat setup across both levels, ss | 0 ns | partition alone +0.215 ns; top with four copies -0.082 ns | own check, run 11 |
| flat hold across both levels | 0 ns | +0.127 ns | own check, run 11 |
| slew, capacitance | Liberty and SDC limits | partition pass; top 430 pins over slew at ss | run 11 |
| clock slew at registers, tt | 150 ps | top 273.7 ps on 26 AXI registers | run 11 |
| core clock spread over both levels and the SRAMs | 0.5 ns | partition 0.075 ns; top 2.49 ns at ss | own check, run 11 |
| functional macro paths with BIST in | 1.0 ns setup slack | 1.68 ns (estimate, typical-only SRAM views) | own check, run 11 |
| latency, cluster port to muon port | at most 32 cycles | 25 cycles, the same for every crossing | bench `test=workload` |
| seeds resolved per crossing and sector | 4 | 4.00 | bench `test=workload` |
| MBIST, March C- on all macros in parallel | at most 25,000 cycles | 10,250 cycles on RTL and on the final netlists | bench `test=mbist`, own check |
| partition cells | estimate 17,000, ceiling 34,000 | 13,790 synthesized, 16,997 placed | run 05 |
| top's own cells | estimate 14,000, ceiling 28,000 | 7,977 synthesized, 19,672 placed | run 11 |
| partition utilization at start | 52% | 52.0% at the floorplan, 57.4% routed | run 05 |
| top outline | 5:1 | 5195.24 x 1039.04 um | run 11 |
| plain channels | at most 30 um | pass | floorplan check |
| scan chains | at most 1,000 flops, within 10% per level | partition 5 of 644; top 4 of 751 to 752, 20 through the partitions; every chain shifts | own checks, run 11 |
| routing layers | partition met1-met4, top met1-met5 | pass | floorplan check, sign-off |
| static IR drop | 1% partition, 2% top | 0.0075%; 0.059% | runs 05, 11 |
| hold buffers | under 8% of cell area | partition 0.71%; top 6.71% of its own cells | own check, runs 05, 11 |
| DRC, LVS | clean | pass at both levels | runs 05, 11 |
| line and branch coverage | 90% | 100% of lines at both levels, 98.2% of branches at the top | runs 05, 11 |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 | runs 05, 11 |

Two mutants survive, one in each draw of the mutant set. One is
`latched_valid` in the lane losing its reset: the flop samples a signal that
is itself reset on every edge and the partition's reset lasts at least two
edges, so no stimulus at the chip's ports can show it. The other is the
positive saturation of the crossing time in lane 1's fit. The fit cannot
leave -31 .. 31 (see the specification's fit section), so that branch is
unreachable; the edges run now drives both extremes on both lanes.

The top's misses have one main cause. The gaps between each column's two
tables, and the corner of the west block with the north strip, carry more
wires than they have tracks, and the detailed route lays some nets ten to
twenty times their length round them. Those nets carry most of the slew
and antenna misses, and their count moved by
a third between layouts that differed only in the scan stitching (runs 07
to 10). A taller table gap, which changes the partition's height and both
floorplans, is the fix that the records point to; it was not attempted.

## RTL freeze

The RTL is frozen as of commit `45185b9` ("Sign-extend the fit products by
hand"), declared in commit `cf67066`. The bench was then as of `fa40406`;
it has changed once since, in `2e1e402`, to drive the fit's extreme crossing
times. At the freeze the bench passes all 12 runs, coverage is
100% of lines at both levels and 98.2% of branches at the top (100% in the
partition), and 29 of 30 mutants are caught. From here on, a change to
`rtl/` names in its commit message the report, review finding or failing
test that calls for it.

## Building and testing

The test command, which CI runs on every landing, is

    make check

It runs the sign-off command's function checks at both levels (lock,
design, bench, coverage and mutants), synthesis of both levels, the partition
through global placement and stitching with the flow's own checks, the
equivalence check of that netlist with the RTL, the early sign-off of both
levels, the floorplan check, and the four-state reset check, each also on its
deliberate bad cases.

The steps run in three lanes side by side, and each prints its verdict and
time as it ends. Every step runs even when another has failed, and CI fails
if any step fails. The function checks of the top and of the partition
take a lane each. Most of their time goes into building the testbench, which
the bench, coverage and mutant checks each compile for themselves, and into
the mutant runs. The third lane runs synthesis and the steps that depend on
it, in order.

The times below come from a local run of `make check` in a clean clone of
commit `80bd2a1` with this script, held to 8 of the machine's 15 cores
(`taskset -c 0-7`) while other work shared the machine. It took 782 s from
start to end, and two earlier runs with the same lanes and core counts took
732 s and 739 s. The sequential script before it, whose partition step had
no mutants, took 1662 s in CI.

| step | lane | contents | time (s) |
|---|---|---|---|
| `tf-function` | 1 | function checks of the top, `-j 9` | 721 |
| `sector-function` | 2 | function checks of the partition, `-j 6` | 782 |
| `synth` | 3 | synthesis of both levels | 11 |
| `ci-flow` | 3 | partition from floorplan to scan stitching, flow and floorplan checks | 14 |
| `flow-check-cases` | 3 | flow check on its four bad cases | 5 |
| `floorplan-check-case` | 3 | floorplan check on its bad case | 0 |
| `equivalence` | 3 | stitched partition netlist against the RTL | 15 |
| `sector-early` | 3 | early sign-off of the partition's placed DEF | 76 |
| `tf-early` | 3 | early sign-off of the top's netlist | 45 |
| `xcheck` | 3 | four-state reset check | 2 |
| `xcheck-cases` | 3 | reset check on its bad cases | 1 |

In that run each testbench build took five to six minutes, nearly all of it
spent compiling the bench's largest generated file. The partition's mutant
build waited for one of its first two builds to end and finished last, and
the top's mutant runs took about four minutes after its own mutant build.
The top catches 29 of 30 mutants drawn over all modules and 20 of 20 in
control logic, and the partition 29 of 30 and 20 of 20. The partition's
survivor is the upper saturation of the crossing time in the track fit,
which the specification's crossing fit section shows can never act.

`make signoff` builds both levels to GDS, runs the sign-off command whole on
the partition and then on the top, and runs the project's own checks and
their bad cases. It takes about an hour and a half, and up to 30 GB during
the top's run. `make handoff` collects the hand-off views of each level in
`build/handoff/LEVEL/` (GDS, LEF, Liberty at three corners, netlist, SPEF,
SDC, scan map, and at the top the BIST map); `doc/integration.rst`
describes them.

Other targets: `make synth`, `make place`, `make route-global`,
`make final`, `make views-lemvig_sector`, `make signoff-checks`,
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
| `scripts/` | floorplan check, CI, SRAM view copies, the project's own sign-off checks (`signoff/`), BIST map |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
