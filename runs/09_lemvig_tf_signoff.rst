Run 09: chains kept off the reset synchronizer
==============================================

The top was rebuilt with the west chain's core part kept off a
synchronizer's first stage, and signed off whole with ``--record``.
Crossings passed again, but the layout came out differently from run 08's,
and three checks that had passed there failed here.

Sign-off report
---------------

``signoff run signoff/lemvig_tf.toml --record``::

    FAIL  slack        67 of 69 items passed
            fail setup/func/ss_100C_1v60: -0.26514 ns (at least 0), u_clock_reset.u_core_reset_sync.second_stage$_DFF_PN0_/Q to u_sector3/rst_n
    FAIL  clocks       18 of 21 items passed
            fail slew/func/tt_025C_1v80: 274.45 ps (at most 150), u_control.u_axi_interface.read_address_held$_SDFF_PP0_/CLK; 26 of 3007 pins over
    FAIL  electrical   15 of 28 items passed
            fail slew/func/ss_100C_1v60: 399 pins over; worst u_sector0/cluster_data[2] 2.414 ns (at most 0.7492)
    FAIL  antenna      0 of 1 items passed
            fail nets: 10 nets break an antenna rule: clock_partition011991 on met3 at u_sector0/clk (ratio 782.08, at most 400.00), ...
    FAIL  drc          3 of 4 items passed
            fail rule/m4.7: 1 of 'm4.7 : min. m4 holes area : 0.2um²' at (1824.86, 696.20) in lemvig_tf
    PASS  crossings    8 of 8 items passed
    SIGNOFF FAIL lemvig_tf (not signed off): 25 passed; failed: antenna, drc, slack, clocks, electrical

Own checks on this layout (``make signoff-checks``, flat, with the
partition's parasitics under each copy)::

    FAIL flat_timing func_ss_100C_1v60: setup wns -0.145 ns (tns -1.249), hold wns 0.426 ns (tns 0.000), 41919 endpoints
    PASS flat_timing func_ff_n40C_1v95: setup wns 4.300 ns (tns 0.000), hold wns 0.127 ns (tns 0.000), 41919 endpoints
    PASS flat_timing shift_ss_100C_1v60: setup wns 8.271 ns (tns 0.000), hold wns 0.267 ns (tns 0.000), 57802 endpoints
    PASS flat_timing shift_ff_n40C_1v95: setup wns 15.664 ns (tns 0.000), hold wns 0.127 ns (tns 0.000), 57802 endpoints
    FAIL clock_tree ss_100C_1v60: core_clk spread 2.489 ns over 15732 sinks, limit 0.500 ns (earliest 5.374 ns at u_clock_reset.divider$_DFF_P_/CLK, ...)

Causes
------

* slack: the core reset to sector 3 runs about 4 mm. The sign-off bounds
  it at 10 ns in modes func and mbist; the flow's constraints bound it at
  20 ns, and only the flow's mbist scene, which the ECO did not repair for
  setup, held the 10 ns. The ECO now repairs setup on the extracted wires.
* drc: a hole in met4 under 0.2 um2 where the router closed a wire round
  it. The top's GDS stream now fills such holes with their own metal; a
  search of this GDS with the same code found exactly this hole.
* clocks, electrical, antenna: the same detours as in runs 07 and 08. The
  count of pins over the limits moves by a third between layouts that differ
  only in the scan stitching, which shows how close the table gap mouths and
  the north-west corner are to their capacity.
