Run 20: revision B with every untouched wire held
==================================================

Run 19 built revision B as an ECO on release 1.2's routed top and routed
again only the nets whose pins the ECO changed. The router, though, also
moves routed neighbours to make way for new wires: of the 1,079 nets that
the sign-off command counted as rerouted in run 19, 347 had the same pins as
in the start and only their wiring had changed, one of them a clock leaf
net. Nothing bounded which nets these were. Run 20 routes the changed nets
with every other wire held, and lets the router move only nets that stand
in the way of a new cell's pin.

The RTL, the patch, the placement of the patch cells and the repair
settings are those of run 19.

The held route
--------------

In each of the three routing stages (``12_revb_patch``, ``12_revb_slew``,
``12_revb_reslew``), ``flow/lemvig_tf/held_route.tcl`` writes the edited
design as DEF, and ``scripts/held_wires.py`` turns every routed net that
the stage did not change into a special net whose shapes are exactly those
of its wiring. A routing session of its own
(``flow/lemvig_tf/held_route_scratch.tcl``) reads that file, locks every
cell, routes the changed nets globally and in detail, cures antennas and
writes the result. ``held_wires.py`` then splices it back: the changed
nets' new wiring and any diodes or antenna buffers come from the routing
session, and every held net gets its own wiring back, word for word. The
stage reads the spliced DEF and goes on as before (extraction, reports).

Before the converter was used, the shapes that the layout tool read from a
converted file were compared with those it read from the original wiring,
for 340 nets of run 19's layout (6,593 shapes): they were the same, except
that the 56 patches with two odd sides, which a special net cannot hold,
came as two rectangles that overlap by all but one unit. That comparison
was made once and is not committed; ``scripts/test_held_wires.py``
(``make test-held-wires``, in CI) checks the conversion and the splice on a
small made-up design worked out by hand, and that bad inputs stop the
converter. It was seen to fail with the wire ends left unextended.

What was tried
--------------

* Every untouched net held. The detailed route stopped at once: 165 pins
  of new cells had no way in. The free sites that took the patch cells and
  the repair buffers lie under other nets' met1 wires, and with those
  fixed some pins cannot be reached at all.
* So the nets whose li1 or met1 wires, via pads included, lie over a
  signal pin of a cell that the start did not have, or within met1 spacing
  (0.14 um) of one, stay movable: 570 nets in the patch stage. The router
  moved 189 of them; the other 381 kept their wiring.
* A second try of the patch stage with only those 189 movable moved 171 of
  them again, so the first rule was kept.
* A try with the clock nets held as well stopped like the first: some new
  pins lie under clock leaf wires. Clock nets stay movable under the same
  rule.

Figures
-------

Per routing stage (from the stage logs):

==================  ==============  ===============  ==========  ==========================
stage               nets routed     movable nets     of these    nets that kept their
                    (pins changed)  over new pins    moved       wiring word for word
==================  ==============  ===============  ==========  ==========================
``12_revb_patch``   711             570              189         18,778
``12_revb_slew``    80              1,274            94          19,550
``12_revb_reslew``  7               1,351            26          19,695
==================  ==============  ===============  ==========  ==========================

The patch stage's routing session added 11 cells (eight diodes and three
antenna buffers; the buffers made three new nets). Its global route left
one gcell edge one track over (three nets on two tracks in the south strip
at x = 2,753 um); the detailed routes of all three stages ended with no
violations and no antenna faults.

Against the start, 457 nets are new and 305 have changed pins; 222 nets
have their pins as in the start and changed wiring, 30 of them clock leaf
nets. By the held route's rule each of these lies over or beside a pin of a
new cell; run 19 had 347 such nets with no bound on where they were.

From the sign-off command on this layout (``signoff run
signoff/lemvig_tf_revb.toml --record``: SIGNOFF PASS, 31 checks passed):

=====================  ==========  ==========  ==============================
figure                 run 19      run 20      bound in the configuration
=====================  ==========  ==========  ==============================
cells_added            446         457         342 to 684
cells_removed          0           0           0
cells_resized          0           0           0
cells_moved            0           0           0
nets_rerouted          1,079       984         2,654
setup slack, ss        +1.920 ns   +1.906 ns   0 ns
hold slack             +0.065 ns   +0.069 ns   0 ns
power, ss              157.9 mW    157.9 mW    none
=====================  ==========  ==========  ==============================

``cells_added`` leaves out the eight diodes. The ECO's 465 new cells are
the 342 patch cells, 110 slew and capacitance buffers, one wire buffer,
one hold buffer, three antenna buffers and eight diodes.

Timing of the touched paths, from the flow's extraction (worst slack in ns,
mode func), before the ECO, in run 19 and in run 20:

==========================================  =========  =========  =========  ========  ========  ========
path                                        setup, ss  setup, ss  setup, ss  hold, ff  hold, ff  hold, ff
                                            start      run 19     run 20     start     run 19    run 20
==========================================  =========  =========  =========  ========  ========  ========
capture to transport (the new gating)       +9.411     +5.355     +5.281     +0.080    +0.151    +0.157
command registers to response               +2.901     +2.610     +2.618     +0.454    +0.493    +0.492
any start to response                       +2.603     +2.571     +2.587     +0.251    +0.251    +0.255
``QUALITY_MIN`` to crossing threshold       none       +6.674     +6.124     none      +1.000    +0.926
crossing threshold to transport             none       +2.201     +2.545     none      +0.656    +0.678
==========================================  =========  =========  =========  ========  ========  ========

The project's checks on this layout (``make signoff-checks-revb``) are in
the README's targets table.

.. image:: pictures/lemvig_tf_run20_revb_route.png

The picture shows the routed top with the ECO's 465 cells ringed in red.

Release 1.4
-----------

A clean checkout of commit ``ddc4b95`` rebuilt this layout with ``make
signoff`` (DEF and GDS equal to the working build's, byte for byte: GDS
SHA-256 beginning ``5759bc45``, DEF ``5ba45946``). An excerpt of the
``--release`` run of ``signoff/lemvig_tf_revb.toml`` on that build, check by
check (times left out)::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      5 of 5 items passed
    PASS  antenna      1 of 1 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        69 of 69 items passed
    PASS  clocks       21 of 21 items passed
    PASS  goals        14 of 14 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS lemvig_tf-revb: 32 passed; not applicable: rebuilt, faults
