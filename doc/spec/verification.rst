5. Verification
===============

The block is verified by one self-checking top-level testbench, ``ofe_tb``, written from the
interface document and this specification without reference to the RTL's internals. It drives the
ports of ``ofe`` only, compares every output packet with an expected one, mostly from the engine
model's vectors, and checks the stream, register and reset rules at every cycle. The sign-off
command builds it in the simulator and runs it once for each run listed in section 5.3, on the RTL and
on the netlists.

5.1 Structure
-------------

The design stands once, as ``dut``, with its parameters at their defaults. The testbench never
reads a signal inside it. The number of lanes is taken from the lane field of the tile flow
packets, so the same testbench serves three and four lanes.

The core clock ``clk`` has the period given by ``+period_ns`` (1.176 ns when absent). The register
clock ``reg_clk`` has a period of 10 ns and starts 3.7 ns after time 0, so its edges drift against
those of ``clk``. Each reset pin is changed between a falling and the next rising edge of its own
clock, at a random point of that half period, and never on an edge. Every agent drives its outputs
and samples the design's outputs at the falling edge of its clock, so the values it sees are those
that the next rising edge takes.

The testbench is made of the files listed below.

.. table:: Testbench files

   ======================  ======================================================================
   File                    Content
   ======================  ======================================================================
   tb/ofe_tb_pkg.sv        Stream types, register map, reset values, header fields, the verdict
   tb/ofe_tb_source.sv     Input stream driver with random gaps between beats
   tb/ofe_tb_sink.sv       Output stream sink with random ready, protocol checks, scoreboard
   tb/ofe_tb_reg_host.sv   Register port host and protocol monitor
   tb/ofe_tb.sv            Clocks, resets, the design, vector loading, the runs and the watchdog
   ======================  ======================================================================

The input driver takes a queue of beats and presents them in order. After a beat is taken it
leaves the stream idle for 1 to 4 cycles with a probability set by the run, and it holds each beat
and its valid until the beat is taken. The output sink sets ``m_axis_tready`` at random in every
cycle with a probability set by the run, and can hold it low for long stretches. The register host
performs one access at a time from a single process. It raises ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` at a falling edge and holds them through the rising edge that ends
the acknowledge cycle, as a synchronous host would.

Expected data come from the vector files of the engine model (section 4.5) in tests/cases/.
A run loads the configuration words, the input beats, the tile flow packets and the pyramid rows of
a scenario, writes the configuration registers, clears DONE and ABORT, starts the job, sends the
input beats and waits for DONE. It then checks the counters and STATUS against the scenario's
words. Some runs send only chosen tiles of a scenario, found by their tags, and expect only their
results. CLAMP_COUNT is then expected to be the sum of their clamp counts, and RESTARTED is expected
when one of their headers reports a restart. A tile can also be sent again under a new tag, with the
tag of its expected header changed to match, so that the same tile runs on several lanes in one
job.

Three kinds of expected packets are formed by the testbench from formulas of this specification
rather than from the model's vectors, so that they hold for inputs that no scenario has:

- A tile run with ITERATIONS = 0 returns its initial flow x0 over the kept block (section 2.1.3).
  Its x0 and its clamp count follow from the tile loader's upsampling and warp formulas (section
  2.3.3), for any coarse flow and displacement.
- The pyramid rows of a frame follow from the builder's sums, rounding and edge rule (section
  2.3.2), for any frame.
- A tile whose rows are all still in the sampled sweep ends there (section 2.1.9), so with
  ITERATIONS above SKIP.K + 1 it returns the model's result for ITERATIONS = SKIP.K + 1 without
  skipping, with every kept row marked.

5.2 Checks
----------

The checks below are made in every run. A failed check prints ``BENCH FAIL`` with the simulation
time and the reason, and ends the run. A run that completes prints ``BENCH PASS`` as its last line.

.. table:: Checks

   =====================  ======================================================================
   Interface              Check
   =====================  ======================================================================
   Input stream           ``s_axis_tready`` is low from the third rising edge after ``rst_n``
                          falls until ``rst_n`` rises. It is low while no job runs: after
                          power-up, after DONE and after a core reset until the next START.
   Output stream          ``m_axis_tvalid`` is low from the third rising edge after ``rst_n``
                          falls. A beat that is offered and not taken is offered again, with the
                          same ``tdata``, ``tlast`` and ``tuser``, at the next edge. Every packet
                          starts with ``tuser`` and ends with ``tlast``. A header before ``tlast``
                          is allowed only as the first header after a core reset, and ends the
                          cut packet.
   Output packets         Only types 3 and 4 appear. A tile flow packet has 65 beats and a
                          pyramid row 1 + (width >> level) / 16 beats. Header bits outside the
                          interface document's fields are 0.
   Scoreboard             Each tile flow packet is found by its tag among the expected ones, and
                          its header (all bits but the lane field) and its 64 flow beats equal the
                          expected packet. The lane field names a lane below the number seen.
                          Pyramid rows of each level arrive in row order and equal the expected
                          rows. Each expected packet arrives once.
   Register port          ``reg_ack`` is high for one cycle per access, only after a request,
                          never in the cycle after an acknowledge, never while ``reg_rst_n`` is
                          low and never at the first 5 edges after it rises. A request held over
                          a register reset is acknowledged after the sixth edge. ``reg_rdata`` is
                          0 outside an acknowledge cycle. An access otherwise is acknowledged
                          within 8 cycles.
   STATUS                 Bits 31 to 7 read 0, and DONE never reads 1 together with
                          START_PENDING. In the acknowledge cycle of every STATUS read,
                          ``reg_irq`` equals (DONE and ``IRQ_ENABLE[0]``) or (ABORT and
                          ``IRQ_ENABLE[1]``) of the value read.
   Job                    At DONE every input beat has been taken and every expected output has
                          arrived. STATUS, TILES_DONE and CLAMP_COUNT equal the expected ones.
                          TILES_DONE and CLAMP_COUNT read while BUSY hold the previous job's
                          counts.
   Start                  Once a START stops being pending, BUSY reads 1 and DONE reads 0.
   Test pins              ``scan_out`` is 0 while ``test_mode`` is low.
   Power-up               No control output (``s_axis_tready``, ``m_axis_tvalid``, ``reg_ack``,
                          ``reg_irq``, ``scan_out``) is unknown or high after the resets have
                          acted, and STATUS reads ABORT alone in the first access after them.
   =====================  ======================================================================

Every run also has a watchdog of 150,000 ``clk`` cycles (300,000 for the workload and
back-pressure runs), and every wait for a job, a handshake or an output has its own limit, so a
design that hangs fails with the reason.

5.3 Runs
--------

The runs are selected by ``+test=NAME``. Each starts with the power-up sequence: both resets low
from time 0, the core reset released first and the register reset next, with a STATUS read held
over the register reset window. The runs, what they do, and the review findings that they cover are
listed below.

.. table:: Runs

   ==================  ===================================================================  ========
   Run                 Content                                                              Covers
   ==================  ===================================================================  ========
   ``workload``        The cycles_short and cycles_long tile with skipping off, each sent   R11
                       with its first beat on the same edge modulo 4 after reset, so the
                       difference of their input-to-output times is four iterations. The
                       time from the tile's last input beat to its lane's start must lie
                       within 32 cycles above 1,737. Then the workload
                       scenario with ready always high, which puts 12 tiles on every lane
                       with skipping on, and 16 frame rows. Then 2,000 idle cycles. Prints
                       the figures of section 5.5.
   ``backpressure``    The workload scenario with ready at random between 5% and 95%,       R10
                       changed every 50 to 450 cycles, stretches of ready held low, and
                       30% input gaps. Every beat must arrive once and in order.
   ``pyramid``         The pyramid scenario: a 128 x 16 frame with a tile between its       Pyramid
                       rows, 60% ready and 25% input gaps. Every level 1 and level 2 row
                       is checked. A second job holds the last frame row back until the
                       last tile is leaving, then takes only the header of the last output
                       packet and holds ready low for 400 cycles. The job must not end
                       while the rest of that packet waits in the output stage. Then a
                       random 640 x 8 frame and a random 64 x 6 frame, whose rows are
                       computed by the testbench. Last, frames of 4 rows (640 wide) and 5
                       rows (64 wide) of dark random pixels, each after a taller frame of
                       bright ones (640 x 8, 64 x 12). Their only level-2 row is the one
                       owed after the frame, whose taps above the frame must read level-1
                       row 0 and not the taller frame's rows left in the line buffer.
   ``core_reset``      Four tiles of the special scenario. Three go in whole and the        R5, R6,
                       fourth stops after 40 beats. The first result is stalled after 20    S2
                       beats, then ``rst_n`` falls with the rest of the cut input packet
                       offered and ready high. STATUS is read in the first register cycle
                       after the reset with the abort interrupt enabled, and must show
                       ABORT alone with ``reg_irq`` high. The configuration must survive.
                       After a new START the rest of the cut packet must be dropped, the
                       cut output packet must end at the next header, and all four tiles,
                       sent again, must be correct.
   ``reg_reset``       Four tiles of the special scenario. During the job ``reg_rst_n``     R5
                       falls with a STATUS read held over it, which must be acknowledged
                       after the sixth edge and show BUSY alone. The configuration reads
                       its reset values. ITERATIONS and JOB_TILES are then written and a
                       START is written while BUSY, and a second START is cut by another
                       register reset while pending. The job must finish with its captured
                       configuration, and no second job may start.
   ``back_to_back``    Four workload tiles (band, still, translate, coarsest), each sent    R2
                       once the one before has left, so the lowest idle lane takes all
                       four. Each must equal the model's, and all must name one lane.
   ``boundary``        The special scenario: a packet of unknown type, the still tile, the  R3
                       motion boundary tile and two tiles warped beyond the window's
                       margin. CLAMP_COUNT, the tiles' clamp counts and BAD_PACKET are
                       checked. A second job runs the boundary tile and a clamped tile
                       three times each under new tags, so that every lane takes them. A
                       third job runs six tiles made by the testbench at ITERATIONS = 0,
                       with random coarse flow of up to 8, 1 and 128 pixels, the two
                       extreme flows that saturate x0, and no coarse flow with a
                       displacement of (9, -6).
   ``skip``            The band scenario (still textured band, moving band, skipping after  R1
                       iteration 4), then the band tile four times under new tags on every
                       lane. The restart scenario, whose tiles restart CG and set
                       RESTARTED, then its tiles twice each. A last job must clear
                       RESTARTED.
   ``zero_residual``   The still tile alone, which must end at once. Then the cycles_short  S1
                       tile at 6 iterations with K = 1 and SKIP_THRESHOLD 0xFFFF, so every
                       row is still in the sampled sweep and the tile ends there. It must
                       return the flow and iteration count of the same tile at 2
                       iterations without skipping, with every kept row marked in its
                       header.
   ``start_reset``     A START written while the core is in reset, then ten STARTs each     S3
                       followed by a core reset 0.3 to 26.4 ns after the write begins,
                       which covers the request before, during and after its crossing. No
                       job may start by itself afterwards, and every handshake must
                       complete. A normal job follows.
   ``clear``           The abort interrupt from the power-up reset, CLEAR (twice, the       S4
                       second while pending), a job with a packet of unknown type, a START
                       with DONE still set read at once while START_PENDING, START and
                       CLEAR in one write, two reads back to back, a register reset that
                       must drop ``reg_irq`` and keep DONE, and a core reset that must
                       raise it again through ABORT.
   ``power_up``        Reset values, ID, every writable bit of every register, writes to    R4, R5
                       read-only and unmapped addresses, input offered while idle, each
                       reset alone while idle, and a second power-up with the register
                       side released first. A job runs in between.
   ==================  ===================================================================  ========

The review findings are those of the design review document. R7 is covered by the assertions of
the lane and the divider, which fire in every run, and R4 also by the gate-level simulations from
random starts that the sign-off command makes. The assertions of the tile loader (section 2.3.3)
and the top-level assertion ``gates_open_in_core_reset`` (section 2.4.1) fire in every run as well.

5.4 Running
-----------

The sign-off command builds and runs the testbench from the repository root with
``signoff run signoff/ofe.toml --only design,bench``. It adds ``+period_ns`` to each run. The
plusargs list of the design description holds one entry for each run, in this order::

   +test=workload +test=backpressure +test=pyramid +test=core_reset +test=reg_reset
   +test=back_to_back +test=boundary +test=skip +test=zero_residual +test=start_reset
   +test=clear +test=power_up

To build it by hand, the simulator is given the RTL files of the design description, the macro
models in tb/models/, a model of the kit's clock gate cell, and the five testbench files, with
``--binary --timing --timescale 1ns/1ps --top-module ofe_tb``. The binary is run from the
repository root, for example with ``+test=workload +period_ns=1.176``, because it reads the vectors
from tests/cases/. The testbench writes no file.

5.5 Results
-----------

All twelve runs pass on the RTL, also from seeds 2 to 9 of the simulator's random generator. The
run times below were measured on the binary that the sign-off command builds (``-O1``), one run at
a time on a machine with a load average of 17. The pyramid run was measured again once its short
frames were added, on a shared machine. The runs take 2.7 s together, against the 40 s allowed for
all of them. The sign-off command's bench check took 119 s on that machine, almost all of it to
compile the simulation model on two cores.

.. table:: Run times

   ==================  ===============  ==========
   Run                 Simulated time   Wall time
   ==================  ===============  ==========
   ``workload``        69 us            0.40 s
   ``backpressure``    48 us            0.31 s
   ``pyramid``         47 us            0.32 s
   ``core_reset``      25 us            0.16 s
   ``reg_reset``       16 us            0.11 s
   ``back_to_back``    37 us            0.11 s
   ``boundary``        55 us            0.36 s
   ``skip``            114 us           0.64 s
   ``zero_residual``   12 us            0.06 s
   ``start_reset``     21 us            0.08 s
   ``clear``           21 us            0.09 s
   ``power_up``        11 us            0.05 s
   Total               476 us           2.69 s
   ==================  ===============  ==========

The workload run prints the figures below. The tile of 50 iterations is the measured tile of 6
iterations with 44 measured iterations added, and the frame rate is that tile time shared by the
lanes seen, at 850 MHz, for the 1,580 tiles of a 640 x 480 frame pair. It is an estimate, because
it leaves out waits for the loader and the stream.

.. table:: Workload figures (run ``workload``)

   ==============================================  ====================  ========  =================
   Figure                                          FIGURE line           Measured  Reference
   ==============================================  ====================  ========  =================
   Cycles per iteration                            ``iteration_cycles``  996       1,040 at most,
                                                                                   lane model 996
   Tile of 6 iterations, last input beat to last   ``tile_cycles``       8,870     lane model 7,122
   output beat                                                                     from its start
   Last input beat to lane start, level-0 tile     ``load_cycles``       1,748     loader 1,738
   Tile of 50 iterations with loading              ``tile_cycles_50``    52,694    53,668
   Workload tiles                                  ``tiles``             12
   Lanes seen                                      ``lanes``             3
   Workload job, cycles                            ``cycles``            40,436
   Workload cycles per tile                        ``cycles_per_tile``   3,369
   Frame rate at 50 iterations, 1,580 tiles        ``frame_rate_fps``    30.6      30 needed
   ==============================================  ====================  ========  =================

The run also prints ``busy_from_ns`` and ``busy_to_ns`` around the workload job and
``idle_from_ns`` and ``idle_to_ns`` around its idle window, for the power windows.

The sign-off command's gate-level check passed all twelve runs on the synthesized netlist and on
the final netlist of the flow's first route, each from three random starts and from all ones. One
start of the twelve runs took 35 s on the synthesized netlist and 55 s on the final one.

The sign-off command's mutant check of release 1.3 (run r26) caught 27 of the 30 mutants drawn over
all modules, above the 26 required, and 17 of the 20 drawn in control logic, above the 14 required,
where it proved one more equivalent to the design. The mutants were drawn again over the RTL of
release 1.3. The survivors are listed below, each with the reason that no run catches it. All six
survived in release 1.2 (run r22) too. Mutant 103 (lane 2's ``next_valid`` stuck at 1 in the same
search as mutant 100) survived in run r22 and was proved equivalent in run r26. The testbench is
locked for releases 1.2 and 1.3, so none of them was answered by a new test, and a later release
must take them up.

.. table:: Surviving mutants (run r26)

   ====  ========  ==========================================  =======================================
   No.   Draw      Mutant                                      Reason
   ====  ========  ==========================================  =======================================
   4     all       A constant bit inverted in the loader's     Lane 1 stays selected after a load,
                   lane select after ``load_finished``         but ``load_we`` and ``load_done`` are
                                                               low while the stale selection stands,
                                                               so the lane writes and captures nothing
   19    all       Bit 18 of lane 0's ``lower_beta_product``   Needs beta of at least 2^15 with a
                   stuck at 0 in the test for zero             mantissa of exactly 0x8000 and p~ = 8
                                                               (run r16); no scenario reaches it
   27    all       Bit 13 of the v Laplacian stored in the     The cases never give a Laplacian of
                   loader's value slot 1 stuck at 0            2^13 or more in slot 1
   94,   control   The turn cycle test of lane 2's and lane    The eta bank's inputs hold from turn
   95              1's eta gate inverted                       cycle 22 to the decision, so the bank
                                                               loads the same values one cycle later
   100   control   Lane 2's search for the next kept row       Needs skipped rows between kept rows on
                   stuck (condition at 0)                      the third lane, which no scenario has
   ====  ========  ==========================================  =======================================

The mutant check of ofe4 (run r28) caught 27 of the 30 mutants drawn over all modules, above the
26 required, and 15 of the 20 drawn in control logic, above the 14 required. The survivors are
listed below with the reason that no run catches them. Each reason was checked by running the
mutated netlist in all twelve runs from seeds 1 to 3 and by tracing the signals that it names in
simulation. Mutants 4, 26, 94, 96, 100 and 103 are the same mutations as mutants 4, 27, 94, 95,
100 and 103 of run r26, and their mechanism is stated here more exactly. Mutants 14 and 104 are in
the fourth lane. Mutant 103 was proved equivalent in run r26 and counts as a survivor in run r28.
The testbench is still locked, so no new test answers them.

.. table:: Surviving mutants of ofe4 (run r28)

   ====  ========  ==========================================  =======================================
   No.   Draw      Mutant                                      Reason
   ====  ========  ==========================================  =======================================
   4     all       A constant bit inverted in the loader's     Lane 1 stays selected from the end of
                   lane select after ``load_finished``         each load to the next grant, instead
                                                               of none. A lane uses the select only
                                                               together with ``load_we`` or
                                                               ``load_done``, and both are low over
                                                               that whole window
   14    all       Bit 6 of the scan bypass register of lane   The register is read only while
                   3's left tile memory half stuck at 0        ``test_mode`` is high, and the
                                                               testbench holds ``test_mode`` at 0
   26    all       Bit 13 of the v Laplacian of the left       In the runs this Laplacian is nonzero
                   pixel in the loader's value slot 1 stuck    only in the boundary run's tiles at
                   at 0                                        ITERATIONS = 0. There it changes only
                                                               the v initial residual of the record,
                                                               which a tile that returns its x0 never
                                                               reads
   94    control   The turn cycle test of lane 2's eta gate    The eta bank loads in every turn cycle
                   inverted                                    but 22. Its inputs hold from cycle 22
                                                               to the decision at cycle 27, and it is
                                                               read only at the decision (beta) and
                                                               when the inverse arrives in the next
                                                               sweep (eta), so the values read are
                                                               unchanged
   96    control   The same for lane 1's eta gate              As mutant 94
   100   control   The row 5 term of lane 2's search for the   Matters only when row 5 is the last
                   next kept row stuck at 0                    kept row and a row below it is kept.
                                                               No run gives any lane such a mask, and
                                                               the only mask of lane 2 skips rows 0
                                                               to 8
   103   control   Lane 2's ``next_valid`` stuck at 1 in the   Matters only at the end of row 0 with
                   row 1 term of the same search               ``next_valid`` low and row 1 kept.
                                                               ``next_valid`` falls only after the
                                                               last kept row, which with row 1 kept
                                                               is never row 0
   104   control   The core reset of ``in_flight[1].valid``    Lane 3 never reads out a result at a
                   removed in lane 3's unload                  core reset of the runs. The bit holds
                                                               a 1 only from the all-ones start of
                                                               the netlist simulation, and it leaves
                                                               as a stray read of pair 4 when lane 3
                                                               is next clocked. An even pair loads
                                                               only registers that the next unload
                                                               writes again before its first beat
   ====  ========  ==========================================  =======================================

The simulations behind this table correct three reasons of the release 1.3 table, whose mutants
are the same. The Laplacian of mutant 27 does reach bit 13 in the boundary run, as a negative value,
and is harmless for the reason given for mutant 26 here. The eta bank of mutants 94 and 95 loads in
every turn cycle but 22, as for mutants 94 and 96 here. Lanes 0 and 1 do get a mask with skipped
rows between kept ones (0x000c00), and mutant 100 survives for the reason given here.

5.6 What is not checked
-----------------------

The following are not checked by the testbench:

- Unknown values. The simulator of the sign-off bench has two states, so the power-up check of
  unknown control outputs takes effect only in a four-state simulation of the same testbench.
- Scan and test mode. ``test_mode`` and ``scan_en`` are held at 0 and only ``scan_out`` = 0 is
  checked.
- The order of tile results between lanes, which is free, and the choice of lane, except that the
  ``back_to_back`` run sees one lane take every tile sent while all are idle.
- Cycle timing beyond the figures of section 5.5, which come from one level-0 tile.
- Frames other than 128 x 16, 640 x 8, 64 x 6, 640 x 4, 64 x 12 and 64 x 5, taller frames in
  particular, the configuration at its reset values, and ``+period_ns`` other than 1.176 ns.
- A register reset while a CLEAR is pending, a clear accepted in the cycle in which a job
  completes, the saturation of CLAMP_COUNT, and TILES_DONE read in the cycles right after a core
  reset, which the control section gives as a known limit.
- The input parser's discard after a core reset is seen only for the rest of a tile packet.
- Clock gating and the tile loader's lane selection between loads (sections 2.4.1 and 2.3.3).
  Neither shows at a port. The idle power check of section 6.5 sees a gate held open, and no check
  sees a lane left selected without a write.
