Run r21: first layout of the gated lanes and loader
===================================================

The RTL of run r20 (lanes and loader with their bank gates, commit f5a89c8) was synthesized at the
longest search effort and taken through the flow of release 1.1 in the working build, stage by
stage, and judged against run r19 at each stage. The floorplan script derived the outline from the
new netlist by the formula of the specification's floorplan section, and the lanes' regions were
cut from the new cell areas. Nothing else of the flow changed for the first pass.

1. Floorplan and placement
--------------------------

The scan netlist holds 12,570 um2 of cells against 13,972 um2, so the core shrank from 252.02 x
192.24 um to 244.40 x 187.92 um and the die to 248.72 x 192.24 um (47,815 um2). The SRAM row keeps
its order and channels, and the gaps between its groups fell from 29 to 26 um. The regions log
gives the strips::

   regions: lane_0   x 2.16 to 61.45 um, 2949 um2 of cells
   regions: lane_1   x 61.45 to 121.77 um, 2954 um2 of cells
   regions: centre   x 121.77 to 187.33 um, 3676 um2 of cells
   regions: lane_2   x 187.33 to 246.56 um, 2942 um2 of cells

The unit placement check passed its 13 bounds on the placed design. Each lane's centroid lies
within 12 um of its memories' centre line, with 99.8 to 100% of its area in its strip, and the
loader, pyramid, divider and background detector have their centroids in the centre strip.

.. table:: Stage figures against run r19

   ==============================  ================  ================
   Figure                          r19               r21
   ==============================  ================  ================
   Placement, setup WNS at SS      +24.2 ps          +11.1 ps
   Clock latency at SS (tree)      378 to 403 ps     464 to 493 ps
   Clock skew (tree)               24.7 ps           28.7 ps
   After the tree, setup, hold     +29.1, +10.0 ps   +24.7, +10.0 ps
   Global route, setup, hold       +30.6, +8.5 ps    +15.7, -0.6 ps
   Global route, TNS               0                 0
   Edges over adjusted capacity    20, then 49       6, then 4
   Global route wire length        777,140 um        696,344 um
   Detailed route, setup, hold     +36.4, +5.3 ps    +25.9, +6.7 ps
   Router violations               0                 0
   Utilization after routing       53.0%             53.6%
   ==============================  ================  ================

Each lane now has two levels of gating, so the tree is about 90 ps deeper. The tree builder
reports that the clock reaches a bank gate up to 315 ps before its last register, which is the
gate's own subtree and passes its skew limit. Setup at placement and global route is lower than in
run r19, but met at every stage, and global route had fewer crowded edges and 10% less wire, so the
run went on to detailed routing.

2. ECO and sign-off timing
--------------------------

The ECO stage at release 1.1's hold margin of 14 ps inserted 538 hold buffers and read +25.9 ps of
setup and +13.6 ps of hold. Sign-off's timing checks on that layout gave +33.3 ps of setup at SS
and +8.6 ps of hold at FF, below release 1.1's +9.8 ps, at the line buffer's write data::

   Startpoint: u_pyramid.level2_beat[100]$_DFFE_PP_
   Endpoint: u_pyramid.u_line_buffer.u_macro
                                           0.0086   slack (MET)

The router read that path 5 ps better than sign-off, so the margin was raised to 16 ps. The same
stage now also rebuilds each full adder on a port path (one, on the path of ``s_axis_tvalid``),
because the model writer leaves out the adder's carry to sum arc. The second ECO pass inserted
1,179 hold buffers and read +25.8 ps and +16.0 ps. Sign-off's timing checks then gave +33.2 ps of
setup and +10.5 ps of hold, and the rebuilt timing models agreed with the block within 0.65, 0.71
and 0.38 ps at SS, TT and FF.

3. Not checked here
-------------------

This run checked timing, electrical rules, clocks, constraints and exceptions with the sign-off
command, but not power, IR drop, DRC or LVS, which the clean-checkout run r22 covers.
