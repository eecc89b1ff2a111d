# Lemvig-TF

Lemvig-TF is the backup track finder of the barrel muon trigger. When the
drift-tube chambers fail, it builds muon tracks from RPC strip clusters alone
and sends the best four muons of every bunch crossing to the barrel sorter.
One chip covers four sectors: a top level, `lemvig_tf`, holds four hardened
copies of the sector partition `lemvig_sector`, eight SRAM macros (a road
table and a pT table per sector) and its own logic, with an AXI4-Lite
interface, scan and memory BIST. It is built in sky130 with the sky130hd
cells at 80 MHz.

![Top level of release 1.2, routed (run 17)](runs/pictures/lemvig_tf_run17_route.png)

The block is handed off as three tops with one outline and one set of pins.
Release 1.2 is the signed-off design. Revision B adds a programmable least
track quality (`QUALITY_MIN` at 0x001C, `IDENTITY` reads 0x4C54_4602) as a
functional ECO on release 1.2's routed top, with the partitions, macros,
outline and pins as released (run 20). The clock-gated block implements
revision B again at both levels with clock gates, as a pin-compatible
replacement with release 1.2's outline, pins and macro places (run 21).

The clock-gated block draws 17 to 18% less power than release 1.4 (12.785
against 15.400 mW in the partition, 129.01 against 157.948 mW at the top,
run 21). That saving was counted over the bench's whole workload run (0 to
248,550 ns), most of which is the loading of the tables over the bus. Over
the traffic window alone (227,550 to 248,550 ns) the saving is 11.3% at the
partition (23.77 to 21.09 mW) and 5.8% at the top (about 199.2 to 187.5 mW,
on run 21e's layout). The saving at the tables rests on their typical-only
Liberty and is an estimate.

Release 1.6 builds all three tops and both partitions from a clean
checkout, and `make signoff` gives SIGNOFF PASS for every configuration,
with every project check passing (section Release 1.6). Two items stay
open. The timed netlist simulation loses a bus read when a core reset is
asserted during the access at ss_100C_1v60 on all three tops, a fault of
the RTL. And the global route ahead of the detailed route overflows, by 15
tracks on the released top and 11 on the clock-gated top. Both stand under
Open items and in `signoff/pending`.

The design is described in [Lemvig-TF specification](doc/specification.rst),
its ports and registers in [Lemvig-TF interface](doc/interface.rst), the
hand-off in [Lemvig-TF integration notes](doc/integration.rst), the plan's
review in [Lemvig-TF design review](doc/design_review.rst), and earlier
releases in [Lemvig-TF release notes](doc/release_notes.rst). Every run
that decided something has a record in [Runs](runs/README.rst).

## Targets and results

Release 1.2's and revision B's columns come from the release 1.4 run on
the layouts of runs 15, 17 and 20 (release notes, section "Release 1.4"),
and the clock-gated block's from run 21, whose layouts releases 1.5 and 1.6
rebuilt byte for byte. The timed rows come from run 22, which release 1.6
repeated with the same results. Each is the sign-off command's whole run of the
configuration, the project's own checks on the same layouts
([Project sign-off checks](scripts/signoff/README.rst)) or the bench test
named. Figures on paths through the SRAMs rest on their typical-only model
and are estimates.

| target | limit | release 1.2 | revision B | clock-gated block | source |
|---|---|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | PASS, 29 checks | same run (the partition is not run again) | PASS, 28 checks (`lemvig_sector-lowpower`) | release run |
| sign-off, top | SIGNOFF PASS | PASS, 31 checks | PASS, 32 checks (`lemvig_tf-revb`, with its frozen table) | PASS, 30 checks (`lemvig_tf-lowpower`) | release run |
| partition setup, ss_100C_1v60 | 0 ns slack at 12.5 ns | +0.205 ns | same partition | +0.217 ns | release run |
| partition hold, all corners and modes | 0 ns | +0.055 ns | same partition | +0.032 ns | release run |
| top setup, ss, by the partition's views | 0 ns | +1.928 ns | +1.906 ns | +1.861 ns | release run |
| top hold, all corners and modes | 0 ns | +0.059 ns | +0.069 ns | +0.075 ns | release run |
| flat setup across both levels, ss, func, mbist and shift | 0 ns | +0.428 ns (func, mbist), +4.209 ns (shift) | +0.428 ns (func, mbist), +4.209 ns (shift) | +0.483 ns (func, mbist), +6.443 ns (shift) | own check |
| flat hold across both levels, ss and ff | 0 ns | +0.022 ns (ff, at `muon_data[55]`) | +0.043 ns (ff) | +0.075 ns (ff) | own check |
| slew, capacitance | Liberty and SDC limits | pass at both levels | pass | pass | release run |
| clock slew at registers, tt | 150 ps | 79 ps at the top | 79 ps | 82 ps | release run |
| core clock spread over both levels and the SRAMs | 0.5 ns | 0.308 ns ss, 0.199 ns tt, 0.146 ns ff (AXI divider set aside, as the source of its clock) | 0.308 ns ss, 0.197 ns tt, 0.146 ns ff (15,729 sinks) | 0.490 ns ss, 0.320 ns tt, 0.217 ns ff | own check |
| one set of partition port budgets in all four contexts | every pin inside | every pin inside, least margin 132 ps | every pin inside, least margin 132 ps (`status_idle` of sector 3: 621 ps) | every pin inside | own check |
| functional macro paths with BIST in | 1.0 ns setup slack | 1.972 ns (estimate, typical-only SRAM views) | 1.972 ns (estimate) | 1.863 ns (estimate) | own check |
| latency, cluster port to muon port | at most 32 cycles | 26 cycles, the same for every crossing, also timed at ss and ff | 26 cycles, also timed | 26 cycles, also timed | bench `test=workload`, timed run 22 |
| seeds resolved per crossing and sector | 4 | 4.00, also timed at ss and ff | 4.00, also timed | 4.00, also timed | bench `test=workload`, timed run 22 |
| MBIST, March C- on all macros in parallel | at most 25,000 cycles | 10,250 cycles on RTL and on the final netlists, 10,248 timed at ss and ff | 10,250 cycles, 10,248 timed | 10,250 cycles, 10,248 timed | bench `test=mbist`, own check, timed run 22 |
| timed netlist simulation, ss_100C_1v60 and ff_n40C_1v95, every cell annotated, every check on | every test passes | 11 of 12 (`core_reset` at ss fails, Open items) | 13 of 14 (the same) | 13 of 14 (the same) | own check, run 22 |
| bus answer, `axi_clk_out` edges from request to `bvalid` and `rvalid` | none (the interface gives it) | 5 and 5 timed at both corners, 4 and 4 without delays | the same | the same | own check, run 22 |
| partition cells | estimate 17,000 | 13,936 synthesized, 17,254 placed | same partition | 12,686 synthesized, 16,117 placed | release run |
| top's own cells | estimate 14,000 | 8,009 synthesized, 17,942 placed | 8,470 synthesized, 18,407 placed (457 added by the ECO) | 8,340 synthesized, 18,381 placed | release run |
| partition utilization at start | 52% | 52.0% at the floorplan, 58.0% routed | same partition | 49.7% at the floorplan (missed, Open items), 56.0% routed | release run |
| outline | top 5:1, partition 352,000 um2, top 5,800,000 um2 | partition 368.00 x 936.36 um (344,580 um2); top 5371.88 x 1074.40 um (5,771,548 um2) | unchanged (frozen) | unchanged | release run |
| plain channels | at most 30 um | pass | unchanged | pass (partition) | floorplan check |
| scan chains | at most 1,000 flops, within 10% per level | partition 5 of 644; at the top's ports 25 chains of 602 to 644 (5 own, 20 through the partitions), 6.5% apart; every chain shifts | 25 chains of 602 to 644 (own 602 to 606, with the six new registers), 6.5% apart; every chain shifts | partition 5 of 644; at the top 25 chains of 603 to 644, 6.4% apart; every chain shifts | own checks |
| routing layers | partition met1-met4, top met1-met5 | pass | pass | pass | floorplan check, sign-off |
| static IR drop, ss | 1% partition, 2% top | partition 0.0094% (VGND), 0.0073% (VPWR); top 0.060% (VGND), 0.050% (VPWR) | top 0.060% (VGND), 0.050% (VPWR) | partition 0.0055% (VGND), 0.0068% (VPWR); top 0.039% (VGND), 0.040% (VPWR) | release run |
| power, ss_100C_1v60, bench `test=workload`, the whole run (0 to 248,550 ns) | none | partition 15.4 mW; top 157.8 mW (5 mW for each SRAM) | top 157.9 mW | partition 12.785 mW; top 129.01 mW | release run |
| hold buffers | under 8% of cell area | partition 1.29%; top 6.46% of its own cells | 6.36% of its own cells | partition 1.38%; top 6.69% of its own cells | own check |
| DRC, LVS | clean | pass at both levels | pass | pass | release run |
| hand-off constraints read alone | no error, unknown object or sourced file | 6 partition and 9 top SDC files pass | 9 SDC files pass | 6 partition and 9 top SDC files pass | own check |
| line and branch coverage | 90% | 100% of lines and branches in the partition; at the top 100% of lines and 97.9% of branches | 100% of lines (984) and 98.0% of branches (287 of 293) | 100% of lines and branches in the partition; the top as revision B (same design and bench) | release run |
| mutants | 26 of 30 and 14 of 20 caught | partition 29 of 30 and 20 of 20; top 29 of 30 and 20 of 20 | 28 of 30 and 20 of 20 | partition 29 of 30 and 20 of 20; top 28 of 30 and 20 of 20 | release run |

The partition's surviving mutant saturates lane 1's crossing time, which
the fit cannot reach (the specification's section "Crossing fit"). The
top's survivor resets a lane's road-read flag (`latched_valid`), which can
change no port in modes func and mbist (section "Clocks and resets"). Only
a reset pulse between two scan clock edges in test mode shows it, and the
specification defines no test-mode reset. Revision B's second survivor
holds sector 0's slot 0 valid, an all-zero candidate of quality 0 that the
threshold drops or the sort leaves as an empty slot. That rests on
reasoning and a simulation of the mutant, not on a proof.

## Open items

* The global route ahead of the detailed route overflows, against the
  flow's rule of none (`signoff/pending`, row `layout-flow:route-overflow`).
  The released top overflows by 15 tracks on 15 gcell edges (run 17; 78 at
  placement, against 613 and 798 in run 16), 10 of them in table gap 0's
  west mouth (225 nets on 227 adjusted tracks). One more 6.9 um step of
  table gap would make the die about 5.85 mm2, over the 5.80 mm2 outline
  goal, and that step inside the outline gave 162 to 241 tracks (runs 18a to
  18c). The detailed route ends clean and sign-off passes. Revision B keeps
  that route, with one gcell edge one track over after its ECO (run 20).
* The clock-gated top, placed again, overflows by 11 tracks on 11 gcell
  edges ahead of its detailed route (run 21; 452 at placement). Runs 21a,
  21c, 21d and 21e left 581, 1, 26 and 27 tracks. Small changes of placement
  move this overflow widely (15 to 2,067 tracks over runs 17 and 18 and
  their variants), so a later change to the RTL or the flow can bring it
  back up. The specification's section "Wire count" and the records of runs
  17, 18 and 21 give the count and the attempts.
* Synthesis leaves the top's own register banks ungated and reports 53
  enables as late or untimed, because each register there with a load
  enable is cleared through a reset synchronizer with a test-mode bypass.
  Run 21's record estimated gates on those banks at 2.85 mW, before any
  layout. The bus interface's banks are left out on purpose.
* The clock-gated partition starts at 49.7% utilization in release 1.2's
  outline, against the specification's 52%, because it keeps that outline
  to replace the released partition pin for pin (`signoff/pending`, row
  `partition_start_utilization_lowpower`).
* The clock-gated block's trees were not built for power and no gate was
  sized for power. Its top's clock power rose by 1.27 mW with the gates'
  branches and pads, and the partition's tree builder balances its gated
  branches coarsely (skew 141 ps against 21 ps in release 1.2's partition).
  The top's clock spread over both levels and the SRAMs is 0.490 ns at ss
  against the 0.5 ns limit (run 21).
* Revision B's ECO also moves 222 nets over or beside a new cell's pin (30
  clock leaf nets, run 20), because with every other wire held 165 of those
  pins had no way in.
* A core reset asserted while a bus access is being taken can lose that
  access (`signoff/pending`, row `timed_sim_core_reset`). The timed
  simulation's test `core_reset` hangs a read at ss_100C_1v60 on all three
  tops (run 22). The bus interface's ready outputs are cleared through their
  asynchronous reset, 7.13 ns after `rst_n` at ss, so `arready` can fall
  inside the 11.3 ns before an `axi_clk_out` edge in which the master
  samples it, and the master counts a handshake that the interface did not
  take. The sign-off timer does not time that path, since the registers'
  clear arcs carry no data path. The cure is in the RTL, locked since
  release 1.2. The test passes at ff_n40C_1v95.
* In simulation without delays the bench sees every bus answer one
  `axi_clk_out` edge earlier than the chip gives it (4 edges against 5),
  because the AXI clock comes from a register on the core clock. Every bus
  rule of the specification holds in both cases, and the interface now gives
  the chip's count.
* The timed simulations take the SDF without OCV derates, and the table
  macros' arcs and checks come from their typical-only Liberty, so what
  rests on them is an estimate. Two kinds of timing-check violation are
  diagnosed as artifacts of the simulation and counted, not failed: those
  before the first clock edge and those within two core cycles after a
  reset is asserted (record 22 lists each). Four recovery and removal checks
  of the reset synchronizers' first stages stay off by instance.

## Building and testing

The test command, which CI runs on every landing, is

    make check

It runs, each step also on its bad cases, the sign-off command's function
checks (lock, design, bench, coverage and mutants) of the partition, the
top and revision B, synthesis of both levels, the partition through global
placement and stitching with the flow's own checks, equivalence of that
netlist with the RTL, the early sign-off of both levels, the floorplan
check, the four-state reset check and the tests of the project's scripts.
For the clock-gated block it adds synthesis of both levels with their
equivalence to revision B's RTL, the partition through stitching with the
flow check and equivalence, and the early sign-off of both levels. The
clock-gated top's function checks are revision B's, and the clock-gated
partition's run in every whole sign-off but not in CI, to keep CI within 20
minutes. The steps run in lanes side by side, every step runs even when
another has failed, and CI fails if any step fails. A clean clone of commit
`853d68a` passed all 21 steps in 966 s, at a lower priority beside the
release run (release notes, section "CI run
times").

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

## Release 1.6

Release 1.6 is commit `853d68a`. It keeps every layout of release 1.5 and
adds the SDF of every configuration to the hand-off and the timed netlist
simulation of the three tops (run 22). A clean checkout of it, with
`build/` empty, ran `make signoff` once on the machine's 15 cores in
1 h 34 min, with 6.0 GB in its largest process. Every DEF and GDS came out
equal, byte for byte, to release 1.5's and the working build's:

| configuration | `make signoff` (sign-off run, recorded figures compared) | `signoff run ... --release` |
|---|---|---|
| `lemvig_sector` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| `lemvig_sector-lowpower` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| `lemvig_tf` (release 1.2) | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |
| `lemvig_tf-revb` (revision B) | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks |
| `lemvig_tf-lowpower` (clock-gated block) | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |

Every project check passed on the three tops and both partitions, and each
bad case was refused, the timed simulation's and the SDF script's among
them. The timed simulations annotated every cell with a timing model on
all three tops and passed 41 of 44 tests. Test `core_reset` fails at
ss_100C_1v60 on all three tops, where a core reset loses a bus read (Open
items, `signoff/pending` row `timed_sim_core_reset`), so `make signoff`
ended with "sign-off not passed: timed", and the design is not signed off
as a whole until that is mended in the RTL. Every figure and every one of
the 336 timing-check violations with its class equals run 22's.
The `--release` runs were made on the same build once the tops' sign-off
runs had ended, the five side by side beside the project checks, each in a
folder of its own, and all five gave SIGNOFF PASS.
[Lemvig-TF release notes](doc/release_notes.rst) hold
releases 1.0 to 1.6 and the RTL freeze.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, wrappers), `sector/` (partition), `top/` (top level), locked as of release 1.2 |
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
