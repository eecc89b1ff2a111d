02 Top level, rerun on the registered collars
=============================================

This is the top on the RTL whose collars register their BIST inputs and read
data, taken through placement and the new global-route stage
(``7_route_global``, at the slow corner with 0.375 ns of setup uncertainty
and 5% derates). The collars added 634 flops, so the top's own 3,123 flops
no longer fit three chains of 1,000: they are stitched as 1041, 1041 and
1041, and the floorplan check fails on them (see below).

Cause
-----

On the first floorplan (02a) the bus read data paths now met timing, but
the route overflowed by 17,357 tracks. The congestion map and a count of
the nets on the crowded edges showed where: the placer had drawn the
command engine and the MBIST sequencer, which drive the table buses of all
eight collars, towards the middle of those buses, and so into the north
strip, the partition gap and the table gap of columns 0 and 1. Their cells
and the buses met there. Over road table 0 the edges carried the engine's
``response_data`` and ``road_capture`` nets, ``table_write_data``, the
collars' ``captured1`` and ``bus_read_register`` nets and the partitions'
scan inputs.

Each partition and table stack closes met1 to met4 over its full height, so
a wire from one column to the next runs in one of the strips or on met5.
Some 370 to 620 nets cross each column. Holding the whole control block in
the west block (02b) put every table bus across sector 0 and doubled the
overflow to 34,321 tracks. A region for the engine in the area east of pT
table 1 (02c), the middle of the die, met timing (+1.365 ns) but the area is
walled in by pT table 1, road table 1 and partition 2 on three sides, and it
overflowed by 34,394. Both were dropped.

Fix
---

In the final run (02e) the bus interface and clock unit alone are held in
the west block by a region, and the engine is left free (02d gave 13,861
tracks). The table gap was widened from 32 to 46 um, since about 110 wires
run along it (port-0 data of both tables and lane 1's address to the east
area). The strips were widened to at least 48 um (north) and 56 um (south),
split evenly, for the column-to-column wires. met5, whose straps the router
already takes off as blockages, keeps 90% of its tracks in place of 80%. The
die grew from 4963.86 x 992.80 to 5154.30 x 1030.88 um (7.8% more area).
A setup margin of 0.6 ns in placement repair (02f) made the global-route
slack worse (-0.584 ns), so it was taken out again.

==========================  ==============  ==============
figure                      02a (first)     02e (final)
==========================  ==============  ==============
die (um)                    4963.9 x 992.8  5154.3 x 1030.9
strips north / south (um)   34.2 / 52.8     51.5 / 59.7
table gap (um)              31.96           45.76
cells (no taps)             15,715          15,083
cell area (um2)             190,913         186,201
WNS after placement         +0.851 ns       +0.332 ns
WNS at global route         -0.126 ns       -0.292 ns
TNS at global route         -0.126 ns       -0.292 ns
overflow (tracks)           17,357          4,773
die above 100% demand       7%              3.9%
==========================  ==============  ==============

The report lines of 02e::

  Total          1558865        368699           23.65%            10 /  6 / 4773
  [INFO GRT-9011] Tightest area (124.2, 828.0) (151.8, 855.6) um: 175% of what
  detailed routing can fill; 3.9% of the die is above 100%.
  u_sector0/rst_n  max_delay 10.00, library setup time -5.03 ... -0.29 slack (VIOLATED)

What is left
------------

The overflow is not closed. Of the 4,773 tracks, 1,922 lie in the north
strip over columns 0 and 1 and 1,766 on met5 over partition 0 (upper half),
where the bus interface's link to the command engine, the configuration of
sectors 1 to 3 and the partitions' scan ports cross. The worst path is
``rst_n`` through the reset bypass to ``u_sector0/rst_n`` under the 10 ns
``set_max_delay`` of the reset ports, -0.29 ns, because the partition's
model now asks 5.0 ns for its own reset tree. The worst core clock path runs
from the synchronized core clear (``u_core_clear_sync``) through the command
engine's response multiplexer to ``response_data`` (+0.24 ns).

The top scan chains break the 1,000-flop limit. The flow check on the
placed top found the lockup latch of the first chain without supplies, which
stitching now connects, and still finds two unconstrained endpoints in the
flow constraints (``axi_clk_out`` and the first stage of
``u_clock_reset.u_divider_hold_sync``). Clock tree, hold, detailed routing and
DRC were not run.
