Run 12: the floorplan sized from the wire count
===============================================

Runs 06 to 11 all missed the same way: nets that the global route could
not fit through the west mouths of the table gaps and the north-west
corner were laid 10 to 20 times their length by the detailed route, which
broke slew, capacitance and antenna limits, and their count moved by a third
between layouts that differed only in scan stitching. Before changing the
floorplan we counted, on run 11's placed top, the nets that must cross each
narrow place against the tracks there (``make wire-demand``, tables in the
specification's wire count section). Up to 198 nets had to enter a table
gap at its west mouth against 142 adjusted tracks, and run 11's own global
route used 124 to 136% of the worst gcell edges there.

What changed
------------

* Table gap 73.36 um (was 45.76), sized for 198 wires at 87% of its
  tracks. The partition is 936.36 x 368.00 um at the same 52%, and the top
  5371.88 x 1074.40 um (5.77 mm2, ceiling 5.8 mm2).
* Strips of at least 63 um (north) and 56 um (south); they come out at
  67.46 and 59.70 um. The outline's area ceiling allows no more height.
* The partition's clock, configuration, status and reset pins face the gap
  east of it, above the road-table requests; its scan pins stand at the
  south end of that edge, and the top's scan pins at the south end of the
  west edge. Every partition input has a diode at its pin.
* Column gaps without rows (plain 29.9 um channels). Under soft blockages
  repair had filled them with buffers of nets crossing on met5.
* The command engine's region starts at the road table, with 80 um left to
  column 0's collars, and the bus interface's region ends 60 um below the
  north strip. Placement density 0.35 (was 0.5).
* A reset release stage per column (RTL, commit ``b83969c``); the flow
  bounds the reset pins at 10 ns where sign-off does in func and mbist.
* Partition budgets widened for all four copies: scan input 10.5 ns and
  output 10.0 ns in func, 20 ns in shift, configuration 7.0 ns, status
  8.0 ns.

Global route on the way
-----------------------

Each row is a global route of a placed top (``7_route_global``), the
partition already on the new pins. The layouts differ in what the row
names, and otherwise in nothing. Overflow is in tracks over all edges.

=====  ============================================================  ========  =====
run    change from the row above                                     overflow  WNS
=====  ============================================================  ========  =====
12a    run 11's floorplan, partition pins moved east                 1,010     -0.54
12b    table gap 73.36 um, strips 69 and 50 um                       372       +1.36
12c    column gaps without rows                                      248       +0.74
12d    engine region over the whole gap height                       355       +0.59
12e    scan pins at the south ends (from 12c)                        443       +1.57
12f    80 um for column 0's collars                                  859       +0.98
12g    and the engine from the road table up                         120       +2.06
12h    strips 65 and 56 um (die 5385.68 x 1077.12, over 5.8 mm2)     229       +1.09
12i    strips 63 and 56 um                                           683       +1.01
12j    placement density 0.35                                        203       +0.37
12k    placement density 0.25                                        1,390     +0.03
12l    density 0.35, bus interface below the north strip             777       +1.10
12     as 12l, with the flow's reset constraints                     177       +2.20
=====  ============================================================  ========  =====

Two more variants are not in the table: the engine's region from 20 um
above the road table's bottom edge, with 40 um for the collars (1,253
tracks, 61 edges short of tracks), and placement with the placer's
routability option, which gave the same layout as 12i.

The figures jump between neighbouring rows by more than their changes
explain: each change moves the placement as a whole, and the overflow
collects in two or three spots that move with it. Left at 0.5 and 0.25,
the density packed cells into the mouth of column 0's table gap and the
middle of the south strip, or spread the sorter along the south strip.
In run 12 the overflow that is left sits at column 0's table-gap mouth (79
tracks) and the south strip under partition gap 1 (85); the counts at the
column boundaries are all under 96% of their tracks. The rule to route only
with no overflow was not met; the detailed route was run to see what those
two spots cost, and reached no router violations.

Sign-off of the partition
-------------------------

The partition on the new height and pins was signed off whole
(``signoff run signoff/lemvig_sector.toml``). Its own checks pass: five
chains of 644 flops, shift simulation through all five, hold cells 0.78%,
utilization 57.7%, flat setup +0.208 ns and hold +0.089 ns, clock spread
0.069 ns at ss.

Early sign-off of the top
-------------------------

``signoff run signoff/lemvig_tf.toml --only slack,electrical,clocks,antenna``
on run 12's layout::

    FAIL  slack        69 of 70 items passed
            fail pending/*: nothing fails under the pending row lemvig_tf:slack: remove the row
    FAIL  clocks       21 of 22 items passed
            fail pending/*: nothing fails under the pending row lemvig_tf:clocks: remove the row
    figures: period_ns=12.5 setup_slack_ns=0.74244 hold_slack_ns=0.060517
    OPEN  electrical   19 of 28 items passed
            fail slew/func/ss_100C_1v60: 2 pins over; worst clkbuf_0_net9933/A 1.744 ns (at most 0.75), u_clock_reset.u_axi_clock_mux.u_mux/X 1.732 ns
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_clock_reset.u_axi_clock_mux.u_mux/X 215.9 fF (at most 186.8)
    OPEN  antenna      0 of 1 items passed
            fail nets: 8 nets break an antenna rule: clock_divider_out on met5 at u_clock_reset.divider$_DFF_P_/CLK (ratio 5645.96, at most 3872.32),
            net11888 on met5 at hold14376/A (ratio 7216.19, at most 2956.40), net4421 on via4 at u_road_table3.u_sram/addr1[2] (ratio 10.67, at most 6.00) and 5 more

Setup and hold now pass in every mode: the reset miss is gone, and the
pending row for it fails only because nothing fails under it. The clock
checks pass too: the AXI registers' leaves, now at most 60 um across, meet
the clock slew limit at tt. The
electrical misses fell from 430 pins to 2, and both are the AXI clock's
root: the multiplexer drives the tree's first buffer over a long
unbuffered wire. Of the antenna misses, two are clock nets that the flow
holds as built, which also kept the antenna repair off them (the divider's
branch and the scan clock's branch to the AXI multiplexer), five are the
port-1 address pins of road table 3, whose east edge was flush with the
core, so their wires came down on met5 with no row near for a diode, and
one is a hold buffer's input.

Fixes for run 13: a buffer at the AXI multiplexer's output ahead of the
tree, clock nets freed for antenna repair in the ECO with three rounds of
it, one column gap east of road table 3, and the scan clock and test_mode
pins back beside the clock pin.

Clock balance in the ECO
------------------------

The ECO measured the columns on the extracted wires (flow scene, ss) and
padded each branch to the latest, 8.620 ns at column 0's registers::

    ECO: column 1 column branch 8.172 ns, 2 buffers, 8.588 ns, latest 8.620 ns
    ECO: column 2 column branch 8.055 ns, 3 buffers, 8.678 ns, latest 8.620 ns
    ECO: column 3 partition branch 8.116 ns, 2 buffers, 8.533 ns, latest 8.620 ns
    ECO: divider branch, AXI registers 9.579 ns, 0 buffers, 9.579 ns

The AXI registers arrive about 1 ns after the core's, which padding cannot
mend; the flow's own setup and hold passed with it (setup +0.309 ns, hold
+0.065 ns at ff after the ECO), and hold buffers were 6.92% of cell area.
