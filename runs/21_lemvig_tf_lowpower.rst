Run 21: power recovery with clock gates at both levels
======================================================

Revision B is implemented again at both levels for less power: both are
synthesized from revision B's RTL with clock gates and laid out again, with
release 1.2's outline, pins, pin order and macro places. The goals are
13.1 mW for the partition and 134.2 mW for the top, 15% below release 1.4's
15.4 and 157.9 mW. Run 21 meets both: 12.785 mW for the partition and
129.01 mW for the top, and the sign-off command gives SIGNOFF PASS on both
new configurations (``lemvig_sector-lowpower``, 28 checks, and
``lemvig_tf-lowpower``, 30 checks, both with ``--record``).

Where the power went
--------------------

The sign-off command's power check counts the whole workload run (the
bench's ``test=workload``, all 248,550 ns of it: ``workload_ns`` in both of
release 1.4's reports). It sets no window, and neither do the new
configurations, so both releases are measured on the same run, corner
(ss_100C_1v60) and 5 mW per SRAM. ``scripts/power_breakdown.py`` sums the
command's ``power/instances.tsv`` by module and by cell function. On
release 1.4's layouts (runs 15 and 20):

==============================  =========  =======================================
group                           mW         what it is
==============================  =========  =======================================
partitions, 4 x 15.400          61.600     each copy at its own run's power
SRAMs, assigned by the limits   40.000     5 mW each
SRAMs, from their Liberty       29.876     every clk0 and clk1 edge charged
top's clock tree                9.211      900 cells
top's registers                 9.971      3,021 flops and latches
top's repeaters and repair      4.524      long wires round the macros
top's hold buffers              1.141      1,384 cells
top's other cells               1.625      logic, ports, enable multiplexers
total                           157.948
==============================  =========  =======================================

In the partition (15.400 mW) the registers take 8.956 mW, the clock tree
4.187, the repeaters 1.229 and the rest 1.028. A flop's internal power is
almost all its clock pin: an ``sdfrtp_1`` whose output never toggled takes
3.02 uW, against 3.08 uW on average. The macro Liberty charges 13.81 pJ
(road table) or 9.39 pJ (pT table) for every rising and falling edge on
``clk0`` and ``clk1``, whatever the chip select, which is 4.42 and 3.00 mW
a table. In the workload run the road tables are deselected 66% of the
cycles on port 0 and 79% on port 1, the pT tables 40% and 66%.

Estimates made from this before any layout was built:

==========================================  ================  =============
measure                                     estimate          measured
==========================================  ================  =============
gates on the partition's enable banks       2.05 mW a copy    2.62 mW a copy
gates on the top's enable banks             2.85 mW           none gated
gates on the table clock pins               19.2 mW           19.2 mW
power-aware clock tree                      about 1.3 mW      not done
fewer hold buffers                          at most 1.4 mW    not done
gate sizing on paths with slack             not supported     not done
==========================================  ================  =============

The breakdown gives no power per cell size, so sizing for power could not
be estimated and was left out. The lanes' pipeline registers (1,736 bits,
4.3 mW) are idle most of the run, but they load on every cycle in the RTL,
which is locked, so they have no enable to gate.

What was gated
--------------

The partition's 69 gates hold 1,004 of its 3,220 register clock pins: the
window (744 bits, 47 gates), the staging register (96, 6), the candidate,
history and valid registers of the selection (126, 8) and the lanes' road
and pT addresses (38, 8). The window, staging and selection gates open on
every second cycle (enable duty 0.50), the address gates only when a lane
is busy (0.08). The specification's section "Clock gating" has the table.

Synthesis gates none of the top's banks. It keeps the enable multiplexer of
every register cleared through a reset synchronizer with a test-mode
bypass and clocked through the test clock multiplexer (it reports 53
enables as late or untimed), and no constraint or gating option that was
tried changed that. The bus interface's 121 bits, which it could gate, are
left out: some 0.2 mW at 40 MHz, their gates came 0.7 to 1.9 ns after the
other bus registers in the first layouts, and their enables stayed unknown
for up to seven cycles after reset in the reset check. The sixteen table
gates come from a netlist step after synthesis
(``scripts/gate_table_clocks.py``).

Every gate's test enable is ``scan_en``: synthesis and the netlist step tie
it low, and scan stitching joins it after the first global placement.
Joined in the netlist, ahead of placement, the partition's tree took 376
buffers and the partition drew 13.078 mW (run 21a); joined at stitching,
315 buffers and 12.785 mW.

The clock trees
---------------

=======================================  ==============  ==============
figure                                   release 1.4     run 21
=======================================  ==============  ==============
partition tree buffers (tree builder)    242             315
partition tree levels                    5               6
partition tree skew (tree builder)       21 ps           141 ps
partition spread over its registers, ss  0.056 ns        0.183 ns
top tree buffers (tree builder)          816             688
top spread, both levels and SRAMs, ss    0.308 ns        0.490 ns
top spread, tt                           0.197 ns        0.320 ns
top spread, ff                           0.146 ns        0.217 ns
top mean arrival over every sink, ss     8.384 ns        8.552 ns
=======================================  ==============  ==============

At the top each table gate stands at its macro's clock pin. Its clock pin
is taken from the tree net of its column, or through a buffer of its own
from one, whose arrival lets the macro pin arrive with the column's
registers, and padded to meet them (``flow/lemvig_tf/clock_tree.tcl``).
All sixteen came within 0.16 ns of their column's mean at the clock tree
stage. The partition's tree builder balances its gated branches itself,
coarsely: its skew rose from 21 to 141 ps, and it built more, smaller
leaves. Sink cluster sizes of 20, 30 and 40 with spans of 80 to 120 um
gave 500, 407 and 327 buffers, the last with 285 ps of slew at a register,
so the tree builder's defaults were kept. The clock trees were not built
for power: the partition's tree costs what release 1.4's did (4.19 mW), and
the top's clock power rose by 1.27 mW with the gates' branches and pads.

Without the tables' clock pins among its sinks, the top's tree left a few
leaves at the tables' far edges behind chains of split buffers, which the
router's detours made later still:

=============================================  ===================  ==========
run                                            spread ss, tt, ff    verdict
=============================================  ===================  ==========
21d: leaves as built                           0.908, 0.534, 0.365  fail
21e: leaves held to 0.12 ns of the column      0.651, 0.360, 0.218  fail at ss
21: leaves held to 0.06 ns of the column       0.490, 0.320, 0.217  pass
=============================================  ===================  ==========

Each late leaf's driver is taken from an earlier net, as a gate is, and an
early one is padded (``CLOCK_LEAF_TOLERANCE`` of the clock-gated top's
settings). In run 21e the command engine's registers in the engine region
still came 0.4 ns after their column on the routed wires.

Placement and global route
--------------------------

The top is placed again, and the flow's rule of no overflow ahead of the
detailed route applies. Overflow in tracks, at the placement's global
route and ahead of the detailed route:

=====  =======================================================  =========  ============
run    change                                                   placement  ahead of DR
=====  =======================================================  =========  ============
21a    release 1.2's settings, test enables in the netlist      927        581
21b    the room over the north strip reaches 300 um             540        not run
21c    and the engine region leaves 120 um for the collars      59         1
21d    test enables joined at stitching, bus banks left out     452        26
21     leaves held to 0.06 ns (placement as 21d)                452        11
=====  =======================================================  =========  ============

Run 21a overflowed in the north strip up to some 300 um over road table 0
and in table gap 0's west mouth, on nets between column 0's port-0 collars,
road table 0 and the command engine, and run 21c's two changes cleared
both. No enable multiplexer left the mouths or the north strip, since the
top's banks keep theirs. Taking the test enables out of the netlist ahead
of placement moved the placement again (21d): the overflow sits over
partitions 1 and 2 and in the south strip under partition 1's east end at
placement, and on 11 gcell edges ahead of the detailed route in run 21,
against release 1.2's 15. The rule is still not met, and the item stays in
``signoff/pending``. The detailed route ended with no violation.

Figures
-------

From the sign-off command's whole runs (``--record``) and the project's
checks on run 21's layouts. Hold cells are those that the project's hold
check counts, buffers named by hold repair and delay cells alike:

=================================  ==========  ==========  ==========  ==========
figure                             partition   partition   top         top
                                   rel. 1.4    run 21      rel. 1.4    run 21
=================================  ==========  ==========  ==========  ==========
power, ss, mW                      15.400      12.785      157.948     129.01
setup slack, ss                    +0.205 ns   +0.217 ns   +1.906 ns   +1.861 ns
hold slack                         +0.055 ns   +0.032 ns   +0.069 ns   +0.075 ns
cells (synthesized)                13,936      12,686      8,470       8,340
cell area, um2                     192,956     186,379     214,974     216,200
hold cells, of cell area           1.29%       1.38%       6.36%       6.69%
=================================  ==========  ==========  ==========  ==========

The worst slack of the gates' enables, as clock gating checks in the
sign-off command's timing of run 21 (its ``sta.tsv`` in each mode and
corner, at the gates' ``GATE`` pins):

===========  =======================  ==========  ==========
level        setup, ss (func, mbist)  hold, ss    hold, ff
===========  =======================  ==========  ==========
partition    +6.975 ns                +1.475 ns   +0.454 ns
top          +4.215 ns                +1.522 ns   +0.405 ns
===========  =======================  ==========  ==========

In mode shift every gate's setup slack is above +31 ns, and its hold slack
as in the other modes.

Inside the bench's workload window alone (227,550 to 248,550 ns, a
separate power run with that window), the partition draws 23.768 mW in
release 1.4 and 21.086 mW in run 21, 11.3% less, because the sector is
enabled and its lanes busy there. In that window the tables are selected
on 92 to 95% of the cycles, so their gates save little, and the goals of
15% would not be met there. A power run of the top over that window, on
run 21e's layout and with each partition counted at its window power,
gives 199.2 mW for release 1.4 and 187.5 mW for the clock-gated block,
5.8% less.

Not done, or not checked
------------------------

* The clock trees were not built for power, and no hold buffer was taken
  out by the trees' structure (hold cells 6.69% of the cell area at the top,
  1.38% in the partition, against the 8% limit).
* No gate was sized for power on paths with slack.
* That a table gate left shut changes nothing rests on the macro's model:
  both the sign-off command's comparison with the RTL and the equivalence
  proof compare the macros at their pins, so the first holds each table
  gate open and the second puts the same gates into its reference. The
  testbench passes on the final netlists with the gates acting (gatesim,
  24 runs). The saving itself rests on the typical-only macro Liberty and
  is an estimate.
* The clock-gated partition starts at 49.7% utilization at the floorplan
  in the released outline, against the specification's 52%.

.. image:: pictures/lemvig_tf_run21_route.png

The picture shows run 21's routed top.
