Lemvig-TF design review
=======================

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. They worked concrete cases
through it and reported only faults they could show. A second reading of the
plan and the requirements later added the cases numbered S1 to S5. Each row
gives the failing case, its severity, what changed and the test or run that
covers it. Bench runs are named by their plusargs (``test=cancel``), and
sign-off checks by their group and check (``timing:clocks``).

Findings of the plan review
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The road read was issued from the window, so a lane's second seed got
       its bounds after the window had moved on. Seeds 2 and 3 lost their N-1
       clusters and their time offsets were 16 off.
     - high
     - Road reads are issued from the sector input register, beat by beat.
       The window shifts by a whole crossing, with beat 0 of the next
       crossing staged, so it is fixed for both search cycles.
     - ``test=workload`` (four seeds in every crossing, tracks using N-1 and
       N+1), checked against the model
   * - 2
     - The divider was held by the core reset alone. A reset just after a
       divider edge gave a runt AXI clock pulse, and an accepted table read
       never got its response.
     - high
     - The divider is held only while both resets are asserted, through a
       synchronizer on ``clk``. During a core reset the bus interface holds
       ready low and ends a taken access in SLVERR.
     - ``test=core_reset``
   * - 3
     - Lookups, table loads and MBIST could meet on port 0: a load right after
       a disable, a load or an enable during MBIST.
     - high
     - One owner per table pair. A sector is idle only after its last lookup
       returns, table access needs idle and no MBIST, an MBIST start needs
       all sectors idle, and an enable during MBIST ends in SLVERR.
     - ``test=ownership``
   * - 4
     - Four framing inputs could disagree, so sector 2's candidates could be
       sorted with another crossing's.
     - medium
     - One ``cluster_first`` for the chip and a crossing phase at the top
       that it aligns. An out-of-phase ``cluster_first`` realigns and is
       counted.
     - ``test=realign``
   * - 5
     - Equal-rank tracks from a split station-2 cluster were both kept, and
       ties in "best two" and the sort were open.
     - medium
     - Rank is a total order, with the lower slot, then the lower sector and
       candidate slot, winning ties.
     - ``test=cancel`` (split cluster, equal candidates at 4th and 5th place)
   * - 6
     - A hit split across crossings N and N+1 gave two muons, because
       cancellation looked at one crossing only.
     - medium
     - A track is also cancelled by a sent candidate of the previous
       crossing that shares a cluster (extended to two crossings by S1).
     - ``test=cancel``
   * - 7
     - The asynchronous AXI reset could clear request flops inside a core
       edge's setup window, so the core took a half-cleared write.
     - medium
     - Bus-interface flops that the core samples take only a synchronous
       clear (made fully synchronous by S4).
     - ``test=axi_reset``; ``logic:crossings``
   * - 8
     - A clock trunk tapped from the west put column 3's cluster registers
       0.5 to 0.6 ns from the mean, past the 500 ps port bound.
     - high
     - The clock runs unloaded to the middle of the north strip and splits
       into matched branches to the four column taps.
     - ``timing:clocks`` at the top; the project's clock spread script per
       corner (after the clock tree is built)
   * - 9
     - Road read-data pins far from the collar were loaded past the macro's
       27.6 fF limit, and no cell meets the 0.04 ns input transition limit.
     - high
     - A buffer or the bypass multiplexer at every read-data pin. Address,
       mask and data inputs are driven from a buffer at the pin, held to a
       transition limit in the SDC and listed as macro pin cases.
     - ``timing:electrical`` at both levels; the macro-path slack script
   * - 10
     - Port 1's pins face east, and the area east of the pT table plus the
       column gap formed a 258 um plain channel.
     - medium
     - The area east of the pT table gets rows and taps and holds the port-1
       collars and lane 1's address drivers.
     - floorplan check script in CI (channels, pin sides, orientation)

Cases of the second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Tracks of crossings N and N+2 can share a cluster of N+1, since both
       windows hold it, and cancellation against the previous crossing alone
       sends both.
     - medium
     - The sector keeps the hits of the candidates it sent for the previous
       two crossings and cancels against both.
     - ``test=cancel`` (shared station-1 cluster two crossings apart)
   * - S2
     - A table read and an MBIST start (or a sector enable) on the two AXI
       channels in the same cycle both passed their checks and then met on
       port 0.
     - high
     - The bus interface serves one access at a time across both channels
       and completes it in the core first. A waiting write goes before a
       waiting read.
     - ``test=ownership`` (read and start together, read and enable together)
   * - S3
     - At power-up the request flops have no clock and keep random values,
       and on the first AXI edge the core could take them as a request.
     - high
     - The core follows the request toggle without acting until two AXI
       clock edges have passed with both domains out of reset.
     - ``function:gatesim`` (random and all-ones starts); ``test=core_reset``
   * - S4
     - The synchronized AXI reset still asserts asynchronously, so its clear
       of the request flops could land inside their setup window.
     - medium
     - The clear comes from a second synchronizer without reset, so it
       asserts and releases on AXI clock edges.
     - ``test=axi_reset``; ``logic:crossings``
   * - S5
     - No mode timed scan capture (``test_mode`` 1, ``scan_en`` 0), so hold
       between AXI and core flops under ``scan_clk`` went unchecked.
     - medium
     - Mode ``shift`` holds ``test_mode`` at 1 and leaves ``scan_en`` free at
       both levels, so shift and capture are both timed.
     - ``timing:slack`` in mode ``shift`` at both levels

Findings of the layout
----------------------

The routed top of run 11 showed faults in the plan's floorplan and reset
distribution. The changes below were made to the plan and its layout and
are reviewed here in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Up to 198 nets must enter each table gap at its west mouth, where the
       45.76 um gap gave 142 adjusted tracks. The global route overflowed
       there and the detailed route sent nets 10 to 20 times their length
       round it, which broke slew and antenna limits.
     - high
     - The table gap is 73.36 um (227 tracks), sized from a count of the
       nets at every narrow place (specification, Floorplan). The partition
       grows to 936.36 um and narrows to 367.08 um at the same 52%.
     - ``make wire-demand`` on each placed top; ``placement:routing`` and
       ``timing:electrical`` in the top's sign-off
   * - L2
     - The partition's clock, configuration and scan pins were on its west
       edge while their drivers stood east of it, so those nets crossed the
       partition on met5 and broke the antenna rule at its pins
       (``u_sector0/clk``, ratio 782 against 400).
     - medium
     - Those pins face the gap east of the partition: clock, configuration,
       status and reset above the road-table requests, scan at the south
       end. Every partition input has a diode next to its pin, which its
       LEF states.
     - ``layout:antenna`` at the top; floorplan check (pin sides) in CI
   * - L3
     - The synchronized core reset ran about 4 mm from the west block to
       sector 3's reset pin, whose budget leaves 6 ns for the top's side,
       and missed setup by 0.203 ns.
     - high
     - One release stage per column next to the partition: it asserts with
       the synchronized reset and releases one cycle later.
     - ``timing:slack`` in modes func and mbist; the bench's reset runs
   * - L4
     - Under soft blockages the column gaps took repair buffers of nets that
       cross the columns on met5, and ran short of vertical tracks.
     - medium
     - The column gaps have no rows and stay plain channels of 29.9 um.
     - floorplan check (channels at most 30 um) in CI
