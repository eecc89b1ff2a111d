01 Top level, first placement
=============================

The first pass of the top through placement, on the RTL before the table
collars registered their BIST inputs and read data. The partition had placed
at 56.1% with 0.604 ns of setup slack and routed without overflow at the
global-route estimate, and its chains were 644 and 643 flops long.

After placement and repair the top met setup with 0.864 ns to spare. At the
global-route estimate it missed by 0.99 ns (TNS -1.97 ns), and 160 gcell
edges in the north strip over road table 1 were congested, at up to 148%.
The failing paths started at the MBIST sequencer's ``bist_active`` and ran
about 4.8 mm to every collar and on through its compare logic, in one cycle.
The congested edges carried the port-1 read data that leaves road table 1's
top edge.

The path needed a change of the RTL rather than of the layout, so every
collar now registers the BIST signals that reach it beside its macro,
registers the bus read data there, and compares read data one cycle after it
captures it. Run 02 is the rerun on that RTL.

======================  =========  ==============================
figure                  placement  global-route estimate
======================  =========  ==============================
setup WNS (ns)          +0.864     -0.99
setup TNS (ns)          0.000      -1.97
congested gcell edges   n/a        160, peak 148%
cells (own, no taps)    13,997     13,997
top scan chains         3 chains   830, 830 and 829 flops
======================  =========  ==============================

The global-route figures were taken before the flow had a global-route stage,
in a session whose layer adjustments were not recorded, so they cannot be
compared track for track with run 02. Hold, the clock tree, detailed routing
and DRC were not run.
