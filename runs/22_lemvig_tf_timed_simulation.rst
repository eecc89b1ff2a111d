Run 22: timed netlist simulation of the three tops
==================================================

Until now every simulation of the chip ran without delays. Run 22 runs the
testbench on the final netlists of release 1.2's top (run 17), revision B
(run 20) and the clock-gated top (run 21), each with its partition's netlist
at the four instances, with the delays of the sign-off command's extraction
at ss_100C_1v60 (the SDF's maximum delays) and ff_n40C_1v95 (its minimum
delays). The cells' timing checks are on, with negative limits active and
notifiers that make a flop unknown. It builds no layout. All six runs went
side by side on two threads each (``make timed-sims``) and took 16 min 6 s,
each test at most 0.5 GB.

Every cell with a timing model was annotated on every top, and every test
passed except ``core_reset`` at ss_100C_1v60, which loses a bus read on all
three tops. That is a fault of the design, described below, and stays in as
a listed miss.

Delays
------

``make sdf`` links each configuration flat from the sign-off command's
export, as the flat timing check does, and writes the delays with the
layout tool's own ``write_sdf``. Two things had to be put right first. The
tool writes the cells inside a partition copy with the hierarchy divider
escaped (``u_sector0\/_11683_``), so the simulator matched only 17,849 of
the released top's 85,865 cells. ``scripts/sdf_hierarchy.py`` restores the
divider after each copy's name and refuses a file with a copy left out or an
escape left over. And without unused arcs computed, 9,945 delay rows were
written as 0, the reset-to-output arcs among them.

The same session measures the mean clock arrival at the cluster input and
muon output registers, which the bench counts the port budgets from. With
the sign-off command's parasitics they come 0.19 to 0.25 ns later at ss
and 0.12 to 0.16 ns later at ff than the hand-off table, which the flow's
SPEF gives:

==================  ======  ===============  ==============  ==============
top                 corner  cluster inputs   muon outputs    scan_clk
==================  ======  ===============  ==============  ==============
release 1.2         ss      8.3246 ns        8.3542 ns       8.5199 ns
release 1.2         ff      3.0846 ns        3.1023 ns       3.1654 ns
revision B          ss      8.3316 ns        8.3585 ns       8.5341 ns
revision B          ff      3.0867 ns        3.1036 ns       3.1696 ns
clock-gated         ss      8.5719 ns        8.4943 ns       8.8408 ns
clock-gated         ff      3.1900 ns        3.1594 ns       3.2959 ns
==================  ======  ===============  ==============  ==============

The harness counts the instances that take delays from the netlists
themselves and fails a run on any cell left without them, any SDF entry
that matches nothing and any message of the simulator that it does not
know. From the excerpt of release 1.2 at ss::

  timed_sim lemvig_tf ss_100C_1v60: SDF build/timed/lemvig_tf/ss_100C_1v60.sdf (max delays, written from build/signoff/lemvig_tf), ...
    instances with delays: top 17840/17840, u_sector0 17004/17004, u_sector1 17004/17004, u_sector2 17004/17004, u_sector3 17004/17004, SRAMs 8/8
    without timing in their model: 360261 fill, 48580 tapvpwrvgnd, 1093 diode, 9 conb
    SDF: 85865 cells, 215491 IOPATH, 232901 INTERCONNECT (133 to output ports, at most 8.8 ps, which the simulator does not apply), ...

Revision B's top has 18,297 cells with delays and the clock-gated top
18,219, with 15,876 in each of its partition copies. The 7,117 empty delays
are the rising output of the reset arcs, which a reset never makes. The
20,242 repeated IOPATH rows of non-unate arcs carry equal values, so the
simulator keeping the later one changes nothing. In the clock-gated
partition at ff the SDF holds 16 negative delays of at most 6.7 ps, which
the simulator takes as zero.

Testbench
---------

The bench's timed code is under ``LEMVIG_TIMED``, and without that define it
is token for token what it was, with and without ``LEMVIG_REVB``. The
zero-delay bench runs of release 1.2 and revision B gave the same results
and figures as before, and coverage the same 972 and 984 lines. Under the
define the cluster inputs change 5.0 ns (ss) or 0.0 ns (ff) after the mean
arrival at their registers, the muons are sampled 5.6 ns before the next one,
and the bus inputs change 11.3 ns (ss) or 0.0 ns (ff) after a rising edge of
``axi_clk_out`` at the pin, with the bus outputs sampled 11.3 ns before the
next. Registers start from random values, and the first clock edge comes
after 100 ns, once those have settled through the logic. Without that the
AXI clock divider, which has no reset, went unknown at its first edges and
stayed so. The AXI clock's phases are checked to 0.375 ns, because each is
up to 0.1 ns off the core period with real delays. Every muon, bus and clock
output is checked for unknowns at each sample after start-up. A new test,
``scan``, shifts random bits through all 25 chains at 25 MHz, captures once
and shifts the captured state out.

Results
-------

Run times at two threads. ``excl.`` counts the violations on the four
synchronizer checks that stay off by instance, ``power-up`` and ``reset``
those of the two diagnosed kinds below. No violation was left undiagnosed.

===========  ==========  ======  =====  ========  =====  ===========  =========
top          test        corner  excl.  power-up  reset  time         result
===========  ==========  ======  =====  ========  =====  ===========  =========
release 1.2  core_reset  ss      0      0         29     156 s        bus hangs
release 1.2  axi_reset   ss      0      0         9      186 s        pass
release 1.2  registers   ss      0      0         0      14 s         pass
release 1.2  workload    ss      0      0         0      217 s        pass
release 1.2  mbist       ss      0      0         0      150 s        pass
release 1.2  scan        ss      0      0         0      64 s         pass
release 1.2  core_reset  ff      0      0         0      169 s        pass
release 1.2  axi_reset   ff      0      0         9      173 s        pass
release 1.2  registers   ff      0      0         0      12 s         pass
release 1.2  workload    ff      0      0         0      202 s        pass
release 1.2  mbist       ff      0      0         0      138 s        pass
release 1.2  scan        ff      0      0         0      54 s         pass
revision B   core_reset  ss      6      0         26     146 s        bus hangs
revision B   axi_reset   ss      2      0         20     168 s        pass
revision B   quality     ss      2      0         23     212 s        pass
revision B   axi_reset   ff      0      0         11     173 s        pass
clock-gated  core_reset  ss      0      2         16     179 s        bus hangs
clock-gated  axi_reset   ss      0      2         13     151 s        pass
clock-gated  quality     ss      0      2         9      181 s        pass
clock-gated  other four  ss      0      2 each    0      12 to 167 s  pass
clock-gated  all seven   ff      0      21 each   0      7 to 152 s   pass
===========  ==========  ======  =====  ========  =====  ===========  =========

Revision B's other tests (registers, workload, mbist, scan at ss; every
other test at ff) passed with no violation, in 13 to 214 s.

Figures against the runs without delays, the same on all six runs:

======================================  =============  ===============
figure                                  without delays  timed, ss and ff
======================================  =============  ===============
latency_cycles (workload)               26             26
seeds_per_crossing (workload)           4.00           4.00
mbist_cycles (mbist)                    10,250         10,248
bus_write_cycles, bus_read_cycles       4 and 4        5 and 5
workload_start_ns (workload)            227,550        242,915 to 242,933
======================================  =============  ===============

The bus answers a register access on the fourth rising edge of
``axi_clk_out`` after the edge that takes it. Without delays the bus
interface's registers already take the core's answer on the edge that makes
it, because the AXI clock is a register output on the core clock, so the
count is one lower there. No expectation of the bench rested on it, and the
interface now gives the chip's count. The tables load over the bus before
the traffic, so with one more edge for every access the workload starts
15,365 to 15,383 ns later. The MBIST count reads 10,248 because the bench's
polls of ``STATUS`` fall on another grid of AXI edges; it is high by up to
one poll either way.

The lost bus read
-----------------

Test ``core_reset`` asserts the core reset at several points of a table
write and read. At ss on release 1.2::

  ERROR at 376141.2 ns, cycle 30083: AXI access hangs: write 0 at 382c, read 1 at 382c

``rst_n`` fell at 301,145.628 ns. The flop behind ``s_axi_arready`` was
cleared at 301,149.998 ns, before its clock edge at 301,152.195 ns, so the
interface did not take the read. But ``arready`` fell at the pin only at
301,152.409 ns, 0.09 ns before the ``axi_clk_out`` edge at 301,152.498 ns,
so the master had sampled it high and counted the handshake, and then waited
for a response forever. The readies are cleared through their asynchronous
reset, from ``rst_n`` through ``u_core_reset_axi_sync.second_stage`` and the
interface's own reset. Flat timing of release 1.2 at ss_100C_1v60 with the
registers' clear arcs timed gives that path as 7.13 ns from ``rst_n`` to
``s_axi_arready``, against the 11.3 ns output budget from ``axi_clk_out``.
The sign-off timer does not time it: without clear arcs no path from
``rst_n`` reaches the pin. At ff the reset fell in the other core cycle of
the AXI cycle and the test passed. The cure is in the RTL, which this job
leaves as it is: the readies taken low on the AXI clock when the core reset
comes. The test stays in and fails, and ``signoff/pending`` lists it
(``timed_sim_core_reset``).

Diagnosed violations
--------------------

``runs/22_lemvig_tf_timed_violations.csv``, which
``scripts/timed_listing.py`` generates from the run, lists all 336
violations with their class, and for each the reset fall before it.

* Four recovery and removal checks stay off by instance
  (``tests/timed/exclusions.txt``): the first stages of the core, AXI and
  core-to-AXI reset synchronizers, whose reset pin takes an asynchronous
  reset pin directly and whose D is tied high, and the core synchronizer's
  second stage, whose D that same reset holds at 0. Their notifiers are
  held, and the 10 violations seen, removal checks at the core
  synchronizer's two stages on revision B, are counted as excluded. The sign-off
  command times those pins only by the 10 ns from ``rst_n`` and
  ``axi_rst_n`` (recovery slack 8.850 ns at the core synchronizer's first
  stage at ss), not against a clock.
* 161 come before the first clock edge, all at the clock-gated top's table
  macros, 2 a run at ss and 21 at ff: the gated table clocks go from
  unknown to their start values as the gates settle from random values, and
  the macro models check those as edges. No edge reaches the pins then.
* 165 come within 25 ns of a reset falling at its pin (5.6 to 18.7 ns in
  these runs), on flops without reset, on partition input registers and at
  one road table's inputs, such as
  ``u_sector0.input_data[48]`` 5.8 ns and the lane fit's ``term_seed_time``
  18.4 ns after ``rst_n`` fell. A register cleared at an unclocked phase
  changes inside the setup window of the flops it feeds. The cell model
  makes them unknown where the chip takes 0 or 1, and the cleared valid
  registers mark their data empty. No unknown reached a muon or bus output.
  One showed for one sample at ``scan_out[17]`` on release 1.2 and revision B
  in ``axi_reset`` at ss (``u_sector3``'s ``term_seed_time[4]`` ends chain
  17), which the bench reports in a NOTE line in mode func. The sign-off
  timer does not time these paths either.

Bad cases
---------

Each harness check was seen to fail on a bad input (``make
timed-sim-cases``, 57 s with the divider cases): release 1.2's SDF with
``u_sector2`` left out gave ``u_sector2: 17004 of 17004 instances without
delays``; the wire from ``u_clock_reset.hold_history[3]`` to
``hold_history[4]`` set to 24.1 ns gave a setup violation on
``hold_history[4]`` at 401.757 ns and its output unknown behind it; an
exclusion naming ``u_core_reset_sync.third_stage`` gave ``matches no
instance``. The divider script refused an SDF without ``u_sector2``, one
read without ``u_sector3`` named and one whose header gives the other
divider (``make test-sdf-hierarchy``).

Not done
--------

The SDF carries no OCV derate, and the table macros' arcs and checks come
from their typical-only Liberty, so what a timed run shows through a macro
is an estimate. The macro models' checks only report, since the models have
no notifier; their violations are counted with the rest. ``core_reset`` at ss
stops at the hang, so the rest of that test was not simulated at ss. The
quality test runs on revision B and the clock-gated top only. The scan test
makes one capture. CI runs neither the timed simulations nor their bad
cases, because both need a routed top and its sign-off extraction. The
typical corner was not simulated.
