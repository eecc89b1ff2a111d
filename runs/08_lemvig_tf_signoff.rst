Run 08: wider west block, hold repair in the ECO
================================================

The top was rebuilt with the west block at 180 um, hold repair and
antenna repair on the routed wires in the ECO stage, and a sink slew aim of
0.15 ns for the register trees, and signed off whole with ``--record``.

Sign-off report
---------------

``signoff run signoff/lemvig_tf.toml --record``::

    FAIL  crossings    7 of 8 items passed
            fail reset/rst_n: rst_n to u_clock_reset.u_core_reset_sync.first_stage: stage 1 of 2 ... must feed one
            flip-flop of its own clock and nothing else, and feeds u_clock_reset.u_core_reset_sync.first_stage$_DFF_PN0__lockup, ...
    FAIL  antenna      0 of 1 items passed
            fail nets: 5 nets break an antenna rule: net16223 on met5 at u_sector0/scan_in[0] (ratio 5794.49, at most 3312.80),
            net4488 on via4 at u_road_table3.u_sram/addr1[2] (ratio 10.67, at most 6.00), ...
    FAIL  electrical   13 of 28 items passed
            fail slew/func/ss_100C_1v60: 266 pins over; worst load_slew22170/A 3.163 ns (at most 0.75)
    FAIL  drc          3 of 4 items passed
            fail rule/m4.7: 2 of 'm4.7 : min. m4 holes area : 0.2um²' at (285.51, 1016.00) in lemvig_tf, (236.93, 987.20) in lemvig_tf
    PASS  clocks       21 of 21 items passed
    PASS  slack        69 of 69 items passed
    PASS  lvs          12 of 12 items passed
    SIGNOFF FAIL lemvig_tf (not signed off): 26 passed; failed: crossings, antenna, drc, electrical

==========================  ==========  ==========
figure                      run 07      run 08
==========================  ==========  ==========
setup slack (ss)            +0.684 ns   +0.107 ns
hold slack                  +0.130 ns   +0.117 ns
pins over slew, ss          448         266
antenna nets                6           5
clock slew, worst (tt)      175 ps      140 ps
clocks                      fail        pass
crossings                   pass        fail
router DRC in the GDS       0           2 (m4.7)
==========================  ==========  ==========

Causes
------

* crossings: the westmost top chain holds the core part and then, behind a
  lockup latch, the bus interface's flops. Its core part now ended on the
  first stage of the core reset synchronizer, so the lockup latch loaded
  that stage. The stitching already kept a chain's last flop off such
  stages, but not the last flop before the lockup latch. It does now.
* drc: two holes in met4 under the minimum area, left by the router in the
  north-west corner of the north strip. The router's own check does not
  know the rule.
* electrical and antenna: as in run 07, nets detoured out of the table gap
  mouths and the north-west corner. Four of the five antenna nets end at
  block pins with no row near enough for a diode: three at the port-1
  address pins of the easternmost road table, flush with the core's edge,
  and one at a partition pin.

Setup slack fell from +0.684 to +0.107 ns. Its worst path runs from sector
0's scan output to the ``scan_out`` port through a chain of repair buffers
on a detoured wire.
