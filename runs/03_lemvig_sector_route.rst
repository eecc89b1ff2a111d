03 Sector partition, clock tree to GDS and first sign-off
=========================================================

The partition was taken from its placement through three new stages:
``8_cts`` (clock tree, then the constraints read again so that the port
budgets count from the tree's mean arrival, then repair at the slow and fast
corners), ``9_route`` (global route, antenna repair, detailed route) and
``10_finish`` (fill, checks, final DEF and netlist, extraction at the three
corners). The GDS is streamed from the final DEF by KLayout with the PDK's
cell layouts, and the LEF abstract and the three timing views are written from
the finished layout. The netlist was synthesized again first, because the
partition RTL had changed since run 02. Each stage takes 3 to 9 s, and the
whole sign-off 9 minutes.

Three layouts went through the whole sign-off. Run 03a missed hold in mode
``shift`` on the table read data::

    FAIL  slack  fail hold/shift/ff_n40C_1v95: -0.039124 ns (at least 0),
          road_data[41] to g_lane[1].u_lane.returned_road[9]$_DFF_P_/D;
          78 of 9641 endpoints miss, by 1.858 ns in all
    FAIL  drc    fail rule/npc.2: 2 of 'npc.2 : min. npc spacing ...'

In ``func`` the read data count from the falling edge, so the capture
registers at the pins have half a cycle of hold margin, and the flow
constraints gave them nothing to repair. In ``shift`` the same ports count from
the rising edge with no minimum delay, and a register clocked 76 ps after the
mean missed. From run 03b on, the stages behind the tree time ``shift`` as a
second mode beside the flow constraints, at both corners, and hold repair
keeps 0.2 ns of setup slack, because its first delay cells on the read data
had left 0.04 ns of functional setup. The hold margin went from 0.05 to
0.10 ns, since extraction read about 0.03 ns less hold than the estimate.

The npc.2 markers lie where an ``and2_0`` abuts another cell: its npc shape
has a finger 0.16 um inside its edge. Run 03b padded ``o21ai_0``, the
neighbour of the first two markers, and the markers moved to a ``buf_1`` next
to an ``and2_0``. A check of every abutting pair of the masters in use, in
both mirrorings, showed that each bad pair holds ``and2_0`` or ``conb_1``, so
run 03c gives ``and2_0`` one free site on both sides, as ``conb_1`` already
had, and the deck passes.

=========================  =================  =================  =================
figure                     03a                03b                03c
=========================  =================  =================  =================
setup WNS, ss (sign-off)   +0.673 ns          +0.204 ns          +0.201 ns
hold WNS (sign-off)        -0.039 ns (shift)  +0.083 ns          +0.073 ns
setup TNS, hold TNS        0, -1.858 ns       0, 0               0, 0
hold WNS, ff (flow)        +0.020 ns          +0.076 ns          +0.067 ns
global route overflow      0                  0                  0
router DRC, deck DRC       0, 2               0, 2               0, 0
antenna violations         0                  0                  0
cell area, utilization     191,195 um2 57.6%  192,756 um2 58.1%  190,713 um2 57.4%
hold buffers               126 um2, 0.07%     1,027 um2, 0.53%   1,001 um2, 0.52%
static IR drop             not run            0.011%             0.0075%
=========================  =================  =================  =================

Run 03c passes every check of the sign-off but one. The clock tree has 239
buffers, 1.64 ns of latency and 36 ps of port register skew at the slow
corner. ``gatesim`` fails all 24 runs from random starts (seeds 2 and 3, and
all ones), at the first clock edge::

    %Error: lemvig_road_table.sv:220: Assertion failed in
    lemvig_tf_tb.dut.u_road_table0.compare_follows_read

The cause is in the testbench and not in the partition. The testbench
declares ``rst_n`` and ``axi_rst_n`` as 0, so they never fall, and no
asynchronous reset acts before the first clock edge. The reset synchronizers
and the table collars then keep their random start values for that edge, and
the collar's assertion judges them. With both declared as 1, so that the
start-up task takes them low at time 0, ``gatesim`` passed 24 of 24 and
``bench`` 15 of 15 on a copy of the project.

Until the testbench changes, this partition is not signed off. Run 03a also
failed ``bench`` and the checks that build on it, because the configuration
had no models for the table macros, ``structure`` on the unread bit 31 of both
road entries, which the specification leaves unused, and ``record``. The
configuration now lists both macros' models and the unread bits, and
``runs/signoff.csv`` holds run 03c's figures. Density of the deck, the top's
own sign-off with these views and the flat timing of both levels were not run.
