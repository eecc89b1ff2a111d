Run 17: routing overflow of the placed top
==========================================

Release 1.1 (run 16) routed clean, but its global route ahead of the
detailed route overflowed by 613 tracks, and by 798 at placement. Run 17
takes that down to 15 tracks on 15 gcell edges, 10 of them in one table gap
mouth. It is not zero, and the cause of what is left is below. The partition
is run 15's, unchanged. Every variant was built from run 16's flow in a copy
of the working tree and judged at the route stage's global route, before
the detailed route.

Where run 16 overflowed
-----------------------

Run 16's route stage, after its repair::

    [INFO GRT-9010] 499 gcell edges exceed the adjusted capacity by 613 tracks; all have free tracks.
    [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 124% near (2042.4, 1007.4) um.

Sorted by place from the congestion report:

====================================================  ======
place                                                 tracks
====================================================  ======
north strip over partition gap 0 and table 0's west   274
north strip over partition gap 1 and table 1's west   190
one met5 row over pT table 1                          67
west mouth of table gap 0                             48
south strip                                           29
elsewhere                                             5
====================================================  ======

Nearly all of it was horizontal, on met1 and met3, where cells stood among
the strip's wires. The north strip turns down into each partition gap there,
and a road table's port-1 data joins from its top edge. In the 150 um of
strip at table 1's north-west corner stood 232 cells, 61 of them repair
buffers; the command engine's region reached into the strip at sector 0's
corner, with 20 of its registers. The met5 row over pT table 1 held two nets
(a reset branch and a repair buffer's net) on one track for 460 um.

Changes
-------

* The command engine's region now ends at road table 0's top edge.
* During the first global placement only, cell density is held to 15% over
  the north strip from each partition's east edge to 150 um over its road
  table, and over the south strip where the candidates of columns 2 and 3
  enter the sorter's pocket (60 um west of the column gap east of road
  table 1 to 90 um east of it). The blockages go again before
  legalization, because the taps under them fail its check.
* The global routes keep to the tracks. In several variants the router
  moved the upper layers off their tracks to a closer pitch where they ran
  short, and counted the overflow against that larger capacity::

      [WARNING GRT-9013] The tracks can't carry the wires: upper layers are routed off them, at the least pitch that their rules allow or in step with the straps. global_route -keep_to_tracks forbids this.

  Such figures are not comparable with run 16's, which kept to the tracks.
  The tool settings now ask for the tracks (see tools/).

Variants
--------

Global route overflow in tracks at placement (``7_route_global``) and ahead
of the detailed route (the route stage's repaired route). A star marks a
route whose upper layers went off the tracks. Each variant changes run 16
unless said otherwise.

=====  ================================================================  =========  ========
run    change                                                            placement  ahead of
                                                                                    route
=====  ================================================================  =========  ========
16     release 1.1                                                       798        613
17a    density 10% over the whole north strip, engine region below it    3,322 *    3,647 *
17b    17a and the table gaps                                            not read   4,137 *
17c    15% over each gap's strip corner to 150 um over the table         779        503
17d    17c, engine region below the strip                                114 *      562 *
17d'   17d on the tracks                                                 179        285
17e    17d at 10% to 250 um, and the sorter's entry                      388        159
17f    17d, engine region 100 um below the table top                     335 *      173 *
17g    17d with routability-driven placement                             114 *      562 *
17m    17d, muon pins west of the column gap                             381        123
17r    17d, routability-driven placement again after repair              464        307
17     17d' and the sorter's entry at 15%                                78         15
17s    17 and the front of each table gap mouth at 15%                   588        271
17k    17 and no rows over the last 8 um of each table gap mouth         637        422
17t    17 and no cells in the last 14 um of each mouth at legalization   91         29
17v    17 and the MBIST sequencer in the command engine's region          801        377
=====  ================================================================  =========  ========

Whole-strip density (17a, 17b) pushed the cluster input registers out of
the north strip, where they belong above their pins, into the partition
gaps' corners. 17d's repaired route laid pairs of nets on single met5
tracks over partitions and tables for up to 460 um (562 tracks); routed
again in full after the repair it read 67, but only with the upper layers
off the tracks, and on the tracks the full reroute gained nothing (17: 35
against 15), so the flow keeps the incremental update. Routability-driven
placement (17g) gave 17d's placement unchanged, and run again after the
repair (17r) it broke timing (-3.24 ns at placement). 17b's placement
route gave no total, only a warning that 3% of the die asked for more than
the detailed route can fill.

Cause of what is left
---------------------

Run 17's route stage::

    [INFO GRT-9010] 37 gcell edges exceed the adjusted capacity by 38 tracks; all have free tracks.
    [INFO GRT-9010] 15 gcell edges exceed the adjusted capacity by 15 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (745.2, 552.0) (772.8, 579.6) um: 113% of what detailed routing can fill; 0.1% of the die is above 100%.

The first line is the route before the repair, the second after it. Ten of
the 15 tracks lie in the last gcells of table gap 0's west mouth, the rest
in the north strip over table 0 and one gcell edge over sector 3. The
count on run 17's placement shows why (see the specification's wire count):
the west mouths of table gaps 0 and 1 carry 225 and 224 nets against 227
adjusted tracks, 99%. Mouth 0 takes port-0 data of both tables of column
0 (70 read and 51 write wires), 30 BIST and 24 lane-1 address wires. Mouth
1 also takes 51 candidate wires on their way to the sorter. With so little
room, a small change of placement moves the overflow widely (17s, 17k and
17t: 29 to 422 tracks), and cells kept out of the mouth's last gcells
(17t) only moved the crowded gcells one step into the gap. The MBIST
sequencer, which sends 30 wires through mouth 0, was put in the command
engine's region (17v), and mouth 0 then overflowed by 107 tracks.

For 90% the mouths need about 250 tracks, one more step of the 6.9 um grid
in the table gap (80.26 um). The stack would then be 943.26 um tall, and
since the partition is as tall as its stack, that asks for a new partition
layout, and a die of about 5406 x 1081 um at 5:1, 5.85 mm2, over the
outline goal of 5.80 mm2. That outline was not built in this run. Run 17's detailed route
ends with no violations.

Before and after
----------------

Run 16's figures are those of release 1.1, run 17's those of release 1.2
(commit ``ed5cfd1``, ``make signoff`` from a clean checkout), whose DEF and
GDS equal the working build's byte for byte.

==========================================  ==================  ==================
figure                                      run 16              run 17
==========================================  ==================  ==================
global route overflow, placement            798                 78
global route overflow, ahead of the route   613                 15
worst gcell, ahead of the route             124%                113%
detailed route violations                   0                   0
top setup / hold, sign-off                  +1.808 / +0.058 ns  +1.928 / +0.059 ns
flat setup, ss, func                        +0.428 ns           +0.428 ns
flat hold, ff                               +0.058 ns           +0.022 ns
core clock spread, ss                       0.396 ns            0.308 ns
least port budget margin                    43 ps               132 ps
macro slack                                 1.811 ns            1.972 ns
top power, ss                               157 mW              157.8 mW
hold cells, top                             6.44%               6.46%
top cell area                               208,905 um2         211,814 um2
==========================================  ==================  ==================

Flat hold at ff fell to 22 ps (func and mbist), at the output port
``muon_data[55]``; it stays positive. The sign-off command gives that port
0.251 ns of output hold at ff, and its worst hold is 59 ps.

Not done: the global route ahead of the detailed route still overflows by
15 tracks, and the table gap mouths of columns 0 and 1 are at 99% of their
tracks by the count.

Pictures
--------

The routed top and the congestion map of run 17's placement (yellow at full
use, red at twice, over all layers of a gcell edge):

.. image:: pictures/lemvig_tf_run17_route.png

.. image:: pictures/lemvig_tf_run17_congestion.png
