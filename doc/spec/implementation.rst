3. Implementation
=================

The block is implemented flat, from one synthesized netlist to one routed
database. Each stage of the flow is a make target that saves its database,
and a change restarts the flow at the stage that it touches. Each stage
depends only on the sections of ``flow/settings.tcl`` that it reads, so a
changed setting also restarts the flow at the first stage that uses it. The tools behind
each step are listed in ``tools/README.rst``. The layout scripts in ``flow/``
use OpenROAD's commands, and ``flow/settings.tcl`` holds their settings by
stage.

3.1 Stages
----------

The stages, their scripts and their results are listed below. Results lie in
``build/flow``.

.. table:: Flow stages

   =================  ==============================  ==============================
   Target             Script                          Result
   =================  ==============================  ==============================
   ``kit``            ``scripts/setup_kit.sh``        ``build/kit/asap7``
   ``synth``          ``tools/synth.tcl``             ``1_synth.v``
   ``floorplan``      ``flow/floorplan.tcl``          ``2_1_floorplan.odb``
   ``grid``           ``flow/power_grid.tcl``         ``2_2_grid.odb``
   ``scan``           ``flow/scan_insert.tcl``        ``2_3_scan.odb``
   ``place``          ``flow/place.tcl``              ``3_place.odb``, ``.def``, ``.v``
   ``cts``            ``flow/clock_tree.tcl``         ``4_cts.odb``, ``.def``
   ``route``          ``flow/route.tcl``              ``5_route.odb``, ``.def``
   ``eco``            ``flow/eco.tcl``                ``5_1_eco.odb``, ``.def``
   ``final``          ``flow/finish.tcl``             ``6_final.def``, ``.v``, ``.gds``
   ``views``          ``flow/views.tcl``              ``views/``: GDS, LEF, Liberty,
                                                      netlist, SPEF, SDC
   =================  ==============================  ==============================

The flow runs on the run-time platform that ``make kit`` builds. It is a copy
of the installed ASAP7 platform without the withdrawn 256 x 256 SRAM, and the
set-up script fails if any LEF, Liberty, GDS, Verilog or configuration entry of
that macro remains. Sign-off reads the cells' LEF and GDS from the kit, which
hold no SRAM, and the SRAM views from the run-time platform.

3.2 Synthesis
-------------

The netlist is built at the slow corner (SS, 0.63 V, 100 C) against the
functional constraints. Registers keep their names and their polarity, so that
the equivalence proof and the RTL comparison of sign-off pair them one to
one. Every plain flop is a ``DFFHQN``, whose scan twin ``SDFH`` has the same
output polarity. RVT, LVT and SLVT cells are offered together, and leakage
is priced so that SLVT cells stay on the critical paths. The synthesis of run
r01 has 7.8% SLVT instances against the limit of 28%. Since release 1.2 the
netlist is built at the longest search effort, which takes under a minute and
gives about 3% fewer cells than the default effort (run r20). Clock gates come
only from the RTL, where each wide register bank of a lane or of the tile
loader has one (section 2.4.1).

3.3 Constraints
---------------

The constraints are written per mode, in ps and fF, the units of the ASAP7
libraries. Both modes are timed in the flow, so that repair also covers the
scan shift paths.

.. table:: Modes

   ======  ==========================  ===========  =============  ===========================
   Mode    File                        ``clk``      ``reg_clk``    Held
   ======  ==========================  ===========  =============  ===========================
   func    ``constraints/func.sdc``    1,176 ps     10,000 ps      ``test_mode``, ``scan_en``
                                                                   and ``scan_in`` at 0
   scan    ``constraints/scan.sdc``    10,000 ps    10,000 ps      ``test_mode`` at 1
   ======  ==========================  ===========  =============  ===========================

Both clocks carry 35 ps of setup and 10 ps of hold uncertainty. Cells and nets
are derated by 5% early and late. The SRAM macros have a typical view only, so
their delays and checks are derated by 10%. Every input is driven by
``BUFx2_ASAP7_75t_R``, and every output drives 10 fF. The port budgets count
from the mean clock arrival at the registers, through ``at_mean_arrival`` of
the sign-off helper, and are listed below for the functional mode. In scan
mode every port has 4 ns each way on its own clock.

.. table:: Functional port budgets

   =====================================  =============  =========  =========
   Ports                                  Clock          Input      Output
   =====================================  =============  =========  =========
   ``s_axis_tdata``, ``tvalid``,          ``clk``        600 ps     --
   ``tlast``, ``tuser``
   ``s_axis_tready``                      ``clk``        --         550 ps
   ``m_axis_tdata``, ``tvalid``,          ``clk``        --         530 ps
   ``tlast``, ``tuser``
   ``m_axis_tready``                      ``clk``        600 ps     --
   Register port                          ``reg_clk``    4 ns       4 ns
   =====================================  =============  =========  =========

The exceptions are listed below with their reasons. Each bound is at most one
core period.

.. table:: Timing exceptions

   ==========================================  ===========================================
   Exception                                   Reason
   ==========================================  ===========================================
   ``rst_n``: maximum delay 1,176 ps, no hold  Asynchronous pin, sampled by the core reset
                                               synchronizer
   ``reg_rst_n``: maximum delay 1,176 ps,      Asynchronous pin, sampled by the register
   no hold                                     reset synchronizer
   ``reg_rst_n`` to ``reg_ack`` and            The pin itself holds both outputs low while
   ``reg_irq``: false path                     it is asserted, so the host sees that edge
                                               at any time
   ``reg_clk`` to ``clk`` registers: maximum   Requests enter two-flop synchronizers, and
   delay 1,176 ps, no hold                     the configuration is captured only after the
                                               synchronized request rises
   ``clk`` to ``reg_clk`` registers: maximum   Status levels enter two-flop synchronizers,
   delay 1,176 ps, no hold                     and the counters are read only while the
                                               synchronized BUSY is low
   ==========================================  ===========================================

3.4 Floorplan
-------------

The core area is the scan netlist's cell area, plus 10% for the clock tree,
repair and hold buffers, plus the macros, over the 53% utilization:

    A_core = (1.10 x A_cells,scan + A_macros) / 0.53

The core is then cut at 1.3:1, wider than tall, with a 2.16 um margin to the
die. Its width is rounded down to whole sites and its height down to whole
steps of eight rows. For the three-lane netlist of release 1.3 (run r25) this
gives 12,477 um2 of cells, 10,534 um2 of macros and a core of 243.92 x
185.76 um (1.31:1), 1.0% under the formula's 45,771 um2, since the height
loses 1.1 um to the rounding. With the 2.16 um margin the die is 248.24 x
190.08 um, or 47,185 um2, within the release's target of 47,300 um2.
Utilization counts what is placed, not the allowance. It measured 52.3% after
placement and 54.2% on the finished layout of run r25. Sizing the core from
the placed design alone (trial r25a) gave 46,091 um2 of die but 55.9% after
the ECO, near the 56% bound of the floorplan check, so the allowance stays.
Release 1.2's netlist gave 12,570 um2 of cells and a die of 248.72 x 192.24
um, and release 1.1's 13,972 um2 and a core of 252.02 x 192.24 um. The outline
is fixed at RTL freeze.

The SRAM macros stand upright in one row along the north edge, found by their
masters and instance names. From west to east the row holds lane 0, lane 1,
the centre column and lane 2 (and lane 3 with four lanes). The left macro of
each lane, which holds the left pixel of a word, is mirrored (MY) so that the
pins of both macros face a 12 um channel between them. The centre column holds
the line buffer above the staging memory, both mirrored, with a 12 um channel
to the east of the line buffer. The space left over is shared equally between
the groups. Every channel, and any gap under 18 um, is kept for routing by a
placement blockage, and its rows are cut away, because rows under 14 um beside
a macro get no tap cells. Rows keep 2 um from every macro. Tap cells stand
every 25 um, within the kit's 30 um rule.

Placement follows the data flow. The input stream feeds the pyramid, whose
line buffer tops the centre column, and the tile loader, whose staging memory
stands below it. The loader writes each tile into the two tile memories of an
idle lane. Every solver cycle a lane reads both of its memories into one read
register (section 2.1), shares the divider with the other lanes, and at the
end sends its kept flow to the output stream. Each lane's logic therefore
belongs under its macro pair, where both halves of a read word travel the same
short way, and the loader, pyramid, divider, background detector, control and
stream logic belong to the centre column, between the staging memory and the
pins. Left to wire length alone, the placer drew lane 2 towards the centre, a
hundred microns from its memories, because the lanes share many nets with each
other and with the loader.

The core is therefore cut into vertical strips, one for each group of the SRAM
row, each holding its group's macros. The cuts are chosen so that every
group's cells fill the free rows of its strip to the same share. Each lane's
cells are kept to its strip by an inclusive placement region during global
placement, while the centre strip stays open for the other units, which reach
down to their pins. A cell without a hierarchical name belongs to the unit of
the nearest named cell that it drives, else of the nearest named cell that
drives it. Nets of more than 32 pins, such as the reset and the scan enable,
say nothing about ownership and are passed over. The strips of the three-lane
netlist are listed below.

.. table:: Placement strips of the three-lane netlist (run r25)

   ==========  ===================  ============  ==========
   Strip       Span                 Cell area     Cells
   ==========  ===================  ============  ==========
   Lane 0      2.16 to 61.78 um     2,959 um2     17,927
   Lane 1      61.78 to 122.31 um   2,959 um2     17,931
   Centre      122.31 to 186.46 um  3,557 um2     --
   Lane 2      186.46 to 246.08 um  2,956 um2     17,899
   ==========  ===================  ============  ==========

The divider lies at the foot of the centre strip, 146, 99 and 121 um from
the feet of the three lanes' memory pairs. The step-size loop's budget of 16
cycles is set by the register stages of the lanes, the turn and the divider,
and every hop between a lane and the divider is a registered path. The unit
placement check reports each lane's worst slack on these paths.

After run r13 three other arrangements were tried and not kept. With the
staging memory on top of the column and the line buffer below it (run r14),
the pyramid came to 26 um of its line buffer, but the loader, which takes its
tiles from the input stream and feeds the lanes' logic below the SRAM row,
stayed low, 96 um from its staging memory. With the input stream pins moved
under the centre strip as well (run r15), the stream logic stayed by the
pyramid and the loader, 115 um above its new pins. A box for the divider at
the west edge of the centre strip (run r17) brought it 32 um nearer lane 0.
Each lost setup slack at global route, wire length or routing room against run
r13, so the column keeps the line buffer on top and the pins keep their
places.

The layout of run r13 after placement is shown below, with cells coloured by
unit.

.. figure:: floorplan.png

   Placement of run r13 by unit (drawn by ``scripts/layout_picture.py``)

Every pin is on M5 on the south edge, spread evenly over the stretch of its
interface as listed below.

.. table:: Pin stretches on the south edge

   ========================================  =====================
   Ports                                     Share of the die width
   ========================================  =====================
   Input stream ``s_axis_*``                 0.04 to 0.37
   Clocks, resets, register port, test pins  0.38 to 0.62
   Output stream ``m_axis_*``                0.63 to 0.96
   ========================================  =====================

3.5 Power grid
--------------

The grid runs from the rails to the supply pins on M9 as listed below. The M5
straps cross the SRAMs, whose supply pins are M4 bars over the whole macro.
M6 and M8 both run east-west, so sparse M7 straps at the mesh pitch join
them, narrower than M7's 0.64 um width limit. The via arrays on V6 and V8 use
a wider cut pitch than pdngen's default ({0.34 0.08} and 0.114 um), which
breaks the deck's cut spacing.

.. table:: Power grid

   =====  ============  ==========  =========  ===========================
   Layer  Direction     Width       Pitch      Role
   =====  ============  ==========  =========  ===========================
   M1     east-west     0.018 um    row        Cell rails
   M2     east-west     0.018 um    row        Cell rails
   M5     north-south   0.120 um    5.4 um     Straps, SRAM supply
   M6     east-west     0.288 um    5.4 um     Straps
   M7     north-south   0.544 um    21.6 um    Ties from M6 to M8
   M8     east-west     1.6 um      21.6 um    Mesh
   M9     north-south   1.6 um      21.6 um    Mesh, block supply pins
   =====  ============  ==========  =========  ===========================

3.6 Scan
--------

After the floorplan every plain flop but the synchronizer stages is replaced
by its scan twin, with ``scan_en`` on its enable. After the first global
placement the flops are stitched by location. The ``clk`` flops are cut into
15 slices of equal count from west to east, and each chain runs up the west
half of its slice and back down the east half, so that it starts and ends
near the pins. The ``reg_clk`` flops form chain 15. Each chain enters at
``scan_in[i]`` and leaves through an AND gate with ``test_mode`` to
``scan_out[i]``. No chain holds a synchronizer stage. The ``SDFH`` cells have
an inverted output only, so each chain inverts at every stage.

3.7 Placement, clock tree and routing
-------------------------------------

Placement is timing driven at a target density of 0.62, with each lane held to
its strip (section 3.4), followed by port buffering, design repair and setup
repair. The legalizer keeps every cell out of a region that it does not belong
to, so the port and repair buffers first join the region they stand in. The
regions are then removed, because the tree builder legalizes its own buffers
without them, and the later stages move cells only locally. The clock tree is
built with ``BUFx24`` at the root and ``BUFx4`` to ``BUFx12`` below, within 30
ps of skew, with clock wires estimated on M5. After the tree, the constraints
are read again so that the port budgets count from the mean arrival, and setup
and hold are repaired with a 10 ps hold margin at FF. Signals route on M2 to
M7, clocks on M4 to M7, with 30% of each layer held back in global routing.
Setup and hold are repaired again on global routes. M8 and M9 carry only the
supply, and the M7 ties take 5% of M7.

The ECO stage works on the routed database. Before any repair, each full
adder between a port and its first register is rebuilt from a majority gate,
an inverter and two exclusive-OR gates, with the latest input in the last
stage, because the timing models would otherwise leave out the adder's carry
to sum delay. The stage then extracts the layout, reads the parasitics into
each corner's scene on its own, and repairs setup at SS and hold at FF in both
modes. Hold is repaired to 14 ps at FF at the registers and to 20 ps at the
SRAM inputs. The router's own extraction loads some clock nets lighter than
sign-off's extraction, and on the layout of release 1.2 it read hold up to
3.3 ps better than sign-off at register inputs and up to 9.5 ps better at SRAM
inputs, where the macro's clock pin sits at the end of a lightly loaded net
(run r24). Each margin is the goal of +9.8 ps plus that difference. The SRAM
margin is applied as an extra hold uncertainty on the macros' clock pins during
the repair alone. Only endpoints under their margin are repaired. Cells that keep their
master are held in place, and the nets of new and changed cells are routed
again incrementally. The stage fails if a full adder is left on a port path,
if it adds router or antenna violations, or if it leaves setup negative and worse, and a later functional or metal-only
change is made at the marked point of the same script. After the ECO stage,
the rows are filled with filler cells of each Vt, and the layout is streamed
to GDS with the kit's cells.

3.8 Checks
----------

Continuous integration (``make ci``) runs the sign-off checks of the design
and bench, the flow through placement, the equivalence proof of the placed
netlist against the RTL, the early sign-off of the placed DEF (constraints and
taps), and the floorplan check. The floorplan check holds the placed design
and the flow's settings to the targets below, and must fail on a copy of the
DEF whose right-hand macro of the first lane is mirrored.

.. table:: Floorplan check

   =====================  ====================================================
   Item                   Requirement
   =====================  ====================================================
   Settings               53%, 1.3:1, 12 um channels, pins on M5 south, 15 + 1
                          chains, signals on M1 to M7
   Utilization            Cells, taps and macros over the core, 50% to 56%
   Aspect                 Core 1.27:1 to 1.33:1, wider than tall
   SRAM row               Every macro fixed along the north edge, staging
                          memory under the line buffer, lanes in order
   Orientation            Left lane macros and centre column MY, right lane
                          macros R0
   Channels               12 um between the macros of each lane, each channel
                          under a placement blockage, no cell in a channel or
                          a macro halo
   Pins                   On M5 on the south edge, streams west and east of
                          the centre, the rest near the centre
   Scan                   16 chains from ``scan_in`` to ``scan_out`` through a
                          ``test_mode`` gate, one clock each, core chains
                          within one flop, every scan flop in one chain, no
                          synchronizer stage
   Layers                 No signal wire above M7
   =====================  ====================================================

The unit placement check holds each lane to its memories and the other units
to the centre strip or their pins. It runs on the placed design in continuous
integration and on the routed design in ``make signoff``. For each unit it
reports the cell count and area, the centroid, the box that holds the middle
90% of the cell area in each direction, and the distance from the centroid to
the centre of the unit's macros or pin stretch. For each lane it also reports
the worst setup slack at SS through the tile memories' read data, the longest
net of that path, the worst hold slack at FF on the memories' inputs in both
modes, and the worst setup slack at SS on its paths to and from the divider.
It must fail on a copy of the placed DEF whose lane 0 and lane 2 memories
trade places. Its bounds are listed below. The strips are cut as placement
cuts them, from the cell areas and free rows of the layout checked. A lane
fills about 43% of its strip's free rows, so three quarters of its area inside
the strip leaves room only for cells on nets that it shares with the centre.

.. table:: Unit placement check

   =====================  ====================================================
   Item                   Requirement
   =====================  ====================================================
   Lane centroid          Within the macro pair's width (45.4 um) of the pair's
                          centre line
   Lane strip             At least 75% of the lane's cell area inside its strip
   Centre units           Centroids of the tile loader, pyramid, divider and
                          background detector inside the centre strip
   Port logic             Centroids of the streams and the control unit inside
                          the centre strip or over their own pin stretch
   =====================  ====================================================

3.9 Results
-----------

The results of the runs so far are listed below. ``runs/runs.csv`` keeps every
run. Timing rests on typical-only SRAM views, so these figures are estimates.

.. table:: Implementation results

   ==========================  ============  ============  ============  ============
   Figure                      r01 synth     r02 place     r03 tree      r06 route
   ==========================  ============  ============  ============  ============
   Instances (without fill)    89,031        96,436        --            107,000
   Setup WNS at SS             +1 ps (est.)  +15.8 ps      +6.2 ps       +22.8 ps
   Setup TNS at SS             0             0             0             0
   Hold WNS at FF              --            --            +10.0 ps      +7.2 ps
   Router violations           --            --            --            0
   Utilization                 --            52.0%         53.0%         53.1%
   SLVT instances              7.8%          2.9%          --            4.7%
   ==========================  ============  ============  ============  ============

The routed figures rest on the flow's own extraction. The whole sign-off of
release 1.0 from a clean checkout (run r09), after the ECO stage of run r08,
extracts the layout itself and gave +39.5 ps of setup slack at SS and +8.9 ps
of hold slack at FF over both modes, 58.1 mW on the workload at TT, a static
IR drop of 1.22% with the supply fed at the M9 pins, no DRC marker beyond a
stock block's, and a clean LVS. With the lanes held to their strips and the
ECO stage's hold margin at 14 ps, the whole sign-off of release 1.1 (run r19)
gave +44.5 ps of setup slack at SS, +9.8 ps of hold slack at FF, 57.6 mW and
an IR drop of 1.22%, again with no DRC marker beyond a stock block's and a
clean LVS. With the bank gates of release 1.2, its smaller outline and the ECO
stage's hold margin at 16 ps, the whole sign-off of release 1.2 (runs r22 and
r23) gave +33.2 ps of setup slack at SS, +10.5 ps of hold slack at FF, 51.5 mW
and an IR drop of 1.34%, with no DRC marker beyond a stock block's and a clean
LVS. With the pyramid's bank gates, the outline of 47,185 um2 and the split ECO
hold margin, the whole sign-off of release 1.3 (run r26) gave +34.8 ps of setup
slack at SS, +12.2 ps of hold slack at FF, 51.3 mW and an IR drop of 1.30%,
again with no DRC marker beyond a stock block's and a clean LVS, and ended
SIGNOFF PASS. The stream of ``make final`` holds no SRAM geometry, because the
kit ships none for these macros.
