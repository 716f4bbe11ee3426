Run r27: first synthesis and layout of the four-lane block ofe4
================================================================

The four-lane derivative ``ofe4`` is the RTL of release 1.3 with ``OFE_LANES`` = 4 in its design
description. This run synthesized both configurations from their descriptions, laid out ``ofe4``
on the floorplan that the flow derives from its netlist, and ran a subset of the sign-off command
on the result. Every stage used the committed settings of release 1.3 unchanged.

.. table:: Runs of this record

   =====  =====================================================================  =============
   Run    What ran                                                               Commit
   =====  =====================================================================  =============
   r27a   ``make CONFIG=ofe synth`` and ``make CONFIG=ofe4 synth``               ca259e3
   r27b   ``make CONFIG=ofe4 route``, then ``views`` (ECO, final, views)         ca259e3
   r27c   ``signoff run signoff/ofe4.toml --only design,bench``                  ca259e3
   r27d   ``signoff run signoff/ofe4.toml --only placement,macros,grid,routing,  ca259e3
          ir,power,slack,clocks,electrical``
   r27e   ``make CONFIG=ofe4 check-lane-count``, ``check-floorplan``,            1756e53
          ``unit-area``
   =====  =====================================================================  =============

1. Synthesis
------------

The three-lane netlist of run r27a equals that of release 1.3 (run r26) byte for byte, so the
define changed nothing at three lanes. The four-lane netlist holds ten macros. Its counts are
compared below with the three-lane one.

.. table:: Flat synthesis, run r27a

   ========================  ==========  ==========
   Figure                    ofe         ofe4
   ========================  ==========  ==========
   Cells                     75,662      94,575
   Logic cells               75,536      94,431
   Registers                 16,502      20,408
   Lane, logic cells each    3,901       3,901
   Divider                   374         375
   Background detector       84          112
   ========================  ==========  ==========

The fourth lane adds 18,895 logic cells, which is about the 94,000 of the plan. The counting run
(r27e) gives 18,303 to 18,388 logic cells for each lane with its submodules.

2. Lane count faults
--------------------

Each place that reads the lane count was given the wrong one once:

- ``make CONFIG=ofe4 check-lane-count`` synthesized a three-lane netlist from the same files and
  proved it against the four-lane reference. The proof ended as it should::

     Verdict: INCONCLUSIVE (exit 2): unmatched-free-variables box g_lane[3].u_lane.u_tile_mem.u_left.u_macro
     of type cell:fakeram_256x128 has no partner

- A copy of the project with ``tests/cases/faults/three_lanes.patch`` applied (``OFE_LANES`` = 3 in
  the four-lane description) passed the bench, which accepts three or four lanes, and failed the
  goals of ``signoff/ofe4.toml``::

     FAIL  goals        1 of 4 items passed, 0 s
             fail bench_lanes: 3 (at least 4)
             fail bench_frame_rate_fps: 30.6 (at least 40)

- ``make CONFIG=ofe4 check-floorplan`` checks a copy of its own placed DEF without lane 3's two
  macros, and ``sram/count`` fails with "8 macros: 3 lanes ... (wanted 4 lanes, 10 macros)". The
  three-lane placed DEF of release 1.3 checked with four lanes fails the same item.

The sign-off command's fault check cannot take a goal as the check that catches a fault, so the
bench-goal case stands as the demonstration above and is not repeated by sign-off.

3. Floorplan
------------

The floorplan stage sized the outline by the rule of release 1.3::

   floorplan: cells 15559 um2 planned 17115 um2, macros 13343 um2, core 273.29 x 209.52 um

With the 2.16 um margin the die is 277.614 x 213.84 um, or 59,365 um2 against the specification's
60,600. The macro row takes 210.48 um of the core: four lane pairs of 45.44 um and the centre
column of 28.72 um. The four gaps between groups are 15.70 um wide, under the 18 um that a tapped
row needs, so they are blocked and left to routing. No macro pin faces a gap. The open rows hold
32,874 um2, and the finished layout has 17,580 um2 of cells in them, a density of 53.5% (release
1.3: 47.8%). The placement regions split the core as follows::

   regions: lane_0   x 2.16 to 53.03 um, 2959 um2 of cells
   regions: lane_1   x 53.03 to 108.68 um, 2967 um2 of cells
   regions: centre   x 108.68 to 168.80 um, 3649 um2 of cells
   regions: lane_2   x 168.80 to 224.53 um, 2968 um2 of cells
   regions: lane_3   x 224.53 to 275.45 um, 2964 um2 of cells

The scan stage built 15 core chains of 1,348 or 1,349 flops and a register chain of 162. The
floorplan check passed its 17 items and the unit placement check its 15 bounds.

.. figure:: ofe4_layout.png

   Four-lane layout of run r27b, drawn by ``scripts/layout_picture.py`` from the final DEF.

4. Stage figures
----------------

The flow's own timer gives the figures below. Setup was met at every stage, and detailed routing
ended clean.

.. table:: Stage figures against release 1.3 (run r25b)

   ==============================  ==================  ==================
   Figure                          ofe, r25b           ofe4, r27b
   ==============================  ==================  ==================
   Placement, setup WNS at SS      +15.0 ps            +15.5 ps
   After the tree, setup, hold     +27.7, +9.8 ps      +20.9, +9.6 ps
   Hold buffers at the tree        4,880               8,693
   Global route, setup, hold       +13.8, +9.7 ps      +11.5, +10.1 ps
   Hold buffers at global route    113                 2,566
   Detailed route, setup, hold     +25.7, +7.5 ps      +11.6, +6.4 ps
   Wire length after routing       698,609 um          864,378 um
   Router violations               0                   0
   ECO hold buffers                648                 707
   After the ECO, setup, hold      --                  +19.6, +13.3 ps
   ==============================  ==================  ==================

The tree builder reached the registers of ``clk`` in 462.8 to 488.1 ps at SS with 25.3 ps of skew.
The hold repair of the tree and global-route stages took 11,259 buffers against 4,993 at three lanes,
which is more than the added flops explain. The hold buffers of the ECO database were counted by the
pin that each chain ends on:

.. table:: Hold buffers by the pin they serve, after the ECO

   ==============================  ==========  ==========
   Pin                             ofe, r25b   ofe4, r27b
   ==============================  ==========  ==========
   Scan input of a flop            5,351       7,725
   Data input of a flop            417         415
   SRAM input                      260         1,170
   Other cells                     437         168
   All hold buffers                7,768       11,966
   ==============================  ==========  ==========

Scan inputs grew by 44% for 24% more flops, and the SRAM inputs took about 250 buffers a lane
against 40 to 52 at three lanes. On the signed-off layout at FF (views of run r28, read in OpenSTA),
the clock reaches each lane's left macro at 234.7 to 237.3 ps and the lane's registers at a median
of 247.5 to 249.4 ps, so the macros are clocked 12 to 14 ps ahead of their registers. At three
lanes (run r29) the macros are clocked at 239.7 to 247.6 ps against medians of 236.4 to 238.6 ps.
The finished tree therefore does not explain the SRAM growth, which arose in the repair of the tree
and global-route stages. Run r30 traced it to the leaf buffers of the macro clock pins, which the blocked
gaps push 86 um away from the pins at the tree stage.

Each lane's timing at placement, from ``scripts/lane_timing.tcl``, is listed below.

.. table:: Lane timing at placement

   ======  ================  ================  ================  ================  ===========
   Lane    Read setup, SS    Input hold, FF    Loader write, SS  Divider, SS       Divider to
                                                                                   memories
   ======  ================  ================  ================  ================  ===========
   0       744.0 ps          11.2 ps           389.6 ps          140.0 ps          145.2 um
   1       729.9 ps          6.7 ps            272.8 ps          151.6 ps          115.1 um
   2       715.8 ps          7.5 ps            492.5 ps          172.6 ps          131.7 um
   3       734.3 ps          6.0 ps            425.6 ps          168.4 ps          172.9 um
   ======  ================  ================  ================  ================  ===========

Lane 3 is 172.9 um from the divider, more than the 155 to 160 um of the plan, and still has 168 ps
on its step-size paths. The divider sits west of the centre strip's middle, so lane 0 is nearer than
lane 3.

5. Sign-off subset
------------------

Run r27c showed four lanes and the cycle counts of release 1.3::

   figures: bench_iteration_cycles=996 bench_tile_cycles=8870 bench_load_cycles=1748 bench_lanes=4
            bench_frame_rate_fps=40.8

Run r27d passed every check that it ran::

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed

.. table:: Sign-off figures of run r27d

   ==============================  ==================
   Figure                          Value
   ==============================  ==================
   Setup, func, SS                 +26.8 ps
   Hold, FF / TT / SS              +12.4 / +19.3 / +29.2 ps
   Clock latency, SS               449 ps
   Skew, port skew                 33.9 / 18.0 ps
   Power at TT                     60.56 mW, 41.84 mW of it in the macros
   Clock power                     3.83 mW
   IR drop                         1.27%
   Placed cells                    117,349
   Cell area                       17,479 um2
   Wire                            864,864 um
   ==============================  ==================

The views were written from this layout and committed at e437547, together with the project's
release 2.0 goals of ``signoff/ofe4.toml``, which are set from the figures above.

6. Not run
----------

The checks of the sign-off command that r27d left out (lock, coverage, mutants, gate simulation,
size, equivalence, structure, crossings, antenna, DRC, LVS, parasitics, constraints, rebuilt views)
and the project's own checks on the finished layout ran in the clean-checkout sign-off of run r28.
