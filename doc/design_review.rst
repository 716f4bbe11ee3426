=========================
Swell-OFE Design Review
=========================

The plan was reviewed before any design work by reviewers who had no part in it and were given only
the requirements and the plan. Each finding was worked as a concrete failing case, the plan or the
specification was fixed, and a test or run covers it. A second review of the plan added four cases
(S1 to S4). For release 1.1 the floorplan section of the specification was reviewed in the same way,
from the requirements and that section alone (F1 to F6). For release 1.2 the plan of the area
changes in the solver lane and the tile loader was reviewed from the requirements, the lane and
loader sections of the specification and the plan alone (A1 to A7). For release 2.0 the plan's
section on the four-lane derivative was reviewed against the released three-lane repository (D1 to
D5). For release 2.1 the hold repair of release 2.0 was reviewed (H1 to H5), and for release 2.2
the plan of the spare cells and the clock latency trace (P1 to P5). For release 2.3 the plan of
metal revision 1 was reviewed against release 2.2 (E1 to E9). The bench runs named
below are those of the top-level testbench (``+test=NAME``), which are described in the verification
section of the specification.

1. First review
===============

The first review's findings, their fixes and their cover are listed below.

.. list-table:: First review
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Skipping a textured, still pixel after iteration 1 makes eta negative (two pixels, M = diag(1, 100)), and a kept row above a skipped one loses its lower edge term from delta.
     - serious
     - CG restarts with a priming sweep over the kept rows whenever the row mask changes. A skipped neighbour's r and p count as zero, and a kept pixel counts its edges to skipped neighbours itself.
     - Bench run ``skip`` against the model. Lane assertion that no step is applied with eta of zero or less.
   * - R2
     - A new tile's first turn uses the previous tile's 1/gamma and eta, so beta reaches 1.1e14.
     - serious
     - The turn after every priming sweep sets beta = 0 and eta = delta.
     - Bench run ``back_to_back``: four different tiles on one lane, each against the model.
   * - R3
     - A per-tile warp and a 24 x 24 window leave a tile across a 4-pixel motion boundary 2 pixels wrong.
     - serious
     - Per-pixel bilinear warp by x0 - d in a 30 x 30 window, clamped and counted beyond it, and r0 = b - lambda L x0.
     - Bench run ``boundary``: the motion boundary tile and two tiles warped beyond the margin, with the clamp counts.
   * - R4
     - The free-running sequencer closes every clock gate during reset, so gated units keep random state.
     - serious
     - Every clock gate is held open while the core reset is asserted, and the reset lasts at least 8 clock cycles.
     - Gate-level simulation from random and all-ones starts in sign-off. The project's four-state simulation from shut clock gates.
   * - R5
     - A register reset shows idle mid-job so a second START is taken, and a core reset drops the done event.
     - serious
     - START is ignored while busy, status crosses as levels, a core reset sets ABORT, and reg_ack stays low 4 cycles after reg_rst_n.
     - Bench runs ``reg_reset`` and ``core_reset``, each with a status read in the first cycle after the reset.
   * - R6
     - A core reset cuts an output packet without tlast, and the handshakes can change between clock edges.
     - serious
     - The handshakes close at the first synchronized edge, a cut packet is ended by the next tuser, and the parser waits for tuser.
     - Bench run ``core_reset``, mid input packet and mid output packet with back-pressure.
   * - R7
     - The step-size loop takes 17 to 18 cycles, and an extra register stage moves lane 0 into lane 1's divider slot.
     - serious
     - K and 1/gamma are formed during the sweep, eta takes three stages, and every lane reaches the divider through equal stages. The lane uses 13 of its 16 cycles.
     - Lane and divider assertions in every bench run. Placed timing of the loop's stages.
   * - R8
     - Four lanes need 61,000 to 69,000 cells, not 50,000.
     - serious
     - LANES is set after the first synthesis. That synthesis gave about 20,700 cells a lane, so LANES = 3.
     - First synthesis record in runs/.
   * - R9
     - A 12 um channel between a lane's macros gets no tap cells.
     - serious
     - The channels are placement blockages kept for routing.
     - Tap rule of the early sign-off in CI. The floorplan check holds the blockages.
   * - R10
     - An output ready that only feeds a register repeats a beat.
     - minor
     - m_axis_tready drives the output skid buffer's load enables.
     - Bench run ``backpressure`` with random ready: every beat once and in order.
   * - R11
     - Priming and unloading were undercounted.
     - minor
     - Counts corrected to a 1,040-cycle priming sweep and 144 unload reads.
     - Bench run ``workload`` prints cycles per iteration and per tile.

2. Second review
================

The second review's cases were found by reading the plan, and each held for it. Their fixes and
cover are listed below.

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - Identical frames with zero coarse flow give r = 0, so eta = 0 after the priming sweep, and CG restarts for ever. So does a tile whose 22 rows are all still.
     - serious
     - A lane ends the tile and unloads its present flow when eta or gamma is zero or negative after a priming sweep, or when no row is kept.
     - Bench run ``zero_residual``: the still tile and an all-rows-still tile must both finish.
   * - S2
     - The asynchronously asserted core reset drops tready and tvalid inside the DMA's setup window.
     - serious
     - The core reset is synchronized for assertion too. The boundary registers clear on a clock edge and the logic behind them one cycle later.
     - Bench run ``core_reset``. Clock-domain crossing check of the reset synchronizer in sign-off.
   * - S3
     - A core reset during the start handshake clears the acknowledge, so the still-high request starts the aborted job again after the reset.
     - serious
     - After a core reset a request that is already high is acknowledged without effect. A start needs its request seen low first.
     - Bench run ``start_reset``: a core reset at eleven points of the handshake.
   * - S4
     - Nothing clears DONE and ABORT, so reg_irq stays high, and a status read right after START shows the old job's DONE.
     - serious
     - CTRL.CLEAR crosses by its own handshake. START clears DONE, and DONE reads 0 while START_PENDING. IRQ_ENABLE resets to 0, so the power-up ABORT raises no interrupt.
     - Bench run ``clear``.

3. Floorplan review
===================

The floorplan review's findings, the changes that followed and their cover are listed below. Each
arrangement that a finding proposed was built as a trial and judged at placement and global route
against run r13, whose floorplan it reviewed.

.. list-table:: Floorplan review
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - The core formula gives (1.10 x 13,972 + 10,534) / 0.53 = 48,874 um2, but the stated core is 252.02 x 192.24 = 48,448 um2, which is 53.5% with the 10% allowance.
     - minor
     - The section states that the width is rounded down to whole sites and the height to eight-row steps, and that utilization counts what is placed. The outline is fixed at RTL freeze and stays.
     - Floorplan check in CI and in ``make signoff``: 53.0% on the finished layout of run r19.
   * - F2
     - The input stream pins (10 to 95 um) lie under lanes 0 and 1, 30 to 115 um west of the centre strip that holds every unit they feed, and the stream logic of run r13 lies 105 um from them.
     - moderate
     - Run r15 moved them under the centre strip. The stream logic stayed by the pyramid and loader, 115 um above its new pins, and setup at global route fell by 3.2 ps, so the pins of release 1.0 stay and the section says why.
     - Runs r13 and r15. Unit placement check: port logic in the centre strip or over its pins.
   * - F3
     - The unit placement check holds no unit to its pins and no centre unit to its memories, so it passes r13's input stream 105 um from its pins and its pyramid 99 um from its line buffer.
     - moderate
     - The check now also holds the background detector to the centre strip and the streams and control to the centre strip or their pins, and the section says which distances it only reports.
     - Unit placement check on the placed design in CI and on the routed design, 13 bounds, and its lane-swap fault.
   * - F4
     - Lane 0 lies 150 um from the divider against 93 and 115 um for lanes 1 and 2, and the section gives the step-size loop no distance or register budget.
     - moderate
     - The check reports each lane's worst setup slack to and from the divider, and the section states the distances and that the loop's 16 cycles are register stages. A box for the divider at the west edge of the centre strip (run r17) brought lane 0 32 um nearer but lost 1.6 ps of setup at global route and tripled the crowded edges, so it was not kept.
     - Unit placement check (divider slack by lane). Bench run ``workload``: 996 cycles an iteration against 1,040. Run r17.
   * - F5
     - The check's lane strips reach halfway to the neighbouring groups, so lane 1's is 74.4 um wide against its placement strip of 61.7 um and is filled to 32.5%, not the 43% that the 75% bound rests on.
     - minor
     - The check cuts the strips as placement does, from the cell areas and free rows of the layout that it checks.
     - Unit placement check: strips within 0.2 um of the flow's cuts on the routed layout of run r19.
   * - F6
     - The line buffer tops the centre column, although the pyramid's rows arrive and leave at the south pins, and r13's pyramid lies 99 um from it.
     - moderate
     - Run r14 put the staging memory on top. The pyramid came to 26 um of its line buffer, but the loader went to 96 um from its staging memory, setup at global route fell by 7.4 ps and the crowded edges rose from 20 to 76, so the column stays and the section says why.
     - Runs r13 and r14.

4. Area change review
=====================

The reviewer worked five cases through the plan of the area changes: a read-modify-write between
neighbouring pixel pairs, the step-size loop at the last pixel of a sweep, a load that overlaps an
unload, skipped rows, and scan with the new clock gates. The first four held, with the timing
caveats of A3 and A4. The findings, their fixes and their cover are listed below.

.. list-table:: Area change review
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - A1
     - The plan puts the turn's gamma, its zero flag and the next scale behind one gate opened at turn cycle 16, so a tile start no longer clears the next scale. A tile that ends with a next scale of 9 starts the next tile's priming sweep 9 places up, and an r of 20 saturates to 8,191.
     - serious
     - The next scale keeps its hold multiplexer on the lane clock. The scale and the scale change take the decision gate, whose enable holds the tile start.
     - Bench runs ``workload`` and ``back_to_back``: every tile of a job bit-exact with the model.
   * - A2
     - The lane's check that the gate test enable is high while the reset is low is disabled in reset, so it can never fire. With the core reset left out of the test enable, the gated banks lose their synchronous reset and the check stays silent.
     - moderate
     - A check at the top, on the free clock and without a reset disable, asserts that every unit gate is open while the core reset is held. The bench fails on it when the core reset is left out of the test enable.
     - Every bench run, and that failing case.
   * - A3
     - Some gate enables come from other units (the divider's result, the loader's write strobe and lane select, the start and the load end), and a gate's enable pin sees the clock earlier than the registers it replaced.
     - moderate
     - The enables stay as they were. Sign-off times every gate's enable pin as a clock gating check at SS, and the unit placement check reports each lane's divider paths.
     - Sign-off timing of run r22, both modes. Unit placement check.
   * - A4
     - The gated write record loads the next pair's item 0 at the edge on which the memory writes the current pair, so the same-edge hold path now runs from behind two gate levels into a macro pin behind one.
     - moderate
     - No change to the logic. The ECO stage keeps its 14 ps hold margin, and the memory input pins are timed for hold at FF.
     - Sign-off hold at FF of run r22. Unit placement check: hold at FF on each lane's memory inputs.
   * - A5
     - With every planned saving the block stays near 79,500 cells at three lanes, against about 50,000 in the requirements, and the plan states no target or end figure.
     - moderate
     - The specification states the release's targets (76,000 logic cells at three lanes) and run r20 gives the figures reached. The miss is listed as an open item.
     - Run r20, sign-off ``goals`` of run r22.
   * - A6
     - The plans' baseline figures do not add up and come from different synthesis runs, and the guarded 1,748 load cycles is not in the specification.
     - minor
     - Run r20 gives every unit from one pair of counting runs, and the specification states the load cycles as a target of the release.
     - Run r20. Bench run ``workload`` (``FIGURE load_cycles``).
   * - A7
     - The plans say the ports do not change, yet both units take a new test enable input, and the pipeline, clock gate and assertion tables of the specification no longer match.
     - minor
     - The specification's port, pipeline, clock gate and assertion tables were brought up to date with the RTL.
     - Specification, sections 2.1, 2.3.3 and 2.4.

5. Pyramid gate and outline review
==================================

The reviewer received the requirements, the specification's sections on the pyramid builder, clock
gating, resets, test mode, sequencer, output arbiter, background detector, floorplan and scan, and
the change plan of release 1.3 with its RTL change. Five cases were worked through: a stalled output
stream while the pyramid writes a row, the first and last rows of a level and a 64 x 6 frame with
its flush passes, a core reset during a frame, scan shift and capture through every new gate, and
the background detector's decision after the early iterations. All five held for the RTL. The
output bank loads unused read data in the one cycle in which the boundary reset is asserted ahead
of the core reset, and the arbiter is reset before that beat could leave. The findings are listed
below.

.. list-table:: Pyramid gate and outline review
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - B1
     - The plan sizes the outline from the placed design at 53%, without the allowance for the clock tree, repair and hold buffers. On the finished layout that gives about 55.5% against the 56% bound of the floorplan check, and the specification's own formula already meets the die target (47,185 um2).
     - serious
     - The sizing rule stays as specified (scan netlist cell area plus 10%, with the macros, at 53%). Trial run r25a, sized from the placed design, reached 55.9% after its ECO and was not kept.
     - Run r25, floorplan check on the placed and the finished layout.
   * - B2
     - Returning the ECO's global hold margin to 14 ps with a fix at the line buffer alone can hide the same disagreement at every other macro input, and the old buffer counts came from the netlist of release 1.2, whose line buffer write data the new gates move.
     - serious
     - The cause was found for all macro inputs (the router's extraction of the clock wires to the macros), and every macro input gets the larger margin during hold repair. The new netlist is measured again at FF and SS in both modes.
     - Run r25 (ECO on the new netlist), sign-off hold at every corner and mode of run r26.
   * - B3
     - The specification lists no pyramid bank gate, gives 127 bank gates, and the pyramid's port table has no test enable.
     - minor
     - The bank gate table holds the eight pyramid gates, the count is 135, and the port table lists ``test_enable``.
     - Specification, sections 2.3.2 and 2.4.1.
   * - B4
     - The plan says the locked limits are held while it changes the outline.
     - minor
     - No change needed. The locked limits bound the die at 51,000 um2, and the outline is the release's own goal in the sign-off configuration.
     - Sign-off ``goals`` of run r26.

6. Four-lane derivative review
==============================

The reviewer worked the plan's four-lane derivative through the three-lane repository as released.
The RTL's phase, grant, divider slot 3, output arbiter and background detector held at four lanes,
and every finding lies in the flow, the checks or the configuration. The findings, their fixes and
their cover are listed below.

.. list-table:: Four-lane derivative review
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - D1
     - The RTL had ``LANES = 3`` with no define, synthesis took the lane count from a make variable on which the netlist did not depend, and the proof reference, the counting run and the four-state check built the default. A four-lane netlist failed the proof, and a three-lane netlist under the ``ofe4`` name passed the bench, which accepts three or four lanes, and the floorplan check, which wanted at least three.
     - serious
     - Each configuration's design description defines ``OFE_LANES`` over the RTL default of 3, and synthesis, the proof reference, the counting run and the four-state check read it. Synthesis stops without it. The limits of ``ofe4`` hold ``bench_lanes`` at 4 or more and the frame rate at 40 fps or more, and the floorplan check wants the exact lane count.
     - ``make check-lane-count`` in CI: a netlist of one lane fewer fails the proof. ``ofe4`` built with ``tests/cases/faults/three_lanes.patch`` fails the goals at 3 lanes and 30.6 fps, where the bench of ``ofe4`` sees 4 lanes and 40.8 fps. ``make check-floorplan``: ten macros wanted for ``ofe4``, and its placed DEF without lane 3's two macros fails ``sram/count``.
   * - D2
     - The unit map listed lanes 0 to 2, so every ``g_lane[3]`` cell belonged to no unit and the placement check, the final check and the layout picture stopped. The counting run's unit list had three lanes.
     - serious
     - Unit placement, lane timing and the layout picture take the lanes from the layout's ``g_lane[N]`` instances, and the bounds follow the lane count. The counting run repeats the list's lane rows for the configuration's lanes.
     - Unit placement check on the placed and the routed layout of run r27: 15 of 15 bounds, with lane 3's strip, centroid, read setup and divider slack. ``make CONFIG=ofe4 unit-area``, which lists lanes 0 to 3 and fails on a list of one lane more.
   * - D3
     - The Makefile built into one folder and named ``signoff/ofe.toml``. Building ``ofe4`` overwrote the three-lane database and views, after which ``make signoff`` judged the wrong layout or failed its check of the rebuilt views.
     - serious
     - ``CONFIG`` selects the design description, the sign-off configuration, the build folder ``build/CONFIG`` and the views folder ``views/CONFIG``. ``ofe4`` is recorded under its own name in ``runs/signoff.csv``.
     - CI runs both configurations, ``ofe`` then ``ofe4``. The three-lane netlist is byte for byte that of release 1.3. Run r28 (``make CONFIG=ofe4 signoff SIGNOFF_FLAGS=--record``) added 26 ``ofe4`` rows to the record and left the ``ofe`` rows unchanged. Run r29, the sign-off of ``ofe`` from a clean checkout after the change, ended SIGNOFF PASS with the netlist, layout, views and figures of release 1.3.
   * - D4
     - Ten macros and their channels take about 210 um of a 273 um core. The four gaps of about 15.6 um fall under the 18 um rule and are blocked, about 5,200 um2 that the outline rule counts as core.
     - minor
     - The gaps, 15.70 um each, are blocked and left to routing, and no macro pin faces them. The specification derives the outline, the blocked area (5,275 um2) and the density of the open rows (section 3.4.1).
     - Floorplan check, 17 of 17 on the placed and the finished layout of run r27, at 51.7% and 54.0% utilization. Open rows of 32,874 um2 filled to 53.5%, against 47.8% for release 1.3.
   * - D5
     - The three-lane layout measures 146, 99 and 121 um from the divider to its lanes. With four lanes the outer lanes were estimated at 155 to 160 um, not 100.
     - minor
     - The specification gives the measured distances. The unit placement check times each lane's divider paths at placement and on the routed layout, and also reports the tile loader's write into each lane.
     - Unit placement check on run r27: 145.2, 115.1, 131.6 and 172.8 um from lanes 0 to 3, divider setup at SS of +140.0 to +172.6 ps placed and +167.2 to +256.3 ps routed.

7. Hold review
==============

The hold recovery plan was read against release 2.0, its flow, checks and run records, for failures
at limits, on errors and at mode changes. Release 2.0's ``ofe4`` layout carried 11,966 hold
buffers, of which 8,693 were added at the tree, 2,566 at global route and 707 by the ECO, against
7,768 in ``ofe``. Each finding, its fix and its cover are listed below.

.. list-table:: Hold review
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - H1
     - The ECO's margins of 14 and 20 ps are the +9.8 ps hold goal plus the extraction differences of 3.3 and 9.5 ps. A margin set from the residual over the 10 ps uncertainty alone repairs to about 0 ps, and sign-off then reads hold near +2 ps, which fails the goal in both configurations.
     - serious
     - Each margin is the hold goal plus the bound of the residual for the pin class, measured as endpoint hold slack of the stage's timer against sign-off on the same layout. The ECO extracts in OpenROAD as sign-off does (``flow/extract.tcl``) and takes gate inputs one at a time, which brings the residual within 0.7 ps, so its margin is 12 ps, with 1.5 ps for the nets that it reroutes.
     - Run r31: the residual by stage and pin class on release 2.0's layouts of both blocks. Sign-off hold at FF on release 2.1: +12.0 ps (``ofe4``, run r33) and +12.0 ps (``ofe``, run r34).
   * - H2
     - The chain check took the chain lengths from the placement log. A restitch that moved one flop between chains failed ``make signoff`` on a length, one that kept the lengths passed against a stale record, and CI's scan checks read the placed netlist, which never holds the restitched chains.
     - serious
     - Each chain is restitched within its own flops, so lengths and parity stay, and placement and the tree stage write the chains flop by flop (``3_place.chains``, ``4_cts.chains``). The final netlist's scan shift and chain check compare the traced chains with the tree stage's record in order.
     - ``make check-scan-swap``: the first flops of chains 0 and 1 trade names in a copy of the final netlist, which keeps every length, and the check fails at chain 0 position 0. Scan shift of the final netlists of release 2.1 against ``4_cts.chains`` passed in runs r33 and r34.
   * - H3
     - The stitch script rebuilds ``scan_out_gate_i`` and the port buffer, which placement already made, so the tree stage stops on a duplicate name or drives the port from a bare gate. Buffers of the old links, and hold buffers added before a restitch, are left with unloaded outputs.
     - serious
     - The restitch runs between the tree build and its first repair, reconnects the existing gates and port buffers, removes buffers and inverter pairs whose only loads were old scan links, and ends with a check that fails on a cell whose outputs reach no load and no port.
     - ``make check-output-loads``: the buffer behind ``scan_in[0]`` cut from its loads on the tree database fails the check. Release 2.1: 20 cells removed in ``ofe4`` and 22 in ``ofe``, and no unloaded output in either block.
   * - H4
     - The floorplan check fails any cell in a channel or halo and wants every channel blocked. Rows under 14 um get no taps, and the clock pin is 86 um from the tapped rows, so the command's 30 um tap rule fails. An open site lets later legalization fill the routing channel with hold buffers.
     - serious
     - A short row is kept in each channel that macro clock pins face, level with the pins and outside the halos. Its tap is placed and fixed by hand, and its blockage stays over every free site, rebuilt around the fixed cells. The floorplan check allows exactly the kept taps and leaf buffers there.
     - ``make check-floorplan``: a copy of the placed DEF with a logic cell moved onto the first clock site fails ``keepout/cells``. The floorplan check of the finished layouts (18 items) and sign-off's placement check passed in runs r33 and r34.
   * - H5
     - The tree builder buffers a pre-built net again unless it is listed in ``-clk_nets``, and with that list gated branches are not balanced (84 against 25 ps of skew on ASAP7). Balancing only to a kept driver's input clocks each macro one driver delay late, the direction that fails SRAM-input hold.
     - serious
     - The tree is built as before. Before its repair, the builder's own leaf buffer of each 256 x 128 macro moves to the clock site beside its clock pin, against the site's tap, and is fixed. A parent that has other loads is copied to drive the moved leaves alone, so the macros keep the depth of the tree and the other loads their timing, and parasitics are estimated again.
     - ``make sram-trace`` and the routed layout: macros against their registers at FF on the routed layout, 11.4 to 30.1 ps ahead in ``ofe4`` and 1.4 to 10.2 ps after in ``ofe``. Skew and port skew at sign-off 30.4 and 15.6 ps in ``ofe4`` (33.9 and 18.0 ps in release 2.0), and 35.6 and 18.2 ps in ``ofe`` (29.8 and 16.1 ps in release 1.3), a miss of the three-lane block whose cause is not traced.

8. Spare cell review
====================

The plan of the spare cells and of the clock latency trace was read against release 2.1, its
flow, checks, goals and run records, for failures in ordinary flow operation, at mode changes and
against the budgets. Each finding, its fix and its cover are listed below.

.. list-table:: Spare cell review
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - The restitch ends with a check that fails on any cell whose outputs reach no load. About 440 spare gates in ``ofe4`` and 350 in ``ofe`` have open outputs by design, so the tree stage and ``make check-output-loads`` stop.
     - serious
     - The unloaded-output checks pass over exactly the cells of the spare record, which each stage reads from its own database. Their fault copy stays.
     - The tree stages of the layouts with spares passed, with 418 spare gates in ``ofe4`` and 462 in ``ofe`` left open. ``make check-output-loads`` on the tree database with spares: the buffer behind ``scan_in[0]`` cut from its loads fails the check, with exactly that one cell named.
   * - P2
     - Placement places globally, stitches equal slices and places again. Spares created before the second pass drift with their scan nets, and spare flops added after it put up to four extra flops on some chains, which fails the chain balance, or one on the register clock's chain, which makes an unlisted crossing in scan mode.
     - serious
     - The groups are created right after global placement and held fixed through the incremental pass. The spare flops are ``clk`` flops when the stitch runs, so the stitch balances them with the others, and the register chain holds none.
     - Floorplan check on the placed databases with spares: core chains of 1,350 and 1,351 flops in ``ofe4`` and of 1,090 and 1,091 in ``ofe``, the register chain of 162 flops with no spare. Spare check of every stage in runs r37 and r38: reach 25.2 um (``ofe4``) and 25.4 um (``ofe``) on the final layouts, against 30 um.
   * - P3
     - The flop's scan input, scan enable and clock are never on a tie cell, the restitch moves its scan input, hold repair buffers its scan link and setup repair may resize it, so a rule of every input tied and no cell resized or buffered fails on every spare flop from the first stage.
     - serious
     - The spare flop has rules of its own: data on the group's tie-low net, scan enable on ``scan_en`` through buffers or an even count of inverters, clock on ``clk`` ahead of every clock gate, scan input and output at its place in the current chain record, and any drive strength of its scan cell. The gates and ties keep the strict rules.
     - ``make check-spares`` on every stage database of both blocks, with the faults ``remove`` (one spare NAND deleted) and ``untie`` (one spare inverter input opened) failing on the placed database. ``make check-spares-placed`` in CI.
   * - P4
     - Release 2.1's goals sit 0.07 to 0.08 mW over the measured power and 1 ps over skew and port skew. About 40 spare flops on the free-running clock take about 2 uW each, and no relayout has held skew within 1 ps, so ``goals`` fails.
     - serious
     - Each block is laid out with and without spares, and release 2.2's goals of power, skew, port skew and the hold buffer limits are set from the layout with spares, the spares' share given as the reason.
     - Run r36: the layouts of both blocks without and with spares, and the goals of the sign-off configurations.
   * - P5
     - The flow of ``ofe`` changed between releases 1.3 and 2.1 in the clock sites, the restitch, the margins and the ECO, all kept in release 2.2. A flow fix also reaches ``ofe4``, and spares reshape the free-running tree in the same layouts, so a trace on layouts with spares could not tell the causes apart.
     - serious
     - The latency is traced on release 2.1's layouts first, and the fix lands on both blocks, laid out without spares, before the spares go in.
     - Run r35: the trace by tree level and clock gate, the tree builder rerun on each release's placement, and the layouts of both blocks with the fix and without spares.

9. Metal fix review
===================

The plan of metal revision 1 was read against release 2.2, its registers, synchronizers, spare
record and check, sign-off configuration and Makefile, for failures in ordinary operation, at
resets and mode changes, and against the frozen table and goals. E1, E2 and E4 were confirmed by
reading the RTL and scripts. E3 was checked with the lock check on a scratch copy and half
confirmed. E5 to E9 were reported as minor. Each finding, its fix and its cover are listed below.

.. list-table:: Metal fix review
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - With ``IRQ_ENABLE`` = 2'b10, a job with one corrupted tile header hangs with BUSY set and raises ``reg_irq`` through BAD_PACKET. CLEAR clears only DONE and ABORT, START is refused while BUSY, and BAD_PACKET falls only at an accepted START or a core reset, so the level interrupt stays high and the handler is entered again without end.
     - serious
     - An accepted CLEAR also clears BAD_PACKET in ``ofe_ctrl`` and wins over a bad header in the same ``clk`` cycle. The interface gives the bound (``reg_irq`` low from the third ``reg_clk`` edge after the write) and the handler's sequence, sections 3.3 and 4.3.
     - Bench cases in the ``clear`` run: the error interrupt raised under 2'b10 and not under 2'b01, START refused while the job hangs, CLEAR dropping ``reg_irq`` within 3 ``reg_clk`` cycles with BUSY still 1, a core reset, a second CLEAR and a normal job. The fault patch without CLEAR's term, which the bench must fail, in runs r40 to r46.
   * - E2
     - An incremental route on the database moves neighbours and clock trunks whatever their wire type or ``dont_touch``. Clock trunks run on M4 to M7, so the upper masks change, ``[frozen] layers`` fails, ``nets_rerouted`` exceeds the touched count, and untouched hold paths move with 1.6 ps of headroom over the hold goal of ``ofe4`` and no repair allowed.
     - serious
     - Each routing step starts a scratch session from the DEF that holds every other net as special wiring. Only the touched nets are routed, on M2 to M4, or branched where they only gained a load, and ``eco/splice_def.py`` splices them into the revision's DEF. ``nets_rerouted`` is bounded by the touched count, 18 in ``ofe4`` and 17 in ``ofe``.
     - ``frozen`` and the ``nets_rerouted`` goal in runs r40 to r46. The ECO's timing step reads the worst setup and hold of both blocks unchanged and no router DRC error (specification, section 3.10.6).
   * - E3
     - The lock rule was read as failing a configuration without locked limits of its name. A scratch run showed that ``lock`` then passes with no limits item, so the revision's configuration could include any limits file unjudged.
     - serious, half confirmed
     - ``ofe4_eco1.limits.toml`` and ``ofe_eco1.limits.toml`` are locked, each holding only the include of its block's locked limits, so ``lock`` requires them.
     - ``lock`` in runs r40 to r46. Scratch ``--only lock`` runs of ``ofe4_eco1`` in run r39: with the include the check passes 3 of 3 items; with the include pointed at ``ofe``'s limits it fails on the changed locked file; with no include the configuration cannot be read (no kind). ``signoff validate`` reads both limits files and both configurations as valid and runs no check.
   * - E4
     - The spare record's reader, an input of every base stage, stops on a line outside its four roles, and the spare check fails every used spare. Editing either changes the base's stage inputs, so make rebuilds the whole 2.2 base with a changed script.
     - serious
     - The 2.2 record and every file that a base stage reads stay as released. The ECO writes its own record of used spares, which the revision's spare check reads beside the base's.
     - The base's final DEF equal byte for byte to release 2.2's in runs r42 and r43, and to the project's own build of release 2.4's base in runs r44 and r45, each of which signs off the base and the revision together. The revision's spare check in runs r40 to r46, with its faults: a used input put back on its tie net and an unused spare inverter untied, each of which must fail.
   * - E5
     - Bits 24 and 25 of the read data also carry FRAME_SIZE's height, so a decode tapped there is not the bare address-0 term.
     - minor
     - The ID decode is tapped from the data of read-data bits 26 and 27, which no other field reaches.
     - The bench's ID read and the equivalence proof of the revision in runs r40 to r46.
   * - E6
     - The equivalence proof holds ``scan_en`` at 0, so a scan term lost in the hand-made logic passes it.
     - minor
     - The scan shift simulation runs on the revision's netlist.
     - The revision's project checks in ``make signoff`` (runs r40 to r46).
   * - E7
     - The mutant draw reaches the changed expressions only by chance.
     - minor
     - Six fault patches that the revision's bench must fail: the interrupt term dropped, the term above the reset, CLEAR's term dropped, the ID's low byte at 0, the patched bench on the released RTL and the released bench on the patched RTL.
     - ``faults`` in runs r40 to r46.
   * - E8
     - The new term is not masked by ``START_PENDING`` as DONE is, so the time at which ``reg_irq`` falls after a START or CLEAR is not given.
     - minor
     - The interface states the fall after START and after CLEAR, within the same bound (section 4.3).
     - The bench's interrupt-fall check on every START or CLEAR under test, and the case in which START drops ``reg_irq`` after a job that ended with BAD_PACKET.
   * - E9
     - A used group is no longer whole, so the 30 um reach fails on the revision.
     - minor
     - The 30 um reach is a target of the base. The revision's spare check reports the inventory left by type and the reach by type.
     - The revision's spare check in runs r40 to r46. In the trial runs the reach by type rose to 49.8 um in ``ofe4`` and 49.9 um in ``ofe``, for ``INVx1``.
