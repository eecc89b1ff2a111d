Run 10: setup repair in the ECO, and the final layout
=====================================================

The top was rebuilt with setup repair in the ECO stage (to 0.1 ns on the
extracted wires) and signed off whole with ``--record``. Run 11 is the same
layout with one metal hole filled in its GDS.

Sign-off report
---------------

``signoff run signoff/lemvig_tf.toml --record``::

    FAIL  slack        67 of 69 items passed
            fail setup/func/ss_100C_1v60: -0.20255 ns (at least 0), u_clock_reset.u_core_reset_sync.second_stage$_DFF_PN0_/Q to u_sector3/rst_n; 1 of 7735 endpoints miss
    FAIL  electrical   12 of 28 items passed
            fail slew/func/ss_100C_1v60: 430 pins over; worst _07053_/A2 3.9 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 11 pins over; worst hold57079/X 212.8 fF (at most 81.49)
    FAIL  clocks       18 of 21 items passed
            fail slew/func/tt_025C_1v80: 273.7 ps (at most 150), u_control.u_axi_interface.read_address_held$_SDFF_PP0_/CLK; 26 of 3007 pins over
    FAIL  antenna      0 of 1 items passed
            fail nets: 10 nets break an antenna rule: clock_partition011991 on met3 at u_sector0/clk (ratio 782.08, at most 400.00), ...
    FAIL  drc          3 of 4 items passed
            fail rule/m4.7: 1 of 'm4.7 : min. m4 holes area : 0.2um²' at (1824.86, 696.20) in lemvig_tf
    SIGNOFF FAIL lemvig_tf (not signed off): 25 passed; failed: antenna, drc, slack, clocks, electrical

The setup repair did not close the reset path: the flow's own mbist scene
read -0.09 ns on it after the ECO, and sign-off -0.20 ns.

The hole in met4 closes between a top wire and a pin of sector 1, and the
search of the GDS stream had left the partitions out. With them in, it fills
that one hole, and run 11 was made on that GDS.

Own checks (``make signoff-checks``)
------------------------------------

::

    PASS scan_chains: lemvig_tf, 24 chains, 0 failed   (own chains 751 to 752 flops, 0.1% apart)
    PASS scan_shift: 24 chains of lemvig_tf, 0 failed
    PASS hold_buffers: 1748 hold cells, 14793 um2, 6.71% of 220577 um2 of cell area, limit 8%
    PASS utilization: 11.4% (220577 um2 of cells in 1942467 um2 of rows), ceiling 70%
    PASS macro_slack func: worst setup slack 1.679 ns at u_sector0/road_data[6] (path from a macro), limit 1.0 ns
    PASS mbist_netlist: March C- on every table took 10250 core cycles, limit 25000
    FAIL flat_timing func_ss_100C_1v60: setup wns -0.082 ns (tns -0.675), hold wns 0.432 ns (tns 0.000), 41953 endpoints
    PASS flat_timing func_ff_n40C_1v95: setup wns 4.309 ns (tns 0.000), hold wns 0.127 ns (tns 0.000), 41953 endpoints
    PASS flat_timing shift_ss_100C_1v60: setup wns 8.116 ns (tns 0.000), hold wns 0.259 ns (tns 0.000), 57836 endpoints
    PASS flat_timing shift_ff_n40C_1v95: setup wns 15.617 ns (tns 0.000), hold wns 0.127 ns (tns 0.000), 57836 endpoints
    FAIL clock_tree ss_100C_1v60: core_clk spread 2.491 ns over 15732 sinks, limit 0.500 ns
    FAIL clock_tree tt_025C_1v80: core_clk spread 1.401 ns over 15732 sinks, limit 0.500 ns
    FAIL clock_tree ff_n40C_1v95: core_clk spread 0.943 ns over 15732 sinks, limit 0.500 ns

The partition's own checks all pass (flat setup +0.215 ns, hold +0.073 ns,
spread 0.075 ns at ss, five chains of 644, hold cells 0.71%). Every check's
bad case was refused (``make signoff-check-cases bist-map-case
scan-map-case``).

The earliest clock pin is the AXI clock divider's (5.37 ns at ss), which
runs early by design; the latest are sector 0's registers (7.86 ns). How far
the spread is without the divider, and why sector 0 arrives late, was not
traced.

Run 11
------

The same layout, with the hole filled in the GDS, run whole again with
``--record``. The DRC passes, and every other figure equals run 10's::

    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF FAIL lemvig_tf (not signed off): 26 passed; failed: antenna, slack, clocks, electrical

This is the top's layout as the flow now builds it. Its four misses and the
two own checks that fail on it (flat setup, clock spread) are in
``signoff/pending``.
