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

The bus interface serves one access at a time, read or write, and completes
it in the core before it takes the next. When a read address and a write
(address and data) are both waiting in the same cycle, the write goes first.
A write is taken when both its address and its data have arrived, in either
order. Responses come in the order of the accesses. So two accesses never
meet on one register, one table word or one macro port.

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
  candidates, and it sets idle only once no lookup is in flight.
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

Writing 1 to ``MBIST_CONTROL[0]`` starts a run. ``STATUS[4]`` is high while
it runs, and when it ends ``STATUS[5]`` is set and ``MBIST_RESULT`` holds a
sticky fail bit for each port of each macro (zero when all passed). A new
start clears ``STATUS[5]`` and the result. A run takes about 10,300 core
cycles, under the limit of 25,000.

Resets
------

=============================  =========================================================
event                          outcome
=============================  =========================================================
``rst_n`` low (core reset)     pipeline, configuration, realign count, MBIST and table
                               access cleared. The bus interface holds ``awready``,
                               ``wready`` and ``arready`` low, and an access that it had
                               already taken ends in SLVERR. The AXI clock keeps running.
``axi_rst_n`` low              only the bus interface is cleared: no valid responses,
                               ready low. Tracks keep flowing, configuration stays.
                               A register write that the core had taken completes in the
                               core; one that it had not taken is lost whole.
both low                       as both, and the divider is held, so the AXI clock stops
``rst_n`` falls during an       an access that the core answers within two cycles of the
access                         fall completes with its normal response, because the
                               synchronous clear arrives two cycles later. What it wrote
                               is still cleared by the reset. A table write cut by the
                               reset ends in SLVERR, and its word may hold the old or the
                               new value. A write of which only the address or only the
                               data had arrived is not yet taken: it waits and is served
                               after the reset.
after either reset ends        the bus interface opens after two AXI clock edges with both
                               domains out of reset. An access in the first cycle after a
                               reset ends waits with ready low until then, and is served.
=============================  =========================================================

The muon output carries no crossing (``muon_valid`` low) from a core reset
until the first crossing after the frame has aligned has passed through the
pipeline. ``muon_first`` and ``muon_data`` are zero whenever ``muon_valid`` is
low.
