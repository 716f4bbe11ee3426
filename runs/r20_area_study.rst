Run r20: where the lane's and the loader's area goes
====================================================

Release 1.1 holds 89,008 logic cells at three lanes, against the plan's 50,000. Run r01's unit
table put each solver lane at 1.9 times its budget and the tile loader at 2.6 times, and the
release notes of 1.1 list the size as a known limit. This run measures where the cells of both
units go, weighs the changes that could recover them, and records the set that was built. Every
figure below comes from synthesis at the slow corner against ``constraints/func.sdc``, with the
units kept apart (counting runs) unless the flat netlist of the flow is named.

1. Cells by unit
----------------

The counting runs of release 1.1 (RTL of 75b5e78) and of the changed RTL both use the flow's
synthesis script at its new effort (section 4). A lane is given once. The loader row includes its
staging memory's area.

.. table:: Cells, flops and area per unit (counting runs r20a and r20b)

   =====================  ========  ========  =======  =======  ========  ========
   Unit                   Cells     Cells     Flops    Flops    Area um2  Area um2
                          1.1       1.2       1.1      1.2      1.1       1.2
   =====================  ========  ========  =======  =======  ========  ========
   Lane datapath          15,282    13,703    2,779    2,737    2,205     2,026
   Lane turn              2,646     2,247     421      421      357       319
   Lane unload            899       708       267      267      132       111
   Lane control           1,609     1,446     191      191      181       166
   Lane tile memory       256       256       254      254      2,826     2,826
   Lane (each)            20,692    18,361    3,912    3,870    5,701     5,448
   Tile loader            12,753    9,762     2,495    2,197    2,480     2,136
   Other units            13,009    12,956    2,695    2,695    3,218     3,216
   Block                  87,837    77,800    16,926   16,502   22,801    21,697
   =====================  ========  ========  =======  =======  ========  ========

The flat netlist of the flow has 86,581 cells (86,419 logic) for the RTL of release 1.1 at the new
effort and 76,468 cells (76,348 logic) for the changed RTL, with the clock met by +1 and +0 ps by
the synthesis estimate.

2. Where the area goes
----------------------

Of a lane's 3,912 flops, 2,171 had a load enable, and the kit has no flop with an enable pin, so
each of them had its own hold multiplexer (AO32 or OAI22) before its DFFHQN. The registers of the
datapath fall into these groups.

.. table:: Lane datapath registers by function (release 1.1, one lane)

   ==================================  ======  ===============================================
   Group                               Flops   Registers
   ==================================  ======  ===============================================
   Carried records                     1,174   own, lower and upper records, held pairs,
                                               upper residuals, write record
   Pipeline balance                    437     direction and residual delay lines, new r and
                                               x, item and pair flags
   Multiplier inputs                   300     rescaled p and r, coefficients, Laplacian,
                                               differences, data vector, edge sum, stencil
   Multiplier outputs                  520     the 14 products and two stages of r squared
   Sums and samples                    140     gamma, delta, magnitude, background samples
   Divider interface (turn)            101     request fields and step sizes
   ==================================  ======  ===============================================

Scan costs nothing in the RTL, because the flops become scan flops after the floorplan. The lane
has 14 multipliers, and each takes one item (one component of one pixel) in every cycle, so none
is idle in either cycle of a pixel's two-cycle slot.

.. table:: Lane multipliers

   ========================================  ==============  ========
   Product                                   Operands        Area um2
   ========================================  ==============  ========
   p~ x beta, own pair and pair below        14s x 16u       64 each
   a11 or a22 x p', a12 x p'                 13 x 14s        51 each
   lambda x Laplacian                        12u x 17s       59
   s x alpha                                 30s x 16u       127
   p' x alpha                                14s x 16u       64
   r' squared, left and upper differences    14s to 15s sq.  49 each
   data term a x r', a12 x r'                13 x 14s        51 each
   r' x (A r')                               14s x 28s       103
   lambda x edge sum                         12u x 30u       100
   ========================================  ==============  ========

The loader's 2,495 flops had 1,421 with an enable (value slots 376, coarse rows 256, left record
128, positions 112, current rows 96, samples 64, sample points 54 and the initial flow unit 132),
and its record pipeline held 962 flops over seven stages with three multipliers for each of u and
v.

3. Candidates
-------------

Each candidate was built as a trial of the changed unit alone. Cells are given per lane or for the
loader, against the stage before. Every taken change was run on the locked testbench, which gave
996 cycles an iteration, 8,870 tile cycles, 1,748 load cycles and 30.6 frames a second, as in
release 1.1.

.. list-table:: Candidate changes
   :header-rows: 1
   :widths: 6 44 12 30 8

   * - ID
     - Change
     - Cells
     - Timing and risk
     - Taken
   * - L1
     - Clock gate for each wide enabled bank of the lane (28 gates), no hold multiplexers
     - -2,277
     - None to the cycles; two levels of gating in the tree
     - yes
   * - L2
     - Three operand registers equal to delay-line stages dropped
     - -152
     - Higher fan-out on three delay stages
     - yes
   * - L3
     - Turn's scale registers on the decision gate
     - -18
     - None
     - yes
   * - L4
     - Edge sum per pixel, lambda in two 6-bit passes
     - +310
     - Delta still final at turn cycle 19; long multiply-add
     - no
   * - L5
     - Cross multiplier takes lambda x edge sum in its free v cycles
     - +79
     - Multiplexers eat the saving
     - no
   * - L6
     - Lambda once per sweep in the turn
     - about +1,200
     - Needs three passes of the turn's 16 x 16 in one free cycle
     - no
   * - L7
     - Fewer carried bits, narrower products
     - 0
     - Every carried bit is read; shifts of 1 to 46 reach the rounding bit
     - no
   * - T1
     - Clock gates on the loader's wide banks (40)
     - -1,269
     - None to the load cycles
     - yes
   * - T2
     - Record pipeline of six stages, current pixel taken off in stage 1, late reads from the slot, constant record bits unregistered
     - -729
     - Load cycles 1,744
     - yes
   * - T3
     - Current rows filled by one byte rotation
     - -354
     - None
     - yes
   * - T4
     - Stage-5 multipliers shared by u and v over two cycles, pixel B two cycles after A
     - -686
     - Load cycles back to 1,748; slot held one cycle longer
     - yes
   * - T5
     - T4 with the slot freed when B enters
     - --
     - Load cycles 1,856, bench fails
     - no

The read-to-use timing of the solver read, the turn of 16 cycles from the last partial product and
the iteration of 996 cycles are unchanged by every taken change, because no register of the lane
moves in time. The loader's changes keep 1,748 load cycles exactly, so the frame rate stays at
30.6 frames a second.

4. Synthesis effort
-------------------

The flow's synthesis ran at its default effort. On the changed RTL the longest search effort gave
76,468 cells against 78,982, in 47 s, and the high effort 76,723. The flow now uses the longest
search.

5. Result and what was not reached
----------------------------------

The flat netlist has 76,348 logic cells against 89,016 for release 1.1 at the same settings, and
against the release target of 76,000. After the gates, 83 enabled flops are left in each lane, and
the rest of the lane is storage whose life the single-port memory schedule fixes and fourteen
full-rate products of exact width. Dropping the register-keep policy of synthesis would remove 81
more flops and 545 cells, but sign-off's register comparison could then not pair them, so it was
not done. The trials and the bench runs of this record were not kept as scripts.
