# Lemvig-TF

Lemvig-TF is the backup track finder of the barrel muon trigger. When the
drift-tube chambers fail, it builds muon tracks from RPC strip clusters alone
and sends the best four muons of every bunch crossing to the barrel sorter.
One chip covers four sectors: a top level, `lemvig_tf`, holds four hardened
copies of the sector partition `lemvig_sector`, eight SRAM macros (a road
table and a pT table per sector) and its own logic, with an AXI4-Lite
interface, scan and memory BIST. It is built in sky130 with the sky130hd
cells at 80 MHz.

![Top level of release 1.2, routed (run 24)](runs/pictures/lemvig_tf_run24_route.png)

The block is handed off as three tops with one outline and one set of pins.
Release 1.2 is the signed-off design. Revision B adds a programmable least
track quality (`QUALITY_MIN` at 0x001C, `IDENTITY` reads 0x4C54_4602) as a
functional ECO on release 1.2's routed top, with the partitions, macros,
outline and pins as released. The clock-gated block implements revision B
again at both levels with clock gates, as a pin-compatible replacement with
release 1.2's outline, pins and macro places (run 21).

Run 24 laid out all three tops again. The partitions' chain wires cross
the columns on met5, each at a level of its own with repeaters in the
partition gaps, from the test pins at the south end of the west edge, where
run 23 had them run along the crowded south strip. The MBIST sequencer
shares the command engine's region, and the clock tree's late gates and
leaves were mended. The RTL is run 23's: a short pulse on `rst_n` cannot
let a register write or an MBIST start land after it, no asynchronous clear
reaches a macro's write inputs, so a cut table write leaves its own word
with the old or the new value, and the bus interface's readies change only
on AXI clock edges. Revision B's ECO ran again on the new top. The
partitions keep their RTL and flow, and their DEF, GDS and netlist equal
release 1.6's byte for byte. Built from a clean checkout of commit
`e4d3948` (run 25), every layout equals run 24's byte for byte.

The clock-gated block draws 17 to 19% less power than release 1.2's (12.793
against 15.409 mW in the partition, 127.93 against 158.87 mW at the top,
run 24). That saving was counted over the bench's whole workload run (0 to
248,550 ns), most of which is the loading of the tables over the bus. Over
the traffic window alone (227,550 to 248,550 ns) run 21 measured 11.3% at
the partition (23.77 to 21.09 mW) and 5.8% at the top (about 199.2 to 187.5
mW, on run 21e's layout). The saving at the tables rests on their
typical-only Liberty and is an estimate.

`make signoff` from a clean checkout of commit `e4d3948` gives SIGNOFF PASS
for every configuration on run 24's layouts, every project check and bad
case passes, and every timed simulation passes on all three tops at both
corners, so it ends "sign-off passed at every level" (section Sign-off,
run 25). Sector 3's `status_idle` keeps its port budget, the clock-gated
top's clock spreads over 0.406 ns at ss, and each timing-check violation
that the timed runs accept after a reset is matched to a read pin of a
table macro, or to a clock gate whose registers the same reset clears. The
global route ahead of the detailed route still overflows by 13 tracks on
release 1.2's top and 8 on the clock-gated top, against the flow's rule of
none (Open items).

The design is described in [Lemvig-TF specification](doc/specification.rst),
its ports and registers in [Lemvig-TF interface](doc/interface.rst), the
hand-off in [Lemvig-TF integration notes](doc/integration.rst), the plan's
review in [Lemvig-TF design review](doc/design_review.rst), and earlier
releases in [Lemvig-TF release notes](doc/release_notes.rst). Every run
that decided something has a record in [Runs](runs/README.rst).

## Targets and results

Every column comes from run 24's layouts, built by `make signoff` from a
clean checkout of commit `e4d3948` (run 25): the sign-off command's whole run of each configuration, the
project's own checks on the same layouts
([Project sign-off checks](scripts/signoff/README.rst)), the timed
simulations or the bench test named. The partitions' layouts are release
1.6's, byte for byte. Figures on paths through the SRAMs rest on their typical-only
model and are estimates.

| target | limit | release 1.2 | revision B | clock-gated block | source |
|---|---|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | PASS, 28 checks (record renewed) | same run (the partition is not run again) | PASS, 28 checks (`lemvig_sector-lowpower`, record renewed) | sign-off run |
| sign-off, top | SIGNOFF PASS | PASS, 30 checks (record renewed) | PASS, 31 checks (`lemvig_tf-revb`, with its frozen table, record renewed) | PASS, 30 checks (`lemvig_tf-lowpower`, record renewed) | sign-off run |
| partition setup, ss_100C_1v60 | 0 ns slack at 12.5 ns | +0.205 ns | same partition | +0.217 ns | sign-off run |
| partition hold, all corners and modes | 0 ns | +0.055 ns | same partition | +0.032 ns | sign-off run |
| top setup, ss, by the partition's views | 0 ns | +1.208 ns | +1.160 ns | +1.724 ns | sign-off run |
| top hold, all corners and modes | 0 ns | +0.070 ns | +0.070 ns | +0.040 ns | sign-off run |
| flat setup across both levels, ss, func, mbist and shift | 0 ns | +0.428 ns (func, mbist), +4.540 ns (shift) | +0.428 ns (func, mbist), +4.520 ns (shift) | +0.483 ns (func, mbist), +5.342 ns (shift) | own check |
| flat hold across both levels, ss and ff | 0 ns | +0.018 ns (ff) | +0.069 ns (ff) | +0.040 ns (ff) | own check |
| slew, capacitance | Liberty and SDC limits | pass at both levels | pass | pass | sign-off run |
| clock slew at registers, tt | 150 ps | 77 ps at the top | 93 ps | 74 ps | sign-off run |
| core clock spread over both levels and the SRAMs | 0.5 ns | 0.448 ns ss, 0.269 ns tt, 0.210 ns ff (AXI divider set aside, as the source of its clock) | 0.453 ns ss, 0.260 ns tt, 0.204 ns ff | 0.406 ns ss, 0.255 ns tt, 0.180 ns ff | own check |
| one set of partition port budgets in all four contexts | every pin inside | every pin inside (sector 3's `status_idle` 7.689 ns at ss against 8.0 ns) | every pin inside (7.688 ns) | every pin inside (7.869 ns) | own check |
| functional macro paths with BIST in | 1.0 ns setup slack | 1.615 ns (estimate, typical-only SRAM views) | 1.624 ns (estimate) | 1.919 ns (estimate) | own check |
| latency, cluster port to muon port | at most 32 cycles | 26 cycles, the same for every crossing, also timed at ss and ff | 26 cycles, also timed | 26 cycles, also timed | bench `test=workload`, timed run 25 |
| seeds resolved per crossing and sector | 4 | 4.00, also timed at ss and ff | 4.00, also timed | 4.00, also timed | bench `test=workload`, timed run 25 |
| MBIST, March C- on all macros in parallel | at most 25,000 cycles | 10,250 cycles on RTL and on the final netlists, 10,248 timed at ss and ff | 10,250 cycles, 10,248 timed | 10,250 cycles, 10,248 timed | bench `test=mbist`, own check, timed run 25 |
| timed netlist simulation, ss_100C_1v60 and ff_n40C_1v95, every cell annotated, every check on | every test passes | 12 of 12 | 14 of 14 | 14 of 14 | own check, run 25 |
| bus answer, `axi_clk_out` edges from request to `bvalid` and `rvalid` | none (the interface gives it) | 5 and 5 timed at both corners, 4 and 4 without delays | the same | the same | own check, run 25 |
| partition cells | estimate 17,000 | 13,936 synthesized, 17,254 placed | same partition | 12,686 synthesized, 16,117 placed | sign-off run |
| top's own cells | estimate 14,000 | 8,074 synthesized, 17,941 placed | 8,414 synthesized, 18,435 placed (485 added by the ECO) | 8,437 synthesized, 18,311 placed | sign-off run |
| partition utilization at start | 52% | 52.0% at the floorplan, 58.0% routed | same partition | 49.7% at the floorplan (missed, Open items), 56.0% routed | floorplan check, sign-off run |
| outline | top 5:1, partition 352,000 um2, top 5,800,000 um2 | partition 368.00 x 936.36 um (344,580 um2); top 5371.88 x 1074.40 um (5,771,548 um2) | unchanged (frozen) | unchanged | sign-off run |
| pin edges | clusters north, muons south; AXI4-Lite, clocks, reset and test pins west | pass, 754 pins, every test pin at the south end of the west edge, below the bus and reset pins | unchanged (frozen) | pass | floorplan check |
| plain channels | at most 30 um | pass | unchanged | pass | floorplan check |
| scan chains | at most 1,000 flops, within 10% per level | partition 5 of 644; at the top's ports 25 chains of 602 to 644 (5 own of 602 to 603, 20 through the partitions), 6.5% apart; every chain shifts | 25 chains of 602 to 644 (own 602 to 606, with the six new registers), 6.5% apart; every chain shifts | partition 5 of 644; at the top 25 chains of 604 to 644, 6.2% apart; every chain shifts | own checks |
| routing layers | partition met1-met4, top met1-met5 | pass | pass | pass | floorplan check, sign-off run |
| global route overflow ahead of the detailed route | none (the flow's rule) | missed: 13 tracks on 13 gcell edges (Open items); the detailed route ends without violations | the released top's route | missed: 8 tracks on 8 gcell edges | route stage |
| static IR drop, ss, worst rail | 1% partition, 2% top | partition 0.0095%; top 0.060% | top 0.060% | partition 0.0067%; top 0.040% | sign-off run |
| power, ss_100C_1v60, bench `test=workload`, the whole run (0 to 248,550 ns) | none | partition 15.409 mW; top 158.87 mW (5 mW for each SRAM) | top 159.02 mW | partition 12.793 mW; top 127.93 mW | sign-off run |
| hold buffers | under 8% of cell area | partition 1.29%; top 5.94% of its own cells | 5.84% of its own cells | partition 1.38%; top 5.73% of its own cells | own check |
| DRC, LVS | clean | pass at both levels | pass | pass | sign-off run |
| hand-off constraints read alone | no error, unknown object or sourced file | 6 partition and 9 top SDC files pass | 9 SDC files pass | 6 partition and 9 top SDC files pass | own check |
| line and branch coverage | 90% | 100% of lines and branches in the partition; at the top 100% of lines and 97.9% of branches | 100% of lines and 97.9% of branches | 100% of lines and branches in the partition; the top as revision B (same design and bench) | sign-off run |
| mutants | 26 of 30 and 14 of 20 caught | partition 29 of 30 and 20 of 20; top 29 of 30 and 19 of 20 | 28 of 30 and 19 of 20 | partition 29 of 30 and 20 of 20; top 28 of 30 and 19 of 20 | sign-off run |

The partition's surviving mutant saturates lane 1's crossing time, which
the fit cannot reach (the specification's section "Crossing fit"). The
top's survivor resets a lane's road-read flag (`latched_valid`), which can
change no port in modes func and mbist (section "Clocks and resets"). Only
a reset pulse between two scan clock edges in test mode shows it, and the
specification defines no test-mode reset. Revision B's second survivor
holds sector 0's slot 0 valid, an all-zero candidate of quality 0 that the
threshold drops or the sort leaves as an empty slot. That rests on
reasoning and a simulation of the mutant, not on a proof. The top's
surviving control mutant never clears the command engine's command valid
flag and table phase on the synchronous clear. Since run 23 no command is
carried out and no table access starts until that clear has ended, and a
table access started before the reset gives its answer by the fourth edge
after the fall, with or without the mutant, either before the clear or on
an edge on which the clear takes the answer register. By reasoning the
mutant changes no port, and no test was found that tells it apart.

## Open items

* The global route ahead of the detailed route still overflows, against
  the flow's rule of none (`signoff/pending`, row
  `layout-flow:route-overflow`): by 13 tracks on 13 gcell edges on release
  1.2's top (425 in run 23), 7 of them in the south strip at sector 1's
  east corner and 4 at the top of the gap east of sector 0, and by 8 tracks on 8
  edges on the clock-gated top (254). Revision B keeps the released top's
  route. Each detailed route ends without violations and sign-off passes.
  In run 24's routed top, 31 of the chain wires' segments between
  repeaters (32 on the clock-gated top) leave their met5 level and pass
  under a partition through the south strip on met1 to met4, among them
  those in the overflowing edges at sector 1's corner; that was read from
  the DEF and not mended. Small changes of placement move this overflow widely (5 to 465 tracks
  over run 24's variants 24b to 24n), and more room in the strips needs a die over the
  5.80 mm2 outline goal (runs 18 and 23).
* A core reset leaves four things to the user, all in the interface
  document: the readies can still be high on the first three rising edges
  of `axi_clk_out` after `rst_n` falls, and an access taken there ends in
  SLVERR; a table access that the core answers on the second rising edge
  of `clk` after the fall can end either way (normally on release 1.2's top
  and revision B at ss_100C_1v60 in the timed runs, in SLVERR elsewhere); a
  table write cut by the reset leaves its own word with the old or the new
  value; and a reset that cuts an MBIST run leaves the tables as far as the
  run had written them.
* Synthesis leaves the top's own register banks ungated and reports 53
  enables as late or untimed, because each register there with a load
  enable is cleared through a reset synchronizer with a test-mode bypass.
  Run 21's record estimated gates on those banks at 2.85 mW, before any
  layout. The bus interface's banks are left out on purpose.
* The clock-gated partition starts at 49.7% utilization in release 1.2's
  outline, against the specification's 52%, because it keeps that outline
  to replace the released partition pin for pin (`signoff/pending`, row
  `partition_start_utilization_lowpower`).
* Revision B's ECO reroutes 1,030 nets (run 24; 1,121 in run 23), among them
  nets over or beside a new cell's pin that had no other way in with every
  other wire held.
* In simulation without delays the bench sees every bus answer one
  `axi_clk_out` edge earlier than the chip gives it (4 edges against 5),
  because the AXI clock comes from a register on the core clock. Every bus
  rule of the specification holds in both cases, and the interface gives
  the chip's count. In a four-state simulation of a final netlist without
  delays the bench sees the answers one edge later, like the chip, and the
  core-reset sweeps' windows, written for the RTL's timing, then judge ten
  accesses wrongly (seen on the clock-gated top); the sign-off command's
  netlist runs and the timed runs pass them, the timed runs with the table
  sweep's own count of the answer's edge.
* The timed simulations take the SDF without OCV derates, and the table
  macros' arcs and checks come from their typical-only Liberty, so what
  rests on them is an estimate. Four kinds of timing-check violation are
  diagnosed as artifacts of the simulation and counted, not failed: those
  before the first clock edge, those at flip-flops within 25 ns after a
  reset is asserted, those within that window at a table macro's read
  select or address while its port takes no write, each matched to its pin,
  and those within that window at a clock gate whose registers, by the
  netlist, are all cleared by the reset of its enable's registers (record
  25 lists each). That the gated clock then changes nothing rests on
  reasoning: every register behind the gate is cleared by that reset at the
  edge or right after it and held until the reset's release. Four recovery
  and removal checks of the reset synchronizers' first stages stay off by
  instance. The pin match rests on
  the simulator delaying the data that a macro model sees by the macros'
  negative hold limit and one step (57 ps), which was seen in our runs, not
  read in its documentation; a violation that matches no pin fails the run.
* The bench's register sweep with short reset pulses is not run in the
  timed simulations, where a 0.5 ns pulse can be swallowed by the pin's
  input path.

## Building and testing

The test command, which CI runs on every landing, is

    make check

It runs, each step also on its bad cases, the sign-off command's function
checks (lock, design, bench, coverage and mutants) of the partition, the
top and revision B, synthesis of both levels, the partition through global
placement and stitching with the flow's own checks, equivalence of that
netlist with the RTL, the early sign-off of both levels, both levels through
placement with the floorplan check, the four-state reset check and the tests
of the project's scripts, the timed simulation's diagnosis rules among them.
For the clock-gated block it adds synthesis of both levels with their
equivalence to revision B's RTL, the partition through stitching with the
flow check and equivalence, and the early sign-off of both levels. The
clock-gated top's function checks are revision B's, and the clock-gated
partition's run in every whole sign-off but not in CI, to keep CI within 20
minutes. The steps run in lanes side by side, every step runs even when
another has failed, and CI fails if any step fails. A clean clone of commit
`cb0bf4e`, run by `.ci/run` with an empty HOME on this machine alone,
passed all 23 steps in 853 s.

`make signoff` builds every level to GDS (revision B's ECO on the released
top included), runs the sign-off command whole on both partitions and then
on the three tops, each reading its partition's run, and runs the project's
own checks on all of them with their bad cases, the timed simulations of
the three tops beside them. `make handoff` collects each level's hand-off
views in `build/handoff/LEVEL/` (GDS, LEF, Liberty at three corners,
netlist, SPEF, SDF at two corners, SDC, the scan map and at the top the
BIST map), which the integration notes describe.

`make sdf` writes the SDF of every sign-off configuration at ss_100C_1v60
and ff_n40C_1v95 from the sign-off command's export of its layout (`make
sdf-CONFIG-CORNER` for one). `make timed-sims` runs the testbench on the
final netlists of the three tops with those delays at both corners, six
runs side by side on two threads each, in 18 min (run 22), and
`timed-sim-CONFIG-CORNER` one of them. `make timed-sim-cases` and
`test-sdf-hierarchy` run their bad cases. CI runs neither the timed
simulations nor their bad cases, because both need a routed top and the
sign-off command's extraction of it, which take over an hour to build.

Other targets: `make synth`, `place`, `route-global`, `final`,
`views-lemvig_sector`, `signoff-checks`, `pictures` and `check-floorplan`;
for revision B `make revb` (synthesis, ECO, GDS and picture),
`signoff-checks-revb` and `test-held-wires`; for the clock-gated block
`make lowpower` (both levels to GDS with pictures), `synth-lowpower`,
`equivalence-lowpower`, `signoff-checks-lowpower`, `handoff-lowpower`,
`test-gate-table-clocks` and `lowpower-TARGET` for any target of its own
build (for example `make lowpower-check-floorplan`).
`scripts/power_breakdown.py OUT` sums a sign-off run's power by module, cell
function and clock enable.

## Tools

The project needs the sign-off command `signoff`, and a level is signed off
only when it gives SIGNOFF PASS. It also needs the open tools of the
machine (OpenROAD, KLayout, Verilator) and the synthesis, layout, simulation
and equivalence tools. [Tools](tools/README.rst) gives their versions and
the step each one runs, and everything that names them stands in `tools/`.
Build output goes to `build/`.

## Sign-off of run 25

Run 25 built run 24's layouts again and signed them off by `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit `e4d3948`; the
figures that it recorded equal those in `runs/signoff.csv` (check `record`
therefore not applicable). Release 1.6 (commit `853d68a`) is the last
release; [Lemvig-TF release notes](doc/release_notes.rst) hold releases 1.0
to 1.6 and the RTL freeze.

| configuration | `make signoff` (sign-off run, figures recorded) |
|---|---|
| `lemvig_sector` | SIGNOFF PASS, 28 checks |
| `lemvig_sector-lowpower` | SIGNOFF PASS, 28 checks |
| `lemvig_tf` (release 1.2) | SIGNOFF PASS, 30 checks |
| `lemvig_tf-revb` (revision B) | SIGNOFF PASS, 31 checks |
| `lemvig_tf-lowpower` (clock-gated block) | SIGNOFF PASS, 30 checks |

Every project check passed on the three tops and both partitions, and each
bad case was refused: flat timing, clock trees, port budgets, scan chains
and shift, hold buffers, utilization, macro paths, MBIST on the netlists
and the hand-off constraints. The timed simulations passed all 40 tests on
the three tops at both corners. `axi_reset` accepted 3 setup violations at
the tables (at `csb0` and `addr0[3]` with `web0` 1/1, and at `addr1[8]`) by
the rule for read pins after a reset, and the clock-gated top's
`core_reset` and `quality` accepted 4 at three of sector 1's clock gates by
the rule for gates whose registers the reset clears. `make signoff` ended
with "sign-off passed at every level" (record 25).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, wrappers), `sector/` (partition), `top/` (top level), locked as of release 1.2 except the top's bus interface, command engine, clock and reset unit, control block, top and table collars, which run 23 repaired |
| `eco/` | revision B: its changed modules, whole files (`revb/rtl/`), and its patch module (`revb/patch/`) |
| `designs/` | design descriptions of the partition and of revision B |
| `tb/` | reference model, top-level testbench, SRAM simulation models |
| `tests/` | test inputs the project writes (`cases/`), the reset check (`xcheck/`), the timed simulations' exclusions, diagnosis rules and bad cases (`timed/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages of both levels, with the clock-gated block's settings |
| `scripts/` | floorplan check, CI, SRAM view copies, the project's own sign-off checks (`signoff/`), BIST map, revision B's patch cells and held-route DEF converter, the table clock gates, the power breakdown, the SDF rules and the timed simulations, with their tests |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | run table, run records, layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
