Lemvig-TF release notes
=======================

A release of Lemvig-TF is a commit whose checkout rebuilds the released
layouts byte for byte. From release 1.1 on, each release was judged by one
run of ``make signoff`` in a clean checkout, with ``build/`` empty.
Release 1.2 is the signed-off design. Revision B (a
programmable least track quality, ``QUALITY_MIN`` at 0x001C, with
``IDENTITY`` reading 0x4C54_4602) is a functional ECO on release 1.2's
routed top, with the partitions, macros, outline and pins as released. The
clock-gated block implements revision B again at both levels with clock
gates, as a pin-compatible replacement. The newest release comes first.

Release 1.6
-----------

Release 1.6 is commit ``853d68a``. It keeps every layout of release 1.5,
and adds the SDF of each configuration at ss_100C_1v60 and ff_n40C_1v95 to
the hand-off and the timed netlist simulation of the three tops (run 22),
with the testbench's timed code under ``LEMVIG_TIMED``. A clean checkout of
it, with ``build/`` empty, ran ``make signoff`` once on the machine's 15
cores. It built every level to GDS (every DEF and GDS equal to release
1.5's and to the working build's, byte for byte), ran the sign-off command
whole on both partitions and then on the three tops, wrote the hand-off,
and ran the timed simulations of the three tops beside every project check
and bad case. It took 1 h 33 min 34 s, with 6.0 GB in its largest process:

============================================  =============================  =============================
configuration                                 ``make signoff`` (sign-off     ``signoff run ... --release``
                                              run, recorded figures
                                              compared)
============================================  =============================  =============================
``lemvig_sector``                             SIGNOFF PASS, 29 checks        SIGNOFF PASS, 29 checks
``lemvig_sector-lowpower``                    SIGNOFF PASS, 29 checks        SIGNOFF PASS, 29 checks
``lemvig_tf`` (release 1.2)                   SIGNOFF PASS, 31 checks        SIGNOFF PASS, 31 checks
``lemvig_tf-revb`` (revision B)               SIGNOFF PASS, 32 checks        SIGNOFF PASS, 32 checks
``lemvig_tf-lowpower`` (clock-gated block)    SIGNOFF PASS, 31 checks        SIGNOFF PASS, 31 checks
============================================  =============================  =============================

Every project check passed and every bad case was refused, the three of the
timed simulation and the three of the SDF divider script among them. The
timed simulations annotated every cell with a timing model (17,840 of the
released top's own cells, 17,004 in each partition copy, the eight macros)
and passed 41 of their 44 tests, with latency 26 cycles, 4.00 seeds per
crossing, March C- in 10,248 cycles and the bus answering after 5
``axi_clk_out`` edges on every top at both corners. Test ``core_reset``
failed at ss_100C_1v60 on all three tops, where a core reset asserted
during a bus read loses it (run 22's record), so the run ended with
"sign-off not passed: timed". The 336 timing-check violations and their
classes equal run 22's. The ``--release`` runs were made on the same build afterwards, the
five side by side, each in a folder of its own (``--out``), the first half
hour beside the project checks and timed simulations, and all five gave
SIGNOFF PASS.

A clean clone of commit ``853d68a`` passed all 21 steps of CI in 966 s,
at a lower priority beside the release run.

Release 1.5
-----------

Release 1.5 is commit ``403ec4c``. It keeps release 1.2's and revision B's
RTL, flow results and layouts, and adds the clock-gated block (run 21). A
clean checkout of it, with ``build/`` empty, ran ``make signoff`` once on the
machine's 15 cores: both levels of release 1.2, revision B's ECO on them,
and both clock-gated levels built to GDS (every DEF and GDS equal to the
working build's, byte for byte, release 1.2's and revision B's also to
release 1.4's), the sign-off command whole on both partitions side by side
and then on the three tops side by side, every project check on all of
them and every bad case. It took 1 h 12 min, with 6.1 GB in its largest
process, and ended with "sign-off passed at every level":

============================================  =============================  =============================
configuration                                 ``make signoff`` (sign-off     ``signoff run ... --release``
                                              run, recorded figures
                                              compared)
============================================  =============================  =============================
``lemvig_sector``                             SIGNOFF PASS, 29 checks        SIGNOFF PASS, 29 checks
``lemvig_sector-lowpower``                    SIGNOFF PASS, 29 checks        SIGNOFF PASS, 29 checks
``lemvig_tf`` (release 1.2)                   SIGNOFF PASS, 31 checks        SIGNOFF PASS, 31 checks
``lemvig_tf-revb`` (revision B)               SIGNOFF PASS, 32 checks        SIGNOFF PASS, 32 checks
``lemvig_tf-lowpower`` (clock-gated block)    SIGNOFF PASS, 31 checks        SIGNOFF PASS, 31 checks
============================================  =============================  =============================

The clock-gated block's power in that run is 12.785 mW for the partition
and 129.01 mW for the top, against release 1.4's 15.400 and 157.948 mW, on
the whole workload run (0 to 248,550 ns). Every project check passed on the
three tops and both partitions, and each check's bad case was refused. The
``--release`` runs were made on the same build afterwards, the five side by
side, each in a folder of its own (``--out``), the first twelve minutes
beside the project checks, and all five gave SIGNOFF PASS.

Run 21 made the clock-gated block's figures before the release: SIGNOFF PASS
for ``lemvig_sector-lowpower`` (28 checks) and ``lemvig_tf-lowpower`` (30
checks), both with ``--record``, and ``make signoff-checks-lowpower`` on the
same layouts, which release 1.5's clean run rebuilt byte for byte. A clean
clone of commit ``ec00ffa``, at a lower priority beside sign-off runs of the
block, passed all 21 steps of CI in 781 s (section CI run times).

Release 1.4
-----------

Release 1.4 is commit ``ddc4b95``. It keeps release 1.2's RTL, flow and
layouts and revision B's RTL and patch, and builds revision B's ECO with the
held route (run 20): only the nets whose pins changed, and nets over or
beside a new cell's pin, are routed again, 984 in all against release 1.3's
1,079. A clean checkout of it, with ``build/`` empty, ran ``make signoff``
once on the machine's 15 cores, the first 12 minutes beside a local CI run
of the same commit at a lower priority: both levels of release 1.2 built to
GDS (DEF and GDS of the top equal to release 1.2's, byte for byte), revision
B's ECO on them (its DEF and GDS equal to those of run 20's working build),
the sign-off command whole on the partition and then on both tops side by
side, every project check on both tops and every bad case. It took 40 min
14 s, with 6.0 GB in its largest process, and ended with "sign-off passed
at every level":

=================================  =============================  =============================
configuration                      ``make signoff`` (sign-off     ``signoff run ... --release``
                                   run, recorded figures
                                   compared)
=================================  =============================  =============================
``lemvig_sector``                  SIGNOFF PASS, 29 checks        SIGNOFF PASS, 29 checks
``lemvig_tf`` (release 1.2)        SIGNOFF PASS, 31 checks        SIGNOFF PASS, 31 checks
``lemvig_tf-revb`` (revision B)    SIGNOFF PASS, 32 checks        SIGNOFF PASS, 32 checks
=================================  =============================  =============================

Every project check passed on both tops and on the partition: port budgets
in all four contexts, flat timing, clock spread, scan chains and balance at
each level's ports, scan shift, hold cells, utilization, macro slack,
netlist MBIST, the hand-off SDC check and the scan and BIST maps, and each
check's bad case was refused. Revision B's hand-off stands beside release
1.2's in ``build/handoff/lemvig_tf_revb/``. The ``--release`` runs were made
on the same build afterwards, the three side by side, each in a folder of
its own (``--out``). The local CI run (``make check``) passed all 13 steps
in 710 s.

The README's targets table takes its release 1.2 and revision B columns
from this run: the layouts of run 15 (partition), run 17 (top) and run 20
(revision B), rebuilt from the release commit. Release 1.2's column is
the same as release 1.2's own run gave, figure for figure.

Release 1.3
-----------

Release 1.3 is commit ``3e05ba8``. It adds revision B (run 19) beside
release 1.2, whose RTL, flow and layouts it keeps. A clean checkout of it,
with ``build/`` empty, ran ``make signoff`` once on the machine's 15 cores,
the first 20 minutes beside a local CI run of the same commit: both levels
of release 1.2 built to GDS (DEF and GDS of the top equal to release 1.2's,
byte for byte), revision B's ECO on them (its DEF and GDS equal to those of
the working build), the sign-off command whole on the partition and then on
both tops side by side, every project check on both tops and every bad
case. It took 45 min 47 s, with 6.1 GB in its largest process, and ended
with "sign-off passed at every level":

=================================  =============================  =============================
configuration                      ``make signoff`` (sign-off     ``signoff run ... --release``
                                   run, recorded figures
                                   compared)
=================================  =============================  =============================
``lemvig_sector``                  SIGNOFF PASS, 29 checks        SIGNOFF PASS, 29 checks
``lemvig_tf`` (release 1.2)        SIGNOFF PASS, 31 checks        SIGNOFF PASS, 31 checks
``lemvig_tf-revb`` (revision B)    SIGNOFF PASS, 32 checks        SIGNOFF PASS, 32 checks
=================================  =============================  =============================

Every project check passed on both tops and on the partition: port budgets
in all four contexts, flat timing, clock spread, scan chains and balance at
each level's ports, scan shift, hold cells, utilization, macro slack,
netlist MBIST, the hand-off SDC check and the scan and BIST maps, and each
check's bad case was refused. Revision B's hand-off stands beside release
1.2's in ``build/handoff/lemvig_tf_revb/`` (GDS, netlist, parasitics, SDC
per mode and corner, scan and BIST maps). The ``--release`` runs were made
on the same build afterwards, each in a folder of its own (``--out``), the
partition's while the project checks ran. The local CI run (``make check``)
passed all 12 steps in 690 s. The commits after ``3e05ba8`` up to
``749ca46`` changed only the README, the run record and the integration
notes. Release 1.4 replaced its revision B layout.

Release 1.2
-----------

Release 1.2 is commit ``ed5cfd1``. It differs from release 1.1 in the top's
placement (run 17: the command engine's region, cells kept sparse in the
north strip's corners and at the sorter's east entry, and global routes kept
on the tracks). A clean checkout of it, with ``build/`` empty, ran
``make signoff`` once on the machine's 15 cores, the first 15 minutes of it
beside a local CI run: both levels built to GDS (the DEF and GDS of both
came out equal, byte for byte, to those of the working build of run 17),
the sign-off command whole at each level, every project check and every bad
case. It took 70 min 34 s, with 5.9 GB in its largest process, and ended
with "sign-off passed at every level":

=================  =============================  =============================
level              ``make signoff`` (sign-off     ``signoff run ... --release``
                   run, recorded figures
                   compared)
=================  =============================  =============================
``lemvig_sector``  SIGNOFF PASS, 29 checks        SIGNOFF PASS, 29 checks
``lemvig_tf``      SIGNOFF PASS, 31 checks        SIGNOFF PASS, 31 checks
=================  =============================  =============================

Every project check passed on those layouts: port budgets in all four
contexts, flat timing, clock spread, scan chains and balance at each
level's ports, scan shift, hold cells, utilization, macro slack, netlist
MBIST, the hand-off SDC check and the maps, and each check's bad case was
refused. The ``--release`` runs were made on the same build afterwards, each
in a folder of its own (``--out``). The design is signed off by the sign-off
command at both levels. The flow's rule against routing with global-route
overflow is the one item not met: the global route ahead of the detailed
route overflows by 15 tracks, against 613 in release 1.1 (README, section
"Open items").

Release 1.3 rebuilds release 1.2's layouts unchanged, and the bench,
compiled without revision B's define, runs release 1.2's tests with the same
results. Commits between the two releases change documents, the wire count
and the floorplan script, which can now widen a column's table gap (run 18)
and by default builds run 17's floorplan. The top rebuilt from them in a
copy of the working tree gave release 1.2's DEF and GDS byte for byte. With
the overflow rule's pending row in place, ``signoff run NAME --release`` on
release 1.2's build still gave SIGNOFF PASS at both levels (29 and 31
checks).

Release 1.1
-----------

Release 1.1 is commit ``bcbb50b``, with the top of run 16, and a checkout of
it rebuilds its layouts. A clean checkout of it, with ``build/`` empty, ran
``make signoff`` once on the machine's 15 cores, without other work beside
it: both levels built to GDS (the DEF and GDS of both came out equal, byte
for byte, to those of the working build of runs 15 and 16), the sign-off
command whole at each level, every project check and every bad case. It
took 55 min 51 s, with 6.1 GB in its largest process, and ended with
"sign-off passed at every level":

=================  =============================  =============================
level              ``make signoff`` (sign-off     ``signoff run ... --release``
                   run, recorded figures
                   compared)
=================  =============================  =============================
``lemvig_sector``  SIGNOFF PASS, 29 checks        SIGNOFF PASS, 29 checks
``lemvig_tf``      SIGNOFF PASS, 31 checks        SIGNOFF PASS, 31 checks
=================  =============================  =============================

Every project check passed on those layouts: port budgets in all four
contexts, flat timing, clock spread, scan chains and balance at each
level's ports, scan shift, hold cells, utilization, macro slack, netlist
MBIST, the hand-off SDC check and the maps, and each check's bad case was
refused. The ``--release`` runs were made on the same build afterwards, each
in a folder of its own (``--out``). The design is signed off by the sign-off
command at both levels. The flow's rule against routing with global-route
overflow is the one item not met.

Release 1.0
-----------

Release 1.0 is commit ``498471b``, and a checkout of it rebuilds its
layouts. Its layouts were built by ``make`` from the flow as committed
there. The flow's scripts, settings and constraints have not changed since
commit ``734cc72``, and a rebuild of the top gave the same DEF and GDS, byte
for byte. On them the sign-off command was run whole at each level, first
with ``--record`` and then with ``--release``:

=================  ==============================  =============================
level              ``signoff run ... --record``    ``signoff run ... --release``
=================  ==============================  =============================
``lemvig_sector``  SIGNOFF PASS, 28 checks         SIGNOFF PASS, 29 checks
``lemvig_tf``      SIGNOFF PASS, 30 checks         SIGNOFF PASS, 31 checks
=================  ==============================  =============================

The project's own checks and their bad cases were then run on the same
layouts, each by its ``make`` target, and pass but for the port budget check
(three pins). ``make signoff`` itself, from a clean checkout, was not run for
this release. The runs above are its steps, made one by one on the working
build, and a clean checkout rebuilds the same layouts.

RTL freeze
----------

The RTL is frozen as of commit ``45185b9`` ("Sign-extend the fit products by
hand"), declared in commit ``cf67066``. The bench was then as of ``fa40406``.
It has changed once since, in ``2e1e402``, to drive the fit's extreme
crossing times. At the freeze the bench passes all 12 runs, coverage is
100% of lines at both levels and 98.2% of branches at the top (100% in the
partition), and 29 of 30 mutants are caught.

From the freeze on, a change to ``rtl/`` names in its commit message the
report, review finding or failing test that calls for it. Two such changes
have been made:

* a reset release stage per column ahead of each partition's reset pin
  (``b83969c``), for run 11's setup miss of 0.203 ns from the core reset
  synchronizer to sector 3's reset pin;
* a register per column that takes ``candidate_first`` before it enables the
  capture registers (``a1bc8c4``), for run 14's port budget miss of 1.23 ns
  on sector 0's ``candidate_first`` (latency 26 cycles), with a fifth own
  scan chain at the top, for the 14.5% spread of the 24 chains at the top's
  ports.

The bench, coverage, mutants and the MBIST cycle count pass after both.
Revision B and the clock-gated block leave ``rtl/`` as released. Revision
B's changed modules stand as whole files beside it (*Lemvig-TF
specification*, section "Quality threshold (revision B)").

CI run times
------------

These are local runs of ``make check``, each in a clean clone of the commit
named.

==============================  ==========================================  =====  ===========================================
commit                          machine and load                            steps  time
==============================  ==========================================  =====  ===========================================
before ``80bd2a1``              CI, sequential script, partition step       all    1662 s
                                without mutants
``80bd2a1``, three lanes        8 of 15 cores (``taskset -c 0-7``), other   all    782 s (two earlier runs with the same
                                work on the machine                                lanes and core counts: 732 s and 739 s)
``bb1d878``                     11 cores (``taskset -c 4-14``) beside       all    842 s (function lanes 813 s and 842 s)
                                layout runs
``ed5cfd1`` (release 1.2)       lower priority, beside the release build    11     953 s
working tree, revision B lane   not recorded                                12     810 s (top 600 s, partition 692 s,
                                                                                   revision B 810 s)
``3e05ba8`` (release 1.3)       lower priority, beside its                  12     690 s (551 s, 615 s and 690 s)
                                ``make signoff``
``ddc4b95`` (release 1.4)       lower priority, beside its                  13     710 s (526 s, 597 s and 710 s)
                                ``make signoff``
``ec00ffa``, clock-gated lane   lower priority, beside sign-off runs of     21     781 s (600 s, 662 s and 781 s; the new
                                the block                                          lane's steps 87 s together)
==============================  ==========================================  =====  ===========================================

The steps of the three-lane run at ``80bd2a1``:

=========================  ====  =============================================================  ========
step                       lane  contents                                                       time (s)
=========================  ====  =============================================================  ========
``tf-function``            1     function checks of the top, ``-j 9``                           721
``sector-function``        2     function checks of the partition, ``-j 6``                     782
``synth``                  3     synthesis of both levels                                       11
``ci-flow``                3     partition from floorplan to scan stitching, flow and           14
                                 floorplan checks
``flow-check-cases``       3     flow check on its four bad cases                               5
``floorplan-check-case``   3     floorplan check on its bad case                                0
``equivalence``            3     stitched partition netlist against the RTL                     15
``sector-early``           3     early sign-off of the partition's placed DEF                   76
``tf-early``               3     early sign-off of the top's netlist                            45
``xcheck``                 3     four-state reset check                                         2
``xcheck-cases``           3     reset check on its bad cases                                   1
=========================  ====  =============================================================  ========

In that run each testbench build took five to six minutes, nearly all of it
spent compiling the bench's largest generated file. The partition's mutant
build waited for one of its first two builds to end and finished last, and
the top's mutant runs took about four minutes after its own mutant build.

``make signoff`` from a clean checkout on 15 cores took 1 h 12 min for
release 1.5, 40 minutes for release 1.4, 46 minutes for release 1.3, 71
minutes for release 1.2 (partly beside a CI run) and 56 minutes for release
1.1 (without other work beside it).
