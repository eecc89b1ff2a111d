Run 23: core reset repairs and the test pins on the west edge
=============================================================

Run 23 lays out the three tops again, release 1.2's, revision B (again as
the ECO on release 1.2's new routed top) and the clock-gated top, with three
repairs of the top's RTL around the core reset and every test pin on the
west edge. The partitions keep their RTL and flow; built again, their DEF,
GDS and netlist equal release 1.6's byte for byte (both partitions were also
rebuilt from commit ``853d68a`` and compared). Every level was then
signed off again and the timed simulations were repeated.

The faults
----------

* A register write or an MBIST start survived a core reset pulse shorter
  than a clock period. ``core_rst_n`` asserts with ``rst_n`` and is released
  two edges before ``core_clear_n``, and the command engine's intake followed
  ``core_clear_n`` alone, so a request taken in between was carried out on
  the first edge after ``core_rst_n`` had let the registers go.
* The command engine's table-port registers and the collars' BIST input
  registers, which drive the macros' port-0 inputs through the collars'
  multiplexers alone, were cleared asynchronously. At some phase of the
  reset the clear reaches ``addr0``, ``din0``, ``web0`` and ``wmask0`` inside
  the macro's setup time, and a write can land in a word nobody wrote.
* The bus interface's readies were cleared asynchronously with ``rst_n``
  (7.13 ns after the pin at ss in run 22) and could fall inside the master's
  sampling window, which lost a bus read in the timed test ``core_reset`` at
  ss on all three tops (run 22).

The repairs
-----------

The first attempt (23a) closed the engine's intake with ``core_rst_n`` as
data and deselected each macro's port 0 with its column's reset. Its layout
routed, but the sign-off command's crossing check failed the reset scheme,
because the raw reset then reached the data pins of 1,391 flops and the
macros' ``csb0`` pins::

  FAIL  crossings    7 of 8 items passed, 29 s
          fail reset/rst_n: in mode mbist, rst_n to u_control.u_mbist.bist_active: stage 1 of 2 ...,
          rst_n reaches u_pt_table0.u_sram.csb0, which is no flip-flop, rst_n reaches
          u_road_table0.u_sram.csb0, which is no flip-flop and 1389 more

The RTL now uses no reset as data:

* A flag in the command engine, cleared by ``core_rst_n`` and set from
  ``core_clear_n``, gates every register write, MBIST start and table start,
  so no command is carried out from the fall of ``core_rst_n`` until its
  synchronous clear has ended.
* The table-port registers take only the synchronous clear, and their
  address, mask and data follow the command every cycle, so only the select
  and the owner depend on whether an access starts. The collars' BIST input
  registers have no reset and follow the sequencer one edge later.
* The readies take only the AXI reset asynchronously. A core reset takes
  them low on an AXI clock edge through the interface's synchronizer, so
  they can be high on the first three rising edges of ``axi_clk_out`` after
  the fall, and an access taken there ends in SLVERR.

Before the layout, the crossing check passed on the placed DEF of this RTL
with the collars' BIST registers with and without reset (``reset/rst_n: 8
crossings``). The testbench's new checks fail on the old RTL and pass on
the new one, on release 1.2 and revision B:

================================================  ==================================================================
check                                             first message on the old RTL
================================================  ==================================================================
bus outputs change only at ``axi_clk_out`` edges  ``bus outputs awready wready arready changed at 129409.250 ns, off a rising axi_clk_out edge``
register write with a 0.5 ns pulse, read back      ``EDGE_WIDTH write ... on rst_n and axi_rst_n at offset 3: EDGE_WIDTH then reads 0000002a``
STATUS after an MBIST_CONTROL write and a pulse    ``MBIST_CONTROL ... offset -1: STATUS then reads 0000001f``
SRAM port-0 inputs between clock edges             ``u_road_table3.u_sram: web0 changed at 293926.000 ns ... with a write set up``
table write cut by a reset, other words            ``table write ... at offset -1: word then reads 6578f9a1 (old 600d0001, new 6578f9a1)``
================================================  ==================================================================

The timed simulation's rule that diagnoses violations within 25 ns after a
reset as artifacts now covers the standard-cell flip-flops alone, so a
violation at a macro after a reset fails the run; ``make
test-timed-diagnosis`` fails on the old rule.

Test pins
---------

Release 1.2's floorplan put the partitions' 40 chain ports on the south
edge and ``scan_clk`` and ``test_mode`` beside the clock pin, and the
floorplan check had been widened to accept that. The check now holds the
top's pins to the requirements' sides, with a new verdict that the test pins
stand below the bus and reset pins, and on the old floorplan it gives::

  FAIL pin_sides: 754 pins, 40 on a wrong edge {scan_in[0] (south, not west)} ...
  FAIL pins_test: test pins up to 1013.54 um on the west edge, bus and reset pins from 371.62 um

Every test pin now stands in one row at the south end of the west edge. Two
things of the layout followed from it. The core clock multiplexer, which
joins ``clk`` and ``scan_clk``, was placed halfway between the two pins,
some 450 um below the trunk's row, and its output missed the clock slew
bound after the tree (0.605 ns against 0.60 in run 23f, 0.606 in runs 23d
and 23e). It is now moved after the first global placement to the top of
the west block under the clock pin: 0.120 ns. And on the clock-gated top a
table clock gate shared a leaf with the branches to the west block, so each
buffer that split that net took over the same 1,300 um run around sector 0
(0.48 ns against 0.23 after the routed rounds). A split now takes only the
registers' and gates' clock pins behind the new buffer.

Overflow
--------

Global route overflow in tracks ahead of the detailed route (the route
stage's repaired route, the sum over the router's congestion report):

=====  ================================================================  ========
run    layout                                                            overflow
=====  ================================================================  ========
17     release 1.2 as released, chain ports on the south edge             15
23a    first RTL repair, test pins west                                   1,304
23b    first RTL repair, the old floorplan                                 177
23c    release 1.2's RTL, test pins west                                   432
23     release 1.2, repaired RTL, test pins west, multiplexer moved       425
23     clock-gated top, the same                                           254
=====  ================================================================  ========

Runs 23b and 23c were made only to tell the two changes apart. Both raise
the overflow, and small changes of placement move it widely, as in runs 17
and 18. Of run 23's 425 tracks on 244 gcell edges, 235 lie in the south
strip at sector 1's east corner, where the chain wires to sectors 1 to 3 now
run along the strip beside the candidates of columns 0 and 1 on their way to
the sorter, and 103 in table gap 0's west mouth, as before. Runs 23d and 23e
held the MBIST sequencer in the engine's region and in the west block; both
stopped at the clock tree on the multiplexer above and were not routed. The
detailed routes of all three tops end without violations.

.. image:: pictures/lemvig_tf_run23_congestion.png

.. image:: pictures/lemvig_tf_run23_route.png

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the working build of commit
``75d1392`` gave SIGNOFF PASS for every configuration, and wrote the new
figures to ``runs/signoff.csv`` (check ``record`` therefore not applicable):

============================  ==============  ===========  ===========  ==================
configuration                 checks passed   setup, ss    hold         cells placed
============================  ==============  ===========  ===========  ==================
``lemvig_sector``             28              +0.205 ns    +0.055 ns    17,254 (partition)
``lemvig_sector-lowpower``    28              +0.217 ns    +0.032 ns    16,117 (partition)
``lemvig_tf``                 30              +1.397 ns    +0.050 ns    18,532
``lemvig_tf-revb``            31              +0.861 ns    +0.063 ns    19,029 (494 added)
``lemvig_tf-lowpower``        30              +1.692 ns    +0.017 ns    18,678
============================  ==============  ===========  ===========  ==================

The five ``signoff run ... --release`` runs on the same build, each in a
folder of its own, then compared those figures and gave SIGNOFF PASS with
29, 29, 31, 32 and 31 checks.

Revision B's ECO kept its frozen table (ports, pins, pin order, outline,
every start cell's place and the clock tree) and rerouted 1,121 nets. Its
first build on this top failed ``equiv``, ``rtl`` and a gate-level test,
because the patch module still wrote ``QUALITY_MIN`` without the new
running flag; the patch now reads the flag (343 cells).

Of the project's own checks, three targets are missed and listed in
``signoff/pending``, with every other check and bad case passing::

  FAIL port_budgets func_ss_100C_1v60 u_sector3 status: 1 pins outside, worst status_idle latest output 8.254 ns against max 8.000 ns (margin -0.254)
  FAIL clock_tree ss_100C_1v60: core_clk spread 0.887 ns over 15730 sinks, limit 0.500 ns (earliest 7.761 ns at u_road_table1.bus_read_register[11]$_DFF_P_/CLK, latest 8.648 ns at u_pt_table3.u_sram/clk1)

The first is release 1.2's top (revision B: 8.260 ns), the second the
clock-gated top. The paths that miss the budget run from sector 3's
``status_idle`` through the MBIST start to the sequencer's address
registers, which the placement put about 1.2 mm east of the command engine;
flat timing meets them by 1.884 ns.

Timed simulation
----------------

``make timed-sims`` on run 23's layouts annotated every cell with a timing
model (release 1.2's top 18,047 cells, revision B's 18,541, the clock-gated
top's 18,351, with 17,004 or 15,876 in each partition copy and the eight
macros) and passed 41 of 44 tests. ``core_reset`` passes on every top at
both corners. ``axi_reset`` fails at ss on release 1.2's top and revision B
and at ff on the clock-gated top, on setup violations at the tables of
columns 2 and 3 that the diagnosis rule no longer covers::

  lemvig_tf,ss_100C_1v60,axi_reset,342689.485,u_road_table3.u_sram,...,setup,103,9,not diagnosed,18.585 ns after rst_n fell
  lemvig_tf-lowpower,ff_n40C_1v95,axi_reset,342959.207,u_pt_table2.u_sram,...,setup,103,2,not diagnosed,6.207 ns after rst_n fell

The test asserts both resets while lookups run, with no bus access or MBIST
run in progress, so port 0 of each table belongs to lane 0, whose write
enable the collar holds high, and port 1 only reads. By reasoning the
violations come from the lanes' selects and addresses, which the
partitions' own reset clears asynchronously, so no word can be written. The
simulator reports no pin, and that reasoning is not checked.

Of the 444 violations (``23_lemvig_tf_timed_violations.csv``, written by
``scripts/timed_listing.py``), 280 fall before the first clock edge, 155 at
flip-flops within 25 ns after a reset and 9 are the ones above. The figures
equal run 22's: latency 26 cycles, 4.00 seeds, MBIST 10,248 cycles and 5
``axi_clk_out`` edges for a bus answer at both corners.

The bad case ``slow_path`` of the harness had taken the first setup
violation on its flop to look for the unknown output behind it. On the new
layout that flop's output is still unknown from the start at its first
violation, so the case now takes any violation followed within a cycle by
an unknown output (the second, at 401.78 ns).

Not done
--------

No clean checkout rebuilt these layouts; they come from the working build.
The port budget, the clock-gated top's clock spread and the timed
``axi_reset`` failures stay open, as does the overflow.
