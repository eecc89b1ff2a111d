Runs 15 and 16: port budgets, routing demand, scan balance and clock nets
=========================================================================

Release 1.0 left three pins outside the partition's port budgets, a global
route that overflowed ahead of the detailed route, 24 scan chains at the
top's ports that lay 14.5% apart, and a clock tree that passed on one
placement only. Runs 15 and 16 take them in that order. The partition of
run 15 is the one that run 16 uses. Every top run below was built from the
flow in a copy of the working tree, with the partition's layout of run 15.

Port budgets
------------

Run 14's port budget check, the three pins outside::

    func_ss_100C_1v60  candidate  u_sector0  5.232  4.00  -1.232 candidate_first
    func_ss_100C_1v60  pT data    u_sector0  0.241  0.25  -0.009 pt_data[0]
    shift_ff_n40C_1v95 cluster    u_sector3 -0.000  0.00  -0.000 cluster_data[92]

``candidate_first`` fanned out to the 66 capture enables of its column, and
the placer had put columns 0 and 1's capture registers with the sorter in
gap 1, 1.4 mm from sector 0's pins. The RTL now lands each column's
``candidate_first`` in one register and captures the candidates a cycle
later, which the partition's two-cycle hold of its candidates allows. The
latency grows from 25 to 26 cycles (budget 30, limit 32).

The two least budgets asked more than the partition needs. Table read data
are launched on the falling edge and captured on the rising one, so their
hold check is against the rising edge half a period earlier, and the budget
is now -5.0 ns from the falling edge. The top's input registers stand right
above the cluster pins, so the cluster budget is now -0.2 ns, the clock
spread that the other budgets allow, and the partition delays its input
registers' data to hold against it. The partition was built and signed off
again on these budgets (run 15, below).

Run 15 then put the partitions' chain ports on the south edge beside the
partitions' scan pins (see routing demand), and three chain inputs came
5 ps early in mode shift at ff::

    FAIL port_budgets shift_ff_n40C_1v95 u_sector3 scan in: 2 pins outside, worst scan_in[1] earliest input -0.005 ns against min 0.000 ns (margin -0.005)

A least budget of -0.2 ns for the chain inputs was tried in the partition,
whose hold repair then could not mend the first flop of a chain without
taking setup slack elsewhere (-0.085 ns of hold at ff), so it was taken
back. The top's port buffers of the partitions' chain inputs are delay
cells instead, held from repair. Run 16::

    PASS port_budgets lemvig_sector.toml in u_sector0, u_sector1, u_sector2, u_sector3: 0 pin figures outside their budget, 0 failures in 6 scenes

The smallest margin is 43 ps (``u_sector3/rst_n``, func, ff). The
integration notes give the margin of every group and copy.

Routing demand
--------------

``make wire-demand`` on run 14 and on the first placement of the new RTL
(both as placed, stage ``6_place``)::

    place     run 14: cand  scan  total / groute   new RTL: cand  scan  total / groute
    P0w.M              2   104   139 /  34                3   122   157 /  60
    Pg1.bot          382    37   520 / 327              333    33   446 / 338

The count's scan group took every net with a scan input among its pins.
Of the 122 scan nets at ``P0w.M`` (met5 over sector 0) about 70 were the
bus interface's link to the command engine, whose flops also feed the next
scan input, about 40 the partitions' chain ports on their way from the
west pins, and only a few the top's own chain links. The count now takes a
net as scan only when it loads scan inputs alone, and gives the bus link a
group of its own. The top's own chains are now cut from one tour of the
free regions (west block, then each column's south strip, gap, table gap
and north strip), which leaves 3 steps across a block where the bands of
40 um columns had 27, and 103 mm of chain wire against 111.

Variants, each on the run before it unless said otherwise (global route
overflow in tracks: at placement, after the clock tree, and ahead of the
detailed route after the route stage's repair):

======  ==================================================================  ==========  =====  ========  ===============
run     change                                                              placement   tree   repaired  setup
======  ==================================================================  ==========  =====  ========  ===============
14      release 1.0                                                         1,571       605    702       +1.770
15a     new RTL, each column's capture and transport registers in a         510         630    2,275     -4.81 (finish)
        region under its partition and gap
15b     the regions kept through placement (the repair's settling had       459         1,098  5,126     -7.03 (route)
        taken the registers out), chain ports south
15c     15b with the cancellation, sorter and muon registers in a region    3,760       not    not run   not run
        in the pocket east of pT table 1                                                run
15d     15b with the capture registers alone in the regions                 396         915    2,473     -4.06 (route)
15e     15b with routability-driven global placement                        459         not    not run   not run
                                                                                        run
15      no candidate regions, chain ports south                             650         533    465       +1.231 (finish)
16      run 15 with the clock net bound, two electrical rounds and          798         557    613       +1.776 (finish)
        delay cells on the chain inputs
======  ==================================================================  ==========  =====  ========  ===============

The regions crowded the south strip under gaps 0 and 2. The strip there is
58 um tall, and holding 133 registers of a column in it filled its rows,
so the route stage's repair sent candidate wires round over the pT tables
on met5: sector 0's ``candidate_data[25]`` ran through some 40 buffers and
missed setup by 4.8 ns at the finish of 15a. In the sorter's pocket (15c)
the candidates of columns 2 and 3 took met5 over sector 2 straight to the
sorter's registers, whose met5 then overflowed by 2,030 tracks.
Routability-driven placement (15e) gave the same placement. The overflow
at placement did not foretell the one ahead of the detailed route: 15d had
the least at placement and five times run 15's after the repair. With the
candidate registers free and only ``candidate_first`` landing by its
partition, the route ahead of the detailed route overflows by 465 tracks in
run 15 and 613 in run 16, against 702 in run 14. Run 16's picture:

.. image:: pictures/lemvig_tf_congestion.png

The overflow that is left lies in local hot spots: the north strip above the
west ends of road tables 0 and 1, the west mouth of table gap 0 by the
command engine, and the south strip under gap 1 and at sector 2's west edge,
where the candidates turn toward the sorter. Every cut of the count is
under 90% on average, and on its worst gcell edge under 90% except the
table-gap mouths (``G0m`` 108%), the partition gaps by the engine and at
the sorter (98%), and one strap-narrowed met5 edge over each partition. No
cut asks for a wider strip, so the outline is kept; the specification's
wire count section has run 16's count. The rule to start the detailed
route only without overflow is not met.

Scan chains
-----------

The top has five chains of its own on ``scan_in[24:20]`` (RTL), 602 to 603
flops, and the check judges all 25 chains at the top's ports::

    PASS scan_balance: 25 chains of 602 to 644 flops (5 own of 602 to 603, 20 through partitions of 644), 6.5% apart, limit 10%
    PASS scan_coverage: 3013 of 3013 scan flops chained, 0 flops without scan, 1 left off by the flow's SCAN_EXCLUDE (u_clock_reset.divider$_DFF_P_)

On run 14's netlists the new check fails as it should (24 chains of 644 to
753, 14.5% apart), and a bad case whose partition chains are cut to 80% of
the top's longest fails on balance where the old own-only check passed.

Clock nets
----------

Run 13b, a rebuild with wider budgets, had come out with a column-0 clock
net of about 900 um on a clkbuf_2 (1.49 ns of slew). Its database was not
kept, but three ways to such a net were found on run 14's placement and a
variant of it. The west block is a placement region, and clock buffers
belong to no group, so the legalizer pushed buffers meant for its
registers out to the region's edge, 250 to 900 um from their loads, at the
size the tree builder had chosen for a short wire. Nothing repaired a clock
net afterwards, since the electrical repair leaves clock nets alone: a
column-0 net forced to a clkbuf_2 stayed at 1.09 ns through the old last
round. And the ECO freed every clock net to the full antenna repair, which
may hang repeaters or gates of its own choice on them.

The flow now bounds every clock net's slew at the slow corner (0.23 ns into
clock pins, 0.6 ns elsewhere) right after the tree, before the tree stage
saves, in the ECO and after each electrical round on the routed wires. A
net over the bound gets a stronger driver or a buffer halfway along, and a
stage that cannot mend a net stops. Clock buffers whose loads all lie in
one region join it. The trunk repeaters stand 600 um apart, because at
900 um each branch node drove both of its taps on one 1.3 mm net. Clock
nets take only diodes in the antenna rounds. Tests with a column-0 driver
forced to a clkbuf_2 were mended at every stage, and a designed branch cell
forced to one stopped the electrical round as it should. The ECO had also
rerouted every net (19,337 in run 14), because the clock balance overwrote
the list of nets it had touched; it now reroutes only those (70 in run 16).

Electrical rounds
-----------------

Run 15 failed sign-off's slew check on one net at ss::

    fail slew/func/ss_100C_1v60: 3 pins over; worst load_slew16080/A 1.119 ns (at most 0.75), antload3/A 1.116 ns (at most 0.75)

The router's antenna cure at the end of the last electrical round had hung
a gate with an open output some 600 um down a net that the round had just
repaired. Leaving the cure out of that round (``-skip_antennas``) left three
antennas that diodes alone could not mend, so a second round
(``10_reslew``) now runs the same script on the first round's layout. One
antenna stayed in every round: 370 um of met5 over sector 0 into a hold
buffer's 0.126 um2 of gate, 2.4 times the side-area ratio, which no number
of diodes beside the gate cures. A buffer with a larger input (buf_6,
0.495 um2) now takes such a wire.

Run 16, flow reports at the last electrical round::

    antenna violations after the round 0, router markers 0
    clock: 662 clock nets, 0 over their slew bound, worst clock_tap0_pad13213 at 0.372 ns (bound 0.60 ns)

Partition, run 15
-----------------

The partition was built again on the new budgets and signed off whole,
with ``--record``, and with its power judged at ss as the locked limits now
ask::

    SIGNOFF PASS lemvig_sector: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    figures: ... power_mw=15.4 period_ns=12.5 setup_slack_ns=0.20519 hold_slack_ns=0.05481

Whole sign-off of run 16
------------------------

``signoff run signoff/lemvig_tf.toml --record`` on run 16::

    PASS  lvs          12 of 12 items passed, 845 s
    PASS  mutants      2 of 2 items passed, 978 s
            note: survivor 28 (all): rtl/sector/lemvig_sector_lane.sv:53: u_sector1.g_lane[0].u_lane.latched_valid is never reset
    figures: ... power_mw=157 period_ns=12.5 setup_slack_ns=1.8078 hold_slack_ns=0.057919 ...
    SIGNOFF PASS lemvig_tf: 30 passed; not applicable: frozen, rebuilt, faults, record

The static IR drop is 0.060% (VGND) and 0.050% (VPWR) against 2%, the
clock slew at the registers at most 78 ps at tt against 150 ps. The
mutant survivor cannot change a port in modes func and mbist; the
specification's reset section gives the argument.

Own checks on run 16
--------------------

On the parasitics of run 16's whole sign-off (``make`` targets of
``scripts/signoff/checks.mk``)::

    PASS port_budgets lemvig_sector.toml in u_sector0, u_sector1, u_sector2, u_sector3: 0 pin figures outside their budget, 0 failures in 6 scenes
    PASS clock_tree ss_100C_1v60: core_clk spread 0.396 ns over 15723 sinks, limit 0.500 ns
    PASS clock_tree tt_025C_1v80: core_clk spread 0.228 ns over 15723 sinks, limit 0.500 ns
    PASS clock_tree ff_n40C_1v95: core_clk spread 0.137 ns over 15723 sinks, limit 0.500 ns
    PASS flat_timing func_ss_100C_1v60: setup wns 0.428 ns (tns 0.000), hold wns 0.440 ns (tns 0.000), 41381 endpoints
    PASS flat_timing func_ff_n40C_1v95: setup wns 4.263 ns (tns 0.000), hold wns 0.058 ns (tns 0.000), 41381 endpoints
    PASS scan_chains: lemvig_tf, 25 chains, 0 failed
    PASS hold_buffers: 1430 hold cells, 13449 um2, 6.44% of 208905 um2 of cell area, limit 8%
    PASS scan_shift: 25 chains of lemvig_tf, 0 failed
    PASS macro_slack func: worst setup slack 1.811 ns at u_sector0/road_data[55] (path from a macro), limit 1.0 ns

The clock spread at ss grew from 0.249 ns in run 14 to 0.396 ns, because
the west block's leaves now stand among their registers and column 0's
registers spread wider; it stays under the 0.5 ns limit.

Before and after
----------------

==========================================  ==================  ==================
figure                                      run 14              run 16
==========================================  ==================  ==================
port budget pins outside                    3                   0
scan chains at the top's ports, spread      14.5% (24 chains)   6.5% (25 chains)
latency                                     25 cycles           26 cycles
global route overflow, placement            1,571               798
global route overflow, ahead of the route   702                 613
worst clock net slew, ss (flow)             0.438 ns            0.372 ns
ECO nets rerouted                           19,337              70
core clock spread, ss                       0.249 ns            0.396 ns
flat setup, ss, func                        +0.392 ns           +0.428 ns
flat hold, ff                               +0.050 ns           +0.058 ns
top setup / hold, sign-off                  +1.770 / +0.050 ns  +1.808 / +0.058 ns
top power, ss                               173.4 mW            157 mW
hold cells, top                             6.05%               6.44%
==========================================  ==================  ==================

Not done: the global route ahead of the detailed route still overflows, by
613 tracks, and some cuts have gcell edges above 90%.
