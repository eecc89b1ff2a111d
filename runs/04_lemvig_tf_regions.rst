04 Top level, read chain and engine region
==========================================

This is the top on the RTL whose collars chain the table read data west (one
32-bit road word and one 8-bit pT word in place of a 160-bit star) and with a
fourth chain of its own (``scan_in[23]``, ``scan_out[23]``). Synthesis gave
7,989 cells with 3,006 flops. The partition's views came from its finished
layout (run 03c of the partition). Every run went through ``7_route_global``
and is timed there at the slow corner with 0.375 ns of setup uncertainty and
5% derates, on ideal clocks.

Flow constraints
----------------

The flow check found two unconstrained endpoints in the flow constraints:
``axi_clk_out`` and the D pin of ``u_clock_reset.u_divider_hold_sync``'s
first stage. The functional constraints treat both alike, and the early
sign-off accepts them there: the forwarded clock as a clock, and the
synchronizer's input under the reset ports' ``set_max_delay`` with the hold
check removed. The flow check uses the timer's own ``check_setup``, which
lists an output without a delay and counts an endpoint as timed only where a
clock launches a path to it. A ``set_min_delay`` on the reset ports did not
change that. The flow constraints now give ``axi_clk_out`` a loose bound of
one core period on the forwarded clock's delay, and the reset ports a zero
input delay on ``core_clk``, under which the 20 ns bound still replaces every
setup and recovery check and the hold check stays removed. The same 2,245
endpoints are timed from the two ports as before, with the same required
times and no hold check. The flow check then passes ``constrained``.

Cause
-----

Run 04a is the new RTL on the old layout settings. It overflowed by 7,855
tracks and missed setup by 1.515 ns at the global route (+2.300 ns after
placement). The failing path ran from the command engine's
``command_address`` through its response multiplexer to ``response_data``,
and its cells zigzagged along the north strip (cells of the path in the
report, with the x of each from the placement, in um)::

  u_control.u_command_engine.command_address[6]$_DFFE_PP_ -> response_data[2]
  rebuffer6946 (269), rebuffer6945 (785), _06987_ (1045), remap11544 (659),
  rebuffer11223 (1233), _07101_ (1770), _07106_ (1283), _07108_ (648)
  -1.51   slack (VIOLATED)

The engine, which is left free, had spread from x = 213 to 1,800 um in the
north strip over columns 0 and 1, pulled by its table buses, the
configuration of the sectors and the MBIST sequencer. The north strip held
3,277 tracks of the overflow, most of them on the engine's nets, and met5
over sector 0 held 1,705, most on the engine's link to the bus interface.

A count of the congested edges by the net's driver (traced back through the
repair buffers) also showed the bus pins' port buffers at the north-west
corner of the north strip. The west block's region keeps every cell of other
groups out, so ``detailed_placement`` moved each buffer from its pin up to
600 um away, and the bus nets ran from the pin to the corner and back.

Fix
---

Holding the engine in the west block (04b) sent its table buses, the
configuration and the read chain across sector 0. It also pulled the
collars' read chain gates in with it, because the region took the whole
logic cone in front of the engine's registers: 12,243 tracks and -2.661 ns.
With the cone stopped at gates that read registers outside the region (04c),
the west block still ran short of vertical tracks, and the gates left just
outside its fence piled up at its north-east corner (636% there, 10,146
tracks, -2.701 ns).

In run 04d the engine has a region of its own in the upper part of the gap
between sector 0 and its tables (130 x 514 um, from the top of pT table 0 to
the core's top edge). That is where the read chain ends. The last
40 um along the tables' west edges are left to column 0's port-0 collars.
The bus interface and the clock unit stay in the west block. A region's cone
now stops at any gate that also reads a register or block outside the
region. Before each legalization in placement the groups are settled again:
a gate or buffer stays in a group only while every load it drives is in it,
one that only links members of one group joins it, and the buffers of the
west pins join the west block. Without that, a reset buffer that the repair
had put in the west block's group drove registers at the east end of the
north strip over a 4 mm wire.

That took the overflow to 1,928 tracks and the slack at the global route to
+1.245 ns. About 500 of those tracks lay on met5 over the upper half of
sector 0, where the bus interface's link to the engine (some 90 nets, in a
band of about 150 um) crosses with the column wires of the north strip, and
about 400 more in the north strip over columns 0 and 1. Per gcell column
over sector 0 that is some 9 tracks short. The final run (04i) therefore
raises the north strip's least width from 48 to 55 um, which the row grid
turns into 59.70 um. The die grows to 5195.24 x 1039.04 um (1.6% more area),
and the extra width goes to the partition gaps (182.62 um). The overflow
over sector 0 went away and that in the north strip fell from 416 to 119
tracks, while the rest stayed as it was.

Four more runs were tried on the causes that 04d leaves and were dropped:

* 04e: the engine's region over the whole height of the gap, so that its
  link to the bus interface could spread. The engine spread with it:
  3,298 tracks, +0.482 ns.
* 04f: the bus and test pins centred on the middle of the stack at a pitch
  of 2.72 um, to move the bus interface down. The interface stayed next to
  the engine: 2,409 tracks, +1.773 ns.
* 04g: the engine's region starting above the table gap, to keep the gap's
  mouth free for the collars: 4,187 tracks, +0.661 ns.
* 04h: gates between the two regions taken in with their loads. The bus
  interface's read data multiplexers, which read the engine's registers,
  had been kept out of both regions and piled up at the west block's
  north-east corner. The corner cleared (1,866 tracks, 211 slew misses in
  place of 355), but a BIST compare path of road table 0's collar then ran
  through a detour at the mouth of the table gap and missed by 2.603 ns.
  Tried again on the taller north strip (04j), it gave 1,577 tracks in place
  of 929.

======================  ============  ============  ============  ============  ============
figure                  04a (first)   04b           04c           04d           04i (final)
======================  ============  ============  ============  ============  ============
engine                  free          west block    west block    gap 0         gap 0
die (um)                5154 x 1031   5154 x 1031   5154 x 1031   5154 x 1031   5195 x 1039
north strip (um)        51.54         51.54         51.54         51.54         59.70
cells (no taps)         15,001        14,853        14,658        14,757        14,802
cell area (um2)         178,900       185,281       179,652       179,625       181,251
utilization             9.6%          10.0%         9.7%          9.7%          9.3%
WNS after placement     +2.300 ns     +0.608 ns     +1.411 ns     +2.388 ns     +2.397 ns
WNS at global route     -1.515 ns     -2.661 ns     -2.701 ns     +1.245 ns     +1.062 ns
TNS at global route     -3.107 ns     -113.101 ns   -17.753 ns    0.000 ns      0.000 ns
overflow (tracks)       7,855         12,243        10,146        1,928         929
die above 100% demand   5.4%          8.1%          6.6%          1.3%          0.5%
top chains (flops)      752 to 751    752 to 751    752 to 751    752 to 751    752 to 751
======================  ============  ============  ============  ============  ============

The report lines of 04i::

  Total          1620440        381610           23.55%             8 /  5 / 929
  [INFO GRT-9011] Tightest area (676.2, 524.4) (703.8, 552.0) um: 129% of what
  detailed routing can fill; 0.5% of the die is above 100%.
  Startpoint: u_sector3 ... Endpoint: scan_out[19] (output port clocked by core_clk)
  1.06   slack (MET)

The worst path at the global route now runs from a chain output of sector 3
to its top pin under the 4.0 ns core-clock budget that the flow gives the
chain ports.

What is left
------------

The overflow is not closed. Of the 929 tracks, about 450 lie at the west
mouths of the table gaps of columns 0 and 1, where the port-0 collars, the
lane-0 wires and the table buses turn into the 45.76 um gap. At the mouth of
column 0 some 410 nets have pins within 120 x 55 um, although the cells there
fill only about 23% of the rows. About 200 lie on met5 over the top of pT
table 0, along the gap, and about 100 at the west block's north-east corner,
where the bus interface's read data multiplexers, which read the engine's
registers and so join neither region, sit just outside the fence. A wider
table gap would change the partition's height as well, so it was not tried
here.

The floorplan check passes on 04i, with the four chains within 1,000 flops
and 10% of each other, and so does the flow check. The early sign-off on
its placement (``build/lemvig_tf/6_place.def``) gives SIGNOFF PARTIAL with
lock, constrained, exceptions, sdc and placement passed.

Placement repair meets the slew and capacitance limits on its own estimate,
but at the global route's estimate 208 pins miss the 0.75 ns slew limit and
9 their capacitance limit (391 and 58 in 04a, 355 and 31 in 04d). The worst
are nets that run round a partition, such as ``u_sector0/scan_out[4]`` to its
west pin (2.66 ns). The stage has no repair after the global route yet.
Clock tree, hold, detailed routing and DRC were not run.
