Run 19: revision B as an ECO on release 1.2's routed top
=========================================================

Revision B adds ``QUALITY_MIN`` (0x001C) and drops the candidates below it
where they enter the top. It is built as an ECO on release 1.2's routed top,
as the flow rebuilds it (DEF and GDS equal to release 1.2's), with no new
placement. This run is the first that passed the sign-off command's checks
other than the function group (which the testbench work of revision B
covers separately), and it decided the shape of the ECO.

The change
----------

Four modules change, each as a whole file in ``eco/revb/rtl/top``. The
command engine decodes 0x001C, holds ``QUALITY_MIN`` (three flops, core
reset) and answers IDENTITY with 0x4C54_4602. The control block and the top
carry the value to the candidate stage. There a crossing threshold (three
more flops) takes ``QUALITY_MIN`` on the capture edge, and each candidate
below it is zeroed on its way from the capture registers to the transport
registers. The candidates' capture sits in the partitions' output budget of
4.0 ns, which leaves no room for a compare, while the transport path had
9.4 ns of slack at ss. So the gating went there, with the threshold held per
crossing so that all eight candidates of a crossing are judged against one
value.

We wrote the netlist change as a patch module of its own, whose inputs are
nets of the routed top and whose outputs replace the nets on 269 register
data pins (264 transport registers, three response data bits and two
response code bits). Synthesis of the whole revision B top gives 8,482 cells
against release 1.2's 8,021; synthesis of the patch gives 340:

==============================================================  =====
patch cells (synthesis of the patch module)                     cells
==============================================================  =====
gates that zero a candidate's bit or valid (AND, NOR)           264
comparators of the eight candidates with the threshold           38
loads of the crossing threshold and of ``QUALITY_MIN``            9
decode of 0x0000 and 0x001C, the write enable                    18
the last gate of each of the five response bits                   5
registers (``sdfrtp_1`` after the scan swap)                      6
total                                                           340
==============================================================  =====

Synthesis of the whole top with the new modules was not used as the ECO's
netlist: its fan-in cones of the 264 transport registers would have started
at the capture registers and left the buffers of the routed transport wires
dead. ``equiv`` proves the ECO's netlist against that synthesis, and ``rtl``
against revision B's Verilog.

The ECO stages
--------------

``12_revb_patch`` reads release 1.2's ``11_finish.odb`` with its extracted
wires, takes the fill out, creates the patch cells and places each at the
mean of the registers and cells it connects to; a wire to more than eight
cells pulls only its driver. The six registers go beside the nearest start
register of their clock binding, take that register's clock leaf and reset
net, and enter its scan chain just ahead of it. Every start cell is locked
for legalization and held (do-not-touch) through repair, so that repair
only buffers and sizes the ECO's own cells. Only nets whose pins changed
lose their wires; the global and detailed routes are incremental.
``12_revb_slew`` and ``12_revb_reslew`` repair slew and capacitance on the
extracted wires, and ``13_revb_finish`` fills and writes the final layout.
Each stage takes four threads and about a minute and a half.

Two attempts before this one were thrown away. In the first, every gate of
a candidate was pulled to its comparator by the shared keep wire, so the
gates stood away from their registers, and repair then added 415 buffers.
In the second, the crossing threshold stood beside the column 0 capture
register that loads it, 2.7 mm from the candidates 4 to 7, and that path had
0.133 ns of slack; its registers, placed at the mean of their loads, also
hung far off their clock leaf (1.12 ns of slew). The placement rules above
came from those two. A third build named the new registers and nets with
unescaped brackets, which the timer read as bus bits: the sign-off's
parasitics check found 22 nets with partial parasitics. The names now follow
the database's form.

Where the cells stand
---------------------

309 patch cells stand in the south strip beside the transport registers,
from x = 1,713 to 3,391 um, and 31 in the command engine's region, beside
its response registers. The command engine's region is full: legalization
moved 19 cells up to 148 um from where they were asked for. The ECO's 456
new cells (340 patch cells, 88 slew and capacitance buffers, two antenna
buffers, one hold buffer, one wire buffer and 24 diodes) are ringed in red:

.. image:: pictures/lemvig_tf_run19_revb_route.png

Figures
-------

The sign-off command, run on revision B's layout with every group but
function and the decks. The decks ran on the third build, whose GDS is the
same as this one's byte for byte (the names differ only in the database),
and DRC and LVS passed:

=====================  ============  ==============================
figure                 revision B    bound in the configuration
=====================  ============  ==============================
cells_added            432           340 to 680
cells_removed          0             0
cells_resized          0             0
cells_moved            0             0
nets_rerouted          1,081         2,642
=====================  ============  ==============================

``cells_added`` leaves out the 24 diodes. Of the rerouted nets, 641 are
those whose pins the patch changes and about 180 those of the repair cells;
the rest are neighbours that the incremental routes laid again.

Timing of the touched paths, from the flow's extraction (worst slack in ns,
mode func; the release column is the start database in the same session):

==========================================  =========  =========  ==========  ==========
path                                        setup, ss  setup, ss  hold, ff    hold, ff
                                            release    rev. B     release     rev. B
==========================================  =========  =========  ==========  ==========
capture to transport (the new gating)       +9.411     +5.326     +0.080      +0.153
command registers to response               +2.901     +1.933     +0.454      +0.495
any start to response                       +2.603     +1.840     +0.251      +0.251
``QUALITY_MIN`` to crossing threshold       none       +6.976     none        +1.011
crossing threshold to transport             none       +3.116     none        +0.572
==========================================  =========  =========  ==========  ==========

At sign-off the top's worst setup slack is +1.921 ns (release 1.2:
+1.928 ns) and its worst hold slack +0.062 ns (+0.059 ns), power at the
workload 157.9 mW (157.8 mW), static drop 0.060%.

The first incremental global route left 34 tracks over and cleared them in
its passes with the nets around them; after all three routes the only
congestion marker is the one the start had (a clock net at partition 3's
north end, one track over, from release 1.2's own ECO stage).

Not checked here
----------------

The function group (bench, gate simulation, coverage, mutants) and the
project's own checks on revision B ran separately; see the README.
