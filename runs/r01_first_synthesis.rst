Run r01: first synthesis and the lane count
===========================================

The first synthesis of the complete RTL was run at the slow corner (SS,
0.63 V, 100 C) against ``constraints/func.sdc``, once for each lane count. The
counting runs keep the units apart so that each cell carries its unit's name;
the flow itself synthesizes flat. Registers are kept by name, and every plain
flop is a ``DFFHQN`` that scan later turns into an ``SDFH``.

1. Cells per unit
-----------------

The following table gives the cells of each unit, with the plan's budget. A
lane is counted once; every lane came within 0.5% of the others.

.. table:: Cells per unit (counting runs r01a and r01b)

   ======================  ========  ========  ==========  ========
   Unit                    Budget    LANES=4   LANES=3     Flops
   ======================  ========  ========  ==========  ========
   Solver lane (each)      11,000    20,976    21,028      3,912
   Tile loader             5,000     13,159    13,216      2,497
   Pyramid builder         3,000     6,156     6,165       1,368
   Shared divider          3,500     2,219     2,159       375
   Background detector     800       1,941     1,453       112
   Output stream arbiter   1,200     1,258     1,268       272
   Input stream parser     1,500     975       974         270
   Sequencer               500       651       613         152
   Register file           1,500     550       548         140
   Register port           (above)   105       105         35
   Top, resets and gates   --        45        42          5
   Total                   61,000    110,432   89,223      20,875 / 16,927
   Logic cells             --        110,272   89,092      --
   ======================  ========  ========  ==========  ========

Logic cells leave out buffers and ties, as the sign-off size figure does. The
flat synthesis of the flow gives 89,031 cells (88,916 logic) for three lanes,
in 12,523 um2 of standard cells and 10,534 um2 of macros, at an estimated
slack of +1 ps on ``clk``. SLVT cells are 7.8% of the instances.

2. Lane count
-------------

Three lanes (89,092 logic cells) come nearer 50,000 than four (110,272), so
the lane count is three, which the RTL already has as its default. Neither
count is near the plan. The lane is 1.9 times its budget and the tile loader
2.6 times: the lane holds 3,912 flops against the 2,000 planned, and the
loader's warp and coefficient pipeline are larger than estimated. The
standard-cell area (12,523 um2) is still near the plan's 11,000 um2, because
most of the extra cells are small.

3. Not checked
--------------

The counting runs keep unit borders, so their totals differ slightly from the
flat netlist. No unit was changed to reach a size.
