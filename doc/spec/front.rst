2.3 Input parser, pyramid builder and tile loader
-------------------------------------------------

Every input packet passes through the input parser ``ofe_stream_in``, which sends frame rows to
the pyramid builder ``ofe_pyramid`` and tile packets to the tile loader ``ofe_tile_loader``. The
pyramid builder returns levels 1 and 2 of the frame as type 3 packets. The tile loader stages one
tile packet, warps the previous frame at every pixel and writes the pixel records into an idle
lane. The scale space and the tiling follow "A 99.4 fps Optical Flow Estimation Processor with
Image Tiling for Action Recognition in Mobile Devices" (Sections I to III), with a five-tap Gaussian
and a fixed tile of 22 x 22 pixels. The reference models are ``model/pyramid.py`` and
``model/loader.py``, and both units are bit-exact with them.

2.3.1 Input parser
~~~~~~~~~~~~~~~~~~

The parser holds a two-entry skid buffer behind the input pins. ``s_axis_tready`` comes straight
from a register, which is high while a job runs (``enable``), both resets have ended, and the
buffer will hold at most one beat after the current edge. Every accepted beat enters the buffer
with its route, which is decided from the beat and the parser state as the beat arrives. The head
of the buffer is offered to the pyramid builder or to the tile loader, and a beat marked for
dropping leaves the head in one cycle. The ports are listed below.

.. table:: Input parser ports

   ====================  ===  =====  ============================================================
   Port                  Dir  Width  Function
   ====================  ===  =====  ============================================================
   ``clk``               in   1      Core clock, free-running
   ``boundary_rst_n``    in   1      Clears ``s_axis_tready``, one cycle ahead of ``rst_n``
   ``rst_n``             in   1      Synchronous reset of the rest of the unit
   ``enable``            in   1      A job runs, and ``s_axis_tready`` follows it a cycle later
   ``s_axis_*``          in   ..     Input stream, ``s_axis_tready`` out from a register
   ``row_*``             out  ..     Frame row beats, header included, to the pyramid builder
   ``tile_*``            out  ..     Tile packet beats, header included, to the tile loader
   ``bad_packet``        out  1      One-cycle pulse for each header of unknown type
   ====================  ===  =====  ============================================================

The route of a beat follows from the parser state and the beat, as the next table shows. A beat
with ``s_axis_tlast`` returns the parser to the header state.

.. table:: Routing

   =================  ===============================  ===========================================
   State              Beat                             Action
   =================  ===============================  ===========================================
   Any                ``s_axis_tuser``, type 1         Forwarded as a header to the pyramid
                                                       builder, state frame row
   Any                ``s_axis_tuser``, type 2         Forwarded as a header to the tile loader,
                                                       state tile
   Any                ``s_axis_tuser``, other type     Dropped, ``bad_packet`` pulses, state
                                                       discard
   Header             no ``s_axis_tuser``              Dropped
   Frame row or tile  no ``s_axis_tuser``              Forwarded on the same route
   Discard            no ``s_axis_tuser``              Dropped
   =================  ===============================  ===========================================

The parser resets to the header state. After a core reset it therefore drops beats until one
arrives with ``s_axis_tuser``, which discards the rest of a packet cut by the reset. The buffer's
data registers load from the pins whenever an entry is free and the valid bits record what is
stored, so neither the type decode nor ``s_axis_tvalid`` lies on the wide loads, and the path from
the pins to ``s_axis_tready`` is a few gates.

2.3.2 Pyramid builder
~~~~~~~~~~~~~~~~~~~~~

The pyramid builder forms level 1 from the level-0 rows and level 2 from the level-1 rows with the
same separable 1-4-6-4-1 kernel, and subsamples by 2 in both directions. Sample k of a level sits
at position 2k of the level below. Every sum is exact and only the output is rounded. For a row x
of the level below, the horizontal sum at output column k is

    H(k) = x(2k-2) + 4 x(2k-1) + 6 x(2k) + 4 x(2k+1) + x(2k+2),

and output pixel (j, k) is

    P(j, k) = (H_{2j-2}(k) + 4 H_{2j-1}(k) + 6 H_{2j}(k) + 4 H_{2j+1}(k) + H_{2j+2}(k) + 128) >> 8.

Pixels beyond the frame take the value of the nearest edge pixel, in rows and in columns. A level
has half the width and half the height of the level below, rounded down. The sizes follow from the
8-bit pixels, as listed below.

.. table:: Pyramid arithmetic

   ===========================  ==========================  ==========================================
   Quantity                     Range                       Width
   ===========================  ==========================  ==========================================
   Horizontal sum H             0 to 16 x 255 = 4,080       12 bits, stored in the line buffer
   Vertical sum                 0 to 16 x 4,080 = 65,280    16 bits
   Output pixel                 0 to 255                    8 bits, rounded half up
   ===========================  ==========================  ==========================================

The line buffer is one 256 x 128 single-port memory. A word holds eight horizontal sums of 12 bits
in bits [95:0], so one level-0 beat of 16 pixels gives one word. The buffer keeps the horizontal
sums of four rows of each level in slots that are used in turn, and a level-2 output row, as the
next table shows.

.. table:: Line buffer layout

   ==============  ===========================  ==================================================
   Words           Contents                     Size
   ==============  ===========================  ==================================================
   0 to 159        Level-1 sums, slot s at 40s  4 slots of 40 words (320 sums) for width 640
   160 to 239      Level-2 sums, slot s at      4 slots of 20 words (160 sums)
                   160 + 20s
   240 to 249      Level-2 output row           10 words of 16 pixels
   ==============  ===========================  ==================================================

Row n of a level is kept in slot n mod 4. Level-0 row r produces level-1 row r/2 - 1 when r is even
and at least 2. Its horizontal sums are the fifth tap, and the other four taps are read from the
slots of rows r - 4 to r - 1, where a row above the frame reads row 0. For each word the builder
reads the oldest tap, writes the new sums over it, and reads the other three taps, which is five
accesses. An odd row only writes its sums, one access per beat. Level 2 works the same way on the
level-1 rows, with its output kept in words 240 to 249. After the last row of a frame, a level whose
height is even still owes its last row, because that row's lower taps lie beyond the frame. The
builder then reads the last four stored rows with weights 1, 4, 6 and 5 and sends that row.

The input beats are taken only as fast as the single port allows. A level-1 packet leaves while
its level-0 row arrives, one beat for every two input beats. The level-2 packet that the same pass
produces follows the level-1 packet from the output words. Every packet is whole on ``pyr_*`` and
its header leaves first, so the output arbiter can hold the stream for it. A packet waits for the
level-0 row that feeds it, and that row is one input packet, so an output packet never waits for
a tile. The ports are listed below.

.. table:: Pyramid builder ports

   ===============  ===  =====  =================================================================
   Port             Dir  Width  Function
   ===============  ===  =====  =================================================================
   ``clk``          in   1      Core clock (gated pyramid clock)
   ``rst_n``        in   1      Synchronous reset
   ``test_mode``    in   1      To the line buffer wrapper
   ``test_enable``  in   1      Opens the bank gates, in scan shift and core reset
   ``width``        in   10     Frame width, a multiple of 64, at most 640
   ``height``       in   10     Frame height, 4 to 512 rows
   ``row_*``        in   ..     Frame row beats from the input parser, ``row_ready`` registered
   ``pyr_*``        out  ..     Type 3 packets, every output from a register
   ``pending``      out  1      A row pass, a flush or an output packet is in progress
   ===============  ===  =====  =================================================================

The clock gate of the builder must be open while ``row_valid`` or ``pending`` is high. A unit
simulation of one 640 x 480 frame, with the output always ready, took 81,725 cycles from the first
input beat to the last output beat, which is 170 cycles per row on average. A row that produces
both levels takes about 360 cycles, a row that produces level 1 only about 230, and a row that only
stores its sums about 45.

2.3.3 Tile loader
~~~~~~~~~~~~~~~~~

The tile loader stages one tile packet in the 256 x 64 staging memory, waits for a lane, and then
writes the lane's 242 tile memory words. It computes every record from the staged packet while it
writes, because the 62 kbit of records would not fit the staging memory. The phases are idle,
receive, staged, load and finish. The ports are listed below.

.. table:: Tile loader ports

   ================  ===  =======  ===============================================================
   Port              Dir  Width    Function
   ================  ===  =======  ===============================================================
   ``clk``           in   1        Core clock (gated loader clock)
   ``rst_n``         in   1        Synchronous reset; a tile in progress is dropped
   ``test_mode``     in   1        To the staging memory wrapper
   ``test_enable``   in   1        Opens the loader's clock gates, in scan shift and while
                                   either core reset is asserted
   ``lambda``        in   12       Smoothness weight in coefficient units
   ``tile_*``        in   ..       Tile packet beats from the input parser, ``tile_ready``
                                   registered
   ``busy``          out  1        The loader is not idle
   ``staged``        out  1        A tile is staged and waits for a lane
   ``grant``         in   1        One cycle while ``staged`` is high
   ``grant_lane``    in   2        The lane to load, with ``grant``
   ``load_select``   out  LANES    One-hot lane selection, from ``grant`` to the end of the load
   ``load_we``       out  1        Write one tile memory word
   ``load_addr``     out  8        Word address 11y + m
   ``load_data``     out  256      Pixel 2m in bits [127:0], pixel 2m+1 in bits [255:128]
   ``load_done``     out  1        One cycle after the last write, with the three fields below
   ``load_tag``      out  16       Tag from the packet header
   ``load_level``    out  2        Level from the packet header
   ``load_clamps``   out  9        Pixels of the tile whose warp was clamped
   ================  ===  =======  ===============================================================

``load_done`` is raised while ``busy`` is still high. The sequencer adds ``load_clamps`` to
CLAMP_COUNT at ``load_done``. The clock gate must be open while ``tile_valid`` or ``busy`` is high.

The wide register banks of the loader that load only in some cycles are clocked through 43 clock
gates of their own, which section 2.4.1 lists. They hold the header fields, the carry, the stream
rows, the value slots, the window positions, sample points and samples, the left record, the
registers of the initial flow unit, and stages 4 and 5 of the record pipeline. A gate passes
exactly the edges at which its bank loads. ``test_enable`` opens all of them, so scan shift and the
core reset clock every flop of the loader, and the header fields and the carry take their
synchronous reset through the open gate.

A lane sees a load only through ``load_select``. The granted lane's bit rises at the edge that
takes ``grant`` and falls at the edge that ends the ``load_done`` cycle. Between loads, from that
edge until the next ``grant``, ``load_select`` is 0 and ``load_we`` and ``load_done`` are low, so no
lane is selected and no word is written outside a load. ``load_we`` is raised only in the load
phase, while ``load_select`` holds the granted lane. The first edge of a core reset clears
``load_select``.

**Staging.** The sections of a packet are packed into the staging memory without gaps, in the
order they arrive, and the padding of each section's last beat is dropped. Byte k of the staged
image lies in word k/8 at bits [8(k mod 8)+7 : 8(k mod 8)]. The layout is given below.

.. table:: Staging layout

   ==============  ===============  ===================================================
   Bytes           Words            Contents
   ==============  ===============  ===================================================
   0 to 483        0 to 60          Current tile, 22 x 22 bytes, raster
   484 to 1,383    60 to 172        Previous window, 30 x 30 bytes, raster
   1,384 to 1,959  173 to 244       Coarse flow, 12 x 12 vectors of 4 bytes, raster
   ==============  ===============  ===================================================

The packet fills 484 + 900 + 576 = 1,960 bytes, which is 245 of the 256 words. The window starts
four bytes into word 60, so each window beat is written shifted by four bytes through a carry
register. Each payload beat is written as two words straight from the parser's output register,
which holds the beat until the loader takes it in the third cycle. A packet of 89 beats is staged
in about 265 cycles and one of 125 beats in about 375, when the beats arrive without gaps. The
header gives the level, the coarse flag, the tag and the tile displacement d = (dx, dy).

**Initial flow.** Coarse sample (j, i) sits at tile position (2j - 1, 2i - 1). The DMA therefore
sends the coarse window that starts at coarse pixel ((ty - 1)/2, (tx - 1)/2), where (ty, tx) is the
tile origin; tiles whose kept block starts at multiples of 16 have odd origins. For tile row y the
surrounding coarse rows are (y+1)/2 twice when y is odd, and y/2 and y/2 + 1 when y is even, and the
same rule gives the coarse columns of tile column x. With rows a, b and columns c, e,

    x0(y, x) = sat16((C(a, c) + C(b, c) + C(a, e) + C(b, e) + 1) >> 1),

which is twice the bilinear value in Q8.8, exact except for the rounding of the half at pixels
with both coordinates even, and saturated to 16 bits. Without coarse flow x0 is 0. The Laplacian of
x0 is taken on the 22 x 22 tile with Neumann edges, L x0 = sum over the existing four neighbours n
of (x0 - x0(n)), which fits 19 bits.

**Warp.** Pixel (y, x) samples the previous window at its own x0 - d. In Q8.8 window pixels the
position is

    p_u = 256 (x + 4) + x0_u - 256 dx,   p_v = 256 (y + 4) + x0_v - 256 dy.

A position below 0 or above 7,423 (28 + 255/256) on either axis is clamped to that range, and the
pixel counts once in the clamp count. Column c and fraction f_u are the upper eight bits and the
lower eight bits of p_u, and likewise row r and f_v. With A to D the window bytes at (r, c),
(r, c+1), (r+1, c) and (r+1, c+1), the warped value in Q8.16 is exact:

    top = 256 A + (B - A) f_u,  bottom = 256 C + (D - C) f_u,  W = 256 top + (bottom - top) f_v.

The temporal difference in Q8.8 is It = ((W + 128) >> 8) - 256 I(y, x), 17 bits signed.

The window margin follows from these formulas. The tile covers window columns 4 to 25, and a
bilinear sample at p needs columns p and p + 1 inside 0 to 29, so 0 <= p < 29. Every pixel of the
tile is warped without clamping when each component of x0 - d lies in [-4, 4) pixels. The margin
thus takes a coarse error of up to 3 pixels from the nearest integer d plus the bilinear
neighbour.

**Gradients and coefficients.** The gradients are central differences of the current tile halved,
gx = (I(y, xc+1) - I(y, xc-1)) >>> 1 with xc = clamp(x, 1, 20), and gy likewise with
yc = clamp(y, 1, 20), so an edge pixel takes the gradient of its inner neighbour. Both lie in -128
to 127. The coefficients are formed from the gradients limited to -127, cx = max(gx, -127) and
cy = max(gy, -127), as

    a11 = max(1, (cx cx + 1) >> 1),   a22 = max(1, (cy cy + 1) >> 1),
    a12 = clamp((cx cy) / 2 rounded toward zero, -4096, 4095).

The diagonal coefficients are halved rounding up and reach at most 8,065, so they never
saturate. a12 saturates whenever the magnitude of cx cy exceeds 8,191 (8,193 for a negative
product), for example at a diagonal edge of more than about 90 grey levels per pixel on both axes.

Every block then satisfies a11 a22 >= a12 a12 and is positive semidefinite, as g g\ :sup:`T`/2 is.
The rounding gives a11 >= cx cx / 2, a22 >= cy cy / 2 and a12 a12 <= cx cx cy cy / 4, and the
saturation of a12 only lowers its magnitude. An exhaustive check of the model over all 65,536
gradient pairs found no exception. At the corner gx = gy = -128 the block is 8,065, 4,095 and 8,065.
Truncating all three halved products would break the bound for small gradients:
(2, 1) would give 2, 1 and 0, and (3, 1) would give 4, 1 and 0, which are indefinite blocks that can
make the whole system indefinite. A gradient of -128 is limited because its halved square of 8,192
does not fit 13 bits. Saturated to 8,191 it would give a11 a22 < a12 a12 with every even gy from -62
to 62 except 0.

The floor of 1 adds one coefficient unit to the data term wherever a gradient is 0, which is the
weight g g / 2 of a gradient of about 1.4 grey levels per pixel. The initial residual below equals
b - M x0 with b = A x0 - g It / 2, so the floor pulls the flow of such a pixel towards x0 and not
towards 0. One unit is small against a textured pixel: a11 + a22 lies between about 20 and 480 for
four pixels in five of the engine model's translate and boundary scenes, and between 6 and 300 in
its low-contrast coarsest scene. Rounding the diagonal up adds up to half a unit more, which costs
most accuracy at low contrast (section 4.6). The floor is there for a
tile without texture, whose system would otherwise be lambda L, which leaves a constant flow
undetermined. With the floor that tile solves I + lambda L, which is positive definite.

With lambda above 0, M = A + lambda L is positive definite unless one nonzero vector lies in the
null space of every block. A block is singular only when cx and cy are both even and not 0, so M can
be singular only on a tile whose gradients are all even, nonzero and in one ratio, such as a plane
ramp. The floating-point system of such a tile is singular as well, because its data term holds no
motion along the ramp's level lines. With LAMBDA 0, M = A is singular at every pixel whose gradients
are both even and nonzero.

**Initial residual.** With g = gx for u and gy for v,

    r0 = sat14((-(g It) - 2 lambda (L x0) + 256) >>> 9),

which is -(g It)/2 - lambda L x0 in coefficient-pixel units, rounded half up, where It and x0 are
in Q8.8. The product g It needs 25 bits, lambda L x0 31 bits and their sum 33 bits, so the sum is
exact before the shift. r0 saturates to -8,192 to 8,191.

**Records.** The loader writes a11, a12, a22, x = x0, r = r0 and p = 0 into the record of section
2.1.2. Pixel 2m goes to bits [127:0] and pixel 2m+1 to bits [255:128] of word 11y + m, and words
242 to 255 are not written.

**Load order.** The pairs are loaded by column strip, pairs (y, m) for y = 0 to 21 and then the
next m, so that a pair needs only three rows of the current tile (columns 2m - 1 to 2m + 2) and
three coarse rows (columns m to m + 2), which shift down with y. Each pair then goes through the
following steps:

1. The stream rows for the pair are read: at most one new current row (one or two words) and, at
   every odd y, one new coarse row (two words). A returned current-row word is rotated once by the
   row's byte offset, and each of the row's four bytes is written by the first or the second read
   of the row, whichever holds it.
2. The initial flow unit gives x0 and L x0 of both pixels, u in one cycle and v in the next, and
   the gradients and current pixels are taken from the rows. Two value slots hold these for two
   pairs.
3. The window positions and byte addresses follow in two cycles.
4. The window words are read: rows r and r + 1 at bytes c and c + 1 of both pixels, eight bytes in
   at most eight words. A word equal to one of the last two read for the pair is not read again, so
   a pair with smooth flow needs two or three reads. Each returned word fills every byte that lies
   in it.
5. The left pixel enters the record pipeline once the pair's window words are in, and the right
   pixel two cycles later. The pair's value slot is released in the cycle after the left pixel
   enters, and the right pixel reads the slot's fields until two cycles after its entry. In the
   seventh cycle after the right pixel enters, its record and the held left record leave as one
   word with ``load_we``.

The window reads of one pair go first on the staging port, except while a free value slot waits
for its stream rows. The cycles from ``grant`` to ``load_done`` are listed below. The unit
simulation measured them with the right pixel entering one cycle after the left. Its entry two
cycles after the left pixel delays the last write by one cycle, which the figures include. A
simulation of the whole block showed that cycle on each of 36 loads of fixed tiles in the
testbench's runs.

.. table:: Load cycles per tile

   =====================================================  ===============  ======================
   Tile                                                   Staging reads    Cycles
   =====================================================  ===============  ======================
   Coarse flow, smooth (levels 0 and 1)                   1,229            1,738
   No coarse flow (level 2)                               960              1,381 to 1,424
   Coarse flow, random vectors of up to 128 pixels        1,490 to 1,607   1,881 to 1,910
   =====================================================  ===============  ======================

The plan counted about 484 cycles for a load, one word every two cycles. A per-pixel warp reads two
to eight window words for every pair and one to four stream words, against one 64-bit port, so a
load takes about 1,740 cycles. At four lanes this gives 1,580 x (53,670 - 484 + 1,740) / 4 = 21.7
million cycles per frame pair, or 39.2 fps at 850 MHz. At three lanes it gives 29.4 fps, where no
load of more than about 610 cycles reaches 30 fps.

**Record pipeline.** A pixel's record is formed in six stages, as listed below. A to D, f_u and
f_v are those of the warp, and I is the current pixel. Cycles count from the cycle e in which the
pixel enters, and each stage's registers load at the end of the cycle given.

.. table:: Record pipeline

   =====  ======  ========================================================================
   Stage  Cycle   Registers
   =====  ======  ========================================================================
   1      e       (B - A) f_u, (D - C) f_u, A - I and C - A, with f_v and the gradients.
                  The samples, fractions, I and gradients are read as the pixel enters
   2      e + 1   top - 256 I and bottom - top. The u flow and u Laplacian are read from
                  the value slot
   3      e + 2   (bottom - top) f_v. The v flow and v Laplacian are read from the value
                  slot
   4      e + 3   It, held through both cycles of stage 5 behind a clock gate
   5      e + 4   gx It, lambda L x0_u, cx cx and cx cy, with x0
   5      e + 5   gy It, lambda L x0_v and cy cy, from the same multipliers
   6      e + 6   r0 of u and v, summed and saturated, a11, a12, a22 and x0 in the record
                  register
   =====  ======  ========================================================================

Taking I off in stage 1 is exact, because top - 256 I fits the 18 bits of stage 2 and gives the
same warped sum. Stage 5 has one multiplier for g It, one for lambda L x0 and one squarer, which
serve u in its first cycle and v in its second, and a fourth multiplier for cx cy. The pixels
must therefore enter at least two cycles apart. The record register holds bits [98:0] of the
record of section 2.1.2, and the loader drives the constant p = 0 and the reserved bit onto
``load_data`` without a register.

**Checks.** The loader holds the assertions listed below. Each is checked at every rising edge of
``clk`` outside reset.

.. table:: Tile loader assertions

   ============================  ==============================================================
   Assertion                     Fails when
   ============================  ==============================================================
   ``pixels_apart``              the record pipeline takes a pixel in the cycle after a pixel
   ``slot_kept_for_record``      a pair is taken into a value slot in the cycle in which that
                                 slot is released, before the right pixel has read its fields
   ``samples_kept_for_record``   a window word returns in the cycle in which a pair's slot is
                                 released, before the right pixel has read its samples
   ============================  ==============================================================

2.3.4 Verification and trial synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each unit was simulated alone against its model. The pyramid builder ran frames of 64 x 8 to
640 x 480 pixels with random, ramp and bar images, with and without random stalls on its input and
output, and every output beat matched. The record pipeline of the loader matched the model on four
runs of 68,536 pixels, each with 3,000 random pixels and all 65,536 gradient pairs, under extreme
Laplacians and smoothness weights. The whole loader matched the model's 242 words, tag, level and
clamp count on 90 tiles with random, smooth and absent coarse flow, large displacements, gradients
of -128 and 0, flat regions, and random input and grant stalls. The parser was run with 300 random
packets, unknown types, a cut packet at the start and random back-pressure.

Each unit was also synthesized alone at the SS corner with 35 ps of setup uncertainty and the
memory wrapper inside, before placement. The figures below are estimates of that run, and the cell
counts include the wrapper's scan bypass register. The loader's row was taken with the coefficient
arithmetic of section 2.3.3 as it stands.

.. table:: Trial synthesis of the units

   =====================  ======  =========  =============  ===================================
   Unit                   Cells   Flip-      Slack, layout  Budget of the plan
                                  flops      estimate
   =====================  ======  =========  =============  ===================================
   ``ofe_stream_in``      1,101   270        +266 ps        1,500
   ``ofe_pyramid``        6,170   1,368      +2 ps          3,000
   ``ofe_tile_loader``    12,770  2,496      +3 ps          5,000
   =====================  ======  =========  =============  ===================================

Both memory units exceed their budgets. Each flip-flop costs about two cells at this corner and
three with a load enable, and the pyramid builder's 128-bit paths and the loader's eight stream and
window registers, two value slots and seven-stage record pipeline account for most of the
difference. These units have not yet been simulated in the top-level testbench or at gate level.

The table gives the units as first built. Release 1.2 put the loader's wide banks behind clock gates
and cut its record pipeline to six stages, and the loader then came to 9,762 cells and 2,197
flip-flops in the counting synthesis of run r20.
