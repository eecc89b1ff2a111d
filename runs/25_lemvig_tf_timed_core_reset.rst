Run 25: the timed core reset of a table access and the clock gates after a reset
================================================================================

Run 25 builds no new layout. It mends the two timed tests that run 24's
layouts missed at ss_100C_1v60, ``core_reset`` on all three tops and
``quality`` on the clock-gated top, at their cause, and signs run 24's
layouts off again from a clean checkout. Every layout it built equals run
24's byte for byte, so its sign-off figures are run 24's, and the pictures
of run 24 (``pictures/lemvig_tf_run24_route.png`` and
``pictures/lemvig_tf_run24_congestion.png``) show its top.

The timed core reset of a table access
--------------------------------------

The bench's sweep pulses ``rst_n`` at every cycle of a table read or write
and requires SLVERR where the core's answer comes more than two cycles after
the fall, and the normal answer where it comes on the first rising edge
after the fall or before it. It does not see the answer itself: it infers
the answer's edge from the undisturbed response, counted in core cycles
after the handshake edge H (13 in the timed runs, 12 in RTL).

``25_lemvig_tf_core_reset_probe.sv``, a monitor run as a further top beside
the bench with the timed simulation's files and arguments of release 1.2's
``core_reset`` test, printed the nets of the reset's way around the reset at
offset 8 of the first read sweep (times from the registers' clock edges,
which come about 7.8 ns after the ``clk`` pin's at ss):

=====================================================  ===================  ===================
event                                                  ss_100C_1v60         ff_n40C_1v95
=====================================================  ===================  ===================
``rst_n`` falls at the pin                             H+8.5                H+8.5
core reset at the output of its synchronizer           +3.0 ns              +1.0 ns
reset at the core clear synchronizer's first stage D   +7.5 ns, after H+9   +2.5 ns, before H+9
core clear (``core_clear_n``) falls after edge         H+11                 H+10
the command engine takes the access                    H+5                  H+5
the command engine answers (``acknowledge_toggle``)    H+10                 H+10
the bus interface takes the answer                     H+12                 H+12
the clear reaches the answer registers                 H+12                 H+11
response                                               OKAY                 SLVERR
=====================================================  ===================  ===================

The core answers on H+10 at both corners, an edge of the AXI clock, and
the bus interface takes the answer on the next AXI edge, H+12, as the
specification gives for a simulation with delays (*Lemvig-TF
specification*, section "When a write takes effect"). The response edge, as
the bench counts it, is 13. The RTL answers on H+10 too, and its bus
interface takes the answer on H+10 itself, with the response counted at 12.
The bench's rule, written for the RTL, put the answer one or two cycles
before the response edge, that is on H+11 or H+12 in the timed runs, and so
required SLVERR for a fall at H+8.5, 1.5 cycles before the true answer. At
ss the reset is seen one edge later than at ff, which the interface allows
(*Lemvig-TF interface*, section "Resets": counts from a reset pin can be one
edge higher in the chip), and the access then ends normally.

The bench now places the answer ``TABLE_ANSWER_LEAD`` cycles before the
response edge, two without delays and three under ``LEMVIG_TIMED``. The
rule in terms of the answer is unchanged: SLVERR where the answer comes 2.5
cycles or more after the fall, the normal answer where it comes 0.5 cycles
or less after it, either at 1.5. The RTL's thresholds are the old ones.
Two bad inputs fail the rule:

* an SDF of release 1.2's top at ss whose one wire into the core clear
  synchronizer's first stage is set to 12.6 ns, so that the clear comes one
  more cycle late (``tests/timed/make_sdf_case.py slow``), fails the timed
  ``core_reset`` at offset 7 for every pulse width: ``normal response to a
  cut access``, outcomes ``eeeeeeeeoooooooo``;
* an RTL copy whose command engine clears its answer registers one cycle
  after ``core_clear_n`` fails the RTL ``core_reset`` at offset 7 in all six
  sweeps (outcomes ``eeeeeeeeooooooo``), besides its register sweeps.

The interface document now says when a table access cut by a core reset
ends in SLVERR: when the core answers it on the second rising edge of
``clk`` after the fall or later, with one edge more in the chip as for every
count from a reset pin.

Clock gates after a reset
-------------------------

The clock-gated top's setup violations after ``rst_n`` falls, 15 to 58 ps
at sector 1's ``clockgate$_9``, ``$_66`` and ``$_67``, lie at gates whose
enables come from registers that the partition's reset clears
(``g_lane[0].u_lane.fit_valid[2]``; ``input_data[36:38]``, ``input_first``
and ``previous_first``) and that gate lane 0's ``pt_address[4:0]`` and
``road_address[8:0]``, each with an asynchronous reset from the same
``rst_n``. The timed simulation gets a rule ``reset_gate``: a violation at
a clock gate within 25 ns after a reset is accepted only where the netlist
shows every register behind the gate, through the clock tree's repeaters,
with an asynchronous reset from one source, and every asynchronously reset
register of the enable cone, at least one, with the same source. On the
clock-gated top's netlists all 69 gates of the partition pass that check,
and none of the top's 36 gates does (the table clock gates drive
macros, the capture gates registers without reset). ``make
test-timed-diagnosis`` has a made-up netlist with one held gate, which is
accepted, and four that must fail: one with a register without reset
behind it, one whose enable cone holds a register of another reset, one
whose enable has no reset register, and one whose enable is a port. Each
fails for its own reason, and the held gate fails outside the window.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
``e4d3948`` (its own folder, empty build) built every layout in 8 minutes,
each equal to run 24's byte for byte (DEF, GDS and netlist of both
partitions and all three tops, and the partition's LEF and timing views),
and ran the sign-off, the hand-off, the project checks with their bad cases
and the timed simulations in 67 minutes. It ended with "sign-off passed at
every level". The figures that ``--record`` wrote equal those in
``runs/signoff.csv`` (file unchanged)::

  SIGNOFF PASS lemvig_sector: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF PASS lemvig_sector-lowpower: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF PASS lemvig_tf: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS lemvig_tf-revb: 31 passed; not applicable: rebuilt, faults, record
  SIGNOFF PASS lemvig_tf-lowpower: 30 passed; not applicable: frozen, rebuilt, faults, record
  PASS flat_timing func_ss_100C_1v60: setup wns 0.428 ns (tns 0.000), hold wns 0.281 ns (tns 0.000), 41289 endpoints
  PASS flat_timing func_ff_n40C_1v95: setup wns 4.105 ns (tns 0.000), hold wns 0.018 ns (tns 0.000), 41289 endpoints
  PASS clock_tree ss_100C_1v60: core_clk spread 0.448 ns over 15724 sinks, limit 0.500 ns (earliest 7.687 ns at u_pt_table0.u_sram/clk1, latest 8.136 ns at u_input_stage.beat_data[37]$_DFF_PN0_/CLK); 1 set aside as the source of a generated clock, early by design (u_clock_reset.divider$_DFF_P_/CLK)
  PASS port_budgets lemvig_sector.toml in u_sector0, u_sector1, u_sector2, u_sector3: 0 pin figures outside their budget, 0 failures in 6 scenes

(flat timing and the clock tree of release 1.2's top). Every project check
passed on the three tops and both partitions, and each bad case was
refused.

Timed simulation
----------------

``make timed-sims`` in the same run passed all 40 tests, 12 on release
1.2's top and 14 each on revision B and the clock-gated top, at
ss_100C_1v60 and ff_n40C_1v95. ``25_lemvig_tf_timed_violations.csv``,
written by ``scripts/timed_listing.py``, lists each of the 269 violations
with its class: 133 before the first edge, 124 at flip-flops after a reset,
3 at table read pins after a reset, 4 at clock gates after a reset and 5
excluded, none left undiagnosed. The undisturbed table access is answered
13 cycles after its handshake on every top at both corners, and the six
sweeps of ``core_reset`` give (offsets -1 to 14, e SLVERR, o normal):

==========================  ======================  ======================
top                         ss_100C_1v60            ff_n40C_1v95
==========================  ======================  ======================
release 1.2                 ``eeeeeeeeeooooooo``    ``eeeeeeeeeeoooooo``
revision B                  ``eeeeeeeeeooooooo``    ``eeeeeeeeeeoooooo``
clock-gated                 ``eeeeeeeeeeoooooo``    ``eeeeeeeeeeoooooo``
==========================  ======================  ======================

Offset 7 (the answer 2.5 cycles after the fall) ends in SLVERR and offset 9
normally everywhere; offset 8 goes either way, as the interface allows. The
clock gates' violations on the clock-gated top at ss, with their verdicts::

  at a clock gate (reset gate): setup on u_sector1.clockgate$_9 at 297175.842 ns, short by 20 ps; 5 registers behind the gate and 1 of its enable cone, all reset from net rst_n
  at a clock gate (reset gate): setup on u_sector1.clockgate$_67 at 297175.887 ns, short by 58 ps; 4 registers behind the gate and 5 of its enable cone, all reset from net rst_n
  at a clock gate (reset gate): setup on u_sector1.clockgate$_66 at 297175.889 ns, short by 15 ps; 5 registers behind the gate and 5 of its enable cone, all reset from net rst_n
  at a clock gate (reset gate): setup on u_sector1.clockgate$_9 at 359050.842 ns, short by 20 ps; 5 registers behind the gate and 1 of its enable cone, all reset from net rst_n

``axi_reset`` accepts the same three macro violations as in run 24 (at
``csb0`` and ``addr0[3]`` with ``web0`` 1/1, and at ``addr1[8]``). Latency
26 cycles, 4.00 seeds, MBIST 10,248 cycles and 5 ``axi_clk_out`` edges for
a bus answer equal run 24's.

Not done
--------

The global route ahead of the detailed route still overflows by 13 tracks
on release 1.2's top and 8 on the clock-gated top (run 24), against the
flow's rule of none, and stays listed. No ``--release`` run was made.
