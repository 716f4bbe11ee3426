6. Project checks
=================

The sign-off command judges the testbench, equivalence, timing, layout and power grid of the block.
Four targets of the specification lie outside it: no control output may be unknown after reset,
every scan chain must shift, SLVT cells may make up at most 28% of the instances, and idle
standard-cell power may reach at most 15% of full load. The hand-off views are a fifth matter. The
project checks these with its own scripts, which are described here.

Each check prints one line that starts with ``CHECK`` and the check's name, followed by PASS or
FAIL and the measured figure, and it exits non-zero when it fails. A missing input, a tool that
stops, a report section that is absent or a line that the script can't read makes the check fail.
No check passes by skipping a step.

6.1 Checks
----------

The checks, the designs that they read and their scripts are listed below. The scripts that run the
simulator lie in ``tools/checks/``. Everything else lies in ``checks/``.

.. table:: Project checks

   ================  ==============================  ======================  ===================================
   Check             Pass condition                  Design checked          Scripts
   ================  ==============================  ======================  ===================================
   ``fourstate``     No control output unknown       RTL and the final       ``checks/ofe_fourstate_tb.sv``,
                     after reset, one register       netlist                 ``checks/cell_models.py``,
                     read and two short packets                              ``tools/checks/fourstate.sh``
                     behave
   ``scan_shift``    The 16 chains equal the         Stitched netlist,       ``checks/scan_chains.py``,
                     stitching record flop by flop,  placed or final         ``checks/ofe_scan_tb.sv``,
                     and each returns its pattern                            ``tools/checks/scan_shift.sh``
                     after exactly its length, with
                     its inversions
   ``slvt_share``    SLVT cells at most 28% of the   Final netlist or DEF    ``checks/slvt_share.tcl``
                     standard cells
   ``idle_power``    Idle standard-cell power at     Routed design, or the   ``checks/ofe_power_tb.sv``,
                     most 15% of the workload's,     placed design before    ``checks/power.tcl``,
                     clock tree included             routing                 ``checks/idle_ratio.py``,
                                                                             ``tools/checks/idle_power.sh``
   ``timing_model``  Each corner's model within      Hand-off views and the  ``checks/port_timing.tcl``,
                     2% or 2 ps of the block's       routed netlist with     ``checks/timing_model.py``
                     setup, hold and clock-to-       sign-off's SPEF
                     output at every port
   ``abstract``      Every signal pin of the LEF     Hand-off LEF and the    ``checks/abstract_pins.py``
                     on the south edge where the     routed DEF
                     layout has it, supply on M9
   ================  ==============================  ======================  ===================================

``make check-views`` runs the last two. The block is timed on the SPEF of ``flow/extract.tcl``, the
extraction that sign-off makes and that the views are written on. Each check is first run on a bad
input, a model with one setup arc moved by 20 ps, a model written from the router's own extraction,
and an abstract with one pin moved by one track or with its supply on M8, and the step fails unless
those fail. The results of runs r44 and r45 are given in the integration notes.

A netlist is simulated with the kit's cell models, without timing. ``checks/cell_models.py`` writes
a run-time copy of them in the check's build folder, with the RVT models repeated under the LVT and
SLVT names, because the kit ships the RVT models only. The copy replaces the clock gate cells with
the model of section 6.2.2. A DEF is first written out as a flat netlist by OpenROAD
(``checks/def_netlist.tcl``).

6.2 Four-state power-up simulation
----------------------------------

6.2.1 Sequence
~~~~~~~~~~~~~~

The testbench ``ofe_fourstate_tb`` starts the design with every register, memory word and clock
gate latch unknown, as at power-up. The core clock runs at 1.176 ns and the register clock at 10 ns.
Both resets are asserted at time 0. ``reg_rst_n`` is released after 8 ``reg_clk`` edges. ``rst_n`` is
held for 4 ``reg_clk`` edges, the power-up rule of the interface, and then for exactly 8 ``clk``
edges, the specification's minimum. From the third ``clk`` edge of the reset on, ``s_axis_tready``
and ``m_axis_tvalid`` must read 0.

Once both resets have settled for 8 cycles, the testbench reads ID and STATUS, configures a 64 x 64
frame, writes START and waits for BUSY. It then sends a two-beat packet of the unknown type 15 and a
frame row of four beats, waits 400 cycles and reads STATUS, which must show BUSY and BAD_PACKET.
Last it applies a core reset alone, again for 8 edges, and STATUS must then show ABORT and no
BUSY. ID must read ``0x0FE10100``.

Throughout, at every falling edge after the resets, none of ``s_axis_tready``, ``m_axis_tvalid``,
``m_axis_tuser``, ``m_axis_tlast`` and ``scan_out`` on ``clk``, or ``reg_ack`` and ``reg_irq`` on
``reg_clk``, may be unknown.

6.2.2 Clock gate model
~~~~~~~~~~~~~~~~~~~~~~

Each run is made twice, once for each start of the clock gate latches:

- Closed start (``+gate_start=closed``). Every latch starts closed and opens only on an enable that
  is known to be 1. An unknown enable therefore stands for the power-up state that keeps a gate
  shut, which is the case in which a register behind the gate could miss the synchronous reset.
  Only the gate's test enable, which the core reset drives, can open it.
- Unknown start (``+gate_start=unknown``). The latch starts unknown and follows unknown enables,
  as the kit's model does, so that an unknown clock spreads.

The closed start is the run that finds a gate which the reset can't open. With the unknown start
an unknown enable still passes unknown edges, which the simulator takes as clock edges, so the
registers behind the gate are reset all the same (section 6.8). The RTL is run with the same gate
model, because its clock gate wrapper instantiates the kit cell.

6.3 Scan shift simulation
-------------------------

6.3.1 Chain tracing
~~~~~~~~~~~~~~~~~~~

``checks/scan_chains.py`` follows each chain through the stitched netlist, from ``scan_in[i]``
through each scan flop's SI and QN pins, through buffers and inverters that repair may have added,
and through the AND gate that ``test_mode`` opens, to ``scan_out[i]``. A chain that reaches no next
flop, reaches more than one, returns to a flop already on a chain or ends at another chain's output
fails the check, and so does a scan flop that lies on no chain.

The traced chains must then equal the flow's stitching record, flop by flop and in order. Placement
writes ``3_place.chains`` and the tree stage, which restitches the chains by clock leaf, writes
``4_cts.chains``. Each line of a record gives ``CHAIN POSITION INSTANCE``, with position 0 next to
``scan_in``. The check reports the first position at which each chain differs from the record, and a
record line that it can't read, a repeated flop or position, or a gap in the positions fails it. A
record of any other name is read as a flow log, and then only the chain lengths of its ``scan: chain
N has M flops`` lines are compared, as in release 2.0 and before.

The tracing gives each chain's length and its inversion parity. Every ASAP7 scan flop (SDFH) has
only an inverted output, so a chain of odd length returns its pattern inverted, and each inverter
on the way inverts it once more.

6.3.2 Shift and capture
~~~~~~~~~~~~~~~~~~~~~~~

The testbench ``ofe_scan_tb`` holds ``test_mode`` at 1 and the resets inactive, and starts from an
all-unknown state. Each tester cycle lasts the scan period of 10 ns, and a clock that the cycle
pulses rises at mid-period. Shift cycles pulse ``clk`` and ``reg_clk`` together, because every chain
lies within one clock domain. Each chain gets its own pseudo-random pattern for its length plus 64
more cycles than the longest chain. The bit applied before shift *k* must leave ``scan_out`` after
shift *k* + *length*, inverted by the chain's parity. Before that shift the output must stay
unknown, so the first known bit leaves after exactly the chain's length.

The bench then captures twice with ``scan_en`` low, once on ``clk`` alone and once on ``reg_clk``
alone, and shifts again. The scan constraints cut hold between the two domains, so a capture
window, from the fall of ``scan_en`` to its rise, may pulse one clock only, and the bench fails if
both clocks pulse in one window. A capture must change at least one bit of the pulsed domain's
chains and no bit of the other domain's chains, which must shift on unchanged.

6.4 SLVT share
--------------

``checks/slvt_share.tcl`` counts the instances of a flat netlist, or the components of a DEF, by
their Vt flavour (``_R``, ``_L`` or ``_SL``). Macros, tap cells, fillers and decaps are left out,
so the share is that of the standard cells that carry logic, clock or repair. A cell that is
neither a kit cell nor one of the two memory macros fails the check.

6.5 Idle power
--------------

6.5.1 Activity windows
~~~~~~~~~~~~~~~~~~~~~~

The testbench ``ofe_power_tb`` runs the netlist of the layout at 1.176 ns with the configuration
and input stream of the workload case in ``tests/cases/``. Both windows start 2,000 ns after time 0,
when reset, configuration and START are done, and end with the run.

- Idle: the job has started, no packet is sent and no tile is loaded, for 4,000 cycles.
- Workload: every input beat is sent back to back and every output beat is taken at once, until
  every output packet that the case expects has left (12 tiles and 12 pyramid rows).

The simulator writes the activity of each window, with every cell's pins, as a SAIF file.

6.5.2 Power
~~~~~~~~~~~

``checks/power.tcl`` reads the layout into OpenROAD with the kit's typical (TT) libraries of all
three flavours and the memories' typical views, the functional constraints and one window's
activity. Every pin of the netlist must take its activity from the window (at least 99%). A routed
design is extracted with the kit's extraction rules. A placed design is estimated from its
placement, and when the flow has not built the clock tree yet, a tree of the flow's own root and
tree buffers is built in the analysis, whose buffers take the activity of their gate or root.

Standard-cell power is the total less the macros. The check passes when the idle window's
standard-cell power is at most 15% of the workload window's.

6.6 Running the checks
----------------------

``make check-project`` runs the checks from the project's root on the finished layout of the
configuration that ``CONFIG`` selects, each writing into the ``checks`` folder of that
configuration's build folder. The commands that it runs for ``ofe`` are listed below. For ``ofe4``
the paths lie in ``build/ofe4`` and the four-state run is given ``DESIGN=design_ofe4.json``.

.. table:: Commands for ``ofe``

   ==============  ====================================================================
   Check           Command
   ==============  ====================================================================
   ``fourstate``   ``DESIGN=design.json tools/checks/fourstate.sh rtl``, then
                   ``tools/checks/fourstate.sh build/ofe/6_final.v``
   ``scan_shift``  ``SCAN_RECORD=build/ofe/4_cts.chains``
                   ``tools/checks/scan_shift.sh build/ofe/6_final.v``
   ``slvt_share``  ``checks/slvt_share.tcl build/ofe/6_final.def``
   ``idle_power``  ``tools/checks/idle_power.sh build/ofe/6_final.def``
   ==============  ====================================================================

The scan check reads the stitching record from the file named by ``SCAN_RECORD``, which is
``build/ofe/3_place.log`` when it is not set. ``make check-project`` takes ``4_cts.chains``, the
record of the restitch, for the final netlist, and ``make check-scan`` takes ``3_place.chains`` for
the placed netlist. Before its checks, ``make check-project`` runs the scan swap fault of section
6.9. Each simulation uses two threads
(``CHECK_THREADS``). On the routed design of run r04b the four-state and scan checks take a few
seconds each, the SLVT count 15 seconds and the idle power check 43 minutes, of which 29 go to the
workload simulation.

The lane count of a configuration is the ``OFE_LANES`` define of its design description, which
``scripts/design_info.py`` reads. The checks of the project and of continuous integration take it
as listed below, so that a three-lane netlist or layout cannot pass as the four-lane one.

.. list-table:: Lane count in each check
   :header-rows: 1
   :widths: 24 36 40

   * - Check
     - Lane count taken from
     - Fails on
   * - Synthesis and proof (``make synth``, ``make prove``)
     - The design description's defines, for the netlist and for the proof's reference alike
     - A description without ``OFE_LANES``. A netlist of one lane fewer from the same files, whose
       last tile memory is left unpaired (shown by ``make check-lane-count``)
   * - Four-state RTL run
     - The defines of the design description named by ``DESIGN``
     - A description without ``OFE_LANES``
   * - Counting run (``make unit-area``)
     - ``UNIT_LANES`` from the design description, which repeats the lane rows of
       ``scripts/unit_area.units``
     - A unit list of one lane more than the netlist holds (shown by the make target)
   * - Floorplan check
     - ``CHECK_LANES`` from the design description, as the exact number of lane pairs
     - A layout of one lane fewer (``sram/count``, shown by ``make check-floorplan`` on the placed
       DEF without the last lane's two macros)
   * - Unit placement, lane timing, layout picture
     - The layout's ``g_lane[N]`` instances
     - A lane without memories or timing, a gap in the lane numbers, or a timing row of a lane that
       the layout lacks
   * - Bench and goals of the sign-off command
     - The lanes that the bench sees in the tile flow packets, against ``bench_lanes`` of the
       limits (at least 4 for ``ofe4``)
     - Fewer lanes than the limit. ``ofe4`` built with three lanes
       (``tests/cases/faults/three_lanes.patch`` applied to a copy) fails the goals at 3 lanes and
       30.6 fps
   * - Scan shift, SLVT share, idle power
     - None, since each reads the netlist or layout as it stands
     - --

6.7 Results
-----------

The results of the present design are listed below, with the run that made each one. Run r04b is
the routed design of the flow's run record r04 (three lanes).

.. table:: Measured results

   ==============  ===============================  =============================================
   Check           Design and run                   Result
   ==============  ===============================  =============================================
   ``fourstate``   RTL at commit a5143fa            PASS, 1,166 ``clk`` and 123 ``reg_clk``
                                                    samples known in each gate start, ID
                                                    0x0FE10100, STATUS 0x45 after the packets and
                                                    0x04 after the core reset
   ``fourstate``   Final netlist of r04b            PASS, the same figures
   ``fourstate``   Synthesized netlist of commit    FAIL, 2,515 errors, ``s_axis_tready``
                   a5143fa                          unknown from 19.4 ns on
   ``scan_shift``  Final netlist of r04b            PASS, 16 chains of 16,903 flops (1,116 or
                                                    1,117 on ``clk``, 161 on ``reg_clk``), every
                                                    pattern out after exactly its chain's length
   ``scan_shift``  Final netlist of r07, with       PASS, 16 chains of 16,904 flops, 3,543
                   capture                          shifts, 2 capture windows, 5,146 ``clk`` and
                                                    24 ``reg_clk`` bits changed by capture
   ``slvt_share``  Final DEF of r04b                PASS, 6.79% (6,905 of 101,694 cells)
   ``idle_power``  Final DEF of r04b                PASS, 3.1% (0.926 mW idle against 29.841 mW
                                                    in the workload window of 40,077 cycles),
                                                    with the layout's own clock tree and
                                                    extracted parasitics
   ``idle_power``  Final DEF of r07                 PASS, 3.8% (1.147 mW idle against 29.973 mW
                                                    in the same workload window), with the
                                                    layout's own clock tree and extracted
                                                    parasitics
   ==============  ===============================  =============================================

The synthesized netlist of commit a5143fa failed the four-state check while its RTL passed, when
both resets were released at their minimum. Since that commit the register reset reaches the start
request register through its synchronizer, some ``reg_clk`` edges after ``reg_rst_n`` falls, so the
core left its reset first and sampled an unknown start request, which its start detector and BUSY
kept. The interface now requires that at power-up ``rst_n`` stays low until ``reg_rst_n`` has been low
for 4 ``reg_clk`` cycles, and the testbench applies that rule. The same netlist then passes.

The power of each group in the two windows of run r04b is listed below, in milliwatts. The clock
group holds the tree's buffers and clock gates, and the registers' clock pins count in the
sequential group.

.. table:: Power of run r04b by group (mW, typical corner)

   ==================  ==========  ==========
   Group               Idle        Workload
   ==================  ==========  ==========
   Sequential          0.501       15.725
   Combinational       0.087       8.093
   Clock               0.339       6.024
   Standard cells      0.926       29.841
   Macros              1.031       14.360
   ==================  ==========  ==========

6.8 Failure on bad inputs
-------------------------

Each check was run once on a deliberately bad input, made in the build folder from the input
above, to show that it fails. The bad inputs are not kept.

.. table:: Checks on bad inputs

   ==============  ==============================================  ====================================
   Check           Bad input                                       Result
   ==============  ==============================================  ====================================
   ``fourstate``   RTL at commit 854e5c2 with the clock gate's     FAIL, 6,324 errors: ``m_axis_tvalid``
                   test enable tied to 0, so that the reset can    unknown in reset, then
                   no longer open a gate                           ``m_axis_tvalid``, ``m_axis_tuser``
                                                                   and ``m_axis_tlast`` unknown after
                                                                   it (closed start)
   ``fourstate``   Final netlist of r04b with the test enable of   FAIL, 11,027 errors, the same
                   all seven clock gates tied to 0                 outputs (closed start)
   ``scan_shift``  Final netlist of r04b with the scan enable of   FAIL, chain 0's first known bit
                   one flop of chain 0 tied to 0                   after 1,108 shifts, length 1,116
   ``scan_shift``  Final netlist of r04b with the scan input of    FAIL at tracing, chain 0 reaches
                   one flop of chain 0 moved to ``scan_in[3]``     no next flop
   ``scan_shift``  Bench of r07 that pulses both clocks in the     FAIL, both clocks pulsed in capture
                   first capture window                            window 1
   ``scan_shift``  Final netlist of r07 with 14 flops of lane 0    FAIL in chains 0 and 1
                   clocked from ``reg_clk``
   ``slvt_share``  Final netlist of r04b with every RVT cell       FAIL, 86.84% (88,309 of 101,694
                   renamed to its SLVT twin                        cells)
   ``idle_power``  Idle window of r04b with the enable of every    FAIL, 78.3% (23.370 mW idle
                   clock gate tied to 1                            against 29.841 mW)
   ==============  ==============================================  ====================================

6.9 Checks of the flow's steps
------------------------------

The make targets listed below check the steps that release 2.1 adds to the flow, or count their
effect on the hold buffers. Each target also runs on a bad input every time, and it fails unless
that input fails.

.. list-table:: Checks of the flow's steps
   :header-rows: 1
   :widths: 20 40 40

   * - Target
     - What it checks
     - Bad input that must fail
   * - ``make check-floorplan``, ``keepout/clock_sites`` and ``keepout/cells``
     - The kept clock rows, their taps and the macros' leaf buffers, with the bounds of the floorplan
       check (section 3.8)
     - A copy of the placed DEF with a logic cell moved onto the first kept clock site fails
       ``keepout/cells``
   * - ``make check-scan-swap``
     - The scan check's flop by flop comparison with ``4_cts.chains``
     - A copy of the final netlist in which the first flops of chains 0 and 1 trade names, which
       keeps every length, fails at chain 0 position 0
   * - ``make check-output-loads``
     - The restitch's check of cells whose outputs reach no load and no port
       (``flow/scan_record.tcl``)
     - The tree stage's database with the loads of the buffer behind ``scan_in[0]`` cut
       (``scripts/output_loads_fault.tcl``) fails with that one cell
   * - ``make hold-count``
     - Writes ``build/CONFIG/hold_buffers.txt`` from the placed, tree, global route, ECO and final
       databases (``scripts/hold_buffers.tcl`` in the router, then ``scripts/hold_buffers.py``)
     - A stage list with a line that the script can't parse fails, and so does the table under a
       limit of no buffers. The final database is held to at most 2,000 buffers, 520 served scan
       inputs and 200 served SRAM inputs in ``ofe4``, and 2,300 buffers and 460 scan inputs in
       ``ofe`` (``HOLD_LIMITS_CONFIG`` in the Makefile)

The hold count takes the cells named ``hold<N>`` as hold buffers. For each stage database it gives
the buffers in the database and those added at the stage, by the class of the pins that their
chains end on, and the load pins that they serve, by the same classes. The classes are scan (the SI
pin of a scan flop), data (any other flop input), SRAM (a macro input) and other. A buffer whose
chain ends in more than one class counts as other.

Continuous integration stops at placement, so it checks the chains as placement stitched them
(``make check-scan`` against ``3_place.chains``) and the kept clock rows without their leaf
buffers. The restitch and the leaf buffers on the clock site rows are covered only by ``make signoff``.
Its ``make check-project`` traces the final netlist against ``4_cts.chains`` after the scan swap
fault, and its ``make check-final`` runs ``make check-output-loads`` and the floorplan check on the
finished layout, and ``make hold-count`` with its limits.

6.10 Limits of the checks
-------------------------

The simulations run without delays, so they show function and not timing. Shift timing in scan
mode, hold on the chains and the capture cycle are left to sign-off timing in the scan mode, and no
test pattern generation is made. Hold between the ``clk`` and ``reg_clk`` domains is not timed, and
the capture rule of one clock per window is checked on the bench's own stimulus only, so a
tester's patterns must keep to it. The RTL's four-state simulation resolves an unknown condition in
an ``if`` to its else branch, so it can miss an unknown that the netlist shows. This is why the
final netlist is run as well.

The power figures are at the typical corner and leave out glitches. The memories have typical views
only, so figures that include them are estimates. The workload window averages the whole job, from
the first input beat to the last output beat, so full load is taken as that average, which is
lower than the peak and makes the idle share larger.
