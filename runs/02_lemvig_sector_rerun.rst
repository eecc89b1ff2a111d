02 Sector partition, rerun and global route
===========================================

The partition RTL did not change, so its first rerun repeated run 01's
layout exactly (16,662 cells, 56.1%, 0.604 ns of slack after placement). The
new global-route stage then routed it without overflow, with 0.576 ns of
slack at its estimate.

The top's table gap (between road table and pT table) was then widened from
a least value of 30 um to one of 44 um, which the 6.9 um grid of the table
edges turns from 31.96 into 45.76 um (run 02 of the top). The partition is as tall as the macro stack, so it grew from
894.96 to 908.76 um and became narrower at the same 52% starting
utilization. Its lane-0 pins still face the tables' port-0 pins.

=====================  ===============  ===============
figure                 table gap 30 um  table gap 44 um
=====================  ===============  ===============
die (um)               383.64 x 894.96  378.12 x 908.76
cells (no taps)        16,662           16,198
utilization placed     56.1%            55.4%
WNS after placement    +0.604 ns        +0.618 ns
WNS at global route    +0.576 ns        +0.624 ns
TNS at global route    0.000 ns         0.000 ns
overflow               0                0
scan chains            644, 643 x4      644, 643 x4
=====================  ===============  ===============

The floorplan check passes on both. Clock tree, hold, detailed routing and
DRC were not run. The partition's timing model gives its ``rst_n`` pin a
setup time of 4.9 to 5.0 ns at the slow corner (3.0 ns in run 01), which the
top now has to meet (run 02 of the top).
