Run 05: partition whole sign-off
================================

The partition was rebuilt from a clean checkout (synthesis, every layout
stage, GDS and the three timing views, each corner in a session of its own)
and the sign-off command was run whole on it. The layout is the one of run
03c, stage for stage, since none of its inputs changed. The only change since
03c is the testbench, whose resets now start asserted and fall at time 0.

The gate-level simulation that failed in 03c now passes, and so does every
other check.

Sign-off report, ``signoff run signoff/lemvig_sector.toml``::

    PASS  gatesim      24 of 24 items passed, 598 s
    PASS  slack        39 of 39 items passed
    PASS  routing      5 of 5 items passed
    PASS  lvs          9 of 9 items passed
    PASS  drc          3 of 3 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS lemvig_sector: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

=============================  ==========  ==========
figure                         run 03c     run 05
=============================  ==========  ==========
setup slack, func, ss          +0.201 ns   +0.201 ns
hold slack, worst              +0.073 ns   +0.073 ns
gate-level simulation          fail        pass
lines, branches covered        not kept    100%, 100%
mutants caught                 not kept    96.7%
static IR drop                 0.0075%     0.0075%
power on the workload          not kept    19.1 mW
=============================  ==========  ==========

Run 03c's record kept no coverage, mutant or power figure. The coverage figure is that of the top's testbench with the partition where
it stands (instance ``u_sector0``). The mutant that survives is the one listed
in the README.

The same layout was run whole once more after RTL freeze, with the outline
goals (378.12 x 908.76 um) added to the partition's configuration::

    PASS  goals        4 of 4 items passed
    SIGNOFF PASS lemvig_sector: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Its mutant check drew a different survivor, number 11, the positive
saturation of the crossing time in lane 1's fit
(``lemvig_track_fit.sv``, line 26), which the bench did not reach.
