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
