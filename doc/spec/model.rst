4. Reference model
==================

4.1 Structure
-------------

The engine model is a packet-level description of Swell-OFE in Python with NumPy. It takes the
register configuration of one job and the packets of the input stream, and it gives the packets
that the output stream must carry, together with the counters and status bits that the job leaves.
It has no notion of clock cycles between units, so it fixes what the engine sends and not when.
Cycle counts come from the solver lane model's timeline.

The model is built from the unit models listed below. Each unit model is written bit-exact with
its RTL and is kept with that unit. The engine model calls them and adds only the framing of
packets, the job counters and the collection of results.

.. table:: Model files

   ======================  =============================================================
   File                    Content
   ======================  =============================================================
   model/engine.py         Packet framing, job configuration, the job run over the units
   model/pyramid.py        Pyramid builder, levels 1 and 2 from level-0 rows
   model/loader.py         Tile loader: per-pixel warp, coefficients, lane records
   model/lane.py           Solver lane: CG sweeps and turns, row skipping, output packet
   model/divider.py        Step-float format and the divider's quotient
   model/background.py     Still-row mask of the background detector
   model/float_ref.py      Floating-point tile solve, for the accuracy figures
   model/scenes.py         Deterministic synthetic scenes and their tile packets
   model/vectors.py        Testbench vectors in tests/cases/
   ======================  =============================================================

4.2 Job model
-------------

4.2.1 Input packets
~~~~~~~~~~~~~~~~~~~

The job model reads the input packets in order and dispatches each on the type in bits [3:0] of
its header beat. A frame row (type 1) is stored at the row index of its header. Once
``FRAME_SIZE.height`` rows have arrived, the pyramid model turns the frame into its level 1 and
level 2 row packets. A tile packet (type 2) goes to the loader model, which returns the 242 lane
words and the tile's clamp count, and the lane model then solves the tile with the captured
configuration and returns the complete tile flow packet. Any other type sets BAD_PACKET, and the
packet is dropped.

The model refuses a job that ends inside a frame, a job whose tile count differs from
``JOB_TILES``, and a tag that appears twice in one job. The testbench finds each result by its
tag, so tags must be unique within a job.

4.2.2 Results
~~~~~~~~~~~~~

The job result holds the tile flow packets keyed by tag, the pyramid row packets of each level in
row order, TILES_DONE, CLAMP_COUNT (the sum of the tiles' clamp counts) and the STATUS bits that
the job leaves. RESTARTED is set when any tile reports a CG restart. The model runs every tile on
lane 0, because the lane that takes a tile depends on timing. The lane field of the header
(bits [77:76]) is therefore not a model output.

The engine sends pyramid rows of one level in row order. The order between levels, between tiles,
and between tiles and rows is free.

4.3 Floating-point reference
----------------------------

The floating-point reference solves the linear system of one tile, (A + lambda L) x = b, on the
22 x 22 tile. A holds each pixel's 2 x 2 block g g\ :sup:`T`/2, L is the four-neighbour Laplacian
with Neumann edges, and x is in pixels. The right-hand side comes from the data term linearized
about the initial flow x0, b = A x0 - g It/2, where It is the previous frame warped by x0 - d
less the current tile. The units are those of the lane records (coefficient units for A and
lambda).

The reference builds this system in two ways:

- From the loader's records: A and x0 are the record values, and b is set to r0 + M x0, so that
  the system is exactly the one that the lane starts from. Differences between this solve and the
  lane model come from the lane's own arithmetic.
- From the pixels in floating point: gradients without truncation, bilinear warp without
  rounding, the same x0. Differences from this solve include the loader's rounding, the floor
  of its diagonal coefficients and saturation.

Each system is solved directly (least squares on the correction to x0, which reaches the same
solution as CG when M is singular) and by plain CG from x0 with the lane's iteration count. The CG
can apply the lane's row skipping: after iteration K + 1 the rows given by the lane's mask are
held and CG restarts on the kept rows, the skipped pixels acting as fixed neighbours.

4.4 Scenes
----------

Every scene is synthetic and deterministic (fixed seeds). A texture is a sum of random plane
waves, so a sub-pixel shift of it is exact. Flow (u, v) is defined so that the current frame at
pixel p equals the previous frame at p + (u, v), which is the convention of the loader's warp.
The coarse flow of a tile is sampled from the scene's flow at the coarse sample positions (sample
j at tile position 2j - 1) and halved into the coarser level's scale.

.. table:: Scenes

   =========  =====  =========================================================  ============
   Scene      Level  Content                                                    Covers
   =========  =====  =========================================================  ============
   translate  0      Five textures translating by up to 1.6 px, coarse flow     Normal solve
                     up to 0.5 px off, d the rounded coarse flow
   coarsest   2      Two textures translating by up to 0.7 px, no coarse flow   x0 = 0
   boundary   1      Still texture left of column 11, texture moving 6 px       R3
                     right of it, upsampled coarse flow 0 and 6 px, d = (3, 0)
   band       0      Still textured band in rows 0 to 10, band moving 2 px      R1
                     below, coarse flow 0 and 1.6 px, d = (1, 0)
   still      0      Identical frames and zero coarse flow                      Zero residual
   clamp      0      Textures moving 5.5 px and -6.25 px with d = 0, beyond     R3 clamps
                     the window's margin (44 and 66 clamped pixels)
   ramp       0      Shading ramps with slopes of 2 to 6 along columns and      RESTARTED
                     half of it along rows, moving 0.3 to 0.9 px, no coarse
                     flow
   flat       0      Textureless tile (every coefficient block the identity)    Coefficient
                     under a random coarse flow of up to 0.8 px at the coarse   floor
                     level
   frame      0      128 x 16 textured frame                                    Pyramid
   =========  =====  =========================================================  ============

A tile with a zero initial residual ends at once. The still scene's tile therefore runs no
iteration and returns x0.

4.5 Test vectors
----------------

4.5.1 Scenarios
~~~~~~~~~~~~~~~

The testbench reads one file set for each scenario listed below. Every scenario uses LAMBDA 64,
SKIP_THRESHOLD 16 and a 128 x 16 frame size. The last column gives the lane model's longest tile,
from its start pulse to the end of its unload.

.. table:: Scenarios

   ============  ====  ========  ====================================================  ======
   Scenario      Iter  Skip      Packets                                               Cycles
   ============  ====  ========  ====================================================  ======
   workload      6     on, K 2   16 frame rows, 12 tiles (translate, coarsest,         7,766
                                 boundary, band, still, clamp), a tile after every
                                 second row and four at the end
   cycles_short  2     off       One translate tile                                    3,138
   cycles_long   6     off       The same tile                                         7,122
   band          16    on, K 4   The band tile                                         13,326
   special       4     off       Packet of unknown type, still, boundary and two       5,130
                                 clamp tiles
   pyramid       2     off       16 frame rows, a still tile after rows 7 and 15       1,146
   restart       10    off       Two ramp tiles, slope 3 moving 0.7 px and slope 6     12,102
                                 moving 0.9 px. The slope 3 tile restarts after
                                 iteration 7 and runs iterations 8 to 10 after its
                                 priming sweep. The slope 6 tile restarts after
                                 iteration 9 and runs iteration 10 after its
                                 priming sweep.
   ============  ====  ========  ====================================================  ======

The workload's 12 tiles make three for each of four lanes, or four for each of three, on average,
so every lane runs different tiles back to back (R2). Which lane takes which tile depends on
timing. Two workload tiles skip rows (tags 0x1100 and 0x1300), and the band scenario's tile skips
tile rows 0 to 8. cycles_long runs four iterations more than cycles_short on the same tile, so the
difference of their output times at the ports is four iterations (R11).

A job ends when JOB_TILES tiles have been sent and no pyramid row is pending, which can happen
between two frame rows. Every scenario therefore sends its last tile after its last frame row.

The restart scenario's iteration count is found by the generator. It ends one iteration after the
slope 6 tile's first restart, and the generator fails if either tile no longer restarts before it.
Each of the two tiles has a single coefficient block, 5, 1, 1 and 18, 9, 5, which is positive
definite, so M is positive definite and p M p is positive for every direction. The restarts
therefore come from the lane's fixed-point arithmetic. The lane forms eta as delta less a recurrence
term in truncated step floats, and that difference reaches zero or below once the stored residuals
have lost their conjugacy.

4.5.2 File format
~~~~~~~~~~~~~~~~~

Each scenario NAME has four files in tests/cases/, read with ``$readmemh``. Each file starts with
comment lines that say it is generated and by what, and holds one hexadecimal word per line.

.. table:: Vector files

   ================  ======  ===============================================================
   File              Width   Content
   ================  ======  ===============================================================
   NAME.cfg.hex      32      Configuration and expected counts, 17 words (table below)
   NAME.in.hex       130     Input beats in stream order, {tlast, tuser, tdata}
   NAME.tiles.hex    128     Expected tile flow packets, 65 beats each, by ascending tag
   NAME.pyr.hex      128     Expected pyramid row packets, all of level 1 in row order, then
                             all of level 2 in row order
   ================  ======  ===============================================================

The header beat of each expected tile packet has its lane field (bits [77:76]) at 0. The
testbench compares the other 126 header bits and all 64 flow beats exactly, and checks that the
lane field names an existing lane. A file with no packets holds only its comment lines.

The configuration words are listed below, in file order.

.. table:: Configuration words

   =====  ================  ======================================================================
   Word   Name              Meaning
   =====  ================  ======================================================================
   0      FRAME_SIZE        Value for register 0x04
   1      JOB_TILES         Value for register 0x05
   2      ITERATIONS        Value for register 0x06
   3      LAMBDA            Value for register 0x07
   4      SKIP              Value for register 0x08
   5      SKIP_THRESHOLD    Value for register 0x09
   6      input_beats       Beats in NAME.in.hex
   7      tile_packets      Tile flow packets expected
   8      level1_rows       Level 1 pyramid row packets expected
   9      level2_rows       Level 2 pyramid row packets expected
   10     level1_beats      Beats of one level 1 row packet, header included
   11     level2_beats      Beats of one level 2 row packet, header included
   12     TILES_DONE        Register 0x0A after the job
   13     CLAMP_COUNT       Register 0x0B after the job
   14     STATUS            Register 0x02 after the job, with ABORT cleared before START
   15     iteration_cycles  Lane model cycles of one iteration with no row skipped
   16     tile_cycles_max   Lane model cycles of the job's longest tile, start pulse to unload end
   =====  ================  ======================================================================

4.5.3 Regeneration
~~~~~~~~~~~~~~~~~~

The vectors, the accuracy table and the cycle table are made from the repository root by the
commands below. Each runs in well under a minute.

.. table:: Commands

   =================================  ==================================================
   Command                            Output
   =================================  ==================================================
   ``python3 model/vectors.py``       Every file set in tests/cases/ (names select some)
   ``python3 -m model.float_ref``     Accuracy figures of section 4.6
   ``python3 -m model.engine``        Lane timeline figures of section 4.7
   =================================  ==================================================

The vectors must be regenerated and committed whenever a unit model changes.

4.6 Accuracy
------------

The following table gives the endpoint error of the engine model's kept 16 x 16 flow against the
floating-point reference, in pixels of the tile's level, as mean / max over the scene's tiles. It
is the output of ``python3 -m model.float_ref`` at LAMBDA 64 and 50 iterations, with skipping off
and with skipping after iteration 10 (SKIP_THRESHOLD 16). The first column of errors compares with
plain CG on the loaded system at the same iteration count and row mask, the second with the
direct solve of the loaded system, and the third with the direct solve of the floating-point data
term.

.. table:: Flow error against the floating-point solve (``python3 -m model.float_ref``)

   =========  ====  ===================  ===================  ===================  =======  ========
   Scene      Skip  Float CG             Direct, loaded       Direct, float        Skipped  Restarts
   =========  ====  ===================  ===================  ===================  =======  ========
   translate  off   0.0099 / 0.0333      0.0100 / 0.0339      0.0185 / 0.0920      0        0
   coarsest   off   0.0091 / 0.0325      0.0092 / 0.0344      0.0543 / 0.2269      0        0
   boundary   off   0.0068 / 0.0199      0.0068 / 0.0199      0.0155 / 0.0789      0        0
   band       off   0.0093 / 0.0331      0.0093 / 0.0332      0.0121 / 0.0362      0        0
   band       K 10  0.0063 / 0.0212      0.0226 / 0.1076      0.0260 / 0.1153      8        0
   still      off   0.0000 / 0.0000      0.0000 / 0.0000      0.0000 / 0.0000      0        0
   clamp      off   0.0097 / 0.0388      0.0097 / 0.0392      0.0252 / 0.1010      0        0
   ramp       off   0.0294 / 0.0489      0.0294 / 0.0489      0.6571 / 0.8455      0        0
   flat       off   0.0098 / 0.0294      0.0100 / 0.0289      0.2475 / 0.3046      0        0
   flat       K 10  0.0069 / 0.0250      0.1540 / 0.3012      0.1257 / 0.2147      9        0
   =========  ====  ===================  ===================  ===================  =======  ========

A scene whose figures with skipping after iteration 10 equal those without (no row skipped) has one
row only. The lane's arithmetic keeps the flow within 0.039 px of floating-point CG on every
textured scene. The coarsest scene shows the largest loader contribution on textured tiles. Its
low-contrast gradients are halved to small integers, and the diagonal coefficients, rounded up and
at least 1, pull its flow towards x0 by up to half a coefficient unit more than g g\ :sup:`T`/2
would. In the band scene the skipped still rows hold their flow of iteration 11, so the kept 16 x 16
flow settles 0.11 px at most from the full solution, while the solve of the reduced system matches
floating-point CG to 0.021 px.

The ramp scene's tiles, slope 2 moving 0.7 px and slope 3 moving 0.3 px, each have a single
coefficient block, 2, 1, 1 and 5, 1, 1. Both are positive definite, so neither tile restarts, the
slope 2 tile reaches a zero residual after 8 iterations, and the lane follows floating-point CG to
0.049 px. A plane ramp only fixes the flow across its level lines, and its floating-point block
g g\ :sup:`T`/2 is singular at every pixel. The direct floating-point solve takes the solution
nearest x0 along those lines, whereas the loaded system's rounded-up diagonal and its rounded r0
select another, 0.66 px away on average. At a gradient of 1 and a temporal difference of one grey
level, -g It/2 is half a unit, which r0 rounds half up, to 1 or to 0 by its sign.

The flat scene has no texture, so every coefficient block is the identity of the floor and
M = I + lambda L, which is positive definite. The lane reaches the loaded system's solution within
0.029 px, and no constant flow builds up. The floating-point data term is 0 there, so its direct
solve is the constant flow nearest x0, whereas the loaded system keeps a smoothed x0, 0.25 px from
it on average. Part of that difference is a constant offset from the rounding of r0. With It = 0, r0
is -lambda L x0 / 256 rounded half up, which errs by 0, -1/4, +1/2 or +1/4 of a unit at LAMBDA 64,
so its sum over the tile is not 0. Under the floor's unit weight this moves the whole flow by the
mean error, of the order of 1/8 px. With skipping on, nine rows are held after iteration 11, and the
kept flow settles up to 0.30 px from the full solution of the loaded system.

4.7 Cycle counts
----------------

The lane model's timeline gives the cycle counts below, counted from the lane's start pulse. They
are the output of ``python3 -m model.engine`` and are compared with the specification's counts.
Loading is outside the lane model, so the specification's 484 cycles are used for it in the tile
total.

.. table:: Cycles per iteration and per tile (``python3 -m model.engine``)

   ============================================  =============  ==========
   Item                                          Specification  Lane model
   ============================================  =============  ==========
   Iteration, no row skipped                     1,040          996
   Iteration, per skipped row                    -44            -44
   Priming sweep and its turn                    1,040          996
   Start pulse to the first slot                 none           5
   Unload (144 reads), to its end                144            149
   Tile at 50 iterations, start to unload end    53,184         50,946
   Tile at 50 iterations, with loading           53,668         51,430
   ============================================  =============  ==========

An iteration is 968 slot cycles and a 28-cycle tail (pipeline and turn), so it stays 44 cycles
inside the specification's limit of 1,040. The unload starts 4 cycles before the last sweep's
tail ends. Each further iteration adds 996 cycles, as the difference between the cycles_long and
cycles_short scenarios shows (7,122 - 3,138 = 4 x 996).
