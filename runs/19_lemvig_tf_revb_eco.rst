Run 19: revision B as an ECO on release 1.2's routed top
=========================================================

Revision B adds ``QUALITY_MIN`` (0x001C) and drops the candidates below it
where they enter the top. It is built as an ECO on release 1.2's routed top,
as the flow rebuilds it (DEF and GDS equal to release 1.2's), with no new
placement. Four builds came before the one recorded here; what each showed
shaped the ECO stages.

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
against release 1.2's 8,021; synthesis of the patch gives 342:

==============================================================  =====
patch cells (synthesis of the patch module)                     cells
==============================================================  =====
gates that zero a candidate's bit or valid (AND, NOR)           264
comparators of the eight candidates with the threshold           33
decode of 0x0000 and 0x001C, write enable, threshold loads       34
the last gate of each of the five response bits                   5
registers (``sdfrtp_1`` after the scan swap)                      6
total                                                           342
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
mean of the registers and cells it connects to. A wire to more than eight
cells pulls only its driver, and the register at a cut data pin weighs four
times. The gates on cut data pins are legalized first, then the other patch
cells. The six registers go beside the nearest start register of their
clock binding, take that register's clock leaf and reset net, and enter its
scan chain just ahead of it. Every start cell is locked for legalization and
held (do-not-touch) through repair, so that repair only buffers and sizes
the ECO's own cells. Only nets whose pins changed lose their wires; the
global and detailed routes are incremental. ``12_revb_slew`` and
``12_revb_reslew`` repair slew and capacitance on the extracted wires, and
``13_revb_finish`` fills and writes the final layout. Each stage takes four
threads and 15 to 25 s.

The builds before this one:

* Every gate of a candidate was pulled to its comparator by the shared keep
  wire, so the gates stood away from their registers, and repair added 415
  buffers.
* The crossing threshold stood beside the column 0 capture register that
  loads it, 2.7 mm from candidates 4 to 7, and that path had 0.133 ns of
  slack. Its registers, placed at the mean of their loads, also hung far off
  their clock leaf (1.12 ns of slew).
* The new registers and nets had unescaped brackets in their names, which
  the timer read as bus bits: the sign-off's parasitics check found 22 nets
  with partial parasitics. The names now follow the database's form.
* That build passed every sign-off check (SIGNOFF PASS, 31 checks), but the
  project's port budget check failed on ``u_sector3`` ``status_idle``, 42 ps
  over its 8.0 ns output budget. Its path to ``response_data[1]`` had gained
  two patch gates and two slew buffers, 1.64 ns, because the command
  engine's region had no free site near the register, and the legalizer put
  19 cells up to 148 um away. The patch's constraints now give the old
  response data its late arrival, so synthesis leaves it one gate (NAND into
  NAND) to the register, and those gates take the free sites first. The pin
  is now 0.605 ns inside its budget (7.395 ns; release 1.2: 7.366 ns).

Where the cells stand
---------------------

304 patch cells stand in the south strip beside the transport registers,
from x = 1,714 to 3,391 um, and 38 in the command engine's region, beside
its response registers. Legalization moved four cells up to 110 um from
where they were asked for, where that region is full. The ECO's 451 new
cells (342 patch cells, 102 slew and capacitance buffers, one antenna
buffer, one hold buffer and five diodes) are ringed in red:

.. image:: pictures/lemvig_tf_run19_revb_route.png

Figures
-------

From the sign-off command on this layout:

=====================  ============  ==============================
figure                 revision B    bound in the configuration
=====================  ============  ==============================
cells_added            446           342 to 684
cells_removed          0             0
cells_resized          0             0
cells_moved            0             0
nets_rerouted          1,079         2,654
=====================  ============  ==============================

``cells_added`` leaves out the five diodes. Of the rerouted nets, 643 are
those whose pins the patch changes and about 210 those of the repair cells;
the rest are neighbours that the incremental routes laid again.

Timing of the touched paths, from the flow's extraction (worst slack in ns,
mode func; the release column is the start database, timed in the same stage):

==========================================  =========  =========  ==========  ==========
path                                        setup, ss  setup, ss  hold, ff    hold, ff
                                            release    rev. B     release     rev. B
==========================================  =========  =========  ==========  ==========
capture to transport (the new gating)       +9.411     +5.355     +0.080      +0.151
command registers to response               +2.901     +2.610     +0.454      +0.493
any start to response                       +2.603     +2.571     +0.251      +0.251
``QUALITY_MIN`` to crossing threshold       none       +6.674     none        +1.000
crossing threshold to transport             none       +2.201     none        +0.656
==========================================  =========  =========  ==========  ==========

The first incremental global route left 34 tracks over and cleared them in
its passes with the nets around them; after all three routes the only
congestion marker is the one the start had (a clock net at partition 3's
north end, one track over, from release 1.2's own ECO stage).

The sign-off results of this layout, and the project's checks on it, were
the README's targets table for release 1.3. Run 20 replaced this layout: its
router moved 347 nets whose pins had not changed, and run 20 holds them.
