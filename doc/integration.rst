Lemvig-TF integration notes
===========================

Lemvig-TF reaches chip integration as two hardened levels. The sector
partition ``lemvig_sector`` is placed four times, as ``u_sector0`` to
``u_sector3`` from west to east, in the top level ``lemvig_tf``, which also
holds the eight table macros, their BIST collars and its own logic. Ports and
registers are specified in *Lemvig-TF interface*, and the design itself in
*Lemvig-TF specification*.

Hand-off
--------

``make handoff`` builds every view of both levels that is not yet up to date
and collects them in ``build/handoff/LEVEL/``. ``make handoff-lemvig_sector``
and ``make handoff-lemvig_tf`` do one level, and ``make views-lemvig_tf``
writes only the top's abstract and timing views. Each folder gets a
``SHA256SUMS`` of its files.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - view
     - ``lemvig_sector``
     - ``lemvig_tf``
     - made from
   * - GDS
     - ``lemvig_sector.gds``
     - ``lemvig_tf.gds``, with the partition and table layouts merged in
     - final DEF, streamed with the cell layouts of the PDK
   * - LEF
     - ``lemvig_sector.lef``
     - ``lemvig_tf.lef``
     - finished layout (abstract)
   * - Liberty
     - ``lemvig_sector_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
     - ``lemvig_tf_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
     - finished layout and its SPEF, one corner a session
   * - netlist
     - ``lemvig_sector.v``
     - ``lemvig_tf.v``
     - finished layout
   * - SPEF
     - ``lemvig_sector_max.spef``, ``_nom.spef``, ``_min.spef``
     - ``lemvig_tf_max.spef``, ``_nom.spef``, ``_min.spef``
     - extraction of the finished layout
   * - SDC
     - ``constraints/``: modes ``func`` and ``shift``
     - ``constraints/``: modes ``func``, ``mbist`` and ``shift``
     - the modes of the level's sign-off configuration
   * - BIST map
     -
     - ``bist_map.csv``
     - final netlist and DEF (see below)
   * - scan map
     - ``scan_map.csv``, ``scan_map_chains.csv``
     - ``scan_map.csv``, ``scan_map_chains.csv``
     - final netlist, at the top with the partition's (``make scan-map``)

The SPEF files come from the extraction rules of the three interconnect
corners: ``max`` goes with ``ss_100C_1v60``, ``nom`` with ``tt_025C_1v80``
and ``min`` with ``ff_n40C_1v95``. The top's SPEF holds the top's own nets
only, so flat timing reads it together with the partition's SPEF for each
of the four instances.

Both abstracts close every routing layer that the level uses over its whole
outline and leave the pins open at the edges. The partition's supply pins are
its met4 straps, and the top's are its met5 straps.

Each Liberty view is written in a timing session of its own corner, because
with several corners loaded the fast view takes the slow clock-to-output. The
clocks are propagated, so the views carry the clock tree's latency. The
views are timed from constraints without the port drivers
(``constraints/LEVEL_views.sdc``), because the writer would count a driver
into every arc and the integrator adds one again. The top's views read the
partition's views of the same corner and the tables' typical view with a 10%
derate, so the top's figures through the tables are estimates. Note these
limits of the top's views:

* The AXI4-Lite arcs refer to ``clk``. A Liberty cell cannot carry the divided
  clock, so the bus timing is the one in the SDC, counted from
  ``axi_clk_out``.
* ``axi_clk_out`` is a clock output without an arc from ``clk``.
* The views are functional (``test_mode`` held at 0), so ``test_mode`` and
  ``scan_clk`` have no arcs. ``scan_en``, ``scan_in`` and ``scan_out`` keep
  their core clock budgets.

The SDC files are those that the sign-off configuration names for each mode
(``LEVEL_func.sdc``, ``LEVEL_shift.sdc`` and, at the top,
``lemvig_tf_mbist.sdc``) and the files that they source. They source each
other as ``constraints/NAME.sdc``, so they are read from the level's hand-off
folder. The port budgets also source ``/opt/signoff/sdc.tcl``, the sign-off
command's helper whose ``at_mean_arrival`` counts a port delay from the mean
clock arrival at the level's registers. It is not part of the hand-off.

The scan map ``scan_map.csv`` lists every flop and lockup latch of the
level's chains in shift order, with the columns ``chain``, ``scan_in``,
``scan_out``, ``position`` (0 next to ``scan_in``, empty for a lockup latch),
``instance`` (``u_sectorS/NAME`` inside a partition), ``master`` and ``kind``
(``flop`` or ``lockup``), and ``scan_map_chains.csv`` gives each chain's
ports, flop and lockup latch counts and the partition chain that it passes
through.

Memory BIST map
---------------

The MBIST sequencer ``u_control.u_mbist`` runs March C- on all eight table
macros in parallel, over 1024 addresses in six elements: up (w0); up (r0,
w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0). Each macro stands in
a collar (``u_road_tableS`` or ``u_pt_tableS`` for sector ``S``) that
registers every BIST signal beside the macro. Writes use port 0 with an
all-zero or all-one word. Every read reads the same address on port 0 and
port 1 in the same cycle, and the collar compares each port's word with the
expected one. A road table has 512 words, so it takes part only at addresses
0 to 511 and skips the reads and compares at the upper half.

Macro ``m`` is the slot of the sequencer's fail vector and of
``MBIST_RESULT``: ``m = 2*S`` for the road table of sector ``S`` and
``2*S + 1`` for its pT table.

.. list-table::
   :header-rows: 1
   :widths: 6 7 7 22 37 11 10

   * - slot
     - sector
     - table
     - macro instance
     - master
     - words x bits
     - result bits (port 0, port 1)
   * - 0
     - 0
     - road
     - ``u_road_table0.u_sram``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 512 x 32
     - 0, 8
   * - 1
     - 0
     - pT
     - ``u_pt_table0.u_sram``
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - 1024 x 8
     - 1, 9
   * - 2
     - 1
     - road
     - ``u_road_table1.u_sram``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 512 x 32
     - 2, 10
   * - 3
     - 1
     - pT
     - ``u_pt_table1.u_sram``
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - 1024 x 8
     - 3, 11
   * - 4
     - 2
     - road
     - ``u_road_table2.u_sram``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 512 x 32
     - 4, 12
   * - 5
     - 2
     - pT
     - ``u_pt_table2.u_sram``
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - 1024 x 8
     - 5, 13
   * - 6
     - 3
     - road
     - ``u_road_table3.u_sram``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 512 x 32
     - 6, 14
   * - 7
     - 3
     - pT
     - ``u_pt_table3.u_sram``
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - 1024 x 8
     - 7, 15

Both ports of every macro are tested: port 0 (read-write) by every write and
read, port 1 (read-only) by every read. ``make bist-map`` writes the same list
from the top's final netlist and DEF to
``build/handoff/lemvig_tf/bist_map.csv``, with each macro's placed origin and
orientation. Its script fails unless it finds exactly eight table macros,
each in its collar and placed, and ``make bist-map-case`` shows it refusing
a DEF from which one macro was taken out.

Running a test
~~~~~~~~~~~~~~

A run is started and read over AXI4-Lite. The registers are specified in
*Lemvig-TF interface*, sections "Register map" and "MBIST".

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - step
     - access
     - what to expect
   * - 1
     - write 0 to ``SECTOR_ENABLE`` (0x0004)
     - Every sector stops taking crossings.
   * - 2
     - read ``STATUS`` (0x0008) until bits [3:0] are 0xF
     - Every sector is idle, with no lookup in flight.
   * - 3
     - write 1 to ``MBIST_CONTROL`` (0x000C), bit [0]
     - OKAY starts the run and clears the fail flags and ``MBIST_RESULT``.
       SLVERR means that a sector was enabled or not idle, or that a run was
       going on, and nothing starts.
   * - 4
     - read ``STATUS`` until bit [5] (done) is 1
     - Bit [4] (busy) is 1 while the run goes on.
   * - 5
     - read ``MBIST_RESULT`` (0x0010)
     - Bit ``m`` is the fail flag of port 0 of macro ``m``, bit ``8 + m``
       that of its port 1. Zero means that every macro passed.

While a run goes on, every table access and every write that sets a bit of
``SECTOR_ENABLE`` ends in SLVERR and changes nothing. The last write element
leaves every word at zero, so the tables must be loaded again before the
sectors are enabled.

Each fail flag is sticky for the whole run. It is set by any mismatch of any
bit of its port in any read element, and it is kept in the collar
(``fail[0]`` for port 0, ``fail[1]`` for port 1) until the next start or a
core reset. The sequencer copies the sixteen flags into ``MBIST_RESULT`` once
the last compare has drained, and ``MBIST_RESULT`` reads zero during the run.
The failing address, bit and element are not recorded.

Run length
~~~~~~~~~~

The sequencer issues one operation a cycle, ten for each of the 1024
addresses, so 10,240 operations. It then waits six cycles for the last
compares to pass through the collars before it sets done. The testbench's
``test=mbist`` run on the RTL measured 10,250 core cycles, from the response
to the start write to the response of the first ``STATUS`` read that shows
done, so the figure is high by at most one ``STATUS`` poll. The limit is
25,000 cycles.
