The camera DMA sends frame rows and tile packets on the input stream. The input parser routes frame
rows to the pyramid builder, which returns level 1 and level 2 rows on the output stream, and tile
packets to the tile loader. The loader stages a tile packet, upsamples the coarse flow to x0, warps
the previous window at each pixel by x0 - d, forms each pixel's record, and writes the records into
the lowest-numbered idle lane. The lane runs CG on the tile, using the shared divider for its step
sizes and the background detector for row skipping, and sends its 16 x 16 kept flow to the output
arbiter as one packet. The sequencer starts jobs, hands tiles to lanes, opens the clock gates and
counts finished tiles.

The units, their memories and their cells in the first synthesis of the three-lane block (run r01
in runs/) are listed below. The plan's budgets were estimates and are given for comparison.

.. table:: Units

   ======================  ================================  =================================  ========  ========
   Unit                    Module                            Memory                             Budget    Cells
   ======================  ================================  =================================  ========  ========
   Input stream parser     ``ofe_stream_in``                 none                               1,500     974
   Pyramid builder         ``ofe_pyramid``                   line buffer, one 256 x 128         3,000     6,165
   Tile loader             ``ofe_tile_loader``               staging memory, one 256 x 64       5,000     13,216
   Solver lane (x3)        ``ofe_lane``                      tile memory, two 256 x 128 each    11,000    21,028
   Shared divider          ``ofe_divider``                   none                               3,500     2,159
   Background detector     ``ofe_background``                none                               800       1,453
   Output stream arbiter   ``ofe_stream_out``                none                               1,200     1,268
   Register port and file  ``ofe_reg_port``, ``ofe_regs``     none                               1,500     653
   Sequencer               ``ofe_ctrl``                      none                               500       613
   ======================  ================================  =================================  ========  ========

With three lanes the block has 89,092 logic cells and eight macros. ``LANES`` is 3 because 89,092 is
nearer 50,000 than the 110,272 of four lanes. Both counts are well above the plan's estimate. The
lane holds 13 multipliers at full rate and carries each pixel pair's record for about 16 cycles to
its write, because the memory has no write mask, so it holds 3,912 flops where 2,000 were planned.
The loader's warp and record pipeline are larger than estimated as well. No unit was cut or padded
to reach a size.

The four-lane block ``ofe4`` of release 2.0 synthesizes to 94,575 cells, 94,431 logic cells and
20,408 flops, against 75,662, 75,536 and 16,502 for the three-lane netlist of release 1.3. Both
counts include the macros. The fourth lane brings 3,870 flops, and the units that serve every lane
36 more, 28 of them in the background detector. The counting run of ``ofe4``
(``make CONFIG=ofe4 unit-area``), which keeps the units apart, gives the figures below, each unit
with its submodules. Its block total is 95,529 logic cells, above the flat netlist's, because
synthesis does not optimize across the borders of the kept units. The macro area is the memories'
Liberty area, which is smaller than their outlines.

.. table:: Units of the four-lane block (counting run)

   ======================  ========  ========  ======  =====  ==========  ==========
   Unit                    Cells     Logic     Flops   Gates  Cell um2    Macro um2
   ======================  ========  ========  ======  =====  ==========  ==========
   Lane 0                  18,310    18,303    3,870   28     2,685.9     2,751.9
   Lane 1                  18,367    18,356    3,870   28     2,692.1     2,751.9
   Lane 2                  18,371    18,363    3,870   28     2,691.4     2,751.9
   Lane 3                  18,394    18,388    3,870   28     2,691.9     2,751.9
   Tile loader             9,722     9,703     2,198   43     1,444.3     688.0
   Pyramid builder         4,951     4,946     1,368   8      780.1       1,375.9
   Shared divider          2,185     2,183     375     0      295.8       0.0
   Background detector     1,802     1,800     112     0      233.1       0.0
   Input stream parser     942       941       270     0      137.6       0.0
   Output stream arbiter   1,254     1,253     272     0      183.2       0.0
   Sequencer               624       624       152     0      86.1        0.0
   Register file           525       525       140     0      75.1        0.0
   Register port           105       105       35      0      14.8        0.0
   Reset synchronizers     20        20        6       0      2.6         0.0
   Top level               36        19        0       8      4.0         0.0
   Block                   95,608    95,529    20,408  171    14,018.2    13,071.4
   ======================  ========  ========  ======  =====  ==========  ==========

The four lanes differ by up to 84 cells, nearly all of it in the lane control and the turn.
