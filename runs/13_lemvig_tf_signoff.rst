Runs 13 and 14: the top's last electrical and antenna misses
=============================================================

Run 13 took run 12's floorplan with the fixes that its early sign-off
called for: a buffer at the AXI clock multiplexer's output ahead of the
tree, the clock nets freed for antenna repair in the ECO with three rounds
of it, one column gap east of road table 3 and the scan clock and
test_mode pins back beside the clock pin. Run 14 is run 13 with one more
stage, ``10_slew``, after the ECO. Both were rebuilt from the flow in the
top's own folder; a rebuild of run 13 gave a DEF and a GDS identical to
the first build, byte for byte.

Hold repair
-----------

A first build of run 13 put 644 hold buffers on 11 ends in the ECO, ends
that missed the 0.05 ns margin by under 0.04 ns, and the hold cells
reached 8.56% of the cell area (limit 8%). A probe of the ECO stopped
before repair showed every hold slack positive after the clock balance
(worst +0.010 ns). The repair kept slack in hand at every end near the
margin, not only at those under it. With ``-hold_missed_only`` after the
global route and in the ECO, the ECO added 51 hold buffers and the share
came to 5.85% (6.06% by the own check, which counts every delay cell).

Sign-off of run 13
------------------

``signoff run signoff/lemvig_tf.toml --only`` every check but levels and
record, on run 13::

    PASS  crossings    8 of 8 items passed
    FAIL  antenna      1 of 2 items passed
            fail pending/*: nothing fails under the pending row lemvig_tf:antenna: remove the row
    OPEN  electrical   25 of 28 items passed
            fail slew/func/ss_100C_1v60: 4 pins over; worst antbuf22996/A 0.8814 ns (at most 0.75), rebuffer2435/Y 0.8628 ns (at most 0.75)
    PASS  slack        69 of 69 items passed
    PASS  clocks       21 of 21 items passed
    PASS  drc          3 of 3 items passed
    ERROR mutants      0 of 1 items passed
            error run: Yosys cannot read the RTL: ERROR: Design elaboration failed
    FAIL  goals        6 of 8 items passed
            fail die_width_um/max: 5371.9 (at most 5195.2)
    figures: ... power_mw=96.398 setup_slack_ns=2.188 hold_slack_ns=0.0494

* antenna: all nets pass; the row for run 12's misses went.
* electrical: four pins over the slew limit at ss, all on nets that the
  ECO's antenna rounds changed after its repair (``antbuf22996`` is one of
  their repeaters). Stage ``10_slew`` now repairs slew and capacitance once
  more on the ECO's extracted wires, routes the nets that it changed, and
  repairs their antennas with diodes alone.
* mutants and rtl: the design's file lists lacked the reset release
  stage's file, which the bench and synthesis find by their own search.
* lvs: every item passed but the inside of the partition, whose own
  sign-off had not finished; goals: the top's outline goals still held run
  11's outline. Both were put right for the next runs.

Own checks on run 13 (``make signoff-checks`` targets, on that run's
exported layout and parasitics)::

    PASS flat_timing func_ss_100C_1v60: setup wns 0.392 ns (tns 0.000), hold wns 0.476 ns (tns 0.000), 41744 endpoints
    PASS flat_timing func_ff_n40C_1v95: setup wns 4.359 ns (tns 0.000), hold wns 0.049 ns (tns 0.000), 41744 endpoints
    PASS clock_tree ss_100C_1v60: core_clk spread 0.252 ns over 15719 sinks, limit 0.500 ns
    PASS hold_buffers: 1391 hold cells, 13029 um2, 6.06% of 214910 um2 of cell area, limit 8%
    PASS scan_chains: lemvig_tf, 24 chains, 0 failed
    PASS macro_slack func: worst setup slack 2.191 ns at u_sector0/road_data[33] (path from a macro), limit 1.0 ns
    FAIL port_budgets lemvig_sector.toml in u_sector0, u_sector1, u_sector2, u_sector3: 3 pin figures outside their budget, 3 failures in 6 scenes

The flat setup miss of runs 10 and 11 is gone (-0.082 to +0.392 ns), and
the clock spread over both levels is 0.252 ns at ss, from 0.930 ns: the
columns are balanced again on the extracted wires, and sector 0's clock
pin no longer sits on the far side of the partition.

Port budgets
------------

Of run 11's 310 pin figures outside the partition's budgets, three are
left:

=========  ==================  ======  ===========================  ========
copy       pin                 scene   figure                       budget
=========  ==================  ======  ===========================  ========
u_sector0  candidate_first     func    5.232 ns to the top's flops  4.0 max
u_sector0  pt_data[0]          func    0.243 ns after the fall      0.25 min
u_sector3  cluster_data[92]    shift   -0.000 ns at ff              0.0 min
=========  ==================  ======  ===========================  ========

``candidate_first`` fans out to every capture enable of the candidate
stage, whose buffer tree from sector 0's south edge takes 1.2 ns more than
the budget leaves it; the flat path still has +4.9 ns. The other two are
a few picoseconds. A variant (run 13b) widened the three budgets for all
four copies, to 5.5 ns, 0.2 ns and -0.05 ns, in the partition's
constraints and configuration. The partition, resynthesized against them,
came out the same size, and the top rebuilt on it showed a column-0 clock
net of 900 um on a clkbuf_2 (1.49 ns of slew) and one antenna miss on a
hold buffer's input in the flow's own reports, and thin hold in mode shift
(+0.004 ns). It was not signed off, and the budgets were put back. The
three pins stand in ``signoff/pending``.

Run 14
------

Stage ``10_slew`` on run 13's ECO result: 34 buffers in 30 nets, 54 nets
routed again, 6 antenna misses mended with diodes, no router marker::

    slew: 0 cells resized
    slew: 54 nets rerouted
    antenna violations after the round 0, router markers 0

``signoff run signoff/lemvig_tf.toml --only slack,electrical,antenna``::

    FAIL  antenna      1 of 2 items passed
            fail pending/*: nothing fails under the pending row lemvig_tf:antenna: remove the row
    PASS  slack        69 of 69 items passed
    FAIL  electrical   28 of 29 items passed
            fail pending/*: nothing fails under the pending row lemvig_tf:electrical: remove the row
    figures: period_ns=12.5 setup_slack_ns=1.7697 hold_slack_ns=0.049723

Every check that these runs judged passes, and the pending rows for
electrical and antenna went. Own checks on run 14::

    PASS flat_timing func_ss_100C_1v60: setup wns 0.392 ns (tns 0.000), hold wns 0.428 ns (tns 0.000), 41744 endpoints
    PASS flat_timing func_ff_n40C_1v95: setup wns 4.267 ns (tns 0.000), hold wns 0.050 ns (tns 0.000), 41744 endpoints
    PASS flat_timing mbist_ss_100C_1v60: setup wns 0.392 ns (tns 0.000), hold wns 0.428 ns (tns 0.000), 41735 endpoints
    PASS flat_timing shift_ss_100C_1v60: setup wns 4.174 ns (tns 0.000), hold wns 0.476 ns (tns 0.000), 57633 endpoints
    PASS flat_timing shift_ff_n40C_1v95: setup wns 14.275 ns (tns 0.000), hold wns 0.050 ns (tns 0.000), 57633 endpoints
    PASS clock_tree ss_100C_1v60: core_clk spread 0.249 ns over 15719 sinks, limit 0.500 ns
    PASS clock_tree tt_025C_1v80: core_clk spread 0.169 ns over 15719 sinks, limit 0.500 ns
    PASS clock_tree ff_n40C_1v95: core_clk spread 0.138 ns over 15719 sinks, limit 0.500 ns
    FAIL port_budgets lemvig_sector.toml in u_sector0, u_sector1, u_sector2, u_sector3: 3 pin figures outside their budget, 3 failures in 6 scenes

Before and after
----------------

====================================  ==================  ==================
figure                                run 11              run 14
====================================  ==================  ==================
top setup slack, sign-off, ss         -0.203 ns           +1.770 ns
top hold slack, sign-off              +0.126 ns           +0.050 ns
pins over slew / capacitance, ss      430 / 11            0 / 0
clock slew at registers, tt           273.7 ps            pass
antenna nets over the ratio           10                  0
flat setup, ss, func and mbist        -0.082 ns           +0.392 ns
core clock spread, ss                 0.930 ns            0.249 ns
port budget pins outside              310                 3
hold cells, top                       6.71%               5.84% (flow)
outline                               5195.24 x 1039.04   5371.88 x 1074.40
====================================  ==================  ==================

The global route of the placed top still overflows, by 1,571 tracks in
run 14's placement stage and 615 after the clock tree, in the middle of
the south strip, the north strip over partition gaps 0 and 1, and column
0's table-gap mouth; the detailed route ends with no marker, and no net
of those places breaks a limit at sign-off. The rule to route only with no
overflow was not met, and stays listed in the README.

Whole sign-off of run 14
------------------------

``signoff run signoff/lemvig_tf.toml --record`` on run 14, after the
partition's whole run (``signoff run signoff/lemvig_sector.toml --record``,
SIGNOFF PASS, 28 checks)::

    PASS  crossings    8 of 8 items passed
    PASS  antenna      1 of 1 items passed
    PASS  slack        69 of 69 items passed
    PASS  clocks       21 of 21 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS lemvig_tf: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: setup_slack_ns=1.769715 hold_slack_ns=0.049723 power_mw=173.361 ir_drop_pct=0.0595 placed_cells=18476

Own checks on the same layout (each ``make`` target of ``signoff-checks``,
then the bad cases)::

    PASS hold_buffers: 1391 hold cells, 13029 um2, 6.05% of 215268 um2 of cell area, limit 8%
    PASS utilization: 9.5% (215268 um2 of cells in 2265524 um2 of rows), ceiling 70%
    PASS scan_chains: lemvig_tf, 24 chains, 0 failed
    PASS scan_shift: 24 chains of lemvig_tf, 0 failed
    PASS macro_slack lemvig_tf (worst 1.774 ns at u_sector1/pt_data[15], limit 1.0 ns)
    PASS mbist_netlist: March C- on every table took 10250 core cycles, limit 25000
    PASS flat_timing lemvig_tf with u_sector0, u_sector1, u_sector2, u_sector3: 0 of 6 scenes failed
    PASS clock_tree lemvig_tf: 0 of 3 corners failed
    FAIL port_budgets lemvig_sector.toml in u_sector0, u_sector1, u_sector2, u_sector3: 3 pin figures outside their budget, 3 failures in 6 scenes
    xcheck: 3 passed, 0 failed

The partition's own checks pass on its layout (run 12's record), and every
bad case was refused, the narrowed port budget among them.

Worst paths of the final flat timing, per mode and corner (run 14, across
both levels with each copy's parasitics; ``build/checks/lemvig_tf/flat_timing``):

======  ======  ============  ======================================================================
mode    corner  slack (ns)    worst path
======  ======  ============  ======================================================================
func    ss      setup +0.392  ``u_sector0/g_lane[0].u_lane.u_fit.sum_reciprocal[2]`` to ``time_product[21]``
func    ss      hold +0.428   ``u_muon_output.muon_data[37]`` to the port ``muon_data[37]``
func    ff      hold +0.050   ``u_muon_output.muon_data[54]`` to ``u_candidate_stage.capture_data[140]`` (scan link)
mbist   ss      setup +0.392  as in func
shift   ss      setup +4.174  ``rst_n`` to ``u_sector3/u_select.history_index[5]`` (reset bypass)
shift   ff      hold +0.050   as in func at ff
======  ======  ============  ======================================================================
