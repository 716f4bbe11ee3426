=============================
Swell-OFE Integration Notes
=============================

Swell-OFE is delivered as a flat hard block in two configurations, of which a chip takes one. The
three-lane block ``ofe``, with eight SRAM macros, is the subject of sections 1 to 8, and its views
are kept in ``views/ofe``. The four-lane block ``ofe4`` of release 2.0, with ten SRAM macros, is
given in section 9 by its differences from ``ofe``. Metal revision 1 of both blocks, release 2.3, is
given in section 11. These notes give what chip integration needs to
place, connect, time, power and test the block. The ports, packets and registers are given in the
interface document, and the design itself in the specification. Each measured figure below stands
in a table whose title names the run that made it. For ``ofe`` this is run r26, the whole sign-off
of release 1.3 from a clean checkout.

1. Hand-off views
=================

``make views`` writes the hand-off views from the routed database that ``make final`` leaves, into
``build/ofe/views``. The abstract and the three timing models of the release are also kept in
``views/ofe``, and sign-off shows that they equal the rebuilt ones. The views are listed below.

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
     - Written from the routed database in the SS session. It holds the pins and obstructs M1 to
       M9 over the whole block.
   * - Liberty
     - ``ofe_SS.lib``, ``ofe_TT.lib``, ``ofe_FF.lib``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C), functional mode
     - Written from the routed database with its extracted parasitics, one corner per session,
       because with several corners loaded a fast model takes the slow clock-to-output. The
       constraints are the functional ones without the input drivers, which the model would
       otherwise add to each arc.
   * - Netlist
     - ``ofe.v``
     - --
     - Written from the final database, with the scan chains stitched and the tap and fill cells
       left out.
   * - SPEF
     - ``ofe_SS.spef``, ``ofe_TT.spef``, ``ofe_FF.spef``
     - SS, TT, FF
     - Extracted from the routed database, one corner per session. The kit has one set of
       extraction rules, so the three files carry the same wire parasitics.
   * - SDC
     - ``ofe_func.sdc``, ``ofe_scan.sdc``
     - Modes func and scan
     - Written by the timer from the block's constraints on the extracted layout, so that each
       file stands alone. The port budgets are resolved against the mean clock arrival of the
       block's registers. The reason for each exception is given in ``constraints/func.sdc`` and
       ``constraints/scan.sdc``, which the written files leave out.
   * - Kit set-up script
     - ``scripts/setup_kit.sh``
     - --
     - Builds the run-time ASAP7 platform without the withdrawn 256 x 256 SRAM, and fails if any
       view of it remains.

The SRAM views are typical only, so the timing and power figures that rest on them are
estimates. The constraints derate the macros' delays and checks by 10%. The Liberty models hold the
functional mode only, and scan mode is timed on the netlist with ``scan.sdc``.

``make check-views`` times the block's ports at each corner with the sign-off timer, from the view
netlist with that corner's SPEF, and the timing model as one instance under the same constraints.
It compares setup and hold at every input and clock-to-output at every output, within 2% or 2 ps,
and checks that every signal pin of the abstract lies on the south edge where the layout has it and
that the supply pins are on M9. The results of run r26 are given below.

.. list-table:: Timing models against the block (run r26)
   :header-rows: 1
   :widths: 16 28 56

   * - Corner
     - Figures compared
     - Worst difference
   * - SS
     - 1,336
     - 0.78 ps, model larger, at ``reg_addr[0]`` setup, falling data
   * - TT
     - 1,336
     - 0.65 ps, model later, at ``m_axis_tdata[120]`` clock-to-output, rising data
   * - FF
     - 1,336
     - 0.53 ps, model larger, at ``reg_addr[1]`` setup, rising data

The model writer leaves out the arc from the carry output to the sum output of a full adder, so the
ECO stage rebuilds every full adder on a port path from a majority gate, an inverter and two
exclusive-OR gates. The setup of ``s_axis_tvalid`` with rising data now agrees with the block
within 0.07 ps at each corner, and the models are used as written. The reset pins are timed
against a maximum delay in the block, which a model arc can't hold, so they are not compared.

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

.. list-table:: Outline and pin shapes (run r26)
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Die
     - 248.238 x 190.080 um
   * - Core
     - 243.918 x 185.760 um, 2.16 um inside the die edge
   * - Signal pin
     - 0.024 x 0.084 um on M5, touching the south edge of the die
   * - Pin spacing
     - 0.576 to 0.624 um on the streams, 0.480 to 0.528 um at the centre

Release 1.3 shrinks the outline from the 248.724 x 192.240 um of release 1.2, and this is an
interface change for the parent, which must take the new abstract. All signal pins but seven bits
of ``s_axis_tdata`` (0, 1 and 11 to 15) moved west along the south edge, by 0.048 to 0.480 um, and
all kept their layer, their group and their order.

The pins are listed below by group, as the routed DEF places them. The locations are the pins'
centres, measured from the west edge of the die. Within a group the pins follow the dictionary
order of their names from west to east, with the bits of a bus in index order, so
``s_axis_tdata[0]`` is the westmost pin. The clock and reset pins are the exception, in the order
``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, and ``test_mode`` and ``scan_en`` stand west of the
scan pins.

.. list-table:: Signal pins (run r26)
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
     - 10.236 to 91.500
   * - Clocks and resets
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     - 4
     - M5
     - South
     - 94.572 to 96.156
   * - Register port
     - ``reg_*``
     - 76
     - M5
     - South
     - 96.636 to 135.852
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 34
     - M5
     - South
     - 136.380 to 153.612
   * - Output stream
     - ``m_axis_*``
     - 132
     - M5
     - South
     - 156.684 to 237.996

The supply pins are given in section 5.

3. Clocks
=========

``clk`` runs at 850 MHz and ``reg_clk`` at 100 MHz, asynchronous to each other. Both are single
ended and enter on the south edge. In scan mode both run at 10 ns. The insertion delays from each
clock pin to the clock pins of the block's registers are given below. The SRAM clock pins and the
clock gates are not counted.

.. list-table:: Clock insertion delay, minimum, mean and maximum (run r26)
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - Clock
     - Registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 16,324
     - 417, 433, 451
     - 299, 309, 322
     - 229, 238, 250
   * - ``reg_clk``
     - 178
     - 121, 123, 124
     - 88, 90, 91
     - 69, 71, 72

The figures are the late propagated clock arrivals at the registers' clock pins, timed in OpenSTA
on the views' netlist with each corner's SPEF and Liberty under the functional constraints, whose
5% derate they include. Timed the same way, release 1.2 (run r22) had 426, 450 and 464 ps for
``clk`` at SS. The ``clk`` tree of release 1.3 is shorter, and its mean arrival fell by 17 ps at
SS, 12 ps at TT and 9 ps at FF. A parent that balanced its tree to release 1.2 must therefore
lengthen its branch to the ``clk`` pin by about 17 ps at SS. The ``reg_clk`` figures fell by 1 to
2 ps.

The port budgets of section 4 count from the mean arrival, so the parent's clock tree should take
each clock pin as a sink with the mean insertion delay of the corner. The figures of the tree are
given below.

.. list-table:: Clock tree figures (run r26)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Worst clock skew
     - 29.8 ps
   * - Worst skew at the port registers
     - 16.1 ps
   * - Worst clock slew at the registers
     - 25.7 ps

Each SRAM macro is clocked from a leaf buffer that drives its clock pin alone. Since release 2.1 the
leaf buffer of each 256 x 128 macro is fixed on a clock site in the channel beside the macro's clock
pin, and the staging memory's leaf net is 2.9 um long. The clock arrival at the macros against that
at their registers, at FF after the clock tree and on the routed layout, is shown below.

.. table:: Clock arrival at the 256 x 128 macros less the median at their units' registers, FF

   ==========  ======================  ======================
   Block       After the tree          Routed
   ==========  ======================  ======================
   ``ofe4``    -25.1 to -11.2 ps       -30.1 to -11.4 ps
   ``ofe``     -0.5 to +11.2 ps        +1.4 to +10.2 ps
   ==========  ======================  ======================

A negative figure means that the macro is clocked ahead of its registers. The figures come from
``make macro-arrival`` on the layouts of run r32's trial k6, whose clock tree the sign-off runs r33 and r34
rebuilt. The routed figures are timed on ``flow/extract.tcl``'s parasitics.

The block closes hold alone with the margin below. Flat timing in the parent, which reads the
block's netlist and parasitics together with the parent's, reads hold 4 to 6 ps worse than the block
alone, and the margin left for it is given in the last row.

.. list-table:: Hold margin (run r26)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Worst hold slack at FF, both modes
     - +12.2 ps
   * - Worst hold slack at TT and at SS
     - +20.2 ps and +27.7 ps
   * - Ten worst hold endpoints at FF
     - +12.2 to +13.9 ps
   * - Margin left for flat timing at FF
     - +6.2 to +8.2 ps

The goal at sign-off is release 1.1's +9.8 ps of hold slack at FF, which is kept for flat timing in
the parent. Run r26 was repaired in the ECO stage to 14 ps at the registers and 20 ps at the SRAM
inputs, as the router then read hold. Since release 2.1 the flow repairs hold at FF to 5 ps after
the clock tree, to 2 ps on global routes and to 12 ps in the ECO stage, at register and SRAM inputs
alike. The ECO stage extracts the layout as sign-off does and reads hold within 0.7 ps of sign-off
at every endpoint, so its margin is the goal plus that difference, rounded up. The three margins are
derived in the specification, section 3.7.1. In run r26 the worst endpoints are scan inputs of
registers in lanes 0 and 1 and in the tile loader, and configuration registers loaded from
``reg_wdata``. The worst SRAM input is the write data of lane 2's left tile memory at +15.8 ps. The
SRAM pins have typical-only timing views, so their figures are estimates.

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
M9 straps of its mesh, listed below from the routed DEF of run r26. The parent grid must reach them
from above, because the abstract obstructs M9 between them.

.. list-table:: Supply pins and mesh (run r26)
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

.. list-table:: Static IR drop at TT, 0.70 V (run r26)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Block's worst drop
     - Share of the supply
     - Left to the parent within 3%
   * - VDD
     - 9.07 mV
     - 1.30%
     - 11.9 mV (1.70%)
   * - VSS
     - 5.14 mV
     - 0.73%
     - 15.9 mV (2.27%)

The drop was computed with the supply fed along all M9 straps, at the power of the bench's
workload given below. The SRAMs draw more there than the specification's 3 mW for each 256 x 128
macro and 2 mW for the 256 x 64 macro, so the figures err on the safe side.

.. list-table:: Power at TT, bench workload (run r26)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Total
     - 51.3 mW
   * - SRAM macros
     - 34.5 mW, 3.2 to 5.2 mW each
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
section 10. The chains are listed below with their lengths as the stitching of release 2.2 leaves
them. Each ASAP7 scan flop has an inverted output, so a chain of odd length returns its pattern
inverted.

.. list-table:: Scan chains (release 2.2)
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
of its slice and back down the east half. Since release 2.1 each chain is then reordered within its
own flops after the clock tree is built. The flops on one clock leaf are adjacent and the leaves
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

.. list-table:: Scan shift and capture simulation (run r26)
   :header-rows: 1
   :widths: 40 60

   * - Design
     - Result
   * - Final netlist
     - PASS. 16 chains of 16,480 flops shifted 3,456 times, 2 capture windows of one clock each,
       3,671 ``clk`` and 21 ``reg_clk`` bits changed by capture, and no other bit changed.
   * - Placed netlist (continuous integration on commit bd62073, same RTL and flow)
     - PASS. The same chains, shifts and capture windows, with 3,671 ``clk`` and 21 ``reg_clk``
       bits changed by capture.
   * - Final netlist of release 1.0 (run r09), with the first capture window given both clocks
     - FAIL. The assertion reports both clocks in capture window 1.
   * - Final netlist of release 1.0 (run r09), with 14 flops of lane 0 clocked from ``reg_clk`` instead of ``clk``
     - FAIL. Chains 0 and 1 return bits that the ``reg_clk`` capture changed.

The simulation runs without delays, so it shows the protocol and the chains' domains. The timing
of the capture paths within each domain is left to sign-off in the scan mode.

9. Four-lane block ``ofe4``
===========================

``ofe4`` has the ports, clocks, resets, modes, port budgets, power-up order, stream rules and scan
protocol of ``ofe`` (sections 3 to 8), and its hand-off views are made in the same way (section
1). This section gives what differs. The outline and pins are those of the committed abstract,
written from the layout of run r27. The sign-off figures are those of run r28, the sign-off of
``ofe4`` from a clean checkout, which builds that layout from the same committed files.

9.1 Views
---------

``make CONFIG=ofe4 views`` writes the views of ``ofe4`` into ``build/ofe4/views``, and its
abstract and three timing models are kept in ``views/ofe4``. The files have the names given in
section 1 and hold the cell name ``ofe``, as those of the three-lane block do. A chip therefore
reads the views of one configuration only, and the folder that it takes them from decides which
block it gets.

9.2 Outline and pins
--------------------

The outline and the pin shapes of ``ofe4`` are given below.

.. list-table:: Outline and pin shapes of ``ofe4`` (run r27)
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Die
     - 277.614 x 213.840 um (59,365 um2)
   * - Core
     - 273.294 x 209.520 um, 2.16 um inside the die edge
   * - Signal pin
     - 0.024 x 0.084 um on M5, touching the south edge of the die
   * - Pin spacing
     - 0.672 to 0.720 um on the streams, 0.576 to 0.624 um at the centre

The 378 signal pins have the names, layer, groups and order of ``ofe`` (section 2) and stand on the
same shares of the die width, so their places scale with the die, to about 1.118 times those of
``ofe``. The abstract of ``ofe4`` is therefore not pin-compatible with that of ``ofe``, and a
parent laid out for one block must be routed again to take the other. The groups are listed
below, with the pins' centres measured from the west edge of the die.

.. list-table:: Signal pins of ``ofe4`` (run r27)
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
     - 11.436 to 102.348
   * - Clocks and resets
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     - 4
     - M5
     - South
     - 105.756 to 107.532
   * - Register port
     - ``reg_*``
     - 76
     - M5
     - South
     - 108.108 to 151.932
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 34
     - M5
     - South
     - 152.508 to 171.804
   * - Output stream
     - ``m_axis_*``
     - 132
     - M5
     - South
     - 175.212 to 266.124

9.3 Clocks
----------

The clock arrivals at the registers that the sign-off command reports for ``ofe4`` are given below,
beside those of ``ofe`` in run r26 by the same measure. The functional and scan modes give the same
figures. Each is the command's single figure for a clock and corner, not the minimum, mean and
maximum of section 3.

.. list-table:: Clock arrival at the registers (runs r28 and r26)
   :header-rows: 1
   :widths: 16 28 18 18 20

   * - Clock
     - Block
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - ``ofe4``, run r28
     - 449
     - 317
     - 241
   * - ``clk``
     - ``ofe``, run r26
     - 420
     - 300
     - 231
   * - ``reg_clk``
     - ``ofe4``, run r28
     - 123
     - 86
     - 64
   * - ``reg_clk``
     - ``ofe``, run r26
     - 133
     - 96
     - 74

The ``clk`` tree of ``ofe4`` is 29 ps longer at SS than that of ``ofe``, 17 ps at TT and 10 ps at
FF, and its ``reg_clk`` tree is about 10 ps shorter. The parent's clock tree must be balanced for
the block that it takes. The figures of the tree and the slack of the block are given below.

.. list-table:: Clock tree and slack of ``ofe4`` (run r28)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Worst clock skew
     - 33.9 ps
   * - Worst skew at the port registers
     - 18.0 ps
   * - Worst clock slew at the registers
     - 25.8 ps
   * - Worst setup slack at SS, functional and scan modes
     - +26.8 ps and +824.3 ps
   * - Worst hold slack at FF, both modes
     - +12.4 ps
   * - Worst hold slack at TT and at SS
     - +19.3 ps and +29.2 ps

The hold margin that flat timing in the parent leaves has not been measured for ``ofe4``.

9.4 Power
---------

``ofe4`` has the supply and ground of ``ofe``, VDD and VSS, on the M9 straps of its mesh, which are
listed below from its abstract.

.. list-table:: Supply pins of ``ofe4`` (run r27)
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
are given below. The IR drop is that of the worse rail.

.. list-table:: Power and IR drop of ``ofe4`` at TT, 0.70 V (run r28)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Total power, bench workload
     - 60.6 mW
   * - SRAM macros
     - 41.8 mW, 69% of the total
   * - Clock tree
     - 3.8 mW
   * - Leakage
     - 1.4 mW
   * - Mean supply current
     - 87 mA
   * - Worst static IR drop
     - 8.9 mV (1.27%)
   * - Left to the parent within 3%
     - 12.1 mV (1.73%)

The ten SRAMs draw 41.8 mW in this workload, against the specification's 29 mW (3 mW for each of
the nine 256 x 128 macros and 2 mW for the 256 x 64 macro), so the IR drop errs on the safe side.

9.5 Scan
--------

``ofe4`` has the 16 chains of ``ofe`` and the protocol of section 8, with longer ``clk`` chains
that also hold its 38 spare flops. They are listed below as the stitching of release 2.2 leaves
them, and they are ordered by clock leaf as in section 8.1. A full load takes 1,351 shift cycles.

.. list-table:: Scan chains of ``ofe4`` (release 2.2)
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

.. table:: Spare inventory

   ==============================  ==============  ==============
   Item                            ``ofe``         ``ofe4``
   ==============================  ==============  ==============
   Groups                          42              38
   Cells                           588             532
   Spare flops                     42              38
   Area                            64.9 um2        58.7 um2
   Share of the placed cell area   0.49%           0.36%
   Logic cell to a whole group     at most 30 um   at most 30 um
   ==============================  ==============  ==============

The gate inputs are on the group's tie nets ``spare_R_C_low`` and ``spare_R_C_high``, and the gate
outputs are open. The spare flop's data input is on ``spare_R_C_low``, its scan enable on
``scan_en`` and its clock on ``clk`` ahead of every clock gate. It is stitched into one of the
``clk`` chains, so its position is in the hand-off netlist and in the chain record. The flop runs
free, so a fix inside a gated unit must hold its value with its own logic. Grid rows are 25 um
apart and a row's groups 50 um apart, with alternate rows offset by 25 um, so R and C count 25 um
steps. The cells are found by name in the hand-off DEF and netlist, and ``3_place.spares`` in the
build folder lists every group's cells, cell types and input levels.

A fix is made on the frozen database of the release: the inputs that the fix needs are taken off
the tie nets, the changed nets are connected, and only those nets are routed again. The spare
check of the project (``make check-spares``) then holds every group that the fix left unused to
the record. The spare cells are counted beside the logic cells and not among them, and the
sign-off command needs no entry for them.

11. Metal revision 1
====================

Release 2.3 is metal revision 1 of both blocks. It is made on the release 2.2 layout of each block
in the metal and via layers alone, so a chip keeps the base layers, the abstract, the pins and the
placement of release 2.2. Software tells the revision by ID, which reads 32'h0FE1_0101 against
32'h0FE1_0100 for the base, the low byte being the metal revision. ``IRQ_ENABLE[1]`` becomes the
enable of the error interrupt (ABORT or BAD_PACKET). The interface document gives the change in
section 3.3, and the bound within which CLEAR drops ``reg_irq`` and the handler's sequence in
section 4.3.

11.1 Masks
----------

The revision changes the masks listed below in both blocks. V4 and M5 change only because nets
that lose a pin are laid again below M5 where their released wiring reached M5. No new wiring
lies above M4.

.. table:: Masks of metal revision 1

   ===============================================  ==========================================
   Layers                                           Revision against the release 2.2 base
   ===============================================  ==========================================
   M1, V1, M2, V2, M3, V3, M4, V4, M5               Changed
   V0, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad      Unchanged
   Base layers (wells, diffusion, poly, contacts)   Unchanged
   ===============================================  ==========================================

``make CONFIG=ofe4 revision`` and ``make revision`` write the revision's database, DEF, GDS and
netlist into ``build/ofe4_eco1`` and ``build/ofe_eco1``, and ``revision-views`` writes its views
there. The sign-off of the revision compares its abstract and timing models with the committed
views of the block.

11.2 Spare cells left
---------------------

The revision uses seven spare gates in each block, in three groups of ``ofe4`` and two of ``ofe``,
and no spare flop. The spare cells left for a later revision are listed below by type.

.. table:: Spare cells left after metal revision 1

   ==============================  ==============  ==============
   Item                            ``ofe4``        ``ofe``
   ==============================  ==============  ==============
   Gates and flops left            449 of 456      497 of 504
   Groups whole                    35 of 38        40 of 42
   ``INVx1``                       35              40
   ``INVx2``                       37              40
   ``NAND2x1``                     75              83
   ``NOR2x1``                      75              83
   ``OAI22x1``                     37              41
   Every other type                38              42
   ==============================  ==============  ==============

A used group is no longer whole, so the reach is given by type: the largest Manhattan distance from
a logic cell to the nearest group that still holds a cell of that type. The reach of the types that
the revision used has grown, as listed below. The 30 um reach of section 10 is a target of the base
alone.

.. table:: Reach by type after metal revision 1

   ==============================  ==============  ==============
   Type                            ``ofe4``        ``ofe``
   ==============================  ==============  ==============
   ``INVx1``                       49.8 um         49.9 um
   ``INVx2``                       49.4 um         49.8 um
   ``OAI22x1``                     49.4 um         49.3 um
   Every other type                25.1 to 25.6    25.1 to 26.2
                                   um              um
   ==============================  ==============  ==============

The ECO record, ``eco1.record`` in the revision's build folder and a property of its database, names
each used cell, its change and the net on each of its pins. The revision's spare check holds every
other spare to ``3_place.spares`` of the base.
