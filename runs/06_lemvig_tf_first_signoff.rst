Run 06: the top's first routed layout and whole sign-off
========================================================

The top was taken from placement through its clock tree, global and
detailed routing, fill and a GDS with the partition's and the tables'
layouts merged in, and the sign-off command was run whole on it. The
partition was run 05.

Clock tree
----------

The core clock runs from its multiplexer along the north strip to the
middle of the columns and splits into two levels of matched branches, one
tap per column. Below each tap the tree builder made the column's tree, and
each tap was padded to the latest column. The partition's clock pin was one
of the column tree's sinks.

The column trees came out with 1.6 to 1.9 ns between their earliest and
latest sinks (``CTS-0901``), because the tree builder delayed every register
of a column by the partition's own insertion delay of about 1.7 ns. The
registers then arrived at 7.8 ns at the slow corner, of which 4.3 ns is the
trunk and its branches.

Sign-off report
---------------

``signoff run signoff/lemvig_tf.toml``::

    FAIL  antenna      0 of 1 items passed
            fail nets: 13 nets break an antenna rule: net10519 on met3 at u_sector0/road_data[35] (ratio 656.11, at most 400.00), ...
    FAIL  electrical   16 of 28 items passed
            fail slew/func/ss_100C_1v60: 587 pins over; worst ANTENNA_762/DIODE 2.26 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 19 pins over; worst input9254/X 492.9 fF (at most 353.4)
    PASS  slack        69 of 69 items passed
    FAIL  clocks       16 of 21 items passed
            fail slew/func/tt_025C_1v80: 196.31 ps (at most 150), u_control.u_axi_interface.s_axi_rvalid$_DFF_PN0_/CLK; 96 of 3007 pins over
            fail port_skew/shift/ss_100C_1v60/scan_clk: 2.2265 ns (at most 1.2), u_clock_reset.divider$_DFF_P_/CLK at 6.618, mean 8.845
    FAIL  lvs          9 of 11 items passed
            fail gds/macros: 2 macros differ from their own GDS files: sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_8x1024_8
            error inside/lemvig_sector: nothing shows that this macro is clean
    PASS  drc          3 of 3 items passed
    FAIL  levels       0 of 1 items passed
            fail lemvig_sector: no run of its own has judged this GDS
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for lemvig_tf
    SIGNOFF FAIL lemvig_tf (not signed off): 25 passed; failed: antenna, lvs, clocks, electrical, levels, record

Every other check passed, among them bench, gatesim, equiv, rtl, crossings,
coverage (100% of lines, 98.2% of branches), mutants, power (95.2 mW on the
workload), ir (0.059%) and routing (no violation). Setup slack was
+0.057 ns and hold slack +0.110 ns.

Causes
------

* electrical and antenna: the detailed route laid some nets ten to twenty
  times longer than the distance between their pins, out of the table gaps
  and round the tables, and out of the crowded north-west corner. A net of
  115 um between an AXI read data multiplexer and its register ran 1,205 um.
  The nets with detours also carried most of the antenna diodes.
* clocks, slew: the AXI clock's tree, in the crowded west block, at 0.25 ns
  of slew at the slow corner.
* clocks, port_skew: the AXI clock divider was on a scan chain. Its clock
  pin runs about 2 ns ahead of the other registers by design, so that the AXI
  registers behind it meet the core's.
* lvs, gds/macros: the SRAM LEFs name no FOREIGN cell, so the GDS stream drew
  them from their LEFs instead of taking their layouts.
* lvs, inside, and levels: the partition's sign-off folder was rewritten by a
  second partition run while this one read it.
* record: the top had no row in ``runs/signoff.csv`` yet.

Fixes for the next run
----------------------

* Each tap drives two branches, one to the partition's clock pin and one to
  the column's tree built without it, and the earlier branch is padded. The
  register tree was built with a sink slew limit of 0.20 ns.
* The AXI clock divider stays off the chains.
* The GDS stream takes every macro from its layout.
* Soft placement blockages over the table gaps.
* Repair on the global route aims 20% inside the slew and capacitance
  limits, and an ECO stage repairs slew and capacitance on the extracted
  wires with every other cell locked, then repairs antennas again.

The project's own checks on this layout (flat timing, scan, macro slack and
the netlist MBIST passed; the clock spread of 2.94 ns and the top's hold
cells at 9.3% of its cell area failed) are in the commit that added them.
