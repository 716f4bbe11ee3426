Run r25: layout of the gated pyramid builder
============================================

The RTL of commit 6139e62 (the pyramid builder's eight bank gates, run r24) was taken through the
flow in two trials, each judged against run r21 at placement and global route. Trial r25a sized the
outline from the placed design at 53%, as the change plan proposed. Trial r25b kept the sizing rule
of the specification's floorplan section, after the review found that the plan dropped the
allowance for the clock tree and the hold buffers (finding B1). Trial r25b also took the ECO stage's
split hold margin of run r24 (14 ps at registers, 20 ps at SRAM inputs).

1. Outline
----------

The scan netlist holds 12,477 um2 of cells against 12,570 um2 in run r21. The floorplan log of
each trial gives::

   r25a  floorplan: cells 12477 um2 planned 13138 um2, macros 10534 um2, core 240.95 x 183.60 um
   r25b  floorplan: cells 12477 um2 planned 13725 um2, macros 10534 um2, core 243.92 x 185.76 um

With the 2.16 um margin the dies are 245.27 x 187.92 um (46,091 um2) and 248.24 x 190.08 um (47,185
um2). Both meet the release's goal of 47,300 um2. The rounding of the height to whole steps of
eight rows took 1.1 um from r25b's core, which is why the unchanged rule now meets the goal with
93 um2 less cell area.

2. Stage figures
----------------

.. table:: Stage figures against run r21

   ==============================  ================  ================  ================
   Figure                          r21               r25a              r25b
   ==============================  ================  ================  ================
   Die                             47,815 um2        46,091 um2        47,185 um2
   Placement, setup WNS at SS      +11.1 ps          -14.1 ps          +15.0 ps
   Placed utilization              51.8%             53.6%             52.3%
   After the tree, setup, hold     +24.7, +10.0 ps   +25.7, +10.0 ps   +27.7, +9.8 ps
   Global route, setup, hold       +15.7, -0.6 ps    +19.5, +9.3 ps    +13.8, +9.7 ps
   Edges over adjusted capacity    6, then 4         16, then 20       18, then 24
   Wire length after routing       696,344 um        689,627 um        698,609 um
   Detailed route, setup, hold     +25.9, +6.7 ps    +27.1, +8.1 ps    +25.7, +7.5 ps
   Router violations               0                 0                 0
   ECO hold margin                 16 ps             16 ps             14 ps, SRAM 20 ps
   ECO hold buffers                1,179             1,530             648
   Utilization after the ECO       53.8%             55.9%             54.3%
   ==============================  ================  ================  ================

Every crowded edge of both trials still had free tracks, and detailed routing ended clean. Trial
r25a missed setup at placement and finished at 55.9%, close to the 56% bound of the floorplan check,
and was not kept. Trial r25b met setup at every stage with global route 1.9 ps below run r21, so it
went on to the ECO and the final stage.

At the old 16 ps margin the pyramid's gates raised the ECO's hold buffers from 1,179 to 1,530, since
the gated banks no longer have a multiplexer between neighbouring flops. With the split margin the
same netlist took 648. The tree of trial r25b reaches 438.4 to 462.6 ps at SS with 24.2 ps of skew
by the tree builder, and reaches a clock gate up to 313.7 ps before its last register.

3. Finished layout
------------------

The final stage of trial r25b filled the rows and streamed the GDS. The floorplan check passed its
17 items on the finished layout at 54.2% of 45,310 um2, and the unit placement check its 13 bounds.
Each lane's centroid lies within 13.4 um of its memories' centre line with 99.8% or more of its area
in its strip::

   regions: lane_0   x 2.16 to 61.78 um, 2959 um2 of cells
   regions: lane_1   x 61.78 to 122.31 um, 2959 um2 of cells
   regions: centre   x 122.31 to 186.46 um, 3557 um2 of cells
   regions: lane_2   x 186.46 to 246.08 um, 2956 um2 of cells

The views were written from this layout, one corner a session. The timing models agree with the
routed block within 0.78, 0.65 and 0.53 ps at SS, TT and FF, and the abstract's 378 signal pins and
two supply pins match the layout. These views were committed at ade2ae8 as the views of release 1.3.
Sign-off of this layout ran from a clean checkout as run r26.

4. Not run
----------

Sign-off was not run on the trial builds, and trial r25a was not routed past the ECO stage.
