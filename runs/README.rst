Runs
====

Every run that decided something, with its record. Figures are at the slow
corner (ss_100C_1v60) with 0.375 ns of setup uncertainty and 5% derates, on
ideal clocks, and at the global-route estimate where the stage reached is
``7_route_global``. Overflow is the router's total over all gcell edges, in
tracks. The table macros have a typical view only, so every figure on a path
through them is an estimate. Utilization is the cells' area over the rows;
at the top the rows fill every free part of the die.

========  =============  ==============  ========  ========  =======  ==========  =======  ==========================
run       level          stage reached   WNS (ns)  TNS (ns)  hold     overflow    DRC      area, utilization
========  =============  ==============  ========  ========  =======  ==========  =======  ==========================
01        lemvig_sector  6_place         +0.604    0.000     not run  0 (est.)    not run  186,144 um2, 56.1%
01        lemvig_tf      route estimate  -0.99     -1.97     not run  160 edges   not run  158,063 um2, 10.8%
02        lemvig_sector  7_route_global  +0.576    0.000     not run  0           not run  186,144 um2, 56.1%
02a       lemvig_tf      7_route_global  -0.126    -0.126    not run  17,357      not run  190,913 um2, 13.1%
02b       lemvig_tf      7_route_global  -3.205    -325.892  not run  34,321      not run  194,480 um2, 13.3%
02c       lemvig_tf      7_route_global  +1.365    0.000     not run  34,394      not run  186,973 um2, 12.8%
02d       lemvig_tf      7_route_global  +1.228    0.000     not run  13,861      not run  182,718 um2, 12.5%
02e       lemvig_sector  7_route_global  +0.624    0.000     not run  0           not run  183,946 um2, 55.4%
02e       lemvig_tf      7_route_global  -0.292    -0.292    not run  4,773       not run  186,201 um2, 10.0%
02f       lemvig_tf      7_route_global  -0.584    -0.974    not run  4,667       not run  186,455 um2, 10.0%
03a       lemvig_sector  10_finish       +0.673    0.000     -0.039   0           2        191,195 um2, 57.6%
03b       lemvig_sector  10_finish       +0.204    0.000     +0.083   0           2        192,756 um2, 58.1%
03c       lemvig_sector  10_finish       +0.201    0.000     +0.073   0           0        190,713 um2, 57.4%
04a       lemvig_tf      7_route_global  -1.515    -3.107    not run  7,855       not run  178,900 um2, 9.6%
04b       lemvig_tf      7_route_global  -2.661    -113.101  not run  12,243      not run  185,281 um2, 10.0%
04c       lemvig_tf      7_route_global  -2.701    -17.753   not run  10,146      not run  179,652 um2, 9.7%
04d       lemvig_tf      7_route_global  +1.245    0.000     not run  1,928       not run  179,625 um2, 9.7%
04e       lemvig_tf      7_route_global  +0.482    0.000     not run  3,298       not run  180,602 um2, 9.7%
04f       lemvig_tf      7_route_global  +1.773    0.000     not run  2,409       not run  179,060 um2, 9.6%
04g       lemvig_tf      7_route_global  +0.661    0.000     not run  4,187       not run  178,091 um2, 9.6%
04h       lemvig_tf      7_route_global  -2.603    -2.603    not run  1,866       not run  182,639 um2, 9.8%
04i       lemvig_tf      7_route_global  +1.062    0.000     not run  929         not run  181,251 um2, 9.3%
04j       lemvig_tf      7_route_global  +0.915    0.000     not run  1,577       not run  176,970 um2, 9.1%
05        lemvig_sector  10_finish       +0.201    0.000     +0.073   0           0        190,713 um2, 57.4%
06        lemvig_tf      10_finish       +0.057    0.000     +0.110   0           0        219,080 um2, 11.3%
07        lemvig_tf      11_finish       +0.684    0.000     +0.130   0           0        216,561 um2, 11.1%
08        lemvig_tf      11_finish       +0.107    0.000     +0.117   0           2        221,303 um2, 11.4%
09        lemvig_tf      11_finish       -0.265    -0.265    +0.126   0           1        220,434 um2, 11.3%
10        lemvig_tf      11_finish       -0.203    -0.203    +0.126   0           1        220,577 um2, 11.4%
11        lemvig_tf      11_finish       -0.203    -0.203    +0.126   0           0        220,577 um2, 11.4%
12        lemvig_sector  10_finish       +0.208    0.000     +0.059   0           0        192,029 um2, 57.7%
12        lemvig_tf      11_finish       +0.742    0.000     +0.061   177         not run  217,481 um2, 9.5%
13        lemvig_tf      11_finish       +2.188    0.000     +0.049   1,571       0        214,910 um2, 9.5%
14        lemvig_tf      11_finish       +1.770    0.000     +0.050   1,571       0        215,268 um2, 9.5%
15        lemvig_sector  10_finish       +0.205    0.000     +0.055   0           0        192,956 um2, 58.0%
15a       lemvig_tf      11_finish       -4.814    -45.966   +0.062   510         not run  234,957 um2, 10.4%
15b       lemvig_tf      9_route         -7.030    -30.121   not run  459         not run  218,206 um2, 9.6%
15c       lemvig_tf      7_route_global  not run   not run   not run  3,760       not run  not run
15d       lemvig_tf      9_route         -4.055    -11.877   not run  396         not run  215,881 um2, 9.5%
15e       lemvig_tf      7_route_global  not run   not run   not run  459         not run  not run
15        lemvig_tf      11_finish       +0.939    0.000     +0.040   650         not run  210,761 um2, 9.3%
16        lemvig_tf      11_finish       +1.808    0.000     +0.058   798         0        208,905 um2, 9.2%
17a       lemvig_tf      9_route GR      +1.668    0.000     not run  3,322 *     not run  185,811 um2, 8.2%
17b       lemvig_tf      9_route GR      +1.600    0.000     not run  not read    not run  186,090 um2, 8.2%
17c       lemvig_tf      9_route GR      +1.210    0.000     not run  779         not run  180,960 um2, 8.0%
17d       lemvig_tf      9_route GR      +2.148    0.000     not run  114 *       not run  180,290 um2, 8.0%
17d'      lemvig_tf      9_route GR      +1.822    0.000     not run  179         not run  180,290 um2, 8.0%
17e       lemvig_tf      9_route GR      +1.213    0.000     not run  388         not run  180,174 um2, 8.0%
17f       lemvig_tf      9_route GR      +1.627    0.000     not run  335 *       not run  178,559 um2, 7.9%
17g       lemvig_tf      9_route GR      +2.148    0.000     not run  114 *       not run  180,290 um2, 8.0%
17m       lemvig_tf      9_route GR      +1.801    0.000     not run  381         not run  180,018 um2, 7.9%
17r       lemvig_tf      9_route GR      -3.244    -45.940   not run  464         not run  180,290 um2, 8.0%
17s       lemvig_tf      9_route GR      +2.261    0.000     not run  588         not run  182,719 um2, 8.1%
17k       lemvig_tf      9_route GR      +1.934    0.000     not run  637         not run  181,639 um2, 8.0%
17t       lemvig_tf      9_route GR      +1.628    0.000     not run  91          not run  180,078 um2, 7.9%
17v       lemvig_tf      9_route GR      +1.688    0.000     not run  801         not run  182,011 um2, 8.0%
17        lemvig_tf      11_finish       +1.928    0.000     +0.059   78          0        211,814 um2, 9.3%
18a       lemvig_tf      9_route GR      +1.458    0.000     not run  607         not run  181,680 um2, 8.0%
18b       lemvig_tf      9_route GR      +1.595    0.000     not run  541         not run  182,609 um2, 8.1%
18c       lemvig_tf      9_route GR      +2.004    0.000     not run  611         not run  181,366 um2, 8.0%
18d       lemvig_tf      9_route GR      +1.266    0.000     not run  1,462       not run  184,263 um2, 8.1%
18e       lemvig_tf      9_route GR      -0.161    -0.161    not run  437         not run  182,332 um2, 8.0%
19        lemvig_tf      13_revb_finish  +1.920    0.000     +0.065   1           0        214,884 um2, 9.4%
20        lemvig_tf      13_revb_finish  +1.906    0.000     +0.069   1           0        214,974 um2, 9.5%
21a       lemvig_sector  10_finish       +0.214    0.000     +0.022   0           0        186,760 um2, 56.1%
21        lemvig_sector  10_finish       +0.217    0.000     +0.032   0           0        186,379 um2, 56.0%
21a       lemvig_tf      11_finish       +1.216    0.000     +0.050   927         0        220,852 um2, 9.7%
21b       lemvig_tf      7_route_global  +0.401    0.000     not run  540         not run  182,181 um2, 8.0%
21c       lemvig_tf      11_finish       +0.879    0.000     +0.078   59          0        214,508 um2, 9.5%
21d       lemvig_tf      11_finish       +1.789    0.000     +0.077   452         0        216,290 um2, 9.5%
21e       lemvig_tf      11_finish       +1.518    0.000     +0.085   452         0        216,144 um2, 9.5%
21        lemvig_tf      11_finish       +1.861    0.000     +0.075   452         0        216,200 um2, 9.5%
23a       lemvig_tf      11_finish       +1.711    0.000     +0.046   1,304       not run  217,163 um2, 9.6%
23b       lemvig_tf      9_route         +0.865    0.000     not run  177         not run  212,445 um2, 9.4%
23c       lemvig_tf      9_route         +1.341    0.000     not run  432         not run  215,101 um2, 9.5%
23d       lemvig_tf      8_cts           not run   not run   not run  not run     not run  not run
23e       lemvig_tf      8_cts           not run   not run   not run  not run     not run  not run
23f       lemvig_tf      8_cts           not run   not run   not run  not run     not run  not run
23        lemvig_tf      11_finish       +1.397    0.000     +0.050   425         0        214,791 um2, 9.5%
23        lemvig_tf      13_revb_finish  +0.861    0.000     +0.063   425         0        218,181 um2, 9.6%
23        lemvig_tf      11_finish       +1.692    0.000     +0.017   254         0        213,955 um2, 9.4%
24a       lemvig_tf      9_route         -1.836    not read  not run  6,376       3,115    not read
24b       lemvig_tf      9_route         +0.428    0.000     not run  212         0        not read
24c       lemvig_tf      9_route         +1.096    0.000     not run  465         0        not read
24c       lemvig_tf      9_route         +0.233    0.000     not run  190         0        not read
24d       lemvig_tf      9_route         +0.704    0.000     not run  301         0        not read
24d       lemvig_tf      9_route         +0.306    0.000     not run  194         0        not read
24e       lemvig_tf      9_route         +0.698    0.000     not run  156         0        not read
24e       lemvig_tf      9_route         +0.330    0.000     not run  250         0        not read
24f       lemvig_tf      9_route         -1.785    -11.542   not run  1,188       0        not read
24g       lemvig_tf      9_route         +0.545    0.000     not run  253         0        not read
24g       lemvig_tf      9_route         +1.317    0.000     not run  246         0        not read
24h       lemvig_tf      9_route         +0.231    0.000     not run  274         0        not read
24i       lemvig_tf      9_route         +0.217    0.000     not run  38          0        not read
24i       lemvig_tf      9_route         +0.276    0.000     not run  10          0        not read
24j       lemvig_tf      9_route         +0.075    0.000     not run  5           0        not read
24j       lemvig_tf      9_route         +1.381    0.000     not run  40          0        not read
24k       lemvig_tf      11_finish       +1.890    0.000     +0.077   11          0        216,732 um2, 9.6%
24n       lemvig_tf      9_route         not read  not read  not run  41, 45, 5   0        not read
24        lemvig_tf      11_finish       +1.208    0.000     +0.070    13          0        216,531 um2, 9.6%
24        lemvig_tf      13_revb_finish  +1.160    0.000     +0.070    13          0        220,076 um2, 9.7%
24        lemvig_tf      11_finish       +1.724    0.000     +0.040    8           0        215,679 um2, 9.5%
========  =============  ==============  ========  ========  =======  ==========  =======  ==========================

A layout that reached ``10_finish`` is given with the figures of the whole
sign-off instead: propagated clocks, extracted wires, setup at the slow
corner and hold as the worst of every mode and corner. Its DRC count is that
of the rule deck on the GDS, after the router's own check found none.

Run 01 of the top was timed at a global-route estimate before the flow had
that stage, and counted congested gcell edges, not tracks. Runs 02a to 02f
differ only in the layout settings that their record names, and 02e is the
one the flow now builds. The partition's flow now builds run 03c, which run 05 signed off.

Runs 04a to 04j of the top are on the RTL with the chained table read data
and four top scan chains, and 04i is the one the flow now builds.

The RTL is frozen as of commit ``45185b9``. Runs from 05 on are on the
frozen RTL.

Run 19 is revision B, an ECO on run 17's routed top. Its overflow is the one
track that the start's own congestion report holds, which the ECO's
incremental global routes left as it was. Release 1.3 (commit ``3e05ba8``) rebuilt
runs 15, 17 and 19 from a clean checkout with ``make signoff`` in 45 min
47 s, with 6.1 GB in its largest process: SIGNOFF PASS for the partition
(29 checks), the released top (31) and revision B (32), and again with
``--release`` for each.

Run 20 is revision B again, with the changed nets routed in sessions of
their own around every other wire, and only nets over or beside a new
cell's pin free to move (984 nets rerouted, against run 19's 1,079). Its
overflow is the one gcell edge, one track over, that the patch stage's
routing session left, whose detailed route ended without violations.
Release 1.4 (commit ``ddc4b95``) rebuilt runs 15, 17 and 20 from a clean
checkout with ``make signoff`` in 40 min 14 s, with 6.0 GB in its largest
process: SIGNOFF PASS for the partition (29 checks), the released top (31)
and revision B (32), and again with ``--release`` for each.

Run 21 is the clock-gated block: revision B synthesized again at both
levels with clock gates and laid out again (``make lowpower``). Rows 21a
and 21 of the partition and 21d, 21e and 21 of the top carry the sign-off
command's figures; rows 21a and 21c of the top carry the flow's own
(``11_finish`` reports, extracted wires), and 21b is judged at the
placement's global route. The overflow column is the placement's global
route; ahead of the detailed route runs 21a, 21c, 21d, 21e and 21 overflow
by 581, 1, 26, 27 and 11 tracks. Its record gives the power before and
after, the gated banks and the attempts.

Run 12 is the first layout of the floorplan sized from the wire count; its
partition row is the partition that runs 12 to 14 use, signed off whole.
Run 12's top was judged only by the checks slack, electrical, clocks and
antenna, and run 13's by every check but levels and record. The overflow
of runs 12 to 14 is that of the placed top's global route (stage
``7_route_global``); the row variants of run 12 are in its record. Run 14 is
run 13 with the last electrical round, and is the layout that the flow now
builds.

Records:

* ``01_lemvig_tf_first_place.rst``: the MBIST paths that led to registered collars
* ``02_lemvig_sector_rerun.rst``: the partition on the taller table stack
* ``02_lemvig_tf_rerun.rst``: the top's route overflow, its cause and the floorplan fixes
* ``03_lemvig_sector_route.rst``: the partition from placement to GDS, hold in mode shift and the npc.2 spacing
* ``04_lemvig_tf_regions.rst``: the top's command engine region, port buffers, taller north strip and flow constraints
* ``05_lemvig_sector_signoff.rst``: the partition's first whole sign-off that passes
* ``06_lemvig_tf_first_signoff.rst``: the top's first routed layout, its clock tree and whole sign-off
* ``07_lemvig_tf_signoff.rst``: split clock branches, the locked ECO, and two layout variants
* ``08_lemvig_tf_signoff.rst``: the wider west block, and a chain that ended on a synchronizer ahead of its lockup latch
* ``09_lemvig_tf_signoff.rst``: the reset's 10 ns bound, a metal hole, and the first flat timing of a routed top
* ``10_lemvig_tf_signoff.rst``: runs 10 and 11, with the own checks on them
* ``12_lemvig_tf_floorplan.rst``: the wire count, the floorplan sized from it, its variants at global route, and the partition's sign-off on it
* ``13_lemvig_tf_signoff.rst``: runs 13 and 14, the top's last electrical and antenna misses, hold repair, the port budgets, and the whole sign-off of run 14
* ``15_lemvig_tf_release_1_1.rst``: runs 15 and 16, the port budgets in four contexts, the routing demand and its variants, scan balance at the top's ports, clock nets bounded on any rebuild, and the second electrical round
* ``17_lemvig_tf_routing.rst``: run 17 and its variants, the routing overflow ahead of the detailed route, and the table gap mouths that are left full
* ``18_lemvig_tf_table_step.rst``: a table gap one grid step wider inside the outline (runs 18a to 18e), what fills table gap 0's mouth, and why the overflow ahead of the detailed route is left open

Runs 15a to 15e differ from run 15 in the placement of the candidate and
sorter registers, as their record says, and were stopped at the stage
given. Run 15's top was judged by the timing checks and the port budget
check only. The overflow of runs 15 and 16 is that of the placed top's
global route; the record also gives it after the clock tree and ahead of
the detailed route.

Runs 17a to 17v differ from run 16 in the placement settings that their
record names, and were taken through the route stage's global route and
repair. Their WNS and area are those of the placement's global route, whose
overflow the table gives; the record also gives each one's overflow ahead
of the detailed route. A star marks a route in which the router moved the
upper layers off their tracks, which counts overflow against a larger
capacity; from run 17 on the routes keep to the tracks. Run 17 is the layout
that the flow now builds.

Runs 18a to 18e differ from run 17 in the table gaps or the placement
setting that their record names, and were judged in the same way; 18c was
also taken through the detailed route. None did better than run 17, which
the flow still builds.

Run 22 is the timed netlist simulation of the layouts of runs 17, 20 and 21
at ss_100C_1v60 and ff_n40C_1v95. It builds no layout and has no row in the
table; its record gives each test's result, and
``22_lemvig_tf_timed_violations.csv`` every timing-check violation with its
class.

Run 23 lays out the three tops again with the repaired RTL of the core
reset and every test pin on the west edge: release 1.2's top, revision B as
the ECO on it (its overflow is the start's), and the clock-gated top, in
that order in the table. Runs 23a to 23f are its variants, each named in
the record: 23b and 23c were made only to tell the RTL's and the pins'
share of the overflow apart, and 23d to 23f stopped at the clock tree.
Their overflow is that ahead of the detailed route. The record's
``23_lemvig_tf_timed_violations.csv`` lists every timing-check violation of
run 23's timed simulations.

Run 24 lays out the three tops again with the partitions' chain wires on
met5 levels over the columns, the MBIST sequencer in the command engine's
region, all of met5's tracks in the global route and the clock tree's late
gates and leaves mended: release 1.2's top, revision B as the ECO on it and
the clock-gated top, in that order in the table. Runs 24a to 24n are its
variants, named in the record, with the clock-gated top's row below the
released one's where both were run, and 24n the clock-gated top alone at
three widths of the room at sector 1's corner. Runs 24l, 24m and 24o,
which changed only the clock tree and the electrical rounds after the ECO,
have no row. Their figures are those of
the route stage's repaired global route, ahead of the detailed route.

Run 25 builds no new layout: it mends the timed tests that run 24's
layouts missed, in the testbench's reset sweep of a table access and in a
diagnosis rule for clock gates after a reset, and signs run 24's layouts off
again from a clean checkout. It has no row in the table; its record gives
the probe of the core reset's timing, each test's result and, in
``25_lemvig_tf_timed_violations.csv``, every timing-check violation with its
class.

Pictures are in ``pictures/``: the routed top of run 24 and its congestion
map ahead of the detailed route, ``lemvig_tf_run24_route.png`` and
``lemvig_tf_run24_congestion.png``, the routed top of run 23 and its congestion
map ahead of the detailed route, ``lemvig_tf_run23_route.png`` and
``lemvig_tf_run23_congestion.png``, the routed clock-gated top and partition of
run 21, ``lemvig_tf_run21_route.png`` and ``lemvig_sector_run21_route.png``,
and the congestion map of run 21's placement,
``lemvig_tf_run21_congestion.png``, the congestion map of run 18c's placement,
``lemvig_tf_run18c_congestion.png``, the routed top of run 17,
``lemvig_tf_run17_route.png``, and its global-route congestion map at
placement, ``lemvig_tf_run17_congestion.png`` (yellow at full use, red at
twice, over all layers of a gcell edge), those of run 16,
``lemvig_tf_route.png`` and ``lemvig_tf_congestion.png``, the routed
partition of run 15,
``lemvig_sector_route.png``, and the placements of earlier runs,
``lemvig_tf_place.png`` and ``lemvig_sector_place.png``.
