# Lemvig-TF

Lemvig-TF is the backup track finder of the barrel muon trigger. When the
drift-tube chambers fail, it builds muon tracks from RPC strip clusters alone
and sends the best four muons of every bunch crossing to the barrel sorter.
One chip covers four sectors: a top level, `lemvig_tf`, holds four hardened
copies of the sector partition `lemvig_sector`, eight SRAM macros (a road
table and a pT table per sector) and its own logic, with an AXI4-Lite
interface, scan and memory BIST. It is built in sky130 with the sky130hd
cells at 80 MHz.

![Top level, routed (run 17)](runs/pictures/lemvig_tf_run17_route.png)

Revision B adds a programmable minimum track quality (`QUALITY_MIN` at
0x001C; `IDENTITY` reads 0x4C54_4602) as a functional ECO on release 1.2's
routed top, with the partitions, macros, outline and pins as released
(section Revision B). Release 1.3 holds both: from a clean checkout,
`make signoff` rebuilt release 1.2's layouts byte for byte and revision B's
ECO on them, and gave SIGNOFF PASS for the partition, the released top and
revision B, with every project check passing on both tops (section
Release 1.3). Release 1.4 builds revision B's ECO again with every wire that
the ECO does not need to move held in place, and was signed off in the same
way from a clean checkout (section Release 1.4).

The clock-gated block implements revision B again at both levels with
clock gates, for 17 to 18% less power (129.0 mW against 157.9 at the top, 12.8
against 15.4 mW in the partition), as a pin-compatible replacement with
release 1.2's outline, pins and macro places (section Clock-gated block,
run 21).

Release 1.2 was built and signed off from a clean checkout by `make signoff`
(section Release 1.2): SIGNOFF PASS at both levels, and every project check
passes. The global route ahead of the detailed route still overflows, by 15
tracks (613 in release 1.1), which the flow's rule does not allow: that rule
is not met, and it stands under Open items and in `signoff/pending`.

## Targets and results

Figures come from the release 1.4 run (see Release 1.4 below): the
sign-off command's whole runs of the partition, the released top and
revision B, the project's own checks on the same layouts (`make
signoff-checks` and `make signoff-checks-revb`, see
[scripts/signoff/README.rst](scripts/signoff/README.rst)) and the bench tests
named there. The layouts are those of run 15 (partition), run 17 (top) and
run 20 (revision B), rebuilt from the release commit; release 1.2's column
is the same as release 1.2's own run gave, figure for figure. Figures on
paths through the SRAMs rest on their typical-only model and are estimates.
The clock-gated block's column comes from run 21's working build: the
sign-off command's whole runs of both new configurations (`--record`) and
`make signoff-checks-lowpower` on those layouts, which release 1.5's clean
run rebuilt byte for byte and signed off again (section Release 1.5).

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
| latency, cluster port to muon port | at most 32 cycles | 26 cycles, the same for every crossing | 26 cycles | 26 cycles | bench `test=workload` |
| seeds resolved per crossing and sector | 4 | 4.00 | 4.00 | 4.00 | bench `test=workload` |
| MBIST, March C- on all macros in parallel | at most 25,000 cycles | 10,250 cycles on RTL and on the final netlists | 10,250 cycles on RTL and on the final netlist | 10,250 cycles on RTL and on the final netlists | bench `test=mbist`, own check |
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

The partition's mutant survivor is the positive saturation of the crossing
time in lane 1's fit. The fit cannot leave -31 .. 31 (see the
specification's fit section), so that branch is unreachable; the edges run
drives both extremes on both lanes. The top's survivor is the reset of a
lane's road-read flag (`latched_valid` in `lemvig_sector_lane.sv`). However
short the reset pulse, a partition stays in reset over at least three clock
edges, and the flag copies only the cleared road select, so in modes func
and mbist it can change no port (the specification's clocks and resets
section gives the argument). In test mode, where `rst_n` reaches the flops
directly, a reset pulse between two scan clock edges leaves the mutant's
flag set, and a status read then differs; the specification defines no
test-mode reset behaviour, so no test checks it.

Revision B's draw has two survivors. One is the same `latched_valid` reset.
The other holds sector 0's slot 0 valid at 1 whenever the candidate stage
captures a crossing (`lemvig_candidate_stage.sv` of revision B). A slot that
the partition leaves empty is an all-zero word, so the forced candidate has
the lowest rank key and quality 0: at a `QUALITY_MIN` of 1 or more the new
threshold drops it, and at 0 it ranks below every track and leaves the sort
as an empty slot. This rests on reasoning and on a simulation of the mutant, not on a
proof; no test of the bench tells it apart.

## Open items

* The global route ahead of the detailed route overflows by 15 tracks on 15
  gcell edges (run 17; 78 at the placement stage, against 613 and 798 in
  run 16), 10 of them in the west mouth of table gap 0. By the wire count
  the west mouths of table gaps 0 and 1 carry 225 and 224 nets against 227
  adjusted tracks, and some counted cuts have a gcell edge above 90%. At
  90% the mouths would need one more 6.9 um step of table gap, which makes
  the stack, and with it the partition, 943.26 um tall and the die about
  5.85 mm2, over the outline goal of 5.80 mm2; that outline has not been
  built. The detailed route ends clean and sign-off passes, but the rule to
  route only without overflow is not met. Revision B keeps that route;
  its ECO's routing sessions, which route only the changed nets, left one
  gcell edge one track over in the south strip, and their detailed routes
  ended without violations (run 20). Run 17's record gives the
  variants tried, and the specification's wire count section the count.
* Run 18 took that step inside the outline, with the partition unchanged
  and the stack reaching 6.9 um into a strip (runs 18a to 18c), and judged
  each placement at global route: 162 to 241 tracks over ahead of the
  detailed route, since the new placements filled the wider mouths again
  and crowded the north strip over road table 0 and the south strip at
  partition 1. The flow keeps run 17's floorplan (its rebuild gives release
  1.2's DEF and GDS), and the item stands in `signoff/pending` as the
  project's own row `layout-flow:route-overflow`. Run 18's record gives the
  count and the cause.
* In simulation without delays (the RTL, and netlists without their
  timing), the AXI-domain registers take core-domain values on the same
  core edge that changes them, because the AXI clock comes from a register
  on the core clock. In the layout they take them one AXI cycle later, as
  timing requires. So the bench sees every bus response (BVALID, RVALID)
  one AXI cycle earlier than the chip will give it. Every bus rule of the
  specification holds in both cases, and the bench's cycle counts on the
  core side do not depend on it; no timed netlist simulation was run to
  show the difference. This holds for release 1.2 too, and was found by
  reading the RTL and a probe simulation while revision B's documents were
  written.
* Revision B's ECO does not route only the nets whose pins changed: with
  every other wire held, 165 pins of new cells had no way in, since the
  free sites that the patch took lie under other nets' met1 wires, clock
  leaf wires among them. The router may therefore move the nets whose li1
  or met1 wires lie over or within met1 spacing of a new pin, and it moved
  222 of them (30 clock leaf nets); no other net changed (run 20). Placing
  the patch cells by the wires over each site was not tried.
* The clock-gated top, placed again, overflows by 11 tracks on 11 gcell
  edges ahead of its detailed route (run 21; 452 at placement), against the
  same rule; its first placement overflowed by 581 (run 21a), and the room
  over the north strip and the engine region's collar room brought that to
  1 track (run 21c) before the test enables left the netlist and the
  placement moved again. Run 21's record gives the cause of each.
* The clock-gated partition starts at 49.7% utilization in release 1.2's
  outline, against the specification's 52%, since it keeps that outline to
  replace the released partition pin for pin (`signoff/pending`,
  `partition_start_utilization_lowpower`; the floorplan check fails it on
  that item alone).
* The clock-gated block's trees were not built for power and no gate was
  sized for power; its top's clock power rose by 1.27 mW with the gates'
  branches and pads. The partition's tree builder balances its gated
  branches coarsely (skew 141 ps against 21 ps in release 1.2's partition).
  Its top's clock spread over both levels and the SRAMs is 0.490 ns at
  ss against the 0.5 ns limit (run 21).
* Small changes of placement move this overflow widely (15 to 2,067 tracks
  over runs 17 and 18 and their variants), so a later change to the RTL or
  the flow can bring it back up.

## Revision B

Run control can set a least track quality. A candidate whose quality lies
below `QUALITY_MIN` becomes an empty slot where the candidates enter the
top, ahead of cross-sector cancellation and the sort, and all eight
candidates of a crossing are judged against the value that the register
held at the crossing's capture edge. The specification's section "Quality
threshold (revision B)" gives the function and the crossing from which a
write takes effect; the interface's register map and the integration notes
give both revisions. Latency stays 26 cycles.

The released RTL in `rtl/` is locked and unchanged. Revision B's RTL is the
released RTL with four modules replaced by whole files in `eco/revb/rtl/top/`
(command engine, control block, candidate stage and top), named by its own
design description, `designs/lemvig_tf_revb.json`. Its bench is the
project's bench compiled with the define `LEMVIG_REVB`, whose run list adds
`test=quality` and folds the second random seed into the first random run.

The layout is an ECO on release 1.2's routed top as the flow rebuilds it
(`make revb`, run 20; run 19 was its first build). The netlist change is a patch module,
`eco/revb/patch/`, synthesized alone into 342 cells: 264 gates that zero
candidate bits and valids on the way to the transport registers, eight
comparators, the decode and read-back of the register, and six registers
(`QUALITY_MIN` and the crossing threshold). The ECO stage places the
patch's cells in free sites beside the registers they serve, joins the new
registers to the clock leaf and the scan chain of the start register beside
them, and holds every start cell through repair; two electrical rounds on
the extracted wires and the fill follow. Each routing stage routes the nets
whose pins changed in a routing session of its own, in which every other
routed net is held as fixed shapes (`flow/lemvig_tf/held_route.tcl`,
`scripts/held_wires.py`), except the nets whose wires lie over or beside a
pin of a new cell: the router may move those to reach the pin. Held nets
come back with their wiring word for word. Every stage runs on four threads, and a rebuild gives the same
GDS. Its sign-off configuration, `signoff/lemvig_tf_revb.toml`
(`lemvig_tf-revb`), includes the top's locked limits unchanged, and its
`[frozen]` table keeps ports, pins, pin order, outline, placement and the
clock tree of release 1.2's routed top, except the six new registers as
clock sinks. The ECO's figures at sign-off (run 20):

| figure | revision B | goal | derivation |
|---|---|---|---|
| `cells_added` | 457 | 342 to 684 | the patch's 342 cells, and at most one repair cell for each |
| `cells_removed` | 0 | 0 | the ECO removes no cell |
| `cells_resized` | 0 | 0 | start cells are held through repair |
| `cells_moved` | 0 | 0 | start cells are locked through legalization |
| `nets_rerouted` | 984 | at most 2,654 | 643 nets whose pins the patch changes and at most 684 of repair cells, doubled for the nets over or beside a new pin, the only others that the router may move |

`cells_added` leaves out the eight antenna diodes. Of the 984 rerouted
nets, 457 are new and 305 have changed pins; the other 222 (30 of them
clock leaf nets) have their pins as in the start and lie over or beside a
new cell's pin. Run 19, whose router could move any neighbour, rerouted
1,079, 347 of them with unchanged pins. The run records
(`runs/19_lemvig_tf_revb_eco.rst`, `runs/20_lemvig_tf_revb_held_route.rst`)
give the cells by kind, where they stand, the touched paths before and
after, the held route's figures per stage, and the layout picture with the
ECO's cells ringed.

![Revision B, routed, with the ECO's cells ringed in red (run 20)](runs/pictures/lemvig_tf_run20_revb_route.png)

## Clock-gated block

The clock-gated block is revision B implemented again at both levels for
less power, as a pin-compatible replacement of release 1.4's block. Both
levels are synthesized from revision B's RTL with integrated clock gates
(`sky130_fd_sc_hd__sdlclkp`) in place of the enable multiplexers of every
register bank of four bits or more that shares a load enable, and a
netlist step (`scripts/gate_table_clocks.py`) puts a gate on each table
macro's `clk0` and `clk1`, enabled by that port's chip select. Every gate's
test enable is `scan_en`, joined by scan stitching, so every gated clock
runs in shift. Both levels are then laid out again by the release's stages
(`make lowpower`, folders `build/lemvig_sector_lowpower/` and
`build/lemvig_tf_lowpower/`) with the settings of `flow/LEVEL/lowpower.tcl`
added: the partition keeps release 1.2's width, and the top places its
gates beside what they drive and clocks each from the tree net that lets
its registers or macro pin arrive with their column. Outline, pins, pin
order and macro places are release 1.2's at both levels. The
specification's section "Clock gating" gives the banks, the test enable and
the gating checks, and the integration notes the replacement.

In the partition 69 gates hold 1,004 of its 3,220 register clock pins
(window, staging, selection and lane address banks). At the top synthesis
gates none of its own banks: each register with a load enable is cleared
through a reset synchronizer with a test-mode bypass, which synthesis
takes for an untimed input, and the bus interface's banks are left out on
purpose. The sixteen table gates carry the top's saving.

| power, ss_100C_1v60, whole workload run | release 1.4 | clock-gated block (run 21) | goal |
|---|---|---|---|
| partition | 15.400 mW | 12.785 mW (-17.0%) | at most 13.1 mW |
| top, with four partitions and eight SRAMs | 157.948 mW | 129.01 mW (-18.3%) | at most 134.2 mW |
| of it: the SRAMs' Liberty power | 29.876 mW | 10.7 mW | |
| of it: the top's clock tree and gates | 9.211 mW | 10.479 mW | |

The sign-off command's power check counts the whole workload run (all
248,550 ns of `test=workload`; release 1.4's reports give the same
`workload_ns`), and neither release sets a window, so the figures compare.
Counted over the bench's workload window alone (227,550 to 248,550 ns), in
separate power runs, the partition draws 23.768 mW in release 1.4 and
21.086 mW in run 21 (11.3% less), and the top 199.2 and 187.5 mW (5.8%
less, on run 21e's layout, each partition at its window power): there the sector is
enabled and the tables are selected on 92 to 95% of the cycles, so the
table gates save little, and 15% is not reached in that window. The saving
at the tables rests on their typical-only Liberty, which charges every
clock edge whatever the chip select, and is an estimate.

Sign-off: SIGNOFF PASS for `lemvig_sector-lowpower` (28 checks) and
`lemvig_tf-lowpower` (30 checks), configurations `signoff/lemvig_sector_lowpower.toml`
and `signoff/lemvig_tf_lowpower.toml`, each including its level's locked
limits unchanged. The comparison with the RTL (check `rtl`) compares the
tables' pins, and the RTL clocks them directly, so it holds each table gate
open (an `[[inserted]]` entry with its reason). That a shut gate changes
nothing rests on the macro's behaviour, which the specification argues,
and on the testbench, which passes on the final netlists with the gates
acting (check `gatesim`). Equivalence (`make equivalence-lowpower`) proves
both clock-gated netlists equal to revision B's RTL with the gating hints,
the top's against a reference that has the same table gates. The record
`runs/21_lemvig_tf_lowpower.rst` gives the breakdown before and after, the
estimates against what each measure gave, the gated banks and their enable
activity, the clock trees, the overflow and the attempts.

![Clock-gated top, routed (run 21)](runs/pictures/lemvig_tf_run21_route.png)

## Release 1.5

Release 1.5 is commit `403ec4c`. It keeps release 1.2's and revision B's
RTL, flow results and layouts, and adds the clock-gated block (run 21). A
clean checkout of it, with `build/` empty, ran `make signoff` once on the
machine's 15 cores: both levels of release 1.2, revision B's ECO on them,
and both clock-gated levels built to GDS (every DEF and GDS equal to the
working build's, byte for byte, release 1.2's and revision B's also to
release 1.4's), the sign-off command whole on both partitions side by side
and then on the three tops side by side, every project check on all of
them and every bad case. It took 1 h 12 min, with 6.1 GB in its largest
process, and ended with "sign-off passed at every level":

| configuration | `make signoff` (sign-off run, recorded figures compared) | `signoff run ... --release` |
|---|---|---|
| `lemvig_sector` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| `lemvig_sector-lowpower` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| `lemvig_tf` (release 1.2) | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |
| `lemvig_tf-revb` (revision B) | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks |
| `lemvig_tf-lowpower` (clock-gated block) | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |

The clock-gated block's power in that run is 12.785 mW for the partition
and 129.01 mW for the top, against release 1.4's 15.400 and 157.948 mW.
Every project check passed on the three tops and both partitions, and each
check's bad case was refused. The `--release` runs were made on the same
build afterwards, the five side by side, each in a folder of its own
(`--out`), the first twelve minutes beside the project checks, and all
five gave SIGNOFF PASS. Release 1.4 (`ddc4b95`) keeps its own section.

## Release 1.4

Release 1.4 is commit `ddc4b95`. It keeps release 1.2's RTL, flow and
layouts and revision B's RTL and patch, and builds revision B's ECO with the
held route (run 20): only the nets whose pins changed, and nets over or
beside a new cell's pin, are routed again, 984 in all against release 1.3's
1,079. A clean checkout of it, with `build/` empty, ran `make signoff` once
on the machine's 15 cores, the first 12 minutes beside a local CI run of
the same commit at a lower priority: both levels of release 1.2 built to GDS
(DEF and GDS of the top equal to release 1.2's, byte for byte), revision
B's ECO on them (its DEF and GDS equal to those of run 20's working build),
the sign-off command whole on the partition and then on both tops side by
side, every project check on both tops and every bad case. It took 40 min
14 s, with 6.0 GB in its largest process, and ended with "sign-off passed
at every level":

| configuration | `make signoff` (sign-off run, recorded figures compared) | `signoff run ... --release` |
|---|---|---|
| `lemvig_sector` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| `lemvig_tf` (release 1.2) | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |
| `lemvig_tf-revb` (revision B) | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks |

Every project check passed on both tops and on the partition: port budgets
in all four contexts, flat timing, clock spread, scan chains and balance at
each level's ports, scan shift, hold cells, utilization, macro slack,
netlist MBIST, the hand-off SDC check and the scan and BIST maps, and each
check's bad case was refused. Revision B's hand-off stands beside release
1.2's in `build/handoff/lemvig_tf_revb/`. The `--release` runs were made on
the same build afterwards, the three side by side, each in a folder of its
own (`--out`). The local CI run (`make check`) passed all 13 steps in
710 s.

## Release 1.3

Release 1.3 is commit `3e05ba8`. It adds revision B (run 19) beside
release 1.2, whose RTL, flow and layouts it keeps. A clean checkout of it,
with `build/` empty, ran `make signoff` once on the machine's 15 cores, the
first 20 minutes beside a local CI run of the same commit: both levels of
release 1.2 built to GDS (DEF and GDS of the top equal to release 1.2's,
byte for byte), revision B's ECO on them (its DEF and GDS equal to those of
the working build), the sign-off command whole on the partition and then on
both tops side by side, every project check on both tops and every bad
case. It took 45 min 47 s, with 6.1 GB in its largest process, and ended
with "sign-off passed at every level":

| configuration | `make signoff` (sign-off run, recorded figures compared) | `signoff run ... --release` |
|---|---|---|
| `lemvig_sector` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| `lemvig_tf` (release 1.2) | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |
| `lemvig_tf-revb` (revision B) | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks |

Every project check passed on both tops and on the partition: port budgets
in all four contexts, flat timing, clock spread, scan chains and balance at
each level's ports, scan shift, hold cells, utilization, macro slack,
netlist MBIST, the hand-off SDC check and the scan and BIST maps, and each
check's bad case was refused. Revision B's hand-off stands beside release
1.2's in `build/handoff/lemvig_tf_revb/` (GDS, netlist, parasitics, SDC per
mode and corner, scan and BIST maps). The `--release` runs were made on the
same build afterwards, each in a folder of its own (`--out`), the
partition's while the project checks ran. The local CI run (`make check`)
passed all 12 steps in 690 s. The commits after `3e05ba8` up to `749ca46`
changed only this README, the run record and the integration notes;
release 1.4 replaced its revision B layout.

## Release 1.2

Release 1.2 is commit `ed5cfd1`. It differs from release 1.1 in the top's
placement (run 17: the command engine's region, cells kept sparse in the
north strip's corners and at the sorter's east entry, and global routes kept
on the tracks). A clean checkout of it, with `build/` empty, ran
`make signoff` once on the machine's 15 cores, the first 15 minutes of it
beside a local CI run: both levels built to GDS (the DEF and GDS of both
came out equal, byte for byte, to those of the working build of run 17),
the sign-off command whole at each level, every project check and every bad
case. It took 70 min 34 s, with 5.9 GB in its largest process, and ended
with "sign-off passed at every level":

| level | `make signoff` (sign-off run, recorded figures compared) | `signoff run ... --release` |
|---|---|---|
| `lemvig_sector` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| `lemvig_tf` | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |

Every project check passed on those layouts: port budgets in all four
contexts, flat timing, clock spread, scan chains and balance at each
level's ports, scan shift, hold cells, utilization, macro slack, netlist
MBIST, the hand-off SDC check and the maps, and each check's bad case was
refused. The `--release` runs were made on the same build afterwards, each
in a folder of its own (`--out`). The design is signed off by the sign-off
command at both levels; the flow's rule against routing with global-route
overflow is the one item not met (see Open items).

Release 1.3 rebuilds release 1.2's layouts unchanged, and the bench,
compiled without revision B's define, runs release 1.2's tests with the same
results. Commits between the two releases change documents, the wire count
and the floorplan script,
which can now widen a column's table gap (run 18) and by default builds run
17's floorplan: the top rebuilt from them in a copy of the working tree
gave release 1.2's DEF and GDS byte for byte. With the overflow rule's
pending row in place, `signoff run NAME --release` on release 1.2's build
still gave SIGNOFF PASS at both levels (29 and 31 checks).

## Release 1.1

Release 1.1 is commit `bcbb50b`, with the top of run 16, and a checkout of
it rebuilds its layouts. A clean checkout of it, with `build/`
empty, ran `make signoff` once on the machine's 15 cores: both levels built
to GDS (the DEF and GDS of both came out equal, byte for byte, to those of
the working build of runs 15 and 16), the sign-off command whole at each
level, every project check and every bad case. It took 55 min 51 s, with
6.1 GB in its largest process, and ended with "sign-off passed at every
level":

| level | `make signoff` (sign-off run, recorded figures compared) | `signoff run ... --release` |
|---|---|---|
| `lemvig_sector` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| `lemvig_tf` | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |

Every project check passed on those layouts: port budgets in all four
contexts, flat timing, clock spread, scan chains and balance at each
level's ports, scan shift, hold cells, utilization, macro slack, netlist
MBIST, the hand-off SDC check and the maps, and each check's bad case was
refused. The `--release` runs were made on the same build afterwards, each
in a folder of its own (`--out`). The design is signed off by the sign-off
command at both levels; the flow's rule against routing with global-route
overflow is the one item not met (see Open items).

## Release 1.0

Release 1.0 is commit `498471b`, and a checkout of it rebuilds its layouts. Its layouts were built by `make` from the
flow as committed there: the flow's scripts, settings and constraints have
not changed since commit `734cc72`, and a rebuild of the top gave the same
DEF and GDS, byte for byte. On them the sign-off command was run whole at
each level, first with `--record` and then with `--release`:

| level | `signoff run ... --record` | `signoff run ... --release` |
|---|---|---|
| `lemvig_sector` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |
| `lemvig_tf` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |

The project's own checks and their bad cases were then run on the same
layouts, each by its `make` target, and pass but for the port budget check
(three pins). `make signoff` itself, from a clean checkout, was not run for
this release: the runs above are its steps, made one by one on the working
build, and a clean checkout rebuilds the same layouts.

## RTL freeze

The RTL is frozen as of commit `45185b9` ("Sign-extend the fit products by
hand"), declared in commit `cf67066`. The bench was then as of `fa40406`;
it has changed once since, in `2e1e402`, to drive the fit's extreme crossing
times. At the freeze the bench passes all 12 runs, coverage is
100% of lines at both levels and 98.2% of branches at the top (100% in the
partition), and 29 of 30 mutants are caught. From here on, a change to
`rtl/` names in its commit message the report, review finding or failing
test that calls for it. Two such changes have been made: a reset release
stage per column ahead of each partition's reset pin (`b83969c`), for run
11's setup miss of 0.203 ns from the core reset synchronizer to sector 3's
reset pin, and (`a1bc8c4`) a register per column that takes
`candidate_first` before it enables the capture registers, for run 14's
port budget miss of 1.23 ns on sector 0's `candidate_first` (latency 26
cycles), with a fifth own scan chain at the top, for the 14.5% spread of
the 24 chains at the top's ports. The bench, coverage, mutants and the
MBIST cycle count pass after both.

## Building and testing

The test command, which CI runs on every landing, is

    make check

It runs the sign-off command's function checks at both levels and on
revision B (lock, design, bench, coverage and mutants), synthesis of both levels, the partition
through global placement and stitching with the flow's own checks, the
equivalence check of that netlist with the RTL, the early sign-off of both
levels, the floorplan check, the four-state reset check, and the test of
revision B's held-route DEF converter (`make test-held-wires`), each also on
its deliberate bad cases. For the clock-gated block it adds, in a fifth
lane, the netlist step's test (`make test-gate-table-clocks`), the
clock-gated synthesis of both levels and its equivalence with revision B's
RTL, the clock-gated partition through global placement and stitching with
the flow check and the equivalence of that netlist, the early sign-off of
both new levels and the power breakdown's test (`make
test-power-breakdown`). The function checks of the clock-gated top are not
run in CI, because its configuration names revision B's design file and
bench, whose function checks CI runs. Those of the clock-gated partition
(its mutants and coverage under revision B's bench) are not run in CI
either, to keep it within 20 minutes; they run in every whole sign-off of
`lemvig_sector-lowpower` (run 21, and `make signoff`). The floorplan check is run on the released partition
only, since the clock-gated one misses its start utilization in the
released outline (Open items).

The steps run in lanes side by side, and each prints its verdict and
time as it ends. Every step runs even when another has failed, and CI fails
if any step fails. The function checks of the top, of revision B and of the
partition take a lane each (`-j 6`, `-j 6` and `-j 4`; the flow lane's four
threads are done within its first three minutes). Most of their time goes into building the testbench, which
the bench, coverage and mutant checks each compile for themselves, and into
the mutant runs. The fourth lane runs the converter's test, synthesis and
the steps that depend on it, in order.

The times below come from a local run of `make check` in a clean clone of
commit `80bd2a1` with this script, held to 8 of the machine's 15 cores
(`taskset -c 0-7`) while other work shared the machine. It took 782 s from
start to end, and two earlier runs with the same lanes and core counts took
732 s and 739 s. The sequential script before it, whose partition step had
no mutants, took 1662 s in CI. A later run in a clean clone of commit
`bb1d878`, on 11 cores (`taskset -c 4-14`) beside layout runs, took 842 s
(14 min), its function lanes 813 s and 842 s. The latest, in a clean
clone of commit `ed5cfd1` at a lower priority beside the release 1.2 build,
passed all 11 steps in 953 s. With revision B's lane, a clean clone of the
working tree passed all 12 steps in 810 s (top 600 s, partition 692 s,
revision B 810 s), a clean clone of release 1.3's commit, at a lower
priority beside its `make signoff`, in 690 s (551 s, 615 s and 690 s), and
one of release 1.4's, in the same way, passed all 13 steps in 710 s (526 s,
597 s and 710 s). With the clock-gated block's lane, a clean clone of
commit `ec00ffa`, at a lower priority beside sign-off runs of the block,
passed all 21 steps in 781 s (600 s, 662 s and 781 s; the new lane's
steps took 87 s together). The table below is of the three-lane run.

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

`make signoff` builds both levels to GDS, revision B's ECO on the
released top and both clock-gated levels, runs the sign-off command whole
on both partitions side by side and then on the released top, revision B
and the clock-gated top side by side (each reads its partition's run), and
runs the project's own checks on all three tops and both partitions and
their bad cases. From a clean checkout of release 1.4 on 15 cores it took
40 minutes, with 6.0 GB in its largest process (release 1.3: 46 minutes;
release 1.2: 71 minutes, partly beside a CI run; release 1.1: 56 minutes,
without other work beside it). `make handoff` collects the hand-off views of each level in
`build/handoff/LEVEL/` (GDS, LEF, Liberty at three corners, netlist, SPEF,
SDC, scan map, and at the top the BIST map); the integration notes
(*Lemvig-TF integration notes*) describe them.

Other targets: `make synth`, `make place`, `make route-global`,
`make final`, `make views-lemvig_sector`, `make signoff-checks`,
`make pictures`, `make check-floorplan`, and for revision B `make revb`
(its synthesis, ECO, GDS and picture), `make signoff-checks-revb` and
`make test-held-wires`, and for the clock-gated block `make lowpower` (both
levels to GDS with their pictures), `make synth-lowpower`,
`make equivalence-lowpower`, `make signoff-checks-lowpower`,
`make handoff-lowpower` and `make test-gate-table-clocks`; any target of
the block's own build runs as `make lowpower-TARGET`, for example
`make lowpower-check-floorplan`. `scripts/power_breakdown.py OUT` sums a
sign-off run's power by module, cell function and clock enable.

Required tools: the sign-off command `signoff`, the open tools of the
machine (OpenROAD, KLayout, Verilator) and the synthesis, layout,
simulation and equivalence tools described, with their versions, in
[tools/README.rst](tools/README.rst). Build output goes to `build/`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, wrappers), `sector/` (partition), `top/` (top level), locked as of release 1.2 |
| `eco/` | revision B: its changed modules, whole files (`revb/rtl/`), and its patch module (`revb/patch/`) |
| `designs/` | design descriptions of the partition and of revision B |
| `tb/` | reference model, top-level testbench, SRAM simulation models |
| `tests/` | test inputs the project writes (`cases/`), the reset check (`xcheck/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages of both levels |
| `scripts/` | floorplan check, CI, SRAM view copies, the project's own sign-off checks (`signoff/`), BIST map, revision B's patch cells and held-route DEF converter with its test |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
