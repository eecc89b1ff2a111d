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
``cluster_valid`` is low is taken as sixteen empty slots.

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
``cluster_first`` aligns the frame. After that a beat is beat 0 when
``cluster_first`` is high or the previous beat was beat 1, and beat 1
otherwise.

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

Cross-sector cancellation
~~~~~~~~~~~~~~~~~~~~~~~~~

Neighbouring sectors share an edge: the high strips of sector ``s`` meet the
low strips of sector ``s+1``. With ``EDGE_WIDTH`` = E (0 to 63), a candidate of
sector ``s`` with ``strip >= 512 - E`` and a candidate of sector ``s+1`` with
``strip < E`` of the same crossing are duplicates, and the lower-ranked of the
two is cancelled. As in the sector, a candidate is cancelled by any
higher-ranked duplicate, cancelled or not. E = 0 turns this off.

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
top candidate registers and transport to the sorter        2
cross-sector cancellation, 8-to-4 sort                     3
muon output registers, second beat                         2
total budget                                               29
========================================================  ======

The table is a budget. The testbench measures the latency and checks that it
is the same for every crossing and at most 32 cycles.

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
clock before the clock stops. It is released two cycles after either reset
goes high. At power-up both resets must be asserted together, because the
divider has no reset of its own.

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

Flops on one side of the crossing that the other side samples take only a
synchronous clear, from a second synchronizer of their own reset that has no
asynchronous reset. Their assertion and release are then both synchronous, so
the other side never sees a half-cleared request or response. The request
and response travel as toggles, with their address and data held in flops
beside them.

The core opens to bus requests only after two rising edges of the AXI clock
with both domains out of reset. Before that, and while either reset is
active, the core follows the request toggle without acting on it, so a
random value left from power-up is never taken as a request.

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
``scan_in[5*s+i]`` and ``scan_out[5*s+i]``. The top's own four chains use
``scan_in[23:20]`` and ``scan_out[23:20]``, tied low in the RTL like the
partition's. The top needs four chains because it has 3,006 flops of its
own after synthesis, more than three chains of at most 1,000 can hold.

One top flop stays off the chains: the AXI clock divider. It makes a clock,
which the scan clock replaces in test mode, and its clock pin runs about
2 ns ahead of the other registers so that the AXI registers behind it arrive
with the core's. On a chain it would sit far outside the spread that
sign-off allows the scan registers in mode ``shift``. The top's chains so
hold 3,005 flops.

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
partition too. About 110 wires run along the gap between the tables (port-0
data of both tables and lane 1's address to the east area), so the gap is
45.76 um. The SRAM top edges must lie just above a multiple of 6.9 um for
the router to reach their pins, and 45.76 um keeps both top edges 1.0 um
above a grid line. The stack is then 446.46 + 45.76 + 416.54 = 908.76 um
tall.

The pT table is 227.8 um narrower than the road table. The area east of it
gets rows and taps, and holds the port-1 collars and lane 1's address
drivers, so it is no plain channel.

Partition
~~~~~~~~~

The partition is as tall as the stack, 908.76 um. With two rows (5.44 um)
of core margin at each end it has 330 rows, a core 897.60 um tall. Its width
comes from its cell area at 52% utilization, counting every flop as its scan
flop: 172,537 um2 / (0.52 x 897.60 um) = 369.66 um, rounded up to 369.84 um
of core on the site grid, or 378.12 um of die with its side margins. That is
narrower than the plan's estimate of 470 um, because the synthesized
partition has 13,861 cells against the estimate of 17,000.

Top
~~~

Each partition and each table stack closes met1 to met4 over its full
height, so every wire from one column to the next runs in a strip or on
met5, and 370 to 620 nets cross each column. The strips are sized for them:
at least 55 um in the north for the cluster pins, input registers, column
wires and the bus interface's link to the command engine over sector 0, and
at least 56 um in the south for the candidate registers, cancellation,
sorter, muon registers and column wires. Both come out at 59.70 um on the
row grid. With the stack, one 6.9 um grid step for its position and the core
margins, the die is 1039.04 um tall and five times as wide, 5195.24 um.

From west to east the core holds a block of about 180 um for the bus
interface, MBIST sequencer, divider, resets and test control, then four
columns. At 120 um its corner with the north strip ran short of tracks in
the first routed layouts, and the detailed route sent some of its nets ten
times their length round it. The bus interface and the clock unit are held in that block by a
placement region. The command engine, which drives the table buses of all
eight collars and takes the end of the read chain, has a region of its own
in the upper part of the gap between sector 0 and its tables, with 40 um
left along the tables for column 0's collars. In the west block it put every
table bus across sector 0, and left free it spread along the north strip.
Column gaps are 29.9 um (65 sites) and carry routing only, under soft
placement blockages. The width left over goes into the gaps between each
partition and its stack, which have rows and hold the port-0 collars and the
lane-0 wires. The last road table is flush with the core's east edge.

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

The AXI clock is divided in the west block and stays there: the bus
interface is the only logic on it. Its forwarded copy leaves on
``axi_clk_out``, and the bus ports are timed against that pin.
