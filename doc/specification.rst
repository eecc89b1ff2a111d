Lemvig-TF specification
=======================

Lemvig-TF is the backup track finder of the barrel muon trigger. When the
drift-tube chambers fail, it builds muon tracks from RPC strip clusters alone.
One chip covers four barrel sectors and sends the best four muons of every
bunch crossing to the barrel sorter. It runs on an 80 MHz core clock, twice
the 40 MHz crossing rate, so every crossing lasts two core cycles (two beats).

The chip is one top level, ``lemvig_tf``, that holds four hardened copies of
the sector partition ``lemvig_sector`` (instances ``u_sector0`` to
``u_sector3``, west to east), eight SRAM macros and its own logic. It is built
in sky130 with the sky130hd cells. Port and register behaviour is in
*Lemvig-TF interface*, and the findings of the plan review are in
*Lemvig-TF design review*.

The top comes in two revisions. Release 1.2 is the signed-off design.
Revision B is a late functional change, made as an ECO on release 1.2's
routed top without a new placement and route. It adds a quality threshold
where the candidates enter the top (section "Quality threshold
(revision B)") and one register to set it. The partitions, the macros, the
outline and every pin are those of release 1.2, and both revisions are built
from the same checkout. The rest of this specification holds for both, and
what holds for one revision alone is marked.

Data formats
------------

Cluster
~~~~~~~

A cluster is 16 bits.

========  =======  ===========================================
bits      field    meaning
========  =======  ===========================================
[15:7]    strip    strip number, 0 to 511
[6:4]     size     strips in the cluster, 1 to 7; 0 marks an empty slot
[3:0]     time     fine time, in 1/16 of a crossing
========  =======  ===========================================

Beat
~~~~

Each sector receives a 128-bit beat in every core cycle. A beat holds two
cluster slots for each of stations 1 to 4. Station ``s`` (1 to 4), slot ``k``
(0 or 1) sits at bits ``16*(2*(s-1)+k) +: 16``. A beat whose
``cluster_valid`` is low is taken as eight empty slots.

A crossing is two beats. Its cluster index ``j`` (0 to 3) for a station is
``2*beat + k``, so beat 0 carries clusters 0 and 1 and beat 1 carries clusters
2 and 3 of each station.

Candidate and muon
~~~~~~~~~~~~~~~~~~

Candidates (from a sector) and muons (at the chip output) share one 32-bit
format. An all-zero word is an empty slot. A track always has a non-zero
quality, so a word is a track exactly when its quality is not zero.

========  ========  ==================================================
bits      field     meaning
========  ========  ==================================================
[4:0]     pt        pT code from the pT table
[7:5]     quality   quality from the pT table, 1 to 7
[16:8]    strip     strip of the station-2 seed
[23:17]   bend      saturated bend, two's complement, -64 to 63
[29:24]   time      crossing time, two's complement, -32 to 31, in 1/16 crossing
[31:30]   tag       candidate: seed slot ``j``; muon: sector 0 to 3
========  ========  ==================================================

Framing
-------

One ``cluster_first`` input marks beat 0 of a crossing for the whole chip.
The top registers it with the clusters and keeps a crossing phase that
toggles every cycle. Until the first ``cluster_first`` after a core reset the
frame is not aligned and no beat is part of a crossing. The first
``cluster_first`` aligns the frame. After ``rst_n`` rises, a ``cluster_first``
counts from the third rising edge of ``clk`` on. The first two edges ignore
it, because the input registers are still held in reset. Once the frame is
aligned, a beat is beat 0 when ``cluster_first`` is high or the previous beat
was beat 1, and beat 1 otherwise.

A ``cluster_first`` that arrives when the previous beat was beat 0 realigns
the frame: this beat becomes beat 0, and the crossing that began one cycle
earlier has no beat 1 and is dropped. A dropped crossing never enters any
window or history, gives no muons, and leaves a one-cycle gap in
``muon_valid``. Every realignment increments ``REALIGN_COUNT``, which
saturates at 65535. The first alignment after reset is not counted.
A missing ``cluster_first`` on a beat 0 changes nothing.

A realignment delays the crossing that follows by one cycle, and the sector
absorbs that delay without changing its latency. Two or more realignments in
a row delay it too far: the crossing completed just before them then gives
empty candidates (its seeds are not searched), and it adds nothing to the
cancellation history. Its muon slots are still sent, empty.

The top passes the aligned frame (high on beat 0) to every sector as its
``cluster_first``, so the four sectors and the sorter always work on the same
crossing. In the rules below, "the previous crossing" means the previous
crossing that was not dropped.

Sector partition
----------------

Window
~~~~~~

Each sector keeps a window of three crossings, N-1, N and N+1, which is twelve
clusters for each station. Window index ``w = 4*c + j`` where ``c`` is 0 for
N-1, 1 for N and 2 for N+1. Beat 0 of a crossing waits in a staging register
until beat 1 arrives, and the window then shifts by the whole crossing, so it
stays fixed for the two cycles in which the seeds of crossing N are searched.
While a sector is disabled, each beat is taken as empty when it enters the
sector.

Seeds and lanes
~~~~~~~~~~~~~~~

The seeds of crossing N are its four station-2 clusters that are not empty,
seed slot ``j`` = 0 to 3. Fit lane ``l`` handles the seeds of slot ``k = l``
of each beat, so with ``LANES = 2`` lane 0 resolves seeds 0 and 2 and lane 1
resolves seeds 1 and 3, one seed per lane per cycle. The design is built with
``LANES = 2``, so all four seeds of every crossing are resolved.

Road lookup
~~~~~~~~~~~

Each seed reads the road table of its sector at address ``seed strip``. Lane
``l`` reads table port ``l``. The read is issued from the sector's input
register, beat by beat, while crossing N+1 is still arriving. A road entry is
32 bits.

=========  =============================================================
bits       field
=========  =============================================================
[9:0]      station 1: offset [9:4] (two's complement), width [3:0]
[19:10]    station 3: offset [19:14], width [13:10]
[29:20]    station 4: offset [29:24], width [23:20]
[30]       enable: 0 gives no track for this seed
[31]       unused, written and read back as stored
=========  =============================================================

For each of stations 1, 3 and 4 the road gives ``low = seed + offset`` and
``high = low + width`` (so a road spans 1 to 16 strips), computed without
overflow. The window is clipped to strips 0 to 511: a cluster is inside when
``max(low, 0) <= strip <= min(high, 511)``. The centre is not clipped.

Nearest cluster
~~~~~~~~~~~~~~~

For each of stations 1, 3 and 4, the lane takes, of the twelve window
clusters of that station that are not empty and lie inside the road, the one
with the least distance ``|2*strip - (2*low + width)|``. Of equal distances the
lower window index ``w`` wins. The hit pattern ``p`` has bit 0 for station 1,
bit 1 for station 3 and bit 2 for station 4, set where a cluster was found.
A seed gives a track only when its road is enabled and ``p`` is not zero.

For each hit the lane records the cluster's strip, size, fine time and its
crossing offset ``d = c - 1``, and keeps its window index for cancellation.

Bend fit
~~~~~~~~

The bend is a least-squares slope of strip against station radius, through
the seed and the hits, with the station radii 430, 520, 630 and 735 cm,
scaled to a 305 cm lever arm. For hit ``s`` let ``dx(s) = strip(s) - seed``.

``sum = C1(p)*dx(1) + C3(p)*dx(3) + C4(p)*dx(4)`` over the hits, and
``bend = saturate((sum + 16) >>> 5)`` to -64 .. 63, where ``>>>`` is an
arithmetic shift (a floor division).

=====  =====  =====  =====
p      C1     C3     C4
=====  =====  =====  =====
1      -108   0      0
2      0      89     0
3      -47    50     0
4      0      0      45
5      -26    0      34
6      0      1      45
7      -28    10     29
=====  =====  =====  =====

The coefficients are ``round(32 * 305 * (r(s) - mean_r) / sum((r - mean_r)^2))``
over the seed and the stations of the pattern, rounded half away from zero.

Crossing fit
~~~~~~~~~~~~

Each point (the seed and every hit) has a weight ``size`` and a time
``t = 16*d + time - tof(station)``, where ``tof`` is the station's 4-bit time
of flight from ``TIME_OF_FLIGHT`` and ``d`` is 0 for the seed. With
``W = sum(size)`` (2 to 28) and ``S = sum(size * t)``, the crossing time is
``saturate((S * R(W) + 512) >>> 10)`` to -32 .. 31, where ``R(W)`` is
``round(1024 / W)`` from the table below. Every point time lies within -31 .. 31
and ``W * R(W)`` is at most 1036, so the result itself stays within
-31 .. 31 and the saturation never acts. It is kept as a guard for the
table's rounding.


==  ===  ==  ===  ==  ===  ==  ===
W   R    W   R    W   R    W   R
==  ===  ==  ===  ==  ===  ==  ===
2   512  9   114  16  64   23  45
3   341  10  102  17  60   24  43
4   256  11  93   18  57   25  41
5   205  12  85   19  54   26  39
6   171  13  79   20  51   27  38
7   146  14  73   21  49   28  37
8   128  15  68   22  47
==  ===  ==  ===  ==  ===  ==  ===

pT lookup
~~~~~~~~~

The track then reads the pT table of its sector at address
``{p[2:0], bend[6:0]}``, lane ``l`` on port ``l``. The 8-bit entry is pT code
[4:0] and quality [7:5]. A quality of 0 marks a pattern that is rejected, and
the track is dropped. Otherwise the track becomes a candidate word with tag
``j``.

Rank
~~~~

Rank is a total order. A track ranks higher with a higher pT code, then a
higher quality, then a lower seed slot. At the top, candidates then rank by
lower sector, then lower candidate slot. So of two equal tracks the one from
the lower slot is kept.

Cancellation in the sector
~~~~~~~~~~~~~~~~~~~~~~~~~~

Only tracks take part, that is seeds whose road was enabled, that found at
least one hit and whose pT entry has a non-zero quality. Two tracks share a
cluster when both have a hit in the same station on the same cluster, that is on the same crossing and the same index ``j``. Seeds
are never shared. A track of crossing N is cancelled when

* a higher-ranked track of crossing N shares a cluster with it, whether or
  not that track is cancelled itself, or
* a candidate sent for one of the previous two crossings shares a cluster
  with it. The window of crossing N-2 overlaps that of N only in crossing
  N-1, so only the candidates that were sent are kept for this.

Of the tracks that are left, the sector sends its best two, the best in
candidate slot 0 and the next in slot 1, with empty words where there are
fewer. Both candidates of a crossing appear on ``candidate_data`` in the
cycle in which ``candidate_first`` is high, and stay there for the next cycle.

Top level
---------

Quality threshold (revision B)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B drops weak candidates where they enter the top. A candidate whose
quality (bits [7:5]) is below ``QUALITY_MIN`` becomes an empty slot, an
all-zero word with its valid low. This happens ahead of cross-sector
cancellation and the sort, so a dropped candidate cancels no candidate of
the neighbouring sector, takes no place in the sort and is never sent. A
track always has a non-zero quality, so with ``QUALITY_MIN`` at 0 (its reset
value) or 1 nothing is dropped and the muons are those of release 1.2.

The sector does not see the threshold. A candidate that the top drops has
already taken part in its sector's cancellation and in the choice of the
best two, and it stays in the sector's history of sent candidates. So it can
still cancel a track of its own sector, in its own crossing or in the next
two, and a third track that it kept out of the sector's best two is not sent
in its place.

All eight candidates of a crossing are judged against one value. On the edge
on which the candidate stage captures a crossing beside the columns, a
threshold register of the stage takes the value of ``QUALITY_MIN``, and on
the way from the capture registers to the transport registers each candidate
is compared with it. The compare adds no register stage.

=======  ====================================  ======================================================
address  release 1.2                           revision B
=======  ====================================  ======================================================
0x0000   ``IDENTITY``, reads 0x4C54_4601       ``IDENTITY``, reads 0x4C54_4602
0x001C   not mapped, every access ends in      ``QUALITY_MIN``, RW, [2:0] least quality of a
         DECERR                                candidate that is kept, reset 0
=======  ====================================  ======================================================

Like the other registers, ``QUALITY_MIN`` is cleared by a core reset and not
by an AXI reset, and a write takes bits [2:0] whatever ``wstrb`` holds.

When a write takes effect
^^^^^^^^^^^^^^^^^^^^^^^^^

The command engine writes ``QUALITY_MIN`` in the core cycle after it takes
the write, on the same edge on which it answers it. Call that edge the write
edge. A crossing is judged against the value that ``QUALITY_MIN`` holds just
before the crossing's capture edge. So a crossing captured on the write edge
is still judged against the old value, and every crossing captured after it
against the new one.

Take the cycle in which beat 0 of a crossing is at the cluster port as its
cycle 0. The crossing is then captured on the rising edge that starts its
cycle 20, and the first beat of its muons is at the muon port in cycle 25
(the second in cycle 26, the latency).

The write edge is a rising edge of the AXI clock, because the core takes a
request on the core edge after the AXI edge that issued it and writes on the
edge after that. The answer then crosses to the bus interface, which asserts
BVALID on the next rising edge of the AXI clock, two core cycles after the
write edge. With B the rising edge on which BVALID is first asserted, this
gives:

* Every crossing whose beat 0 is at the cluster port in the cycle that B
  starts, or later, is judged against the new value. The rule has a margin
  of ten crossings, because such a crossing is captured 20 cycles after B
  at the earliest.
* Every crossing whose first muon beat leaves the muon port six or more
  cycles after B is judged against the new value, and every crossing whose
  first muon beat leaves three or fewer cycles after B, or before B, is
  judged against the old value.
* The one crossing between them, whose first muon beat leaves four or five
  cycles after B, is captured one cycle before B or on B. That is after the
  write edge, so it is judged against the new value.

In a simulation without delays (RTL, or a netlist without its timing), the
AXI registers already see the answer on the write edge itself, because the
AXI clock comes from a register on the core clock. BVALID is then asserted one
AXI clock cycle earlier, on the write edge, and the crossing between them is
judged against the old value. The first two rules hold in both cases.

For example, let beat 0 of a crossing be at the cluster port in cycle 162,
so that the crossing is captured on edge 182 and its first muon beat leaves
in cycle 187. A write whose write edge is edge 180 applies to it. BVALID is
asserted on edge 182, and the muon beat leaves five cycles after it. A write
whose write edge is edge 182 does not apply to it. BVALID is asserted on
edge 184, and the muon beat leaves three cycles after it.

How revision B is built
^^^^^^^^^^^^^^^^^^^^^^^

The released RTL in ``rtl/`` stays locked. Revision B's RTL is the released
RTL with four modules replaced by whole files in ``eco/revb/rtl/top/``: the
command engine, the control block, the candidate stage and the top. Its own
design description, ``designs/lemvig_tf_revb.json``, names them. The bench
is the project's bench compiled with the define ``LEMVIG_REVB``, whose run
list adds ``test=quality`` and folds the second random seed into the first
random run.

In the layout, the change is a patch module, ``eco/revb/patch/``,
synthesized alone into 342 cells:

* 264 gates that zero candidate bits and valids on the way to the transport
  registers;
* eight comparators;
* the decode and read-back of ``QUALITY_MIN``;
* six registers (``QUALITY_MIN`` and the crossing threshold).

*Lemvig-TF integration notes*, section "Revision B", gives how the ECO
places and routes it on release 1.2's top.

Cross-sector cancellation
~~~~~~~~~~~~~~~~~~~~~~~~~

Neighbouring sectors share an edge: the high strips of sector ``s`` meet the
low strips of sector ``s+1``. With ``EDGE_WIDTH`` = E (0 to 63), a candidate of
sector ``s`` with ``strip >= 512 - E`` and a candidate of sector ``s+1`` with
``strip < E`` of the same crossing are duplicates, and the lower-ranked of the
two is cancelled. As in the sector, a candidate is cancelled by any
higher-ranked duplicate, cancelled or not. E = 0 turns this off. In
revision B only the candidates that the quality threshold has kept take part.

Sort and output
~~~~~~~~~~~~~~~

The top sorts the eight candidates that are left by rank and sends the best
four, with the sector number in the tag, as two beats of ``muon_data``:
muons 0 (best) and 1 in beat 0 at bits [31:0] and [63:32], with
``muon_first`` high, then muons 2 and 3 in beat 1. Empty slots are zero.
``muon_valid`` is high on both beats of every crossing that was not dropped,
including crossings with no muons.

Latency
-------

No stage stalls, so the latency is fixed. It counts from the cycle in which
beat 0 of a crossing is at the cluster port to the cycle in which beat 1 of
its muons is at the muon port, and must be at most 32 cycles.

========================================================  ======
stage                                                      cycles
========================================================  ======
input register at the top, sector input register           2
window complete with crossing N+1 (road reads overlap)     4
window bounds from the road entry, second seed one later   2
nearest-cluster search                                     4
bend and crossing fits                                     3
pT read (address register, half-cycle read, capture)       3
assemble, cancel, pick best two, output register           4
top candidate registers and transport to the sorter        3
cross-sector cancellation, 8-to-4 sort                     3
muon output registers, second beat                         2
total budget                                               30
========================================================  ======

The table is a budget. The testbench measures the latency and checks that it
is the same for every crossing and at most 32 cycles. Revision B adds no
register stage, so its latency is that of release 1.2.

Memories
--------

Each sector has a road table (``sky130_sram_2kbyte_1rw1r_32x512_8``,
512 x 32) and a pT table (``sky130_sram_1kbyte_1rw1r_8x1024_8``, 1024 x 8) at
the top level, beside its partition. Tables are per sector because the
chamber alignment differs. Each macro stands in a wrapper with its own BIST
collar: input multiplexers, a comparator with a sticky fail flag per port,
and a test-mode bypass of its read data.

Port 0 (read-write) serves lane 0, table loading over AXI4-Lite and MBIST.
Port 1 (read-only) serves lane 1 and MBIST reads. A lookup is a round trip.
The partition registers the address and select and drives them out, the
macro latches them on the next rising edge and gives data after the falling
edge, and the partition captures the data in a register at its input pin on
the following rising edge. The return leg therefore has half a cycle.

A table access over the bus uses port 0 too. The collar of the owning macro
captures the read word beside the macro, on the same half-cycle leg, and the
collars that do not own the bus hold zero. Each collar ORs its word with the
word of its eastern neighbour, so one road word and one pT word run west to
the command engine in the next cycle, in place of a bus from every macro.

Each table pair has one owner at a time, kept in the core domain: the lanes,
the bus or the BIST. The rules that keep them apart are in
*Lemvig-TF interface*, section "Table ownership".

MBIST
~~~~~

MBIST runs March C- on all eight macros in parallel:
up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0),
with all-zero and all-one words. The address runs over 1024 words. A road
table takes part only at addresses below 512, so it sees the same elements
on its own 512 words. Writes go through port 0. Every read element reads the
same address on port 0 and port 1 in the same cycle, and each port's data is
compared with the expected word two cycles later. One operation is issued
per cycle, so a run takes 10 x 1024 operations plus a few cycles to drain.

In test mode each collar replaces the read data of both ports with its
macro's port-0 write data (``din0``, the low 8 bits on a pT table), so no
scan flop captures an unknown macro output.

Clocks and resets
-----------------

``clk`` (80 MHz) enters at the west edge. A divider in the core domain makes
the 40 MHz AXI clock, whose rising edges fall on rising edges of ``clk``. It
is forwarded on ``axi_clk_out`` to the AXI4-Lite master, and the AXI4-Lite
port timing counts from that pin. The AXI4-Lite domain holds only the bus
interface. All configuration registers live in the core domain, written over
the synchronous crossing. No AXI signal enters a partition, and every
partition port is a core-clock port.

There are two resets. ``rst_n`` resets the core domain and ``axi_rst_n`` the
bus interface. Each asserts asynchronously and is released through a
two-stage synchronizer in its own domain. The divider is held only while both
resets are asserted, and that hold is taken and released through a
synchronizer on ``clk``, so the AXI clock never glitches and keeps running
through either reset alone. The hold is taken ten core cycles after both
resets go low, so that the bus interface sees its own clear on a running
clock before the clock stops. When the first of them rises, the first rising
edge of ``axi_clk_out`` comes on the fourth rising edge of ``clk`` after it.
At power-up both resets must be asserted together, because the divider has no
reset of its own.

Counts of clock edges from a reset pin, here and in *Lemvig-TF interface*,
assume that the pin's change is seen on the first rising edge after it, as in
a simulation without delays. In the chip a reset pin reaches its
synchronizers up to 10 ns after it changes (*Lemvig-TF integration notes*,
section "Resets and their order"). A change less than about 10 ns before a
rising edge can then be seen one edge later, and the count from the pin is
one higher.

The synchronized core reset reaches each partition through a release stage
of its own, one register per column next to the partition's reset pin. It
asserts with the synchronized reset and releases one core cycle after it,
and it is bypassed in test mode like the synchronizers. The reset then
crosses the die to a register with a whole cycle to spare, and the
partition's reset tree, which takes about 5 ns at the slow corner, starts
from a short wire. Without it the path from the synchronizer in the west
block to sector 3's reset pin, about 4 mm, missed setup by 0.20 ns (run 11).
A partition leaves reset one cycle after the rest of the core. Its first
beat comes through the top's input registers, which take one cycle too, so
no beat is lost.

However short the pulse on ``rst_n``, a partition stays in reset over at
least three rising edges of ``clk``, because both synchronizer stages and the
release stage leave reset only on an edge. A lane's flag for a road read in
the macro (``latched_valid``) copies only the road select, which the reset
clears, so the flag is clear after the first of those edges. Before that edge
it reaches only flops that are held in reset themselves (the next stage of
the road read and the idle status), so its own reset changes nothing at the
ports in ``func`` or ``mbist``. The reset is kept for test mode, where
``rst_n`` reaches the flops directly and can rise again before any
``scan_clk`` edge, which would leave the flag set.

Flops on one side of the crossing that the other side samples take only a
synchronous clear, from a second synchronizer of their own reset that has no
asynchronous reset. Their assertion and release are then both synchronous, so
the other side never sees a half-cleared request or response. The request
and response travel as toggles, with their address and data held in flops
beside them.

The core opens to bus requests only after two rising edges of the AXI clock
with both domains out of reset. Before that, and while either reset is
active, the core follows the request toggle without acting on it, so a
random value left from power-up is never taken as a request. From the fall
of the synchronized core reset until the synchronous clear has ended, the
command engine carries out no register write, MBIST start or table access.
That reset falls with ``rst_n`` but is released two edges before the clear,
so without this a command taken in between could write a register that has
already left its reset. Nothing that reaches the core during a reset is
carried out after it, however short the pulse on ``rst_n``.

The bus interface's ``awready``, ``wready`` and ``arready`` take no
asynchronous clear from ``rst_n``, because the master samples them on edges
of ``axi_clk_out``. A clear at any other moment could change them inside the
master's setup time, and the master would then count a handshake that the
interface did not take. A core reset reaches them through a synchronizer on the AXI clock and
takes them low on a rising edge. They can therefore still be high on the
first three rising edges of ``axi_clk_out`` after ``rst_n`` falls, and they
are low from the fourth. An access that the interface takes on those edges
ends in SLVERR. Only ``axi_rst_n``, under which the master is reset as well,
clears them asynchronously.

A core reset keeps the table words. The registers of the bus access and of
the BIST, which drive the macros' write inputs, take no asynchronous clear,
so a reset never changes a write input between clock edges. The lanes'
selects and addresses are cleared with the partition and can cut a read,
never change a word. The registers of the bus access take only the synchronous
clear, and their address, mask and data follow the command every cycle, so
only the select and the owner depend on whether a table access starts. The
collars' BIST input registers have no reset, since they follow the sequencer
one edge later. When a core reset cuts a table write, the write can change
only its own word, and that word holds the old value or the new one. Every other word is kept through a core
reset. An MBIST run writes every word anyway, and a reset that ends a run
leaves the words as far as the run had written them.

Modes
-----

=========  ==============  ===========  ===============================================
mode       ``test_mode``   ``scan_en``  what is timed
=========  ==============  ===========  ===============================================
func       0               0            ``core_clk``, ``axi_clk``, lanes own the macros
mbist      0               0            as func, with the BIST owning the macros
shift      1               free         ``scan_clk`` alone, shift and capture
=========  ==============  ===========  ===============================================

In test mode ``scan_clk`` (25 MHz, asynchronous to ``clk``) replaces both
functional clocks through clock multiplexers behind wrappers, and the reset
synchronizers are bypassed, so ``rst_n`` and ``axi_rst_n`` reach the flops
directly. ``scan_en`` is left free in mode ``shift`` so that shift paths and
capture paths are both timed on ``scan_clk``. The partition is timed in
``func`` and ``shift`` only, because the BIST multiplexers sit at the top.

Scan
----

Scan is full scan. Flops are swapped for scan flops after the floorplan and
stitched by location after the first global placement, into chains of at
most 1,000 flops that lie within 10% of each other at each level. Each
partition has five chains on its ``scan_in[4:0]`` and ``scan_out[4:0]``
ports, declared in its RTL with the outputs tied low before stitching. They
run straight to top-level pins: partition ``s`` chain ``i`` uses
``scan_in[5*s+i]`` and ``scan_out[5*s+i]``. The top's own five chains use
``scan_in[24:20]`` and ``scan_out[24:20]``, tied low in the RTL like the
partition's. The 10% rule holds over all 25 chains at the top's pins, those
through the partitions included. With 3,013 flops on its own chains after
synthesis, four chains of about 753 would lie 14.5% above the partitions'
644, while five chains of about 603 lie 6.4% below them.

One top flop stays off the chains: the AXI clock divider. It makes a clock,
which the scan clock replaces in test mode, and its clock pin runs about
2 ns ahead of the other registers so that the AXI registers behind it arrive
with the core's. On a chain it would sit far outside the spread that
sign-off allows the scan registers in mode ``shift``. The top's chains so
hold 3,013 of its 3,014 flops in release 1.2. Revision B adds its six
registers (``QUALITY_MIN`` and the crossing threshold) to two of the top's own
chains, so they hold 3,019 of 3,020.

Clock gating
------------

The clock-gated block is revision B implemented again at both levels for
less power, as a pin-compatible replacement (*Lemvig-TF integration notes*,
section "Clock-gated block"). It gates the clock of every register bank
whose load enable synthesis can use, and the clocks of the eight table
macros. Each gate is a
``sky130_fd_sc_hd__sdlclkp`` integrated clock gate: a latch, open while the
clock is low, holds the enable, and an AND passes the clock. Synthesis puts
a gate in place of the enable multiplexers of each bank of at least four
bits that shares an enable, and none of its gates drives more than 16
registers.

==============================  ====  =====  ===========================  ============
bank (partition)                bits  gates  enable                       enable duty
==============================  ====  =====  ===========================  ============
``window_cluster``              744   47     ``beat_one``                 0.50
``staging_cluster``             96    6      ``input_first``              0.50
``u_select.candidate_data``     64    5      ``ranked_first``             0.50
``u_select.history_index``      48    4      ``ranked_first``             0.50
``u_select.history_found``      12    1      ``ranked_first``             0.50
``u_select.candidate_valid``    2     1      ``ranked_first``             0.50
lane ``road_address`` (x2)      18    4      ``seed_valid``               0.08
lane ``pt_address`` (x2)        20    4      last fit stage's valid       0.08
==============================  ====  =====  ===========================  ============

The duty is the share of the bench's workload run (``test=workload``, all
248,550 ns of it) in which the gate's enable is high, from the sign-off
command's activity of run 21. Two gates of the selection each drive
registers of two or three of its banks, so the table counts them more than
once: the partition has 69 gates in all, which hold 1,004 of its 3,220
register clock pins. The other 2,216 registers of the partition load on
every cycle in the RTL, the lane and fit pipelines among them, so they have
no enable to gate.

At the top synthesis gates none of its own banks. Every register there that
has a load enable is cleared through a reset synchronizer with a test-mode
bypass and clocked through a test clock multiplexer, and synthesis takes the
bypass's ``test_mode`` for an untimed input in the clear, so it keeps those
enable multiplexers. The bus interface's banks, which it could gate, are
left out: they run on the 40 MHz clock and would save some 0.2 mW, the bus
tree has no earlier net from which their gates could be clocked, so their
registers would arrive some 0.7 ns after the other bus registers, and their
enables stay unknown for several cycles after reset. The top's saving
therefore comes from its sixteen table gates alone.

Each table macro's ``clk0`` and ``clk1`` get a gate of their own, enabled by
the inverted chip select of that port (``csb0``, ``csb1``). A netlist step
after synthesis (``scripts/gate_table_clocks.py``) adds these gates. The macro acts
only on clock edges with its chip select low: an edge with the select high
latches inputs that nothing reads before the next selected edge latches them
again, and writes and reads nothing. Leaving those edges out changes no read
data and no memory word. The macro's Liberty charges 13.81 pJ (road table)
or 9.39 pJ (pT table) for every edge of each clock pin whatever the chip
select, so the gates save what the deselected cycles cost. That figure rests
on the typical-only macro view and is an estimate.

Test enable
~~~~~~~~~~~

The test enable ``SCE`` of every gate is ``scan_en``. Synthesis, and the
netlist step that adds the table gates, leave it tied low, and scan
insertion joins it to ``scan_en`` with the chains, after the first global
placement. In mode ``shift`` every gated clock so runs, and the registers
behind a gate shift with the rest of their chain. In capture
(``scan_en`` low) each gate follows its functional enable, so the gating
logic is tested. No clock gate is in a scan chain. In mode ``func`` sign-off
holds ``scan_en`` at 0, and equivalence compares every gate as the enable it
replaced.

Gate timing
~~~~~~~~~~~

Each gate stands beside what it drives: a table's gate at the macro's clock
pin, a bank's gate among its registers. The gate delays its registers by its
own delay and by its tree. At the top each gate's clock pin is therefore
taken from an earlier net of its column's tree, or through a buffer of its
own from one, and padded until the macro's clock pin arrives with the
column's registers (``flow/lemvig_tf/clock_tree.tcl``). The partition's tree
builder balances the gated branches against the rest itself. The gates'
enables are timed as clock gating checks, setup and hold against the rising
clock edge at the gate, in every mode at both corners.

Checking the gates
~~~~~~~~~~~~~~~~~~

Equivalence (``make equivalence-lowpower``) proves both clock-gated
netlists equal to revision B's RTL, with the hints from synthesis that name
the enable each gate replaced. The top is proved against a reference that
has the same table gates, because the proof compares the macros at their
pins.

The sign-off command's comparison with the RTL (check ``rtl``) also compares
the tables' pins, and the RTL clocks the tables directly, so the clock-gated
top's configuration holds each table gate open (an ``[[inserted]]`` entry
with its reason). That a shut gate changes nothing therefore rests on the
macro's behaviour, argued above, and on the testbench, which passes on the
final netlists with the gates acting (check ``gatesim``).

Floorplan
---------

The chip sits between the link receiver to the north and the barrel sorter
to the south, so it is a long strip, 5:1. Clusters enter along the north
edge over their sectors, sectors run west to east, muons leave at the middle
of the south edge, and the AXI4-Lite, clock, reset and test pins are on the
west edge.

All sizes below are derived from the macro LEFs and the placed netlists, and
the layout scripts compute them by query in the same way.

Macro stack
~~~~~~~~~~~

Each column holds its partition on the west and a stack of its two macros on
the east. The road table (683.10 x 416.54 um) sits on top in R0, so its
port-0 address pins face the partition. The pT table (455.30 x 446.46 um)
sits below it, mirrored (MX) and flush west, so its port-0 pins face the
partition too. The gap between the tables carries port-0 read data and write
data of both tables, lane 1's address to the area east of the pT table and
the BIST's compare signals, and all of them enter it at its west mouth. Up to
198 nets must pass that mouth (run 11, see the wire count below), against
about 3.1 free tracks per micron on met1 and met3. Held to 90% of the tracks,
they need 71 um. The SRAM top edges must lie just above a multiple of 6.9 um
for the router to reach their pins, so the gap grows in steps of 6.9 um, and
73.36 um keeps both top edges 1.0 um above a grid line. The stack is then
446.46 + 73.36 + 416.54 = 936.36 um tall.

The pT table is 227.8 um narrower than the road table. The area east of it
gets rows and taps, and holds the port-1 collars and lane 1's address
drivers, so it is no plain channel.

Partition
~~~~~~~~~

The partition is as tall as the stack, 936.36 um. With two rows (5.44 um)
of core margin at each end it has 340 rows, a core 924.80 um tall. Its width
comes from its cell area at 52% utilization, counting every flop as its scan
flop: 172,867 um2 / (0.52 x 924.80 um) = 359.47 um, rounded up to 359.72 um
of core on the site grid, or 368.00 um of die with its side margins. Its
area, 344,580 um2, stays under the 352,000 um2 that the outline allows.

Every pin faces the logic it meets in the top. Clusters enter on the north
edge under their input registers and candidates leave on the south edge.
Table requests and read data face the stack on the east edge, each lane
level with the pins it reaches (lane 0 beside the tables' port-0 pins, lane 1
at the table gap, its read data near the strips). The clock, configuration,
status and reset pins stand on the east edge above the road-table requests,
because the column's clock tap and the command engine's wires come down the
gap east of the partition. The scan pins stand on the east edge at its south
end, where the chain wires drop to them inside the gap. On the west edge, as
first planned, the scan, configuration and clock nets of run 11 crossed the
partition on met5 to reach logic east of it, and broke the antenna rule at
its pins.

Top
~~~

Each partition and each table stack closes met1 to met4 over its full
height, so every wire from one column to the next runs in a strip or on
met5. The strips are sized from the wire count: at least 63 um in the north
for the cluster pins, input registers, column wires and the bus interface's
link to the command engine, and at least 56 um in the south, whose middle
holds the sorter and the candidate and muon registers (at 52.8 um that
middle overflowed in the global route). With the stack, one 6.9 um grid step
for its position and the core margins, the die is 1074.40 um tall and five
times as wide, 5371.88 um, or 5.77 mm2 against the 5.8 mm2 that the outline
allows. The strips come out at 67.46 um (north) and 59.70 um (south).

From west to east the core holds a block of about 180 um for the bus
interface, divider, resets and test control, then four columns. The bus interface and the clock unit are held in that block by a
placement region, which ends 60 um below the north strip so that the bus
interface's link to the command engine runs over sector 0 on met5 and not
through the strip's corner. The command engine, which drives the table buses of all
eight collars and takes the end of the read chain, has a region of its own in
the gap between sector 0 and its tables, from the road table's bottom edge to
the north strip, with 120 um left along the tables for column 0's collars.
The MBIST sequencer shares it, since the engine starts a run from the
partitions' idle flags. Placed among the collars it drives, 1.2 mm east of
the engine, it made sector 3's ``status_idle`` miss its port budget (run 23).
Reaching down beside the table gap, or with 40 or 80 um for the collars, the
region took the tracks of the gap's west mouth. The column gaps are 29.9 um (65 sites)
wide and have no rows, so they are plain channels that carry wires only.
With soft blockages over them, repair filled them with the buffers of nets
that cross the columns on met5, and the wires that dropped to those buffers
left the gaps short of vertical tracks. The width left over goes into the
gaps between each partition and its stack, 214.36 um each, which have rows
and hold the port-0 collars and the lane-0 wires. The last road table
stands one column gap from the core's east edge, so that its port-1 pins on
that edge get a channel like the other tables'. Flush with the edge, their
wires came down on met5 with no row near for a diode (run 12).

The west edge holds two rows of pins on met3, 5.44 um apart. The first
starts at the clock pin, level with the north strip, and holds ``rst_n``,
``axi_rst_n``, ``axi_clk_out`` and the bus below it. The second starts level
with the south strip and holds every test pin, from the bottom up: the
partitions' chain ports, each ``scan_in[k]`` beside its ``scan_out[k]`` in
the order of k, the top's own chains (``scan_in[24:20]``, ``scan_out[24:20]``),
``scan_en``, ``test_mode`` and ``scan_clk``. The partitions' chain wires
cross the columns on met5, each at a level of its own between 107 and 461 um
up, below the table gaps and off the supply straps, with a repeater in every
partition gap and beside every pT table on the way, and drop to the scan
pins at the south end of each partition's east edge. Left to repair, their
buffers went into the south strip and the wires ran along it beside the
candidates, which overflowed it (run 23). The
core clock multiplexer, which joins ``clk`` and ``scan_clk``, is placed at
the top of the west block under the clock pin, where the trunk turns east.
Left to the placer, it stood halfway between the two pins and its output
missed the clock slew bound after the tree (run 23).

Wire count
~~~~~~~~~~

Every wire from one column to the next runs in a strip or on met5, and every
wire into a table gap enters at its west mouth, so the floorplan is sized
from the number of nets that must cross a few cuts. We count them on run 11's
placed top (``6_place.odb``) with ``make wire-demand``. A net must cross a cut
when it has pins on both sides of it, with each pin of a block moved half a
micron out across its nearest edge, into the channel that its wire leaves
through. Nets are counted as placed, so a buffered net counts once for every
buffer stage that crosses. Nets are sorted into groups by the names of the
net, its ports and its pins, and a net that matches no group is traced back
through buffers and inverters to its driver, then forward through the
buffers that it drives and at most two gates (a collar's multiplexer takes
the group of the table pin behind it). About 3,000 of the 16,000 nets, most of
them inside the sorter and the command engine, still match nothing and are
counted as other.

========  ==============================================================================
group     patterns (tried in this order)
========  ==============================================================================
clock     clock nets, ``clk``, pins ``clk``, ``clk0``, ``clk1``, ``CLK``, ``GATE``, ``clknet*``, ``clock_*``
reset     ``rst_n``, ``axi_rst_n``, ``test_mode``, pins ``RESET_B``, ``SET_B``, ``*_reset_sync*``
dout0     SRAM ``dout0``, partition ``road_data[31:0]``, ``pt_data[7:0]``, ``captured0``, ``chained_word``, ``bus_read_register``, ``road_capture``, ``pt_capture``
dout1     SRAM ``dout1``, partition ``road_data[63:32]``, ``pt_data[15:8]``, ``captured1``
lane 1    SRAM ``addr1``, ``csb1``, partition ``road_address[17:9]``, ``road_select[1]``, ``pt_address[19:10]``, ``pt_select[1]``
din0      SRAM ``din0``, ``wmask0``, ``table_write_data``, ``table_mask``
BIST      ``u_mbist``, ``local_*``, ``compare_*``, ``expected_*``, ``.fail``
port 0    SRAM ``addr0``, ``csb0``, ``web0``, partition ``road_address[8:0]``, ``road_select[0]``, ``pt_address[9:0]``, ``pt_select[0]``, ``table_address``, ``table_select``
config    partition ``config_*``, ``status_idle``, ``time_of_flight``, ``enable``
cand.     partition ``candidate_*``, ``u_candidate_stage``, ``u_duplicate_cancel``, ``u_sorter``
cluster   ``cluster_*``, ``u_input_stage``
bus       ``s_axi_*``, ``u_control.u_axi_interface`` (from run 15)
scan      ``scan_*``, pins ``SCE``, ``SCD``, only for a net that loads scan inputs alone (from run 15)
========  ==============================================================================

The ``enable`` pattern also takes some clock-gate enables, so the
configuration counts are upper bounds.

Places
^^^^^^

Column ``s`` has partition ``Ps``, road table ``Rs`` and pT table above the
south strip. The cuts are:

=============  ===============================================================================
place          cut
=============  ===============================================================================
``Psw.N/M/S``  the west edge of partition ``s`` (for ``P0w`` the west block's east edge), in the north strip, over the partition, in the south strip
``Rse.N/M/S``  the east edge of road table ``s``, in the north strip, over the stack (the area east of the pT table and the table gap are open below the road table), in the south strip
``Gsm``        the west mouth of table gap ``s``, counting the nets with a pin in the gap or in the area east of the pT table and a pin west of the mouth
``Pgs.top``    the partition gap at the stack's top edge, for nets with a pin in the column's gap, table gap or east area and a pin above
``Pgs.mid``    the partition gap at the road table's bottom edge (the top of the table gap), for nets with pins on both sides and one of them in that zone
``Pgs.bot``    the partition gap at the stack's bottom edge, as ``Pgs.top`` toward the south strip
``NW.strip``   the north strip over the middle of sector 0
``NW.block``   the west block at the height of the stack's top edge
=============  ===============================================================================

At a column boundary a net goes to the north or south band when the nearest
pins on both sides lie in that strip, and to the middle band otherwise.

Nets that must cross, run 11 as placed:

=========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
place      clock    reset    dout0    dout1    lane 1   din0     BIST     port 0   config   cand.    cluster  scan     other    total
=========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
P0w.N      0        6        0        0        0        0        0        0        0        0        4        47       16       73
P0w.M      1        14       0        0        0        0        0        0        19       3        0        157      29       223
P0w.S      0        1        0        0        0        0        0        0        0        0        0        10       0        11
R0e.N      1        4        43       0        0        12       18       2        2        0        2        2        0        86
R0e.M      0        0        25       2        6        15       12       15       53       11       0        32       3        174
R0e.S      0        0        2        1        0        0        1        0        2        59       0        5        0        70
P1w.N      0        6        39       0        0        11       21       2        3        0        2        2        0        86
P1w.M      1        0        12       2        0        16       12       15       37       15       1        21       3        135
P1w.S      0        0        2        1        0        0        1        0        2        55       0        5        0        66
R1e.N      0        2        36       0        0        10       7        2        0        0        2        0        0        59
R1e.M      0        2        17       0        6        16       17       13       39       116      0        23       15       264
R1e.S      1        2        0        0        0        0        0        0        1        59       0        14       2        79
P2w.N      0        3        36       0        0        8        7        2        0        0        6        0        0        62
P2w.M      0        1        17       0        0        16       16       12       20       72       2        11       3        170
P2w.S      1        4        0        0        0        0        0        0        0        76       0        8        0        89
R2e.N      0        2        29       0        0        4        0        1        0        0        2        0        2        40
R2e.M      1        1        26       0        6        17       16       8        21       1        0        15       3        115
R2e.S      0        0        0        0        0        0        0        0        0        66       0        0        0        66
P3w.N      1        3        35       0        0        4        1        1        0        0        7        0        2        54
P3w.M      0        2        23       0        0        17       16       8        4        1        0        4        3        78
P3w.S      0        0        0        0        0        0        0        0        0        66       0        0        0        66
G0m        1        5        55       3        10       53       10       12       32       4        0        10       1        196
G1m        1        5        57       2        12       48       9        11       20       25       0        6        2        198
G2m        1        2        44       2        10       47       9        10       8        1        0        6        2        142
G3m        1        0        41       3        12       41       0        5        0        0        0        0        0        103
Pg0.top    1        11       47       49       2        32       28       2        4        0        2        96       16       290
Pg0.mid    1        7        82       11       6        44       38       31       97       0        1        46       46       410
Pg0.bot    1        3        5        9        3        2        1        0        3        11       0        19       1        58
Pg1.top    1        6        45       47       2        20       21       0        2        0        2        0        5        151
Pg1.mid    1        6        58       7        12       41       21       7        12       1        0        8        1        175
Pg1.bot    1        20       3        8        3        0        1        2        8        326      0        35       32       439
Pg2.top    1        3        45       37       2        14       12       3        2        0        0        2        3        124
Pg2.mid    1        4        53       3        12       44       24       9        6        0        0        4        0        160
Pg2.bot    1        3        0        8        3        0        0        0        0        28       0        4        0        47
Pg3.top    1        6        33       39       2        15       1        1        0        0        1        0        8        107
Pg3.mid    1        3        50       3        16       41       17       10       2        0        1        3        0        147
Pg3.bot    1        0        0        8        3        0        0        0        0        0        0        0        0        12
NW.strip   1        4        2        0        0        2        0        0        0        0        12       40       2        63
NW.block   3        18       0        0        0        0        0        0        1        0        1        142      52       217
=========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======


The tracks are those of the track grid that cross the cut, less those inside
a partition or table (met1 to met4) and those within a wire's spacing of a
power strap or rail. *Adjusted* applies the adjustments of run 11's flow
(0.2 on met1 to met4, 0.1 on met5; the flow now keeps every met5 track). *Ratio* is the demand over the adjusted tracks. The
last four columns are the global route's own use of the gcell edges along
the cut: *GR 6* is a global route of ``6_place.odb`` with the flow's
adjustments (17 s), and *GR 11* is the route guides stored in run 11's
``11_finish.odb``, from the flow's global route after the clock tree.
*Worst* is the most used gcell edge of the cut. Over a block a gcell edge has
under two met5 tracks, and none where a strap runs, so the worst edge there
reads 9.99 and only the band's total means something.

place      met1   met2   met3   met4   met5   adjusted  demand  ratio  GR 6   worst 6  GR 11  worst 11
=========  =====  =====  =====  =====  =====  ========  ======  =====  =====  =======  =====  ========
P0w.N      133           88            9      185       73      0.39   169    1.15     208    1.33
P0w.M      0             0             134    121       223     1.85   57     9.99     129    9.99
P0w.S      133           88            9      185       11      0.06   62     0.84     55     0.80
R0e.N      133           88            9      185       86      0.47   91     0.73     83     0.67
R0e.M      1086          724           134    1569      174     0.11   161    9.99     164    9.99
R0e.S      132           88            9      184       70      0.38   71     0.55     64     0.50
P1w.N      133           88            9      185       86      0.47   102    0.85     95     0.75
P1w.M      0             0             134    121       135     1.12   73     9.99     100    9.99
P1w.S      133           88            9      185       66      0.36   88     0.80     77     0.60
R1e.N      133           88            9      185       59      0.32   69     0.78     68     0.55
R1e.M      1086          724           134    1569      264     0.17   236    1.11     257    9.99
R1e.S      132           88            9      184       79      0.43   82     0.65     90     0.69
P2w.N      133           88            9      185       62      0.34   85     0.83     81     0.62
P2w.M      0             0             134    121       170     1.41   74     9.99     88     9.99
P2w.S      133           88            9      185       89      0.48   129    0.90     123    0.93
R2e.N      133           88            9      185       40      0.22   57     0.73     55     0.55
R2e.M      1086          724           134    1569      115     0.07   97     1.11     103    9.99
R2e.S      132           88            9      184       66      0.36   64     0.67     61     0.67
P3w.N      133           88            9      185       54      0.29   70     0.80     73     0.80
P3w.M      0             0             134    121       78      0.65   60     1.11     63     9.99
P3w.S      133           88            9      185       66      0.36   65     0.71     64     0.76
G0m        102           68            7      142       196     1.38   177    1.30     180    1.36
G1m        102           68            7      142       198     1.39   165    1.30     173    1.36
G2m        102           68            7      142       142     1.00   142    1.24     143    1.24
G3m        102           68            7      142       103     0.72   94     0.83     99     0.89
Pg0.top           340           146           389       290     0.75   296    1.14     366    1.25
Pg0.mid           364           146           408       410     1.00   386    1.30     394    1.52
Pg0.bot           340           146           389       58      0.15   98     0.82     68     0.82
Pg1.top           340           146           389       151     0.39   184    1.14     173    1.09
Pg1.mid           364           146           408       175     0.43   194    1.03     193    1.36
Pg1.bot           340           146           389       439     1.13   207    0.98     190    0.92
Pg2.top           344           149           394       124     0.31   158    0.92     148    0.97
Pg2.mid           364           149           410       160     0.39   196    1.04     200    1.18
Pg2.bot           344           149           394       47      0.12   60     0.49     59     0.43
Pg3.top           340           146           389       107     0.28   131    0.87     129    0.82
Pg3.mid           364           146           408       147     0.36   160    0.82     160    0.92
Pg3.bot           340           146           389       12      0.03   11     0.33     11     0.22
NW.strip   133           88            9      185       63      0.34   81     0.65     154    1.15
NW.block          369           161           424       217     0.51   228    1.37     232    1.41
=========  =====  =====  =====  =====  =====  ========  ======  =====  =====  =======  =====  ========

What the counts say
^^^^^^^^^^^^^^^^^^^

The table gaps of columns 0 and 1 need about 200 wires against 142
adjusted tracks (ratio 1.4), and both global routes use their mouths to
130-140% on the worst edge. The port-0 read data (about 55 nets), the table
write data and mask (about 50) and the configuration, BIST and port-0
address links of the command engine make up most of it. Columns 2 and 3 are at 0.7 to 1.0.

Partition gap 0 carries 410 nets across the height of the table gap against
408 adjusted tracks, because the command engine sits in its upper part and
every table bus leaves from there. The other partition gaps are below half
full, apart from the bottom of gap 1 where the candidate registers sit.
The placed count there (439) is far above the route's own use (207 of 403),
because the rule counts every candidate-stage pin in the gap.

At the west edge of sector 0, 223 nets want the middle band, which is met5
over the partition with 121 adjusted tracks, and 157 of them are top scan
links between the west block and partition gap 0. The global routes then
put 169 to 208 wires through the north strip there, whose 168 adjusted
tracks on gcell edges make it 115-133% full on the worst edge. The south
strip is at most 93% used on one edge (in the middle of the die, under the
sorter) and under 85% elsewhere.

Sizes
^^^^^

*Table gap.* The gap gives 142 / 45.76 = 3.10 adjusted tracks per um on
met1, met3 and met5. For 198 wires at 90% it must give 220 tracks, or
71.0 um. The gap moves in steps of 6.9 um to keep both SRAM top edges 1.0 um
above the grid, so we take 45.76 + 4 x 6.9 = 73.36 um, which gives 227 tracks
and 87% at the worst column. The stack becomes 446.46 + 73.36 + 416.54 =
936.36 um tall.

*Partition.* With two rows of margin at each end the partition core is
340 rows, 924.80 um, and at 52% its width is 172,537 um2 / (0.52 x 924.80
um) = 358.8 um of core, or about 367.1 um with its side margins, 11 um
narrower than now.

*North strip.* At 59.70 um the strip gives 168 adjusted tracks on a gcell
edge, 2.82 per um. Run 11's route put 208 wires through it at sector 0's west
edge, most of them the bus interface's link to the command engine, so 90%
would ask for 82 um. The outline may not exceed 5.8 mm2, which at 5:1 allows
a die at most 1077 um tall. Less the stack, the south strip, one grid step
and the margins, that leaves the north strip at least 63 um. Met5 over sector
0 gives the link another 124 tracks, of which the global route of run 11 used
only 57 to 129, and the west block's region keeps the bus interface below
the north strip so that the link runs straight over the partition.

*South strip.* The busiest column boundary carries 129 wires of 171, but
the middle of the strip, where the sorter gathers the candidates of both
halves, overflowed at 52.8 um in the first placements of the new floorplan.
The least width stays at 56 um.

*Partition gap.* The gap gives 408 / 167.44 = 2.44 adjusted tracks per um
on met2 and met4. Partition gap 0 must take 410 wires at 90%, so it must be
at least 410 / 0.9 / 2.44 = 187 um. The outline gives more: with the
taller stack the die is 1074.40 um tall and 5371.88 um wide, and less the
180 um west block, four column gaps of 29.9 um (one of them east of the
last road table) and the core margins, each partition gap is 214.36 um.

============================  ===========  ============
size                          run 11       run 12
============================  ===========  ============
table gap                     45.76 um     73.36 um
stack height                  908.76 um    936.36 um
partition (die)               378.12 um    368.00 um
north strip, least            55 um        63 um
south strip, least            56 um        56 um
partition gap                 167.44 um    214.36 um
die                           5195 x 1039  5372 x 1074
============================  ===========  ============

These counts are taken on run 11's placement. A new floorplan moves the
cells that make the demand, so ``make wire-demand`` counts them again on
each placed top, and the run records give its figures.

Count on run 17
^^^^^^^^^^^^^^^

Since run 15 the count takes a net as scan only when it loads nothing but
scan inputs, and it counts the bus interface's nets (``s_axi_*``,
``u_control.u_axi_interface``) as a group of their own. Of run 11's 157
scan nets at ``P0w.M`` most were that link, whose flops also feed the next
scan input. In run 17 the partitions' chain ports stood on the south edge
beside their scan pins, and candidate_first lands in one register per column.
Since run 17 the command engine's region ends at road table 0's top edge,
and the first global placement keeps cells sparse in the north strip's
corner at each partition gap and in the south strip where the candidates of
columns 2 and 3 enter the sorter's pocket (see the flow's settings). The
global routes keep to the tracks. Run 17's placed top (``6_place.odb``)
counts as below, with the main groups, the total and the global route of
the placement (*GR 17*, with its worst gcell edge and the edges over 90%).

=========  ======  =====  =====  ======  ======  =======  =======  =========  =======  =======  ======
place      cand.   bus    scan   dout0   din0    config   total    adjusted   GR 17    worst    >90%
=========  ======  =====  =====  ======  ======  =======  =======  =========  =======  =======  ======
P0w.N      0       0      1      0       1       0        5        207        76       0.73     0
P0w.M      3       82     4      0       4       7        112      124        17       1.11     1
P0w.S      0       0      6      0       0       0        6        185        18       0.49     0
G0m        4       0      1      70      51      4        225      227        211      1.02     9
Pg0.top    0       27     25     61      47      43       290      522        341      0.98     3
Pg0.mid    0       4      25     97      41      20       367      496        353      0.98     4
Pg0.bot    7       0      13     4       0       0        41       496        70       0.53     0
R0e.N      0       0      1      42      28      36       126      207        125      0.74     0
R0e.M      16      0      2      29      15      6        113      1653       113      0.85     0
R0e.S      59      0      3      3       0       0        66       184        65       0.53     0
P1w.N      0       0      1      39      28      36       122      188        129      0.84     0
P1w.M      16      0      2      18      15      6        93       124        42       1.11     3
P1w.S      59      0      3      3       0       0        66       168        86       0.76     0
G1m        51      0      2      57      47      2        224      227        164      0.91     1
Pg1.top    0       0      1      27      15      13       131      524        170      0.98     1
Pg1.mid    0       0      1      79      31      5        193      498        217      0.98     3
Pg1.bot    326     0      42     6       0       0        478      502        266      0.98     1
R1e.N      0       0      0      41      25      22       101      207        122      0.73     0
R1e.M      121     0      5      38      23      7        269      1653       251      0.67     0
R1e.S      43      0      6      1       0       0        59       184        97       0.67     0
P2w.N      0       0      0      39      21      22       93       207        117      0.84     0
P2w.M      82      0      2      12      18      7        155      124        41       1.11     1
P2w.S      59      0      4      1       0       0        72       185        135      0.86     0
G2m        8       0      0      48      51      1        157      227        150      0.85     0
Pg2.top    0       0      1      57      37      20       166      524        188      0.87     0
Pg2.mid    0       0      1      57      53      1        194      498        206      0.98     4
Pg2.bot    77      0      11     1       0       0        109      502        133      0.71     0
R2e.N      0       0      1      35      12      9        68       207        94       0.73     0
R2e.M      8       0      0      12      22      7        81       1653       68       0.49     0
R2e.S      59      0      1      0       0       0        60       184        44       0.62     0
P3w.N      0       0      1      40      12      9        73       207        103      0.84     0
P3w.M      8       0      0      12      22      7        75       124        38       1.11     1
P3w.S      59      0      1      0       0       0        60       185        61       0.84     0
G3m        0       0      0      43      38      0        106      227        102      0.73     0
Pg3.top    0       0      2      42      28      18       141      524        147      0.92     1
Pg3.mid    0       0      1      51      44      1        163      498        164      0.82     0
Pg3.bot    0       0      10     0       0       0        23       502        22       0.26     0
NW.strip   0       0      2      0       1       0        20       207        91       0.77     0
NW.block   0       18     2      0       3       1        38       442        93       0.92     1
=========  ======  =====  =====  ======  ======  =======  =======  =========  =======  =======  ======

The strips need no more height. Every cut of the north strip is under
two thirds used on average and at most 84% on its worst edge, and the south
strip reaches 86% at sector 2's west edge. The bus link is 82 of the 112
nets that want met5 over sector 0.

The west mouths of table gaps 0 and 1 are full: 225 and 224 nets against
227 adjusted tracks. Mouth 0 carries the port-0 data of both tables of
column 0 to the command engine and to sector 0 (70 read and 51 write
wires), with 30 BIST and 24 lane-1 address wires, and mouth 1 also carries
51 candidate wires on their way to the sorter. The other cuts over 90% are
partition gap 0 by the engine, the bottom of partition gap 1, which every
column's candidates cross into the sorter's corner (326 candidate nets as
placed, 266 routed), and one gcell edge of met5 over each partition, where
a power strap leaves less than two tracks.

The global route of the placement overflows by 78 tracks in run 17 and the
one ahead of the detailed route, after the clock tree and repair, by 15, of
which 10 lie in table gap 0's west mouth (run 16: 798 and 613). The rule to
start the detailed route only without overflow is not met. At 90% the mouths
need about 250 tracks, which one more step of the 6.9 um grid gives the
table gap (80.26 um). The stack would then be 943.26 um tall, and since the
partition is as tall as its stack, that asks for a new partition layout,
and a die of about 5406 x 1081 um at 5:1 (5.85 mm2), over the outline goal
of 5.80 mm2. That outline has not been built.

Table gap step (run 18)
^^^^^^^^^^^^^^^^^^^^^^^

The step fits inside the outline if the partition keeps its 936.36 um and
the stack alone grows: the table beyond the partition then reaches 6.9 um
into a strip, which keeps at least 52.80 um under a pT table or 60.56 um
over a road table, and the die stays 5371.88 x 1074.40 um. The floorplan
takes it per column (see the flow's settings); the flow builds it in no
column, since no placement with it came out better than run 17:

=============================================  =========  ============
variant                                        mouth 0    ahead of the
                                               (nets /    detailed
                                               tracks)    route
=============================================  =========  ============
run 17, gap 73.36 um                           225 / 227  15
every pT table 6.9 um lower (18a)              269 / 249  238
every road table 6.9 um higher (18b)           232 / 249  162
column 0's pT table alone 6.9 um lower (18c)   274 / 249  241
=============================================  =========  ============

The wider mouths filled again, with candidate and port-0 wires from cells
that the new placement put in the gap and in the area east of the pT
table, and the overflow moved to the north strip over road table 0's west
end and the south strip at partition 1's east edge. A new cut there,
``R0w.N`` (80 um into the strip over road table 0), asks for only 91
crossings on run 17's placement, but the global route lays 160 wires over
it (91% on the worst edge), because wires turn up into the strip where the
table gap and partition gap 0 are full. About 23 of mouth 0's 225 nets are
repair-buffer links that pass column 0 between the command engine and
columns 1 to 3, for which the table gap and the area east of the pT table
are the only rows between partition gaps 0 and 1. The command engine, the
mouth, partition gap 0 and the north strip over table 0 are near their
tracks together, so the rule to start the detailed route only without
overflow stays unmet inside the outline.

Layers and power
~~~~~~~~~~~~~~~~

Partitions route on met1 to met4, with met1 rails and met4 straps as their
supply pins. The top routes on met1 to met5, so it crosses partitions and
macros only on met5, which runs east-west. The top adds met4 straps in the
strips and met5 straps across the die, which join the partitions' met4 pins
and the macros' met4 rings. The static IR-drop limit of 3% per rail is split
as 1% inside a partition and 2% in the top, because the drops of the two
levels add; each macro is taken at 5 mW.

Clock distribution
------------------

The core clock is carried unloaded from the west pin to the middle of the
north strip and split there into matched branches of equal length, two
levels of an H-tree, to one tap per column. A trunk tapped on its way from
the west would put column 3 about 1.0 to 1.3 ns after column 0, far past the
sign-off bound of 500 ps from the mean on the cluster input registers. Each
tap feeds the partition's clock pin, both macros and the column's top
registers, and the top is balanced against the partition's insertion delay
from its timing view, so that the SRAM clock pins arrive within about 200 ps
of the partition registers that talk to them.

Each tap drives two branches. One feeds the partition's clock pin alone, the
other the column's own tree of registers and table clock pins, which is
built with the partition left out. Whichever branch is earlier is padded
until the partition registers (pin arrival and the view's insertion delay)
and the column's registers arrive together, and the taps are then padded to
the latest column. Left in the column's tree, the partition pin made the
tree builder delay every register of the column by the partition's own
insertion delay, about 1.7 ns at the slow corner.

The branches are first padded on the placement's estimate of the wires,
when the tree is built. The routed wires move the columns apart again
(in run 11 columns 0 and 1 arrived some 0.5 ns after columns 2 and 3 at
the slow corner), so the ECO on the routed layout measures every column's
registers and every partition's clock pin with its view's tree on the
extracted wires, and pads each branch, and the divider's, to the latest.

Every clock net is then held to a slew bound at the slow corner: 0.23 ns
where it drives register, table or partition clock pins (sign-off allows
150 ps at the typical corner, about 0.25 ns at the slow one) and 0.6 ns
elsewhere. The bound is checked right after the tree is built, before the
stage is saved, in the ECO and after each electrical round on the routed
wires. A net over it gets a stronger driver, or a buffer halfway along
where the driver is already the strongest, and a stage that cannot mend a
net stops with an error instead of saving its layout. Clock buffers whose
loads all lie in one placement region join that region, so that the
legalizer no longer pushes them out to its edge, hundreds of microns from
their registers. On run 14's placement it had moved one such buffer
244 um, and on another placement a column's leaves drove 400 to 450 um
across sector 0. Run 13b's 900 um net on a clkbuf_2 is of that kind,
though its database was not kept to show which buffer it was. The trunk
repeaters stand 600 um apart, so that no branch node drives both of its
taps on one long net.

The insertion delay is about 9 ns at the slow corner, about half of it
in the trunk and the two levels of branches. That part is common to
every pair of registers, so the timer's removal of reconvergence
pessimism gives its derate back, and a shorter or stronger trunk would
gain little. What two registers do not share is a column's tree and the
partition's own, about 4 ns, and the derate acts there.

The AXI clock is divided in the west block and stays there: the bus
interface is the only logic on it. Its tree hangs from a buffer right at
the clock multiplexer's output. Its forwarded copy leaves on
``axi_clk_out``, and the bus ports are timed against that pin.
