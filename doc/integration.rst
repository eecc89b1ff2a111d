Lemvig-TF integration notes
===========================

Lemvig-TF reaches chip integration as two hardened levels. The sector
partition ``lemvig_sector`` is placed four times, as ``u_sector0`` to
``u_sector3`` from west to east, in the top level ``lemvig_tf``, which also
holds the eight table macros, their BIST collars and its own logic. Ports and
registers are specified in *Lemvig-TF interface*, and the design itself in
*Lemvig-TF specification*.

The top is handed off in two revisions, release 1.2 and revision B, which
share the partition, the macros, the outline and every pin (section
Revision B), and revision B also as a clock-gated block, both levels laid
out again, which replaces it pin for pin (section Clock-gated block). These
notes hold for all three unless they say otherwise.

Pins and budgets
----------------

Top level
~~~~~~~~~

The top's pins stand on three edges. The north and south pins are on met4,
and the west pins on met3, 5.44 um apart. On the west edge the clock,
resets and bus stand in a row that starts level with the north strip, and
every test pin in a row that starts level with the south strip. From the
bottom up that row holds ``scan_in[k]`` and ``scan_out[k]`` side by side for
k from 0 to 24, then ``scan_en``, ``test_mode`` and ``scan_clk``.

.. list-table::
   :header-rows: 1
   :widths: 14 28 24 16 18

   * - group
     - ports
     - edge
     - clock
     - budget (max, min)
   * - clusters
     - ``cluster_valid[3:0]``, ``cluster_first``, ``cluster_data[511:0]``
     - north, each bit over its partition's pin, ``cluster_first`` over
       column 0
     - ``core_clk``
     - input 5.0 ns, 0.0 ns
   * - muons
     - ``muon_valid``, ``muon_first``, ``muon_data[63:0]``
     - south, in the middle, 3.68 um apart
     - ``core_clk``
     - output 5.6 ns, 0.0 ns
   * - AXI4-Lite
     - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``,
       ``s_axi_r*``
     - west
     - ``axi_clk_out`` at the pin
     - 11.3 ns, 0.0 ns each way
   * - core clock
     - ``clk``
     - west, level with the north strip
     - 12.5 ns
     -
   * - forwarded clock
     - ``axi_clk_out``
     - west
     - 25 ns, from ``clk``
     -
   * - resets
     - ``rst_n``, ``axi_rst_n``
     - west
     - none
     - see Resets and their order
   * - test control
     - ``scan_clk``, ``test_mode``
     - west, south end
     - ``scan_clk`` 40 ns, ``test_mode`` static
     -
   * - scan, in ``shift``
     - ``scan_en``, ``scan_in[24:0]``, ``scan_out[24:0]``
     - west, south end
     - ``scan_clk``
     - 10.0 ns, 0.0 ns each way
   * - scan, in ``func`` and ``mbist``
     - ``scan_in[24:0]``, ``scan_out[24:0]`` (``scan_en`` held at 0)
     - west, south end
     - ``core_clk``
     - 4.0 ns, 0.0 ns each way

In mode ``shift`` every other data port, the clusters, muons and bus
included, is timed on ``scan_clk`` with 10 ns each way as well.

Partition
~~~~~~~~~

The partition's pins stand on its north, south and east edges, north and
south on met4 and east on met3. The east edge faces the table stack and the
gap in front of it, where the top's collars stand. The column's
configuration and reset wires come down that gap from the north strip, and
its scan wires come up from the south strip. The table lists the groups of
the east edge from north to south.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - group
     - ports
     - edge
   * - clusters
     - ``cluster_valid``, ``cluster_first``, ``cluster_data[127:0]``
     - north
   * - candidates
     - ``candidate_valid[1:0]``, ``candidate_first``,
       ``candidate_data[63:0]``
     - south
   * - lane 1 road data
     - ``road_data[63:32]``
     - east, at the north end, toward the north strip
   * - clock, configuration, status and reset
     - ``clk``, ``config_enable``, ``config_time_of_flight[15:0]``,
       ``status_idle``, ``rst_n``
     - east, above the road requests, in this order, 4.08 um apart, with
       three pitches between ``clk`` and ``config_enable``
   * - lane 0 road lookup
     - ``road_select[0]``, ``road_address[8:0]``, then ``road_data[31:0]``
     - east, facing the road table's port-0 pins
   * - lane 1 requests
     - ``road_select[1]``, ``road_address[17:9]``, ``pt_select[1]``,
       ``pt_address[19:10]``
     - east, facing the gap between the tables
   * - lane 0 pT lookup
     - ``pt_data[7:0]``, then ``pt_select[0]``, ``pt_address[9:0]``
     - east, facing the pT table's port-0 pins
   * - scan
     - ``scan_out[4:0]``, ``scan_in[4:0]``, ``scan_en``
     - east, above the lane 1 pT data, 4.08 um apart
   * - lane 1 pT data
     - ``pt_data[15:8]``
     - east, at the south end, toward the south strip

Every partition port is timed on the partition's ``clk`` pin, against
``core_clk`` in mode ``func`` and ``scan_clk`` in mode ``shift``. The
partition has one set of port budgets, from its sign-off configuration, in
ns.

.. list-table::
   :header-rows: 1
   :widths: 38 8 13 13 14 14

   * - ports
     - dir
     - ``func`` min
     - ``func`` max
     - ``shift`` min
     - ``shift`` max
   * - ``cluster_*``
     - in
     - -0.2
     - 4.0
     - -0.2
     - 20.0
   * - ``road_data*``, ``pt_data*`` (falling edge in ``func``)
     - in
     - -5.0
     - 4.5
     - 0.0
     - 20.0
   * - ``config_*``
     - in
     - 0.0
     - 7.0
     - 0.0
     - 20.0
   * - ``rst_n``
     - in
     - 0.0
     - 6.0
     - none
     - 6.0 bound
   * - ``scan_en`` (held at 0 in ``func``)
     - in
     - 0.0
     - 8.0
     - 0.0
     - 20.0
   * - ``scan_in*``
     - in
     - 0.0
     - 10.5
     - 0.0
     - 20.0
   * - ``road_select*``, ``road_address*``, ``pt_select*``,
       ``pt_address*``
     - out
     - -0.1
     - 9.0
     - -0.2
     - 20.0
   * - ``candidate_*``
     - out
     - -0.2
     - 4.0
     - -0.2
     - 20.0
   * - ``status_idle``
     - out
     - 0.0
     - 8.0
     - -0.2
     - 20.0
   * - ``scan_out*``
     - out
     - -0.2
     - 10.0
     - -0.2
     - 20.0

In mode ``shift`` the partition's ``rst_n`` comes straight from the chip
pin, asynchronous to ``scan_clk``, so it has a bound of 6.0 ns from the pin
to the partition's flops in place of a budget.

The partition is hardened once, so this one set must hold for all four
copies, ``u_sector0`` to ``u_sector3``. Each budget's derivation from the
top's side of the path is given in the partition's port constraints.
``make port-budgets-top`` times the top flat with each copy's parasitics and
reports, for every copy, mode and corner, the worst pin of each group and
its margin against these budgets. On run 17 the worst margin of each group
and copy, over modes func and shift at the three corners, is (ns, negative
outside the budget):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - group
     - ``u_sector0``
     - ``u_sector1``
     - ``u_sector2``
     - ``u_sector3``
   * - cluster
     - +0.219 ``cluster_data[9]`` (shift, ff)
     - +0.201 ``cluster_data[75]`` (shift, ff)
     - +0.173 ``cluster_data[84]`` (shift, ff)
     - +0.187 ``cluster_data[107]`` (shift, ff)
   * - road request
     - +0.565 ``road_address[8]`` (func, ff)
     - +0.457 ``road_address[8]`` (func, ff)
     - +0.534 ``road_address[8]`` (func, ff)
     - +0.528 ``road_address[7]`` (func, ff)
   * - road data
     - +0.489 ``road_data[2]`` (shift, ff)
     - +0.500 ``road_data[35]`` (shift, ff)
     - +0.458 ``road_data[37]`` (shift, ff)
     - +0.457 ``road_data[62]`` (shift, ff)
   * - pT request
     - +0.551 ``pt_select[0]`` (func, ff)
     - +0.534 ``pt_address[5]`` (func, ff)
     - +0.637 ``pt_address[4]`` (func, ff)
     - +0.570 ``pt_select[0]`` (func, ff)
   * - pT data
     - +0.515 ``pt_data[6]`` (shift, ff)
     - +0.452 ``pt_data[4]`` (shift, ff)
     - +0.468 ``pt_data[1]`` (shift, ff)
     - +0.427 ``pt_data[6]`` (shift, ff)
   * - candidate
     - +0.519 ``candidate_first`` (func, ff)
     - +0.528 ``candidate_data[59]`` (func, ff)
     - +0.436 ``candidate_data[18]`` (func, ff)
     - +0.581 ``candidate_first`` (func, ff)
   * - configuration
     - +0.201 ``config_time_of_flight[5]`` (shift, ff)
     - +0.448 ``config_time_of_flight[15]`` (shift, ff)
     - +0.763 ``config_time_of_flight[7]`` (shift, ff)
     - +0.414 ``config_time_of_flight[11]`` (func, ss)
   * - status
     - +0.765 ``status_idle`` (func, ff)
     - +0.965 ``status_idle`` (func, ff)
     - +0.750 ``status_idle`` (func, ss)
     - +0.634 ``status_idle`` (func, ss)
   * - reset
     - +0.279 ``rst_n`` (func, ff)
     - +0.132 ``rst_n`` (func, ff)
     - +0.144 ``rst_n`` (func, ff)
     - +0.232 ``rst_n`` (func, ff)
   * - scan in
     - +0.318 ``scan_in[0]`` (shift, ff)
     - +0.315 ``scan_in[2]`` (shift, ff)
     - +0.338 ``scan_in[0]`` (shift, ff)
     - +0.290 ``scan_in[0]`` (shift, ff)
   * - scan out
     - +0.474 ``scan_out[0]`` (func, ff)
     - +0.423 ``scan_out[4]`` (func, ff)
     - +0.330 ``scan_out[0]`` (func, ff)
     - +0.365 ``scan_out[1]`` (func, ff)
   * - scan enable
     - +0.671 ``scan_en`` (shift, ff)
     - +0.604 ``scan_en`` (shift, ff)
     - +0.636 ``scan_en`` (shift, ff)
     - +0.768 ``scan_en`` (shift, ff)

Every pin lies inside its budget. The smallest margins are 132 ps on
``u_sector1``'s ``rst_n`` (func, ff), the release stage's short wire beside
the partition, and 173 ps on ``u_sector2``'s cluster inputs in mode shift.
Run 14 left three pins outside: ``candidate_first`` of ``u_sector0``, whose
fan-out to every capture enable took 1.23 ns more than the budget left the
top (it now lands in one register per column), ``pt_data[0]`` 9 ps before
a least delay that asked more than the partition's capture register needs,
and ``cluster_data[92]`` under a picosecond early. Those two least budgets
were derived again (the port constraints' comments give the derivations).

Clocks of the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 9 27 24

   * - clock
     - defined on
     - period
     - ports timed against it
     - delays count from
   * - ``core_clk``
     - ``clk`` at both levels
     - 12.5 ns
     - clusters and muons, scan ports in ``func`` and ``mbist``, every
       partition port in ``func``
     - the mean arrival of the clock at the level's own registers
   * - ``axi_clk``
     - the AXI clock multiplexer's output, ``clk`` divided by two
     - 25 ns
     - none, it clocks only the bus interface
     -
   * - ``axi_clk_out``
     - the port ``axi_clk_out``, a copy of ``axi_clk``
     - 25 ns
     - every ``s_axi_*`` port
     - the clock at the ``axi_clk_out`` pin
   * - ``scan_clk``
     - ``scan_clk`` at the top, ``clk`` in the partition
     - 40 ns
     - every data port in ``shift``
     - the mean arrival of the clock at the level's own registers

So the 5.0 ns of the cluster inputs and the 5.6 ns of the muon outputs count
from the mean core clock arrival at the top's registers. The bus master
takes its clock from ``axi_clk_out``, so the 11.3 ns each way on the bus
count from the forwarded clock at that pin. The latency of that clock from
the divider to the pin is thus counted in every bus path. In ``shift`` the
tester drives and strobes every port 10 ns from a ``scan_clk`` edge, and
``axi_clk_out`` carries ``scan_clk``. In ``func`` the partition's table
read data count from the falling edge of ``clk``, because the macros drive
them after that edge. Every budget at both levels assumes a
``sky130_fd_sc_hd__buf_4`` driving each input and a 10 fF load on each
output. The mean arrival is taken by the sign-off command's
``at_mean_arrival``, as described under Hand-off.

Resets and their order
----------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 32 24

   * - reset
     - clears
     - assertion
     - release
     - bound from the pin
   * - ``rst_n``
     - core domain, partitions
     - asynchronous
     - two-stage synchronizer on the core clock, then one release stage per
       column ahead of each partition
     - 10 ns in ``func`` and ``mbist``, 20 ns in ``shift``
   * - ``axi_rst_n``
     - bus interface
     - asynchronous
     - two-stage synchronizer on the AXI clock
     - as ``rst_n``

Either reset can be asserted and released alone, in any order. What a reset
of one domain does at the ports is in *Lemvig-TF interface*, section
"Resets". The 10 ns bound keeps each assertion within one core period of
the pin, and no hold check is made on either pin because no clock samples
them.

The divider that makes the AXI clock has no reset. It is held only while
both resets are asserted, so the AXI clock keeps running through either
reset alone. The hold is taken through a synchronizer on ``clk``, ten core
cycles after both resets go low. When the first of them rises, the first
rising edge of ``axi_clk_out`` comes on the fourth rising edge of ``clk``
after it (*Lemvig-TF specification*, section "Clocks and resets"). At
power-up both resets must be asserted together, with ``clk`` running, for
at least those ten cycles, so that the divider starts from the hold.

The synchronized core reset reaches each partition through a release stage
of its own, one register beside the partition's reset pin. It asserts with
the synchronized reset and releases one core cycle later, so a partition
leaves reset one cycle after the rest of the core. The partition's ``rst_n``
is therefore already synchronized, and the partition times it as a
``core_clk`` input with the budget above. The partition has no synchronizer
of its own, so in functional use its reset must come from a register on its
clock, as the release stage is.

In test mode the synchronizers and the release stages are bypassed, so both
reset pins reach the flops directly. The tester holds them steady around
``scan_clk`` edges. Their route and reset trees are bounded to 20 ns, of
which 6 ns lie inside each partition.

Modes and test pins
-------------------

The sign-off modes hold the test pins by case analysis.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 12 28 24

   * - mode
     - level
     - ``test_mode``
     - ``scan_en``
     - other
     - clocks timed
   * - ``func``
     - top
     - 0
     - 0
     -
     - ``core_clk``, ``axi_clk``, ``axi_clk_out``
   * - ``mbist``
     - top
     - 0
     - 0
     - ``u_control.u_mbist.bist_active*/Q`` at 1, the BIST owns the macros
     - as ``func``
   * - ``shift``
     - top
     - 1
     - free
     -
     - ``scan_clk``, and ``axi_clk_out`` as its copy
   * - ``func``
     - partition
     - no pin
     - 0
     -
     - ``core_clk`` on ``clk``
   * - ``shift``
     - partition
     - no pin
     - free
     -
     - ``scan_clk`` on ``clk``

``scan_en`` is left free in ``shift`` so that shift and capture paths are
both timed. The partition is timed in ``func`` and ``shift`` only, because
the BIST multiplexers sit at the top. The top's timing views hold
``test_mode`` at 0, the views of both levels leave ``scan_en`` free, and
the flow's own constraints leave both free so that one repair pass serves
every mode.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - pin
     - use
   * - ``scan_clk``
     - scan clock, 25 MHz, asynchronous to ``clk``. In test mode it
       replaces the core clock and the AXI clock through the clock
       multiplexers.
   * - ``test_mode``
     - static. At 1 it selects ``scan_clk`` and bypasses the reset
       synchronizers and release stages. It must be 0 for functional use
       and for MBIST.
   * - ``scan_en``
     - 1 shifts, 0 captures. It is also the test enable of every clock
       gate.
   * - ``scan_in[24:0]``, ``scan_out[24:0]``
     - chain inputs and outputs.

The partition has no ``test_mode`` pin. In test mode the top puts
``scan_clk`` on the partition's ``clk`` and passes ``rst_n`` straight from
the chip pin.

Scan and MBIST access
---------------------

Scan is full scan, shifted on ``scan_clk`` with ``test_mode`` and
``scan_en`` at 1 and both resets high. Partition ``s`` has five chains on
``scan_in[5*s+i]`` and ``scan_out[5*s+i]``, and the top's own five chains use
``scan_in[24:20]`` and ``scan_out[24:20]``. The AXI clock divider is the one
flop off the chains. In test mode every collar returns its macro's port-0
write data in place of the read data, so no scan flop captures a macro
output. The scan map under Hand-off lists every chain in shift order.

All 25 chains at the top's pins, each counted through the partition chain
that it passes, must lie within 10% of each other, and none may be longer
than 1,000 flops. The partition's chains are stitched inside it and run
from the top's pins on the west edge to the partition's pins on its east
edge over the columns on met5, through repeaters in the partition gaps. The
top's own flops are stitched by location after the first global
placement. Because the partitions and tables close met1 to met4, the order
walks the free regions of the floor, so that no chain wire has to cross a
block. It climbs the west block and then takes each column in turn. It enters the
north strip from the west, comes down the east half of the gap between the
partition and its tables, turns into the gap between the tables and back,
goes west and back east along the south strip with a turn up the area east
of the pT table, climbs the west half of the partition gap and leaves
along the north strip to the east. This walk is cut into five pieces, and
each piece shifts from its east end to its west end, so the first chain
ends in the west block. The bus interface's flops on the AXI clock follow
there behind one lockup latch, and the first piece is shorter by their
number, so that the five chains differ by one flop at most. No chain ends on a
synchronizer's first stage, nor on a flop that drives an output port.

The stage writes each chain's length, wire estimate and regions to
``reports/5_scan_stitch_chains.txt``. On the placement of the current
netlist the chains run as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 9 65

   * - pins
     - flops
     - where the chain runs, in shift order
   * - ``scan_in[5*s+i]``, ``scan_out[5*s+i]``
     - 644
     - chain ``i`` of ``u_sectorS``
   * - ``scan_in[20]``, ``scan_out[20]``
     - 603
     - column 0 (south strip, partition gap, gap between the tables, north
       strip), then the west block, where 186 of them are on the AXI clock
   * - ``scan_in[21]``, ``scan_out[21]``
     - 603
     - column 1 (partition gap, north strip), then column 0 (north strip,
       partition gap, south strip)
   * - ``scan_in[22]``, ``scan_out[22]``
     - 603
     - column 1 (area east of the pT table, south strip, partition gap)
   * - ``scan_in[23]``, ``scan_out[23]``
     - 602
     - column 2 (south strip, gap between the tables, partition gap, north
       strip), then column 1 (north strip, partition gap, south strip, area
       east of the pT table)
   * - ``scan_in[24]``, ``scan_out[24]``
     - 602
     - column 3 (partition gap, south strip, north strip), then column 2
       (north strip, partition gap, south strip, area east of the pT table)

MBIST runs in the functional clocks with ``test_mode`` at 0, and is started
and read over AXI4-Lite. Its slots, macros and register sequence are under
Memory BIST map.

Supplies and the power feed
---------------------------

Both levels have one supply pair, ``VPWR`` and ``VGND``. The SRAMs' own
supply pins, ``vccd1`` and ``vssd1``, are joined to them at the top.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - level
     - supply pins in the abstract
     - grid inside
   * - ``lemvig_sector``
     - met4 straps, north to south over the core height, 1.6 um wide,
       27.6 um apart for each net
     - met1 rails (0.48 um) along the rows, joined to the met4 straps
   * - ``lemvig_tf``
     - met5 straps, east to west across the whole die, 1.6 um wide,
       27.2 um apart for each net
     - met1 rails and met4 straps (1.6 um, 27.6 um apart) where the top
       has rows, that is the west block, the strips, the gaps and the
       areas east of the pT tables. The met5 straps land on the
       partitions' met4 pins and on the SRAMs' met4 rings.

The static IR-drop limit of 3% per rail is split as 1% inside a partition
and 2% in the top, because the drops of the two levels add. The sign-off
configurations give no feed points, so the sign-off command's IR check
feeds each supply net over the level's own supply pins on their highest
layer. The top's figure therefore assumes that every met5 strap is held at
the supply over its whole length, and the partition's that every met4
strap is. The figures hold only for that feed. A chip that feeds the met5
straps from their ends or from a few points must analyse the drop along
the straps itself. Note also that inside the top the partition's met4 straps
are fed only where a met5 strap crosses them, every 27.2 um for each net,
which the partition's own run does not see.

Both levels take their power at ss_100C_1v60, the top with 5 mW for each
SRAM, and each partition copy counts with the power of the partition's own
sign-off run. From the whole sign-off runs of release 1.2 (commit
``ed5cfd1``: run 15's partition and run 17's top), over the whole workload
run (bench ``test=workload``, 0 to 248,550 ns):

=============  =====================  ===================  ===================  =====
level          power                  IR drop, VPWR        IR drop, VGND        share
=============  =====================  ===================  ===================  =====
partition      15.4 mW (ss)           0.0073% (0.117 mV)   0.0094% (0.151 mV)   1%
top            157.8 mW (ss)          0.050% (0.799 mV)    0.060% (0.952 mV)    2%
=============  =====================  ===================  ===================  =====

Antenna protection at the pins
------------------------------

The top's wires into a partition can be millimetres long, and the top's
antenna check and repair see of the partition only what its abstract
states. So every partition input, ``clk`` included, gets a
``sky130_fd_sc_hd__diode_2`` placed next to its pin during the partition's
placement, and the partition's LEF states ``ANTENNADIFFAREA 0.4347`` on each
input pin, beside the gate and metal areas that the abstract gives every
pin. The top's antenna check counts that diffusion on each net that ends at
a partition input, and the top's repair adds diodes of its own only on nets
that still come within its 30% margin of the limit. The antenna misses of
runs 10 and 11 were on long nets into partition and table pins
(``u_sector0/clk`` on met3, for example), where the top had no row near
enough for a diode.

The SRAM LEFs of the PDK state no antenna values. The top therefore reads
run-time copies of them that add ``ANTENNAGATEAREA 0.06`` to each input pin,
so that its check and repair see a gate there. The value stands in for the
gate that the macros do not state. These copies are built in the top's
build folder and are not part of the hand-off.

Hand-off
--------

``make handoff`` builds every view of both levels that is not yet up to date
and collects them in ``build/handoff/LEVEL/``. ``make handoff-lemvig_sector``
and ``make handoff-lemvig_tf`` do one level, and ``make views-lemvig_tf``
writes only the top's abstract and timing views. Each folder gets a
``SHA256SUMS`` of its files. The top of revision B has a folder of its own
beside them (section Revision B).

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
   * - SDF
     - ``lemvig_sector_ss_100C_1v60.sdf``, ``_ff_n40C_1v95.sdf``
     - ``lemvig_tf_ss_100C_1v60.sdf``, ``_ff_n40C_1v95.sdf``, with the
       partition's cells
     - the sign-off command's export of the finished layout, linked flat
       (see below)
   * - SDC
     - ``constraints/lemvig_sector_MODE_CORNER.sdc``, modes ``func`` and
       ``shift``
     - ``constraints/lemvig_tf_MODE_CORNER.sdc``, modes ``func``,
       ``mbist`` and ``shift``
     - the modes of the level's sign-off configuration, with the port
       delays resolved on the finished layout (see below)
   * - BIST map
     -
     - ``bist_map.csv``
     - final netlist and DEF (see below)
   * - scan map
     - ``scan_map.csv``, ``scan_map_chains.csv``
     - ``scan_map.csv``, ``scan_map_chains.csv``
     - final netlist, at the top with the partition's (``make scan-map``)
   * - clock arrivals
     -
     - ``clock_arrivals.rst``
     - finished layout, in the same session as the functional SDC

The SPEF files come from the extraction rules of the three interconnect
corners: ``max`` goes with ``ss_100C_1v60``, ``nom`` with ``tt_025C_1v80``
and ``min`` with ``ff_n40C_1v95``. The top's SPEF holds the top's own nets
only, so flat timing reads it together with the partition's SPEF for each
of the four instances.

The SDF files hold the delays and timing checks for a timed simulation of
the folder's netlist, at ss_100C_1v60 for the longest delays and
ff_n40C_1v95 for the shortest. Every folder has them, revision B's and the
clock-gated block's included, and ``make sdf`` writes them first to
``build/timed/CONFIG/CORNER.sdf`` for each sign-off configuration. They are
written from the netlist and the SPEF of the corner that the sign-off
command exports from the finished layout, the same files that the flat
timing check reads, and not from the flow's SPEF in the folder. A top is
linked flat, with the partition's netlist and SPEF read under each of
``u_sector0`` to ``u_sector3``, so its SDF covers both levels and names a
partition's cells by their path, as in ``u_sector0/_11683_``. The
partition's own SDF comes from the partition linked alone. The delays are
those of the corner's cell library with the ``max`` or ``min`` extraction,
timed under the functional constraints with propagated clocks, a
``sky130_fd_sc_hd__buf_4`` at every input and 10 fF at every output. They
carry no OCV derate. The checks are those of the corner's Liberty. The table
macros have their typical view only, which gives their arcs and checks at
both corners, so whatever a timed simulation shows through a macro is an
estimate. Cells without arcs (fill, taps, diodes and tie cells) have no
entry. On the build of commit 403ec4c, every instance that the ten files
name was found in the netlist of its folder.

The sign-off command extracts with the same rule files as the flow but sets
via resistances of its own. With its parasitics the core clock reaches the
top's registers later than in the table under Clock arrivals at the port
registers, on the build of commit 403ec4c by 0.19 to 0.25 ns at
ss_100C_1v60 and 0.12 to 0.16 ns at ff_n40C_1v95 over the three tops. The
session that writes a top's SDF therefore also measures the mean arrival at
the cluster input registers, at the muon output registers and at all of
the top's registers (``scan_clk`` in mode ``shift`` as well), in the same
way as that table, and writes them to ``build/timed/CONFIG/CORNER.arrivals``.
A timed testbench counts the port budgets from these.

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
derate, so the top's figures through the tables are estimates. The limits
of the views are listed under Limits of the views.

Each mode of a level's sign-off configuration is handed off as one SDC file
for each corner. The port budgets in ``constraints/`` count from the mean
clock arrival at the level's own registers, which the sign-off command's
helper ``at_mean_arrival`` measures inside the timing session that reads
them. The hand-off cannot carry that helper, so ``make handoff`` resolves
every port delay to a number. One timing session for each mode loads the
finished layout with its SPEF of all three corners and takes the mean
arrival of the clock over the same registers as the helper, each register
at the mean of its early and late arrival. It checks that mean against the
helper's own figure and then writes each corner's file with the mean added
to every input delay and taken off every output delay. A delay on the
falling edge (the partition's table read data in ``func``) counts from the
falling edge's own mean. For example, the partition's registers see the
core clock 2.002 ns after ``clk`` at ss_100C_1v60 in run 14, so the
cluster inputs' maximum budget of 4.0 ns becomes an input delay of 6.002 ns
in ``lemvig_sector_func_ss_100C_1v60.sdc``.

Each file holds the mode's own constraints and those of the files that it
sources, with the mean arrivals of all three corners in a comment at its
head. It ends with ``set_propagated_clock [all_clocks]``, because its
delays include the clock tree's latency, and it names no other file, so it
reads from the hand-off folder alone. ``HANDOFF_RUN`` names the run in
these comments and in the table of clock arrivals below, as in
``make handoff HANDOFF_RUN="run 14"``.

Note that the sign-off command counts each budget from the arrival at one
register near the mean, and that arrival carries the 5% derate of its clock
path. Its input checks are therefore stricter than these files by about 5%
of the mean arrival, and its output checks differ from them by less, in
either direction. Timed at ss_100C_1v60 on run 14, these files gave the
partition's inputs 0.10 ns and the top's inputs 0.38 to 0.39 ns more slack
than the sign-off constraints, and the outputs of both levels between
0.16 ns less and 0.11 ns more.

``make handoff-sdc`` brings the hand-off up to date and reads every SDC of
it in a clean timing session of its own, with the level's hand-off netlist,
the partition's hand-off views at the top, and the PDK's cell and SRAM views. It fails on an error, on a
warning about an object that the design does not have, on a sourced file and
on a path outside the folder. ``make handoff-sdc-case`` shows it refusing
two spoiled copies of the partition's files, one that sources the helper
again and one with a misspelt port.

The scan map ``scan_map.csv`` lists every flop and lockup latch of the
level's chains in shift order, with the columns ``chain``, ``scan_in``,
``scan_out``, ``position`` (0 next to ``scan_in``, empty for a lockup latch),
``instance`` (``u_sectorS/NAME`` inside a partition), ``master`` and ``kind``
(``flop`` or ``lockup``), and ``scan_map_chains.csv`` gives each chain's
ports, flop and lockup latch counts and the partition chain that it passes
through.

Clock arrivals at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cluster and muon budgets of the top count from the mean core clock
arrival over all of the top's own registers, and the registers at those
ports are clocked a little apart from it. The cluster input registers are
the first registers behind ``cluster_valid``, ``cluster_first`` and
``cluster_data``, and the muon output registers the last ones ahead of
``muon_valid``, ``muon_first`` and ``muon_data``. Both groups are found from
the ports in the finished layout, and each register counts at the mean of
its early and late arrival, so the 5% derates do not widen the spread. The
session that writes the top's functional SDC measures them and writes the
table below, with the sentence that names its run, to
``clock_arrivals.rst`` in the top's hand-off folder. The table is taken
from there whole when a later run is handed off.

Measured by ``make handoff`` on the release 1.2 build, commit ed5cfd1 (``lemvig_tf`` at ``11_finish``), in ns
from the rising edge at ``clk``, over 525 cluster input registers,
66 muon output registers and all 2828 registers of the top:

.. list-table::
   :header-rows: 1

   * - corner
     - clusters, mean
     - min
     - max
     - muons, mean
     - min
     - max
     - every register, mean
   * - ss_100C_1v60
     - 8.128
     - 8.013
     - 8.211
     - 8.163
     - 8.066
     - 8.199
     - 8.116
   * - tt_025C_1v80
     - 4.494
     - 4.431
     - 4.537
     - 4.520
     - 4.452
     - 4.537
     - 4.488
   * - ff_n40C_1v95
     - 2.959
     - 2.919
     - 2.991
     - 2.975
     - 2.927
     - 2.987
     - 2.953

Revision B
----------

Revision B is a late functional change to the top, made as an ECO on release
1.2's routed top without a new placement and route. Where the candidates
enter the top, it drops every candidate whose quality is below a new
register, ``QUALITY_MIN``, ahead of cross-sector cancellation and the sort.
The rule, and the crossing from which a write takes effect, are in
*Lemvig-TF specification*, section "Quality threshold (revision B)".
Software tells the two revisions apart by ``IDENTITY``.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - register
     - release 1.2
     - revision B
   * - ``IDENTITY`` (0x0000)
     - 0x4C54_4601
     - 0x4C54_4602
   * - ``QUALITY_MIN`` (0x001C)
     - not mapped, every access ends in DECERR
     - RW, bits [2:0], reset 0 by a core reset and kept through an AXI
       reset

At its reset value ``QUALITY_MIN`` drops nothing, so revision B sends the
same muons as release 1.2 until software sets it to 2 or more.

The partition, the eight macros and their collars, the outline, and every
pin with its edge, layer, place and budget are those of release 1.2. So are the clocks, the resets and their order, the modes, the
test pins and the latency. A chip floorplan and its connections made for
release 1.2 take revision B unchanged.

Revision B's hand-off sits beside release 1.2's, in
``build/handoff/lemvig_tf_revb/``, while release 1.2's top stays in
``build/handoff/lemvig_tf/``. It holds the top's GDS, its netlist, one
standalone SDC file for each mode (``func``, ``mbist``, ``shift``) and
corner, and its scan and BIST maps, in the forms described under Hand-off,
with its parasitics, its SDF at both corners and its clock arrivals. It has no abstract or timing views
of the top of its own: its pins and outline are release 1.2's, and a chip
that needs timing views of the top takes release 1.2's as an estimate
only. The partition's folder, ``build/handoff/lemvig_sector/``, serves both
revisions. Release 1.2 is still built from the same checkout, because
revision B's changed modules replace release 1.2's only in revision B's own
build.

Revision B's layout is an ECO on release 1.2's routed top as the flow
rebuilds it (``make revb``, run 20; run 19 was its first build). The ECO
stage places the patch's cells (*Lemvig-TF specification*, section "How
revision B is built") in free sites beside the registers they serve, joins
the new registers to the clock leaf and the scan chain of the start register
beside them, and holds every start cell through repair. Two electrical
rounds on the extracted wires and the fill follow. Each routing stage
routes the nets whose pins changed in a router run of its own, in which
every other routed net is held as fixed shapes
(``flow/lemvig_tf/held_route.tcl``, ``scripts/held_wires.py``). The
exception is the nets whose wires lie over or beside a pin of a new cell,
which the router may move to reach the pin. Held nets come back with their
wiring word for word. Every stage runs on four threads, and a rebuild gives
the same GDS.

Revision B's sign-off configuration, ``signoff/lemvig_tf_revb.toml``
(``lemvig_tf-revb``), includes the top's locked limits unchanged. Its
``[frozen]`` table keeps the ports, pins, pin order, outline, placement and
clock tree of release 1.2's routed top, except the six new registers as
clock sinks. The ECO's figures at sign-off (run 20):

===================  ==========  ============  ==========================================================
figure               revision B  goal          derivation
===================  ==========  ============  ==========================================================
``cells_added``      457         342 to 684    the patch's 342 cells, and at most one repair cell for each
``cells_removed``    0           0             the ECO removes no cell
``cells_resized``    0           0             start cells are held through repair
``cells_moved``      0           0             start cells are locked through legalization
``nets_rerouted``    984         at most       643 nets whose pins the patch changes and at most 684 of
                                 2,654         repair cells, doubled for the nets over or beside a new
                                               pin, the only others that the router may move
===================  ==========  ============  ==========================================================

``cells_added`` leaves out the eight antenna diodes. Of the 984 rerouted
nets, 457 are new and 305 have changed pins. The other 222 (30 of them
clock leaf nets) have their pins as in the start and lie over or beside a
new cell's pin. Run 19, whose router could move any neighbour, rerouted
1,079, 347 of them with unchanged pins. The records of runs 19 and 20 give
the cells by kind, where they stand, the touched paths before and after,
the held route's figures per stage, and the layout picture with the ECO's
cells ringed.

.. figure:: ../runs/pictures/lemvig_tf_run20_revb_route.png

   Revision B, routed, with the ECO's cells ringed in red (run 20)

Clock-gated block
-----------------

The clock-gated block is revision B implemented again at both levels for
less power: its partition and its top are synthesized from revision B's RTL
with clock gates and laid out again (*Lemvig-TF specification*, section
"Clock gating"). Its function, ``IDENTITY`` (0x4C54_4602) included, is
revision B's. The partition keeps release 1.2's outline (368.00 x 936.36
um), pins, pin order and pin shapes, and the top keeps release 1.2's
outline, pins, pin order and macro places, so a chip floorplan and its
connections made for release 1.2 or revision B take the block unchanged.
The four partition copies are the clock-gated partition's, which does not
replace the released partition inside a release 1.2 or revision B top.

The partition's port budgets are those of release 1.2 (section Partition),
and the port budget check holds them in all four placed copies on the
clock-gated layouts. The clocks, resets and their order, the modes, the
test pins and the latency are revision B's. In mode ``shift`` every gated
clock runs, because each gate's test enable is ``scan_en``, so the scan
maps and the shift procedure are those of the other tops. The top's
clock arrivals at its port registers are measured again, and stand in
``clock_arrivals.rst`` of its hand-off folder.

``make handoff-lowpower`` writes both levels' hand-off into
``build/handoff/lemvig_sector_lowpower/`` and
``build/handoff/lemvig_tf_lowpower/``, with the files and forms described
under Hand-off: GDS, LEF, Liberty for each corner, netlist, SPEF, SDF at
ss_100C_1v60 and ff_n40C_1v95, one standalone SDC file for each mode and
corner, and the scan and BIST maps.
The top's folder also holds its own abstract and timing views, written from
its layout as release 1.2's are.

Both levels are synthesized from revision B's RTL with clock gates and laid
out again by the release's stages (``make lowpower``, folders
``build/lemvig_sector_lowpower/`` and ``build/lemvig_tf_lowpower/``) with
the settings of ``flow/LEVEL/lowpower.tcl`` added. The partition keeps
release 1.2's width. The top places its gates beside what they drive and
clocks each from the tree net that lets its registers or macro pin arrive
with their column.

The sign-off configurations are ``signoff/lemvig_sector_lowpower.toml``
(``lemvig_sector-lowpower``) and ``signoff/lemvig_tf_lowpower.toml``
(``lemvig_tf-lowpower``), each including its level's locked limits
unchanged. Run 21 gave SIGNOFF PASS for both, with 28 and 30 checks
(``--record``). Power at ss_100C_1v60, over the whole workload run (bench
``test=workload``, 0 to 248,550 ns):

===============================================  ============  ==========================  =============
power                                            release 1.4   clock-gated block (run 21)  goal
===============================================  ============  ==========================  =============
partition                                        15.400 mW     12.785 mW (-17.0%)          at most
                                                                                           13.1 mW
top, with four partitions and eight SRAMs        157.948 mW    129.01 mW (-18.3%)          at most
                                                                                           134.2 mW
of it: the SRAMs' Liberty power                  29.876 mW     10.7 mW
of it: the top's clock tree and gates            9.211 mW      10.479 mW
===============================================  ============  ==========================  =============

The sign-off command's power check counts the whole workload run, and
neither release sets a window, so the figures compare (release 1.4's
reports give the same ``workload_ns``). Most of that run is the loading of
the tables over the bus, ahead of the traffic. Counted over the bench's
traffic window alone (227,550 to 248,550 ns), in separate power runs, the
partition draws 23.768 mW in release 1.4 and 21.086 mW in run 21 (11.3%
less), and the top 199.2 and 187.5 mW (5.8% less, on run 21e's layout, each
partition at its window power). In that window the sector is enabled and
the tables are selected on 92 to 95% of the cycles, so the table gates save
little, and 15% is not reached there. The saving at the tables rests on
their typical-only Liberty, which charges every clock edge whatever the
chip select, and is an estimate. Run 21's record gives the breakdown before
and after, the estimates against what each measure gave, the gated banks
and their enable activity, the clock trees, the overflow and the attempts.

.. figure:: ../runs/pictures/lemvig_tf_run21_route.png

   Clock-gated top, routed (run 21)

Limits of the views
-------------------

The SRAMs have a Liberty view at the typical corner only (tt, 1.80 V,
25 C). The top is timed with it at every corner, in its sign-off, its flow
and its views, with a derate of 10% each way on the macros in place of the
5% on other cells. Every figure on a path through a macro is therefore an
estimate, at the top and in flat timing. The macros' Liberty limits the
transition at ``addr0``, ``addr1`` and ``wmask0`` to 0.04 ns, which no
sky130hd cell meets. The top's flow reads a copy with 0.10 ns there, so that
repair drives each of those pins from a buffer beside it, and the sign-off
configuration lists them as macro pin cases, held to the design's 0.75 ns
limit in the SDC.

The partition's timing views, each written in a session of its own corner,
are timed on ``core_clk`` from the functional port budgets, with ``scan_en``
free and without port drivers. A view assumes one clock insertion delay for
all the partition's registers. A column whose registers arrive later than
that takes the difference from the slack of the paths between the levels,
and the top's sign-off does not see it, because it times the partitions
through these views alone. Paths
across both levels are timed by ``make flat-timing-top``, and the clock
spread over both levels and the SRAM clock pins by ``make clock-tree-top``.

The top's views hold ``test_mode`` at 0. Note these limits of them:

* The AXI4-Lite arcs refer to ``clk``. A Liberty cell cannot carry the divided
  clock, so the bus timing is the one in the SDC, counted from
  ``axi_clk_out``.
* ``axi_clk_out`` is a clock output without an arc from ``clk``.
* ``test_mode`` and ``scan_clk`` have no arcs. ``scan_en``, ``scan_in`` and
  ``scan_out`` keep their core clock budgets.

The open items, each with its figure and the run that measured it, are
listed in the sign-off pending list, and in the README, section "Open
items".

Timed simulation
----------------

Each top's hand-off SDF has been simulated with the top's final netlist, the
partition's netlist at the four instances and the testbench, at
ss_100C_1v60 with the SDF's maximum delays and at ff_n40C_1v95 with its
minimum ones (``make timed-sims``, record 25 in the runs). A run of your own
should do the same in these respects:

* Annotate the SDF at the top instance. Every cell with a timing model then
  gets its delays (17,675 of the released top's own cells, 17,004 in each
  partition copy, and the eight macros, which are timed at their pins).
  Fill, tap, diode and tie cells have none.
* Keep every timing check on, with negative limits active and notifiers
  that make the flop unknown.
* Start the registers from random values, as at power-up, not from X. The
  AXI clock divider has no reset and would otherwise stay unknown.
* Let 100 ns pass before the first edge of ``clk``, so that the start
  values have settled through the logic.
* Drive and sample the ports at their budgets from the mean clock arrival
  that goes with the SDF (``build/timed/CONFIG/CORNER.arrivals``, see
  Hand-off). The bus counts from ``axi_clk_out`` at the pin.

Four checks stay off, each by instance, with the notifier of that flop held,
so that a violation is still reported but makes nothing unknown:

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - instance
     - checks
     - reason
   * - ``u_clock_reset.u_core_reset_sync.first_stage``
     - recovery, removal
     - its reset pin is ``rst_n``, asynchronous to ``clk``, and its D is tied
       high, so a release inside the window only moves the end of the
       synchronized reset by one cycle
   * - ``u_clock_reset.u_axi_reset_sync.first_stage``
     - recovery, removal
     - the same for ``axi_rst_n`` on the AXI clock
   * - ``u_clock_reset.u_core_reset_axi_sync.first_stage``
     - recovery, removal
     - the same for ``rst_n`` brought into the AXI domain
   * - ``u_clock_reset.u_core_reset_sync.second_stage``
     - recovery, removal
     - it shares ``rst_n`` with the first stage, whose output that reset
       still holds at 0, so the flop stays 0 whether or not the edge takes
       the release

The sign-off timer bounds ``rst_n`` and ``axi_rst_n`` to those pins by the
10 ns from the pin (section Resets and their order) and makes no recovery
check against a clock there. The list is in ``tests/timed/exclusions.txt``.

Four kinds of violation are artifacts of the simulation and are expected in
your runs too. Before the first clock edge the clock nets and, in the
clock-gated block, the table clock gates' outputs go from unknown to their
start values, and the macro models check those as edges. Within two core
cycles after either reset is asserted, flops without reset can see a change
from a register that the reset has just cleared inside their setup window,
since an asynchronous assertion comes at any phase. The cell model makes such
a flop unknown where the chip takes 0 or 1. Its data are marked empty by the
cleared valid registers, and in our runs no unknown reached a muon or bus
output. It can show for a cycle at ``scan_out`` in ``func``, which carries the
last flop of each chain. This holds for flip-flops alone.

The clock-gated block's clock gates can see the same change at their enable
within that window, since each gate's enable comes from registers that the
reset clears. The cell model then makes the gated clock unknown, where the
chip gives a whole pulse, none or a short one. ``scripts/timed_simulation.py``
accepts such a violation only where the netlist shows that the reset that
can change the enable also clears every register behind the gate: each
register that the gated clock reaches through the clock tree's repeaters has
an asynchronous reset pin, all of them fed from one source, and every
asynchronously reset register in the gate's enable cone, of which there is
at least one, is fed from the same source. Those registers are then cleared
at that edge or right after it, and held until the reset's synchronous
release, whatever the gated clock does. Every gate of the clock-gated
partition passes that check, since each gates lane registers reset from the
partition's ``rst_n``; the table clock gates and the capture gates of the top
do not, so a violation at one of them fails the run. The summary of each test
gives the check's verdict for every violation at a gate.

The table macros keep their contents through a reset, so a violation at a
macro's pins is taken as an artifact only where the pin shows that no word
can change. The simulator's report names the macro but not the pin. In timed
runs the SRAM models therefore print every input change inside a window
around each rising clock edge, with ``web0`` at both ends of the window, and
``scripts/timed_simulation.py`` matches each macro violation to those lines
by its clock edge and its event time. The simulator applies the macros'
negative hold limit (-56 ps) by delaying the data that the model sees by
57 ps, so the clock edge matches exactly and the change 57 ps after the
reported event. A violation after a reset is accepted when it lies within
25 ns after a fall of ``rst_n`` or ``axi_rst_n`` and every pin that matches it
is ``csb1`` or ``addr1``, or ``csb0`` or ``addr0`` with ``web0`` high at both
ends of the window and steady in between. While a lane owns a table these
pins are driven by the lane registers ``road_select``, ``road_address``,
``pt_select`` and ``pt_address``, which the reset clears at any phase. The
read at that edge can be cut, but the port takes no write, and the same
reset clears the lanes' valid registers, so the read data is discarded.
Every other violation at a macro fails the run: one at ``din0``, ``wmask0``
or ``web0``, one at ``csb0`` or ``addr0`` with a write set up, one outside
the window, and one that matches no line or matches pins with different
verdicts. Outside a reset a cut read is a functional fault, which the
report-only macro checks do not turn into an unknown. The summary of each
test names the pin of every macro violation. ``make test-timed-diagnosis`` holds
the rules to made-up violations, among them one at ``din0`` with a write set
up and one whose pin is not identified, which must both fail, and to a
made-up netlist of clock gates, in which only the gate whose registers are
all cleared by its enable's reset is accepted.

A register access that finds the bus interface idle is answered on the fourth
rising edge of ``axi_clk_out`` after the edge that takes it, one edge later
than in a simulation without delays (*Lemvig-TF interface*, section "Access
order"). The timed runs gave 5 edges from the request to ``bvalid`` and to
``rvalid`` on all three tops at both corners.

A core reset takes the bus interface's readies low on a rising edge of
``axi_clk_out``, so they never change inside the master's sampling window,
and an access that the interface takes on one of the first three edges after
``rst_n`` falls ends in SLVERR (*Lemvig-TF interface*, section "Resets").
The core answers a table access on the fifth rising edge of ``clk`` after the
one that takes it (the tenth after the handshake when the interface is
idle), which is an edge of the AXI clock, and the bus interface takes the
answer on the next edge of the AXI clock, two core cycles later. A core
reset ends the access in SLVERR when the core's synchronous clear, which
acts on the second edge after the core sees the reset, reaches the answer
register before the interface takes the answer. In the timed runs of the
three tops a reset that falls 2.5 cycles or more before the answer ended the
access in SLVERR at both corners. One that falls 1.5 cycles before it ended
it normally on release 1.2's top and revision B at ss_100C_1v60, where the
core sees the reset one edge later, and in SLVERR on the clock-gated top at
ss and on every top at ff_n40C_1v95, both as the interface allows
(*Lemvig-TF interface*, section "Resets"). On release 1.2's top the reset
reached the core's clear synchronizer 7.5 ns after its fall at the pin at
ss, past the next rising edge, and 2.5 ns after it at ff (record 25). The
timed test ``core_reset`` passes on all three tops at both corners.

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
