Lemvig-TF interface
===================

This is what is seen at the ports and registers of ``lemvig_tf`` and of its
sector partition ``lemvig_sector``. The track-finding rules themselves are in
*Lemvig-TF specification*. The top's two revisions, release 1.2 and
revision B, have the same ports and differ only in the registers marked below.

Top-level ports
---------------

=====================  ====  ======  ===========  =========================================
port                   dir   width   clock        meaning
=====================  ====  ======  ===========  =========================================
``clk``                in    1                    core clock, 80 MHz
``rst_n``              in    1       async        core reset, active low
``axi_rst_n``          in    1       async        bus-interface reset, active low
``axi_clk_out``        out   1                    forwarded AXI clock, 40 MHz
``cluster_valid``      in    4       core_clk     beat valid, one bit per sector
``cluster_first``      in    1       core_clk     beat 0 of a crossing
``cluster_data``       in    512     core_clk     sector ``s`` at bits ``128*s+127 : 128*s``
``muon_valid``         out   1       core_clk     beat carries a crossing's muons
``muon_first``         out   1       core_clk     beat 0 (muons 0 and 1)
``muon_data``          out   64      core_clk     two muons a beat
``s_axi_aw*``          in    16+1    axi_clk_out  ``awaddr[15:0]``, ``awvalid``; ``awready`` out
``s_axi_w*``           in    32+4+1  axi_clk_out  ``wdata``, ``wstrb``, ``wvalid``; ``wready`` out
``s_axi_b*``           out   2+1     axi_clk_out  ``bresp``, ``bvalid``; ``bready`` in
``s_axi_ar*``          in    16+1    axi_clk_out  ``araddr[15:0]``, ``arvalid``; ``arready`` out
``s_axi_r*``           out   32+2+1  axi_clk_out  ``rdata``, ``rresp``, ``rvalid``; ``rready`` in
``scan_clk``           in    1                    scan clock, 25 MHz, asynchronous
``test_mode``          in    1       static       scan clock and reset bypass
``scan_en``            in    1       scan_clk     shift enable
``scan_in``            in    25      scan_clk     chain inputs
``scan_out``           out   25      scan_clk     chain outputs
=====================  ====  ======  ===========  =========================================

AXI4-Lite has no ``awprot`` or ``arprot``: the interface treats every access
alike. Every response is OKAY (0), SLVERR (2) or DECERR (3).

Partition ports
---------------

All partition ports are on ``clk``.

==========================  ====  =====  ===============================================
port                        dir   width  meaning
==========================  ====  =====  ===============================================
``clk``                     in    1      core clock
``rst_n``                   in    1      core reset, already synchronized
``cluster_valid``           in    1      beat valid
``cluster_first``           in    1      aligned frame, high on beat 0
``cluster_data``            in    128    beat
``road_select``             out   2      lane ``l`` reads the road table on port ``l``
``road_address``            out   18     lane ``l`` at ``[9*l+8 : 9*l]``
``road_data``               in    64     lane ``l`` at ``[32*l+31 : 32*l]``
``pt_select``               out   2      lane ``l`` reads the pT table on port ``l``
``pt_address``              out   20     lane ``l`` at ``[10*l+9 : 10*l]``
``pt_data``                 in    16     lane ``l`` at ``[8*l+7 : 8*l]``
``candidate_valid``         out   2      candidate slot is a track
``candidate_first``         out   1      candidates of a new crossing
``candidate_data``          out   64     slot 0 at [31:0], slot 1 at [63:32]
``config_enable``           in    1      sector enable
``config_time_of_flight``   in    16     station ``s`` at ``[4*s-1 : 4*s-4]``
``status_idle``             out   1      disabled and no lookup in flight
``scan_en``                 in    1      shift enable
``scan_in``                 in    5      chain inputs
``scan_out``                out   5      chain outputs
==========================  ====  =====  ===============================================

Every output is driven from a register. ``road_select``, ``road_address``,
``pt_select`` and ``pt_address`` change only on rising edges of ``clk``; the
macro latches them on the next rising edge, and the partition captures
``road_data`` and ``pt_data`` on the rising edge after that. A lane that does
not read holds its select low.

Register map
------------

Addresses are byte addresses. A register address must have bits [1:0] at
zero, or the access ends in DECERR. Table ranges ignore bits [1:0]. Every register is 32 bits wide. ``wstrb`` is
honoured on table words and ignored on registers, which are written whole.
Bits not listed read as zero and ignore writes. A read of a write-only register is answered OKAY with zero, and a write of a
read-only register is answered OKAY and changes nothing.

===============================  =========  ==========================================================
address                          access     contents
===============================  =========  ==========================================================
0x0000 ``IDENTITY``              R          release 1.2: 0x4C54_4601, revision B: 0x4C54_4602
0x0004 ``SECTOR_ENABLE``         RW         [3:0] enable of sector 0 to 3, reset 0
0x0008 ``STATUS``                R          [3:0] sector idle, [4] MBIST busy, [5] MBIST done
0x000C ``MBIST_CONTROL``         W          [0] start
0x0010 ``MBIST_RESULT``          R          [7:0] port-0 fail, [15:8] port-1 fail, by macro
0x0014 ``EDGE_WIDTH``            RW         [5:0] duplicate edge width E, reset 0
0x0018 ``REALIGN_COUNT``         R          [15:0] realignments since core reset
0x001C ``QUALITY_MIN``           RW         revision B only, [2:0] least quality kept, reset 0
0x0100 + 0x40 s, TIME_OF_FLIGHT  RW         sector s, [15:0] station times of flight, reset 0
0x2000 + 0x800 s                 RW         road table s, word ``(address - base) / 4``
0x4000 + 0x1000 s                RW         pT table s, word ``(address - base) / 4``, bits [7:0]
===============================  =========  ==========================================================

Macro ``m`` in ``MBIST_RESULT`` is ``2*s`` for the road table of sector ``s``
and ``2*s+1`` for its pT table. Any other address ends in DECERR, with read
data zero. In release 1.2 that includes 0x001C, which revision B answers OKAY
like any register. All registers, the realign count and the MBIST result are
cleared by a core reset and are not touched by an AXI reset.

A write of ``SECTOR_ENABLE``, ``TIME_OF_FLIGHT`` or ``EDGE_WIDTH`` takes
effect at a fixed point of the cluster stream. Let B be the rising edge of
``axi_clk_out`` on which BVALID of the write is first asserted, and number
the core cycles so that the one that B starts is cycle 0. The new value then
applies from cycle n below, given for the chip and for a simulation without
delays, and everything before it keeps the old value.

===================  ===============================================  ======  ==============
register             the new value applies to                         chip    without delays
===================  ===============================================  ======  ==============
``SECTOR_ENABLE``    every beat at the cluster port in cycle n or     -3      -1
                     later, in all four sectors
``TIME_OF_FLIGHT``   every seed of sector s whose beat is at the      -10     -8
                     cluster port in cycle n or later
``EDGE_WIDTH``       every crossing whose beat 0 is at the cluster    -23     -21
                     port in cycle n or later
===================  ===============================================  ======  ==============

One ``SECTOR_ENABLE`` write thus acts on all four sectors from the same beat.
The enable acts on single beats, so the first beat to take a new value can be
beat 1 of a crossing whose beat 0 was taken under the old one. A crossing
judged with a new ``EDGE_WIDTH`` sends its first muon beat in cycle 2 or
later (4 without delays), and every crossing whose first muon beat leaves
before that is judged with the old value. The columns differ because the
chip asserts BVALID one AXI clock cycle later than a simulation without
delays, as it does for the bus answer (section "Access order"). The chip's
figures here and in section "Resets" come from simulations of the RTL with
that one edge of delay on the core's registers that the bus interface
reads. The timed netlist simulations measure the bus answer alone.

In revision B, a candidate whose quality is below ``QUALITY_MIN`` never
appears in ``muon_data``. The top takes ``QUALITY_MIN`` once for each
crossing, on the edge on which it captures the crossing's candidates, so a
write that lands on that edge does not apply to that crossing and applies to
every crossing captured after it. The threshold, and the crossing from which
a write takes effect counted from BVALID and from the ports, are specified in
*Lemvig-TF specification*, section "Quality threshold (revision B)".

Table words are read and written through port 0 of the macro. A pT table
word reads as zero in bits [31:8], and a write to it takes bits [7:0] when
``wstrb[0]`` is set. A road table write takes each byte whose ``wstrb`` bit
is set.

Access order
------------

The bus interface serves one access at a time, read or write. An access ends
with its response handshake, and the interface takes the next one only after
the master has taken the response (``bready`` or ``rready``). A master that
holds ``bready`` low until a later read has returned therefore waits forever.
When a read address and a write (address and data) are both waiting in the
same cycle, the write goes first. A write is taken when both its address and
its data have arrived, in either order. Responses come in the order of the
accesses. So two accesses never meet on one register, one table word or one
macro port.

A register access that finds the interface idle is answered on the fourth
rising edge of ``axi_clk_out`` after the edge that takes it. A master that
presents ``awvalid`` and ``wvalid`` together, or ``arvalid``, after one
rising edge thus sees ``bvalid`` or ``rvalid`` after the fifth rising edge
from there. A table access takes longer, because it waits for its macro. In
a simulation without delays the answer comes one edge earlier, because the
bus interface's registers there already take the core's answer on the edge
that makes it (*Lemvig-TF specification*, section "When a write takes
effect"). The testbench reports the count as ``bus_write_cycles`` and
``bus_read_cycles``. The timed simulation of the release 1.2 layout gave 5
and 5 at ss_100C_1v60 and at ff_n40C_1v95 (test ``registers``), and the RTL
gives 4 and 4.

Table ownership
---------------

Each table pair (road and pT table of one sector) has one owner: the lanes of
its sector, the bus, or the BIST.

* A sector is idle when it is disabled and its last lookup has returned.
  ``STATUS[s]`` shows it. After ``SECTOR_ENABLE[s]`` is cleared, the sector
  stops taking crossings (each new beat is taken as empty) and sends empty
  candidates, and it sets idle only once no lookup is in flight. It does so
  8 to 20 core cycles after the handshake that completes the write clearing
  the enable.
* A table access (read or write, road or pT table of sector ``s``) is served
  only while sector ``s`` is idle and no MBIST runs. Otherwise it ends in
  SLVERR, a read with data zero, and the table is not touched.
* An MBIST start is accepted only while all four sectors are idle and no MBIST
  runs. Otherwise it ends in SLVERR and nothing starts.
* While MBIST runs, a write to ``SECTOR_ENABLE`` that sets any bit ends in
  SLVERR and changes nothing. A write of zero is answered OKAY.

Because accesses are served one at a time, an enable or an MBIST start
always waits until a table access in progress has ended, and the cases below
follow.

=====================================================  ===========================================
case                                                    outcome
=====================================================  ===========================================
enable cleared, table load right after                 SLVERR until the sector is idle, then OKAY
table access while the sector is enabled               SLVERR, table unchanged
table access while MBIST runs                          SLVERR, table unchanged
enable write during MBIST                              SLVERR, enables unchanged
MBIST start with a sector enabled or not yet idle      SLVERR, no MBIST
table read and MBIST start in the same cycle           start first; the read then ends in SLVERR
table read and enable write in the same cycle          write first; the read then ends in SLVERR
=====================================================  ===========================================

MBIST
-----

Writing 1 to ``MBIST_CONTROL[0]`` starts a run. A write with bit 0 clear is
answered OKAY and does nothing, also while a run is in progress or a sector
is enabled. ``STATUS[4]`` is high while a run is in progress, and when it
ends ``STATUS[5]`` is set and ``MBIST_RESULT`` holds a sticky fail bit for
each port of each macro (zero when all passed). A new start clears
``STATUS[5]`` and the result. A run takes about 10,300 core cycles, under the
limit of 25,000. A run writes every word of every table, so the tables must
be loaded again after it. A core reset ends a run at once and leaves the
tables as far as the run had written them.

Resets
------

=============================  ==================================================================
event                          outcome
=============================  ==================================================================
``rst_n`` low (core reset)     pipeline, configuration, realign count, MBIST and table access
                               cleared, table words kept. The bus interface takes ``awready``,
                               ``wready`` and ``arready`` low on a rising edge of
                               ``axi_clk_out``, once its synchronizer has seen the reset, so they
                               can still be high on the first three rising edges after the fall.
                               They are low from the fourth until the bus opens again. An access
                               that the interface takes on one of those three edges ends in
                               SLVERR. The AXI clock keeps running.
``axi_rst_n`` low              only the bus interface is cleared: no valid responses, ready low.
                               Tracks keep flowing, configuration stays. A register write that
                               the core had taken completes in the core; one that it had not
                               taken is lost whole.
both low                       as both, and the divider is held, so the AXI clock stops
``rst_n`` falls during an      the core takes an access on the fifth rising edge of ``clk`` after
access                         the handshake that completes it, or later for a read that waits
                               behind a write. An access that the core takes before the fall, or
                               on the first rising edge of ``clk`` after it, ends with its normal
                               response. The data of a register read that the core answers after
                               the fall are free, each bit holding the register's value from
                               before or after the reset (after it, in a simulation without
                               delays). From the fall until the core's synchronous clear has ended
                               the core carries out no register write, MBIST start or table
                               access, so whatever a register write changed is cleared by the
                               reset, and nothing that reaches the core during a reset is carried
                               out after it, however short the pulse. An access that the core
                               takes later ends in SLVERR, a read with data zero, and so does a
                               table access that the core answers on the second rising edge of
                               ``clk`` after the fall or later; one that it answers on the first
                               edge after the fall or before ends with its normal response. The
                               core answers a table access on the fifth rising edge of ``clk``
                               after the one that takes it. In a simulation without
                               delays a table access answered on the second edge after the fall
                               ends normally, because the bus interface there takes the answer
                               on the edge that makes it. A table write cut by the reset
                               changes only its own word, which holds the old value or the new
                               one. A write of which only the address or only
                               the data had arrived is not yet taken. It waits and is served
                               after the reset, unless its other half arrives on one of the first
                               three edges after the fall, which ends it in SLVERR.
after either reset ends        the first access is taken on rising edge 8 or 9 of ``axi_clk_out``
                               after ``rst_n`` rises, on edge 11 after ``axi_rst_n`` rises and on
                               edge 11 after both rise together. A simulation without delays
                               takes it one edge earlier (7 or 8, 10 and 10), because the bus
                               interface there sees the core open on the edge that opens it.
                               After a short pulse on ``rst_n``, an access presented right after
                               the rise can still be taken on one of the first three edges after
                               the fall, and it then ends in SLVERR (row ``rst_n`` low). Any
                               other access presented earlier waits with ready low and is served.
=============================  ==================================================================

Counts of edges from a reset pin assume that the pin's change is seen on the
first rising edge after it. In the chip it can be seen one edge later, and the
count is then one higher (*Lemvig-TF specification*, section "Clocks and
resets").

The muon output carries no crossing (``muon_valid`` low) from a core reset
until the first crossing after the frame has aligned has passed through the
pipeline. ``muon_first`` and ``muon_data`` are zero whenever ``muon_valid`` is
low.
