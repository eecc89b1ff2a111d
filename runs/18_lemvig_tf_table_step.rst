Run 18: a wider table gap inside the outline
============================================

Run 17 left 15 tracks of overflow in the global route ahead of the detailed
route, 10 of them in the west mouth of table gap 0, whose 225 nets stood
against 227 adjusted tracks. Its record found that one more 6.9 um step of
table gap would hold the mouths to about 90%, and took that step to mean a
taller partition and a die of 5.85 mm2, over the outline goal. Run 18 takes
the step inside the outline instead, and counts what else crowds the mouth.
No variant did better than run 17, so the flow still builds run 17's
layout. Every variant was built from run 17's flow in a copy of the working
tree, with the partition of run 15, and judged at the global route of the
placement stage, after the clock tree and after the route stage's repair.

The step inside the outline
---------------------------

The partition does not have to be as tall as its stack. With the partition
kept at 936.36 um, a table gap of 80.26 um makes the stack 943.26 um tall,
and the table beyond the partition reaches 6.9 um into a strip: the pT table
down into the south strip (which leaves 52.80 um under it) or the road table
up into the north strip (60.56 um over it). Both table top edges stay 1.0 um
above the 6.9 um grid, and the die stays 5371.88 x 1074.40 um. The
floorplan now takes the step per column (``TABLE_STEP_SIDES`` in the top's
settings: ``south``, ``north`` or ``none``); with ``none`` in every column
it builds run 17's floorplan, whose DEF it gave byte for byte, and the
finished top's DEF and GDS equal release 1.2's (see below).

The floorplan check's stack item expects each column's gap from that
setting; read with ``none`` everywhere, it fails on 18c's placement
(``FAIL macro_stacks: 4 stacks, misplaced: {sector 0}``) and passes on run
17's.

The wire count gained one cut in each column, ``R<n>w.N``: the north strip
80 um east of the road table's west edge, where the strip carries the
table's port-1 data west to its partition beside every wire that passes the
column. The counts of the cuts at partition edges now end at the partition,
and those at a road table's east edge at its own stack.

Variants
--------

Overflow in tracks: at the placement stage's global route, on the clock
tree's placement before the route stage's repair, after that repair (the
route ahead of the detailed route), and a fresh global route after it.
Setup is that of the placement stage's global route.

=======  =========================================================  =========  =====  ========  =====  ======
run      change (on run 17)                                         placement  tree   repaired  fresh  setup
=======  =========================================================  =========  =====  ========  =====  ======
17       run 17, release 1.2                                        78         38     15        35     +1.928
18a      every column's gap 80.26 um, pT tables 6.9 um lower        607        354    238       359    +1.458
18b      every column's gap 80.26 um, road tables 6.9 um higher     541        244    162       274    +1.595
18c      column 0's gap alone 80.26 um, its pT table lower          611        214    241       341    +2.004
18d      18c without timing-driven global placement                 1,462      1,121  2,067     1,805  +1.266
18e      run 17 without timing-driven global placement              437        674    1,163     1,236  -0.161
=======  =========================================================  =========  =====  ========  =====  ======

(Run 17's setup is the finished layout's at sign-off; its placement stage's
global route read +1.909 ns.) 18c was also taken on through the detailed
route to the finished layout, in the same copy: the detailed route ended
with no violations, and the flow's own timing of the finished layout read
+1.922 ns of setup at ss and +0.083 ns of hold at ff. It was not signed
off.

Where they overflowed, from the congestion report after the repair:

* 18a: the north strip over road table 0's west end (105 tracks), the
  south strip under partition 1's east end and pT table 1 (85), and mouth 0
  (34). The narrower strip under pT table 1 is where the candidates of
  columns 0 and 1 pass into the sorter's pocket east of it.
* 18b: the north strip over road table 0's west end (95), now 6.9 um
  narrower, and the south strip from partition 1's east end to pT table
  1's west end (55).
* 18c: the south strip at partition 1's east edge (86), mouth 0 (32), and
  the north strip over the west ends of road tables 0 (96) and 1 (24).
* 18d and 18e: with the placer blind to timing, the north strip over the
  west ends of road tables 0 and 1 took nearly all of it (1,734 of 18d's
  2,067 tracks and 1,060 of 18e's 1,163).

The count on each placement (nets that must cross, against adjusted
tracks; *routed* is the global route's wires over the cut's gcell edges,
and *worst* its fullest edge):

==============  =========  =========  =========  =========
place           run 17     18a        18b        18c
==============  =========  =========  =========  =========
G0m             225 / 227  269 / 249  232 / 249  274 / 249
G1m             224 / 227  250 / 249  269 / 249  215 / 227
Pg1.bot         478 / 502  391 / 524  541 / 502  489 / 502
R0w.N           91 / 207   not read   not read   80 / 207
R0w.N routed    160, 0.91  not read   not read   167, 0.96
==============  =========  =========  =========  =========

(*R0w.N routed*: the global route's wires over the cut and its fullest
gcell edge. 18a and 18b were counted before the cut existed.)

The wider mouth did not stay emptier. In 18c mouth 0 took 274 nets against
its 249 tracks, 49 more than run 17's 225: 32 more candidate nets and 8
more of the tables' port-0 data, from cells that the new placement put in
the gap and in the area east of the pT table. In 18a and 18b the same
happened at mouth 1 and at the bottom of partition gap 1.

What fills mouth 0
------------------

Run 17's 225 nets at mouth 0, by where their pins behind the mouth stand:
176 end at column 0's tables or at cells within 330 um of the mouth (the
tables' own data, write data, BIST and lane 1's address), and 49 end
farther east, at cells in the gap's top rows or in the area east of the pT
table. Of those 49, 23 are two-pin nets between a cell in partition gap 0
and a repair buffer in the gap's top rows at x = 1,200 to 1,430 um, in the
count's groups of the read data, write data, configuration and BIST: by
their groups and ends, wires that pass column 0 between the command engine
and columns 1 to 3, for which the gap and the area east of the pT table
are the only rows between partition gaps 0 and 1. (Their far ends were not
traced.) Six more are lane 1's address to the pT table's east edge. Buffers whose input and output both reach west of the mouth, so
that their net crosses it twice, are few (1 in column 0 on run 17's
placement, 5 in 18c).

The north strip over road table 0's west end is the other tight place. The
count asks only 91 nets to cross ``R0w.N``, but the global route laid 160 to
167 wires there, because wires that could pass through the table gap or the
partition gap turn up into the strip where those are full. The strip, the
mouth and partition gap 0 around the command engine are all near their
tracks at once, so a placement that relieves one loads another, and the
outcome swings with small changes: run 17 and its variants range from 15 to
2,067 tracks ahead of the detailed route.

Cause and what is left
----------------------

The command engine talks to all eight collars from partition gap 0, so
every wire to columns 1 to 3 passes column 0's stack, through its table gap
or the strips beside it, and the tables' own wires fill the gap's mouth as
well. Inside the outline the wider gap gives the mouth 22 tracks, which the
new placements took up with more candidate and port-0 wires; more room in
the north strip over table 0 and in partition gap 0 would need a taller and
wider die, past the outline goal of 5.80 mm2. Without it the rule to start
the detailed route only without overflow stays unmet: run 17's layout,
which the flow builds, has 15 tracks over ahead of the detailed route, and
its detailed route ends with no violations. The item stands in
``signoff/pending``.

Run 17's layout rebuilt
-----------------------

With the floorplan's per-column step set to ``none`` everywhere, the top
was built again from run 17's synthesis and partition to its final layout
in a copy of the working tree. Its DEF and GDS hash equal release 1.2's:

    7a396bac198af1c97189e5f0c73fce1f9292a182caaa4a8143c5906d941d43d1  lemvig_tf.def
    3c6c46c9da020058f5298516e60b56194eb7ef88ec326a22d7ee83fbdc1f27f3  lemvig_tf.gds

Picture
-------

The congestion map of 18c's placement (yellow at full use, red at twice,
over all layers of a gcell edge): the north strip over road table 0's west
end, mouth 0, and the south strip at partition 1's east edge.

.. image:: pictures/lemvig_tf_run18c_congestion.png
