Run 07: the top with split clock branches, and layout experiments
=================================================================

The top was rebuilt with the fixes that run 06 called for (clock branches
per column, the AXI clock divider off the chains, macros streamed from their
layouts, repair margins and an ECO stage on the extracted wires) and signed
off whole, with ``--record`` to give the top its row set in
``runs/signoff.csv``.

Clock tree
----------

With the partition's clock pin on a branch of its own, the tree builder no
longer delays the column's registers by the partition's insertion delay::

    CTS-0901  Latency 1147.8 - 1326.3 ps, skew 178.4 ps   (column 0, was 619.3 - 2250.9 ps)
    CTS-0901  Latency 1871.2 - 2036.8 ps, skew 165.6 ps   (column 1, was 1909.6 - 3611.3 ps)

The ECO stage first left 1,317 router violations and shorts that stopped
extraction: it let the detailed placer move every cell, so 995 nets were
rerouted. With every placed cell locked it reroutes only the nets of its own
buffers, and the router finished with none.

Sign-off report
---------------

``signoff run signoff/lemvig_tf.toml --record``::

    FAIL  antenna      0 of 1 items passed
            fail nets: 6 nets break an antenna rule: net10733 on met3 at u_sector1/road_data[21] (ratio 671.51, at most 400.00), ...
    FAIL  electrical   13 of 28 items passed
            fail slew/func/ss_100C_1v60: 448 pins over; worst antbuf64167/A 2.707 ns (at most 0.75)
    FAIL  clocks       18 of 21 items passed
            fail slew/func/tt_025C_1v80: 175.17 ps (at most 150), u_control.u_axi_interface.request_write_data[31]$_SDFFE_PP0P_/CLK; 44 of 3007 pins over
    PASS  slack        69 of 69 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF FAIL lemvig_tf (not signed off): 27 passed; failed: antenna, clocks, electrical

==========================  ==========  ==========
figure                      run 06      run 07
==========================  ==========  ==========
setup slack (ss)            +0.057 ns   +0.684 ns
hold slack                  +0.110 ns   +0.130 ns
pins over slew, ss          587         448
antenna nets                13          6
clock slew pins over, tt    96          44
port skew in shift          2.23 ns     pass
mean clock latency          8.84 ns     7.99 ns
lvs, levels                 fail        pass
==========================  ==========  ==========

The power figure (170.5 mW against 95.2 mW in run 06) now counts the four
partitions with their own runs' power, since the levels check found the
partition's run.

What is left
------------

The slew misses lie on nets that the detailed route laid far longer than
the distance between their pins, mostly at the west mouths of the table gaps
and in the north-west corner, where the global route already ran over
capacity (about 1,700 tracks of overflow before repair). The ECO's buffers
do not help there: their new nets take the same detours. Four of the antenna
nets end at partition pins, where no row lies near enough for a diode.

Experiments
-----------

Two layouts were built beside this one from the same scripts, in folders of
their own, with the finishing stages and no sign-off run:

==============================================  ============  ============  ===========
variant                                         setup (ss)    pins over     antenna
==============================================  ============  ============  ===========
run 07 as built (west block 120 um)             +0.143 ns     468           10
west block 180 um, soft blockages on the gaps   -2.032 ns     416           10
west block 180 um                               +0.333 ns     330           7
==============================================  ============  ============  ===========

(Flow figures after extraction at the finishing stage.) With soft blockages
over the table gaps the placer kept the port-0 logic out of the gaps, and
the wires from it to the table pins inside ran round the tables: a scan
input to sector 1 missed setup by 2.0 ns through four repair buffers on
detoured wires. The wider west block alone gave the best layout, and the
next run takes it, with hold repair in the ECO and antennas repaired on the
routed wires only.
