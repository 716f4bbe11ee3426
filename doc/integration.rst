=============================
Swell-OFE Integration Notes
=============================

Swell-OFE is delivered as a flat hard block in two configurations, of which a chip takes one. The
three-lane block ``ofe``, with eight SRAM macros, is the subject of sections 1 to 8, and the
four-lane block ``ofe4``, with ten SRAM macros, is given in section 9 by its differences from
``ofe``. Release 2.4 delivers each block as metal revision 1 (section 11) on a new base layout, and
the revision's views are kept in ``views/ofe`` and ``views/ofe4``. These notes give what chip
integration needs to place, connect, time, power and test the block. The ports, packets and
registers are given in the interface document, and the design itself in the specification. Each
measured figure below names the run that made it, in the title of its table. For ``ofe`` this is
run r45 and for ``ofe4`` run r44, each the sign-off of the block's base and revision from a clean
checkout.

1. Hand-off views
=================

``make views`` writes the base's hand-off views from the routed database that ``make final`` leaves,
into ``build/ofe/views``, and ``make revision-views`` writes those of metal revision 1 into
``build/ofe_eco1/views``. The revision's abstract and three timing models are kept in ``views/ofe``
and the base's in ``views/ofe/base``, and sign-off shows that each set equals the rebuilt one. A
chip takes the revision's views, which are listed below.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 16 24 18 42

   * - View
     - File
     - Corners and modes
     - How it is made
   * - GDS
     - ``ofe.gds``
     - --
     - Streamed from the routed and filled DEF with the kit's cell layouts. The SRAM macros have no
       layout, because the kit ships none for them.
   * - Abstract LEF
     - ``ofe.lef``
     - --
     - Written from the routed database. It holds the pins and obstructs M1 to M9 over the whole
       block.
   * - Liberty
     - ``ofe_SS.lib``, ``ofe_TT.lib``, ``ofe_FF.lib``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C), functional mode
     - Written from the routed database on the SPEF below, one corner per session, because with
       several corners loaded a fast model takes the slow clock-to-output. The constraints are the
       functional ones without the input drivers, which the model would otherwise add to each arc.
   * - Netlist
     - ``ofe.v``
     - --
     - Written from the final database, with the scan chains stitched and the tap and fill cells
       left out.
   * - SPEF
     - ``ofe.spef``
     - SS, TT, FF
     - Sign-off's extraction of the routed layout (``flow/extract.tcl``), with the kit's cut
       resistances and one process corner. The kit has one set of extraction rules, so the one
       file serves every corner.
   * - SDC
     - ``ofe_func.sdc``, ``ofe_scan.sdc``
     - Modes func and scan
     - Written by the timer from the block's constraints on the SPEF above, so that each file
       stands alone. The port budgets are resolved against the mean clock arrival of the block's
       registers on that extraction. The reason for each exception is given in
       ``constraints/func.sdc`` and ``constraints/scan.sdc``, which the written files leave out.
   * - Kit set-up script
     - ``scripts/setup_kit.sh``
     - --
     - Builds the run-time ASAP7 platform without the withdrawn 256 x 256 SRAM, and fails if any
       view of it remains.

The SRAM views are typical only, so the timing and power figures that rest on them are
estimates. The constraints derate the macros' delays and checks by 10%. The Liberty models hold the
functional mode only, and scan mode is timed on the netlist and the SPEF with ``ofe_scan.sdc``.

``make check-views`` times the block's ports at each corner with the sign-off timer, from the view
netlist on ``ofe.spef``, which is sign-off's extraction, and the timing model as one instance under
the same constraints. It compares setup and hold at every input and clock-to-output at every output,
within 2% or 2 ps, and checks that every signal pin of the abstract lies on the south edge where the
layout has it and that the supply pins are on M9. It also writes a model at SS from the router's
own extraction, which leaves out the kit's cut resistances, and that model must fail the
comparison. The results for the revision's views are given below.

.. list-table:: Timing models against the block (run r45)
   :header-rows: 1
   :widths: 20 10 14 56

   * - Model
     - Corner
     - Figures compared
     - Worst difference
   * - Delivered
     - SS
     - 1,336
     - 0.73 ps, model later, at ``m_axis_tdata[93]`` clock-to-output, rising data
   * - Delivered
     - TT
     - 1,336
     - 0.77 ps, model later, at ``m_axis_tdata[97]`` clock-to-output, rising data
   * - Delivered
     - FF
     - 1,336
     - 0.49 ps, model later, at ``m_axis_tdata[86]`` clock-to-output, falling data
   * - Router's extraction
     - SS
     - 1,336
     - 24.85 ps, model larger, at ``reg_addr[6]`` setup, falling data, so the model fails. The
       input stream group differs by up to 19.60 ps.

The model writer leaves out the arc from the carry output to the sum output of a full adder, so the
ECO stage rebuilds every full adder on a port path from a majority gate, an inverter and two
exclusive-OR gates. In run r45 the setup of ``s_axis_tvalid`` with rising data agrees with the block
within 0.06 ps at each corner, and the models are used as written. The reset pins are timed against
a maximum delay in the block, which a model arc can't hold, so they are not compared.

1.1 Kit set-up script
---------------------

The memory release withdraws the 256 x 256 SRAM, so the block is built and must be integrated on a
run-time copy of the ASAP7 platform that holds no view of it. ``scripts/setup_kit.sh`` reads the
installed platform under ``$FLOW_HOME/platforms/asap7`` and writes the copy to the folder given as
its argument (``build/kit/asap7`` by default, which ``make kit`` uses). It deletes every file named
after ``fakeram7_256x256`` and every line that names it in the platform's configuration, make,
Tcl and JSON files, and then searches the copy, compressed Liberty included, for any remaining
mention. It fails and leaves the previous copy in place if one remains. The script changes nothing
in the installed platform. It is run as follows::

   FLOW_HOME=/path/to/flow scripts/setup_kit.sh build/kit/asap7

The flow also stops with a plain message, before linking, when a netlist names a memory that the
copy does not hold. ``make check-kit-guard`` shows this on a copy of the synthesized netlist that
names the withdrawn SRAM, and CI runs it.

2. Outline and pins
===================

The block is a rectangle, wider than tall. All signal pins lie on M5 on the south edge, toward
the fabric bridge, and the SRAMs stand in one row along the north edge. Signals use M1 to M7 only.
The outline and the pin shapes are given below.

.. list-table:: Outline and pin shapes (run r45)
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Die
     - 248.076 x 190.080 um
   * - Core
     - 243.756 x 185.760 um, 2.16 um inside the die edge
   * - Signal pin
     - 0.024 x 0.084 um on M5, touching the south edge of the die
   * - Pin spacing
     - 0.576 to 0.624 um on the streams, 0.480 to 0.528 um at the centre

The die of release 2.4 is 0.162 um narrower than that of release 2.3, and this is an interface
change for the parent, which must take the new abstract. All signal pins but 44 bits of
``s_axis_tdata`` stand 0.048 to 0.192 um further west than in release 2.3, and every pin keeps its
layer, its group and its order.

The pins are listed below by group, as the routed DEF places them. The locations are the pins'
centres, measured from the west edge of the die. Within a group the pins follow the dictionary
order of their names from west to east, with the bits of a bus in index order, so
``s_axis_tdata[0]`` is the westmost pin. The clock and reset pins are the exception, in the order
``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, and ``test_mode`` and ``scan_en`` stand west of the
scan pins.

.. list-table:: Signal pins (run r45)
   :header-rows: 1
   :widths: 22 32 8 8 10 20

   * - Group
     - Ports
     - Pins
     - Layer
     - Side
     - Centres (um)
   * - Input stream
     - ``s_axis_*``
     - 132
     - M5
     - South
     - 10.188 to 91.452
   * - Clocks and resets
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     - 4
     - M5
     - South
     - 94.524 to 96.060
   * - Register port
     - ``reg_*``
     - 76
     - M5
     - South
     - 96.588 to 135.756
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 34
     - M5
     - South
     - 136.284 to 153.516
   * - Output stream
     - ``m_axis_*``
     - 132
     - M5
     - South
     - 156.588 to 237.804

The supply pins are given in section 5.

3. Clocks
=========

``clk`` runs at 850 MHz and ``reg_clk`` at 100 MHz, asynchronous to each other. Both are single
ended and enter on the south edge. In scan mode both run at 10 ns. The insertion delays from each
clock pin to the clock pins of the block's registers are given below. The SRAM clock pins and the
clock gates are not counted.

.. list-table:: Clock insertion delay, minimum, mean and maximum (run r45)
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - Clock
     - Registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 16,366
     - 438, 449, 466
     - 309, 321, 331
     - 235, 247, 255
   * - ``reg_clk``
     - 178
     - 135, 136, 137
     - 97, 98, 99
     - 75, 76, 77

The figures are the propagated clock arrivals at the registers' clock pins as sign-off times them,
on its own extraction with each corner's Liberty under the functional constraints, whose 5% derate
they include. The mean is sign-off's clock arrival figure, and the scan mode gives the same
figures. The revision's sign-off in the same run reads the same figures.

The port budgets of section 4 count from the mean arrival, so the parent's clock tree should take
each clock pin as a sink with the mean insertion delay of the corner. The clock trees of release 2.4
are new, so a parent balanced to an earlier release must be balanced again to these figures. The
figures of the tree are given below.

.. list-table:: Clock tree figures (run r45)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Worst clock skew
     - 28.4 ps
   * - Worst skew at the port registers
     - 17.0 ps
   * - Worst clock slew at the registers, TT
     - 30.3 ps

Each SRAM macro is clocked from a leaf buffer that drives its clock pin alone. The leaf buffer of
each 256 x 128 macro is fixed on a clock site in the channel beside the macro's clock pin. The clock
arrival at these macros against that at their registers, at FF after the clock tree and on the
routed layout, is shown below.

.. table:: Clock arrival at the 256 x 128 macros less the median at their registers, FF (runs r44 and r45)

   ==========  ======================  ======================
   Block       After the tree          Routed
   ==========  ======================  ======================
   ``ofe4``    -25.6 to -9.9 ps        -28.2 to -14.3 ps
   ``ofe``     -8.1 to +10.7 ps        -12.0 to +8.8 ps
   ==========  ======================  ======================

A negative figure means that the macro is clocked ahead of its registers. The figures come from
``make macro-arrival`` on the base layouts of runs r44 and r45, whose clock nets the revision leaves
as they are. The routed figures are timed on ``flow/extract.tcl``'s parasitics.

The block closes hold alone with the margin below. Flat timing in the parent, which reads the
block's netlist and parasitics together with the parent's, reads hold 4 to 6 ps worse than the block
alone, and the margin left for it is given in the last row.

.. list-table:: Hold margin (run r45)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Worst hold slack at FF, both modes
     - +12.0 ps
   * - Worst hold slack at TT and at SS
     - +18.5 ps and +28.0 ps
   * - Ten worst hold endpoints at FF
     - +12.0 to +12.1 ps
   * - Margin left for flat timing at FF
     - +6.0 to +8.0 ps

The goal at sign-off is +9.8 ps of hold slack at FF, which is kept for flat timing in the parent.
The flow repairs hold at FF to 5 ps after the clock tree, to 2 ps on global routes and to 12 ps in
the ECO stage, at register and SRAM inputs alike, and the ECO stage extracts the layout as sign-off
does. The three margins are derived in the specification, section 3.7.1. In run r45 the worst
endpoints at FF are scan inputs of registers in the lanes, the tile loader, the divider and the
controller, and a configuration register loaded from ``reg_wdata``. The worst SRAM input is the
write data of lane 1's right tile memory at +12.9 ps. The SRAM pins have typical-only timing views,
so their figures are estimates.

4. Port budgets
===============

The port budgets below are the specification's. They are met at the block's registers, counted
from the mean clock arrival, and the parent must meet the rest of each path. The inputs are
assumed to be driven by ``BUFx2_ASAP7_75t_R`` and the outputs to drive 10 fF.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 14 28 28

   * - Ports
     - Mode
     - Outside the block
     - Inside the block
   * - ``s_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``
     - func
     - 600 ps input delay on ``clk``
     - Boundary register
   * - ``s_axis_tready``
     - func
     - 550 ps output delay on ``clk``
     - Straight from a register
   * - ``m_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``
     - func
     - 530 ps output delay on ``clk``
     - Straight from registers
   * - ``m_axis_tready``
     - func
     - 600 ps input delay on ``clk``
     - Output skid buffer enables
   * - ``reg_*``
     - func
     - 4 ns each way on ``reg_clk``
     - Register port
   * - All ports but the clocks and ``test_mode``
     - scan
     - 4 ns each way on its own clock, ``scan_en`` on both
     - --
   * - ``rst_n``, ``reg_rst_n``
     - func
     - Asynchronous, at most 1,176 ps to the synchronizer, no hold
     - Reset synchronizer

The minimum delays are 0 ps, so a path into the block must not change its input before the mean
clock arrival, and the block holds its outputs until then. ``reg_ack`` and ``reg_irq`` are also
gated by the ``reg_rst_n`` pin, and that path carries no budget, because the host may see the fall
at any time. In functional mode ``test_mode``, ``scan_en`` and ``scan_in`` must be held at 0.

5. Power
========

The block has one supply and one ground, VDD and VSS, and no power domains. Its supply pins are the
M9 straps of its mesh, listed below from the routed DEF of run r45. The parent grid must reach them
from above, because the abstract obstructs M9 between them.

.. list-table:: Supply pins and mesh (run r45)
   :header-rows: 1
   :widths: 16 12 12 60

   * - Net
     - Layer
     - Straps
     - Location
   * - VDD
     - M9
     - 11
     - 1.6 um wide, centres at 14.96 + 21.6 k um for k = 0 to 10, from 2.151 to 187.929 um
   * - VSS
     - M9
     - 12
     - 1.6 um wide, centres at 4.16 + 21.6 k um for k = 0 to 11, from 2.151 to 187.929 um
   * - VDD, VSS
     - M8
     - --
     - East-west straps, 1.6 um wide at 21.6 um pitch, under M9

The lower layers of the grid are given in the specification, section 3.5. The static IR-drop limit
of 3% per rail covers the whole drop from the parent's supply to the block's cells, so the drop of
the parent grid at the M9 pins adds to the block's drop. The block's measured drop and the share
left to the parent are given below.

.. list-table:: Static IR drop at TT, 0.70 V (run r45)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Block's worst drop
     - Share of the supply
     - Left to the parent within 3%
   * - VDD
     - 9.09 mV
     - 1.30%
     - 11.9 mV (1.70%)
   * - VSS
     - 5.14 mV
     - 0.73%
     - 15.9 mV (2.27%)

The drop was computed with the supply fed along all M9 straps, at the power of the bench's
workload given below. The SRAM power rests on typical-only views, so the power and the drop are
estimates. The SRAMs draw more there than the specification's 3 mW for each 256 x 128 macro and
2 mW for the 256 x 64 macro, so the figures err on the safe side.

.. list-table:: Power at TT, bench workload (run r45)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Total
     - 51.3 mW
   * - SRAM macros
     - 34.5 mW, 67% of the total
   * - Clock tree
     - 3.5 mW
   * - Leakage
     - 1.1 mW
   * - Mean supply current
     - 73 mA

With no tile loaded and the clock running, the clock gates hold standard-cell power to a few
percent of full load.

6. Resets
=========

Both resets are active low and synchronized inside the block for assertion and release, so they
may be driven from any clock. At power-up they must be applied in the order below.

.. list-table:: Power-up order
   :header-rows: 1
   :widths: 36 64

   * - Step
     - Requirement
   * - Both resets asserted
     - Together, with both clocks running.
   * - ``reg_rst_n`` released
     - At any time, once it has been low for at least 4 ``reg_clk`` cycles.
   * - ``rst_n`` released
     - Not before ``reg_rst_n`` has been low for 4 ``reg_clk`` cycles, and only after 8 further
       ``clk`` cycles.

Either reset may later be asserted alone, and both together in any order. The effect of each reset
alone is summarized below, and the interface document gives it in full, together with the first
transfer after each reset.

.. list-table:: Effect of each reset alone
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n``
     - Drops the tiles and rows in flight, closes both streams, clears BUSY, DONE, RESTARTED,
       BAD_PACKET, TILES_DONE and CLAMP_COUNT, and sets ABORT. The configuration registers and
       the register port are unaffected. After the reset the DMA must take a beat with
       ``m_axis_tuser`` as the end of an output packet that the reset cut, and start its next
       input packet with ``s_axis_tuser``.
   * - ``reg_rst_n``
     - Holds ``reg_ack`` and ``reg_irq`` low at once, returns the configuration and ``IRQ_ENABLE``
       to their reset values, and holds off acknowledges until the cycle after the sixth
       ``reg_clk`` edge that follows the release. A running job finishes with the configuration it
       captured.

7. Stream partner
=================

The DMA must send packets of exactly the lengths given in the interface document, and only while
a job runs. The engine paces both streams by back-pressure alone and never masters memory.

8. Scan
=======

8.1 Chains
----------

All flops but the 22 synchronizer stages are scan flops, and so are the 42 spare flops of
section 10. The chains are listed below with their lengths in the stitching record of the layout.
Each ASAP7 scan flop has an inverted output, so a chain of odd length returns its pattern inverted.

.. list-table:: Scan chains (run r45)
   :header-rows: 1
   :widths: 22 30 12 14 22

   * - Chains
     - Pins
     - Clock
     - Flops each
     - Output
   * - 0, 3, 6, 9 and 12
     - ``scan_in[i]`` to ``scan_out[i]``
     - ``clk``
     - 1,090
     - As shifted in
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13 and 14
     - ``scan_in[i]`` to ``scan_out[i]``
     - ``clk``
     - 1,091
     - Inverted
   * - 15
     - ``scan_in[15]`` to ``scan_out[15]``
     - ``reg_clk``
     - 162
     - As shifted in

Placement cuts the ``clk`` flops into chains from west to east, and each chain runs up the west half
of its slice and back down the east half. Each chain is then reordered within its own flops after
the clock tree is built. The flops on one clock leaf are adjacent and the leaves
under one clock gate follow each other, so the shift paths see little clock skew. A chain keeps its
flops, its length and its inversion, and the lengths above stand. The order of each chain is that
of the hand-off netlist. The flow also writes it to ``4_cts.chains`` in the build folder, one line
``CHAIN POSITION INSTANCE`` for each flop, with position 0 next to ``scan_in``, and the project's
scan check holds the final netlist to that record. ``scan_out`` is held at 0 unless ``test_mode`` is
high.

8.2 Protocol
------------

``test_mode`` is held high for the whole test. It bypasses the reset synchronizers from the reset
pins and makes each memory wrapper return its registered write data in place of the macro's
output, so the macros themselves are not tested by scan. ``scan_en`` opens all clock gates. The
tester alternates shift and capture cycles as below.

.. list-table:: Scan protocol
   :header-rows: 1
   :widths: 14 12 16 16 42

   * - Cycle
     - ``scan_en``
     - ``clk``
     - ``reg_clk``
     - Notes
   * - Shift
     - 1
     - Pulses
     - Pulses
     - Both clocks in step at up to 100 MHz. A full load takes as many cycles as the longest
       chain (section 8.1).
   * - Capture
     - 0
     - Pulses, or held low
     - Held low, or pulses
     - One domain only in each capture window, from the fall of ``scan_en`` to its rise. The
       clock gates follow their functional enables.

``rst_n`` and ``reg_rst_n`` reach the logic directly in test mode, as data inputs of the capture.
``scan_en`` is timed against both clocks with 4 ns of input delay, and it reaches the scan flops
and clock gates through a tree of buffers.

8.3 Capture clocking
--------------------

A shift cycle may pulse both clocks, because each chain lies within one domain and the scan
path of a flop does not start in the other one. A capture cycle may not. The scan constraints cut
hold between the ``clk`` and ``reg_clk`` registers, as in the functional mode, where the two
clocks are asynchronous. The ``clk`` tree has the longer insertion delay (section 3), so a
``reg_clk`` register that launched new data on the same edge could reach the ``clk`` registers
behind it before their clock edge, and those paths are not timed for hold. With one domain
pulsed in each capture window, the registers of the other domain hold still, and no crossing path
changes while its capture register is clocked. Test patterns must therefore capture ``clk`` and
``reg_clk`` in separate windows.

The scan shift simulation (``checks/ofe_scan_tb.sv``, run by ``tools/checks/scan_shift.sh``)
keeps to this rule. It drives the two clocks separately, flushes all chains, captures once on
``clk`` alone and once on ``reg_clk`` alone, and flushes again after each capture. An assertion in
the testbench fails the run when both clocks rise within one capture window, and a capture must
leave the chains of the other clock exactly as they were shifted. The results are listed below.

.. list-table:: Scan shift and capture simulation (run r45)
   :header-rows: 1
   :widths: 40 60

   * - Design
     - Result
   * - Final netlist of the revision
     - PASS. 16 chains of 16,522 flops shifted 3,465 times, 2 capture windows of one clock each,
       3,727 ``clk`` and 20 ``reg_clk`` bits changed by capture, and no other bit changed.
   * - Final netlist of the base
     - PASS. The same chains, shifts and capture windows, with 3,727 ``clk`` and 20 ``reg_clk``
       bits changed by capture.
   * - Final netlist of the revision, with the first flops of chains 0 and 1 swapped
     - FAIL. Chains 0 and 1 differ from the stitching record, the first at position 0.

The simulation runs without delays, so it shows the protocol and the chains' domains. The timing
of the capture paths within each domain is left to sign-off in the scan mode.

9. Four-lane block ``ofe4``
===========================

``ofe4`` has the ports, clocks, resets, modes, port budgets, power-up order, stream rules and scan
protocol of ``ofe`` (sections 3 to 8), and its hand-off views are made in the same way (section
1). This section gives what differs. Its figures are those of run r44, the sign-off of the base and
the revision of ``ofe4`` from a clean checkout.

9.1 Views
---------

``make CONFIG=ofe4 views`` and ``make CONFIG=ofe4 revision-views`` write the views of the base and
the revision of ``ofe4`` into ``build/ofe4/views`` and ``build/ofe4_eco1/views``. The revision's
abstract and three timing models are kept in ``views/ofe4`` and the base's in ``views/ofe4/base``.
The files have the names given in
section 1 and hold the cell name ``ofe``, as those of the three-lane block do. A chip therefore
reads the views of one configuration only, and the folder that it takes them from decides which
block it gets.

9.2 Outline and pins
--------------------

The outline and the pin shapes of ``ofe4`` are given below.

.. list-table:: Outline and pin shapes of ``ofe4`` (run r44)
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Die
     - 277.290 x 213.840 um (59,296 um2)
   * - Core
     - 272.970 x 209.250 um, 2.16 um inside the west, south and east edges of the die
   * - Signal pin
     - 0.024 x 0.084 um on M5, touching the south edge of the die
   * - Pin spacing
     - 0.672 to 0.720 um on the streams, 0.576 to 0.624 um at the centre

The 378 signal pins have the names, layer, groups and order of ``ofe`` (section 2) and stand on the
same shares of the die width, so their places scale with the die, to about 1.118 times those of
``ofe``. The abstract of ``ofe4`` is therefore not pin-compatible with that of ``ofe``, and a
parent laid out for one block must be routed again to take the other. The die of release 2.4 is
0.324 um narrower than that of release 2.3, and all signal pins but 16 bits of ``s_axis_tdata``
stand 0.048 to 0.336 um further west, so a parent must take the new abstract of ``ofe4`` too. The
groups are listed below, with the pins' centres measured from the west edge of the die.

.. list-table:: Signal pins of ``ofe4`` (run r44)
   :header-rows: 1
   :widths: 22 32 8 8 10 20

   * - Group
     - Ports
     - Pins
     - Layer
     - Side
     - Centres (um)
   * - Input stream
     - ``s_axis_*``
     - 132
     - M5
     - South
     - 11.436 to 102.204
   * - Clocks and resets
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     - 4
     - M5
     - South
     - 105.660 to 107.388
   * - Register port
     - ``reg_*``
     - 76
     - M5
     - South
     - 107.964 to 151.740
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 34
     - M5
     - South
     - 152.316 to 171.612
   * - Output stream
     - ``m_axis_*``
     - 132
     - M5
     - South
     - 175.020 to 265.836

9.3 Clocks
----------

The insertion delays of ``ofe4``, measured as in section 3, are given below.

.. list-table:: Clock insertion delay of ``ofe4``, minimum, mean and maximum (run r44)
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - Clock
     - Registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 20,268
     - 406, 419, 434
     - 289, 301, 314
     - 219, 233, 244
   * - ``reg_clk``
     - 178
     - 140, 141, 142
     - 101, 102, 103
     - 78, 80, 81

The mean arrival of ``clk`` in ``ofe4`` is 30 ps earlier at SS than in ``ofe``, 20 ps at TT and
14 ps at FF, and that of ``reg_clk`` is 4 to 6 ps later. The parent's clock tree must be balanced
for the block that it takes. The figures of the tree and the slack of the block are given below.

.. list-table:: Clock tree and slack of ``ofe4`` (run r44)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Worst clock skew
     - 28.2 ps
   * - Worst skew at the port registers
     - 15.3 ps
   * - Worst clock slew at the registers, TT
     - 26.0 ps
   * - Worst setup slack at SS, functional and scan modes
     - +40.4 ps and +874.4 ps
   * - Worst hold slack at FF, both modes
     - +11.7 ps
   * - Worst hold slack at TT and at SS
     - +18.8 ps and +28.8 ps

The hold margin that flat timing in the parent leaves has not been measured for ``ofe4``.

9.4 Power
---------

``ofe4`` has the supply and ground of ``ofe``, VDD and VSS, on the M9 straps of its mesh, which are
listed below from its abstract.

.. list-table:: Supply pins of ``ofe4`` (run r44)
   :header-rows: 1
   :widths: 16 12 12 60

   * - Net
     - Layer
     - Straps
     - Location
   * - VDD
     - M9
     - 13
     - 1.6 um wide, centres at 14.96 + 21.6 k um for k = 0 to 12, from 2.151 to 211.689 um
   * - VSS
     - M9
     - 13
     - 1.6 um wide, centres at 4.16 + 21.6 k um for k = 0 to 12, from 2.151 to 211.689 um

The power of the bench workload and the static IR drop, with the supply fed along all M9 straps,
are given below. The SRAM power rests on typical-only views, so these figures are estimates.

.. list-table:: Power and IR drop of ``ofe4`` at TT, 0.70 V (run r44)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Total power, bench workload
     - 60.3 mW
   * - SRAM macros
     - 41.8 mW, 69% of the total
   * - Clock tree
     - 3.9 mW
   * - Leakage
     - 1.4 mW
   * - Mean supply current
     - 86 mA
   * - Worst static IR drop, VDD and VSS
     - 8.91 mV (1.27%) and 4.87 mV (0.70%)
   * - Left to the parent within 3%, VDD and VSS
     - 12.1 mV (1.73%) and 16.1 mV (2.30%)

The ten SRAMs draw 41.8 mW in this workload, against the specification's 29 mW (3 mW for each of
the nine 256 x 128 macros and 2 mW for the 256 x 64 macro), so the IR drop errs on the safe side.

9.5 Scan
--------

``ofe4`` has the 16 chains of ``ofe`` and the protocol of section 8, with longer ``clk`` chains
that also hold its 38 spare flops. They are listed below from the stitching record of the layout,
and they are ordered by clock leaf as in section 8.1. A full load takes 1,351 shift cycles.

.. list-table:: Scan chains of ``ofe4`` (run r44)
   :header-rows: 1
   :widths: 22 30 12 14 22

   * - Chains
     - Pins
     - Clock
     - Flops each
     - Output
   * - 0, 5 and 10
     - ``scan_in[i]`` to ``scan_out[i]``
     - ``clk``
     - 1,350
     - As shifted in
   * - 1 to 4, 6 to 9 and 11 to 14
     - ``scan_in[i]`` to ``scan_out[i]``
     - ``clk``
     - 1,351
     - Inverted
   * - 15
     - ``scan_in[15]`` to ``scan_out[15]``
     - ``reg_clk``
     - 162
     - As shifted in

10. Spare cells
===============

Both bases hold groups of spare cells for a fix in the metal and via layers alone. Each group
``spare_R_C`` stands at row R and column C of a staggered grid and holds one scan flop (``SDFHx1``),
two inverters (``INVx1``, ``INVx2``), two buffers (``BUFx2``, ``BUFx4``), two ``NAND2x1``, two
``NOR2x1``, one ``AOI22x1``, one ``OAI22x1``, one ``XOR2x1`` and a tie-high and a tie-low cell, all
of RVT. Each cell is named ``spare_R_C_NAME``, with the names of section 3.7.2 of the
specification.

The spare cells of the two blocks are listed below, from the spare check of each base's final
database.

.. table:: Spare inventory (runs r45 and r44)

   ==============================  ==============  ==============
   Item                            ``ofe``         ``ofe4``
   ==============================  ==============  ==============
   Groups                          42              38
   Cells                           588             532
   Spare flops                     42              38
   Area                            65.2 um2        58.7 um2
   Share of the placed cell area   0.48%           0.35%
   Reach to the nearest group      25.7 um         25.3 um
   ==============================  ==============  ==============

The reach is the largest Manhattan distance from a logic cell to the nearest group, and it is held
to at most 30 um. The clock tree stage of ``ofe`` resizes 20 of its spare flops to ``SDFHx2`` and
one to ``SDFHx3``, and the area above is that of the final layout.

The gate inputs are on the group's tie nets ``spare_R_C_low`` and ``spare_R_C_high``, and the gate
outputs are open. The spare flop's data input is on ``spare_R_C_low``, its scan enable on
``scan_en`` and its clock on ``clk`` ahead of every clock gate. It is stitched into one of the
``clk`` chains, so its position is in the hand-off netlist and in the chain record. The flop runs
free, so a fix inside a gated unit must hold its value with its own logic. Grid rows are 25 um
apart and a row's groups 50 um apart, with alternate rows offset by 25 um, so R and C count 25 um
steps. The cells are found by name in the hand-off DEF and netlist, and ``3_place.spares`` in the
build folder lists every group's cells, cell types and input levels.

A fix is made on the frozen database of the base: the inputs that the fix needs are taken off
the tie nets, the changed nets are connected, and only those nets are routed again. The spare
check of the project (``make check-spares``) then holds every group that the fix left unused to
the record. The spare cells are counted beside the logic cells and not among them, and the
sign-off command needs no entry for them.

11. Metal revision 1
====================

Release 2.4 delivers metal revision 1 of each block. The revision is made on the base layout in the
metal and via layers alone, so a chip keeps the base layers, the abstract, the pins and the
placement of the base. The base of release 2.4 is laid out anew, so none of its masks is that of
release 2.3. Software tells the revision by ID, which reads 32'h0FE1_0101 against
32'h0FE1_0100 for the base, the low byte being the metal revision. ``IRQ_ENABLE[1]`` becomes the
enable of the error interrupt (ABORT or BAD_PACKET). The interface document gives the change in
section 3.3, and the bound within which CLEAR drops ``reg_irq`` and the handler's sequence in
section 4.3.

11.1 Masks
----------

The revision changes the masks listed below, and no new wiring lies above M4. In ``ofe``, V4 and M5
change only because two nets that lose a pin are laid again below M5 where their wiring in the base
reached M5.

.. table:: Masks of metal revision 1 against the base (runs r44 and r45)

   ===============================================  ==============  ==============
   Layers                                           ``ofe4``        ``ofe``
   ===============================================  ==============  ==============
   M1, V1, M2, V2, M3, V3, M4                       Changed         Changed
   V4, M5                                           Unchanged       Changed
   V0, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad      Unchanged       Unchanged
   Base layers (wells, diffusion, poly, contacts)   Unchanged       Unchanged
   ===============================================  ==============  ==============

The revision touches 17 nets in each block, and only these are routed again. Seven of them are new,
seven are signal nets that gain or lose a pin, and three are tie nets of the used groups that lose
inputs.

``make CONFIG=ofe4 revision`` and ``make revision`` write the revision's database, DEF, GDS and
netlist into ``build/ofe4_eco1`` and ``build/ofe_eco1``, and ``revision-views`` writes its views
there. The sign-off of the revision compares its abstract and timing models with the committed
views of the block.

11.2 Spare cells left
---------------------

The revision uses seven spare gates in each block and no spare flop, in groups ``spare_2_6`` and
``spare_3_5`` of ``ofe4`` and ``spare_1_5`` and ``spare_2_6`` of ``ofe``. The spare cells left for a
later revision are listed below by type.

.. table:: Spare cells left after metal revision 1 (runs r44 and r45)

   ==============================  ==============  ==============
   Item                            ``ofe4``        ``ofe``
   ==============================  ==============  ==============
   Gates and flops left            449 of 456      497 of 504
   Groups whole                    36 of 38        40 of 42
   ``INVx1``                       36              40
   ``INVx2``                       36              40
   ``NAND2x1``                     75              82
   ``NOR2x1``                      75              84
   ``OAI22x1``                     37              41
   Every other type                38              42
   ==============================  ==============  ==============

A used group is no longer whole, so the reach is given by type: the largest Manhattan distance from
a logic cell to the nearest group that still holds a cell of that type. The reach of a type grows
where the revision used every cell of that type in a group, as listed below. The 30 um reach of
section 10 is a target of the base alone.

.. table:: Reach by type after metal revision 1 (runs r44 and r45)

   ==============================  ==============  ==============
   Type                            ``ofe4``        ``ofe``
   ==============================  ==============  ==============
   ``INVx1``                       49.9 um         49.7 um
   ``INVx2``                       49.9 um         49.7 um
   ``NAND2x1``                     25.2 um         49.0 um
   ``OAI22x1``                     49.5 um         49.6 um
   Every other type                25.2 to 26.0    25.4 to 27.0
                                   um              um
   ==============================  ==============  ==============

The ECO record, ``eco1.record`` in the revision's build folder and a property of its database, names
each used cell, its change and the net on each of its pins. The revision's spare check holds every
other spare to ``3_place.spares`` of the base.
