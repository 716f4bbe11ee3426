Run r02: first placement and clock tree
=======================================

The three-lane netlist of run r01 was taken through floorplan, power grid,
scan insertion, timing-driven global placement, scan stitching, repair and
legalization (``make place``), and then through clock tree synthesis and
repair (``make cts``). Both modes were timed together, at SS for setup and
FF for hold, with wires estimated from placement.

1. Floorplan
------------

The outline comes from 13,972 um2 of cells after the scan swap, 10% for later
buffers and 10,534 um2 of macros at 53%. The core is 252.02 x 192.24 um
(1.31:1) inside a die of 256.34 x 196.56 um. With three lanes the gaps between
the macro groups are 29 um wide, so they hold tapped rows and are not
blocked. ``make check-floorplan`` passed all 17 items on the placed DEF, and
failed, as it must, on a copy with a mirrored lane macro.

2. Figures
----------

The following table gives the timing and size after each stage, from the
stage logs.

.. table:: Results of runs r02 and r03

   ==========================  ============  ============
   Figure                      Placement     Clock tree
   ==========================  ============  ============
   Setup WNS, SS (ps)          +15.8         +6.2
   Setup TNS, SS (ps)          0             0
   Hold WNS, FF (ps)           not timed     +10.0
   Instances                   96,436        --
   Cell area with macros       25,171 um2    25,647 um2
   Utilization                 52.0%         53.0%
   Hold buffers                --            3,710
   clk latency, SS             ideal         399 to 417 ps
   ==========================  ============  ============

Scan swapped 16,903 flops, left the 20 synchronizer stages plain, and made
15 chains of 1,116 or 1,117 flops on ``clk`` and one of 161 on ``reg_clk``.
Most hold buffers sit on shift paths of the scan mode.

3. Worst paths
--------------

The placed design met the clock with ideal clock trees. The closest paths are
listed below.

.. table:: Worst setup paths after placement (SS)

   ========  ==============================================================
   Slack     Endpoint
   ========  ==============================================================
   +15.8 ps  ``u_divider.stage5_remainder[1]`` from ``stage4_divisor[1]``
   +16.2 ps  ``g_lane[1].u_lane.u_datapath.diagonal_product[26]``
   +18.0 ps  ``u_divider.stage1_remainder[15]``
   +18.6 ps  ``u_tile_loader.u_record.smooth_u5[28]``
   +21.1 ps  ``g_lane[0].u_lane.u_datapath.diagonal_product[20]``
   ========  ==============================================================

The divider path holds a full-adder carry chain of 29 cells in one stage.
After the clock tree the closest path is
``u_background.g_lane[1].moving_valid`` at +6.2 ps, and the lanes' square
products follow at +26 ps.

4. Runtimes
-----------

On 8 threads synthesis took 70 s, floorplan 16 s, grid and scan 3 s,
placement 40 s and the clock tree stage about 2 minutes. The equivalence
proof of the placed netlist against the RTL passed in under a minute, and
``signoff run --early`` on the placed DEF passed lock, placement (taps),
constrained, exceptions and sdc in 4.5 minutes.

5. Not checked
--------------

Parasitics were estimated from placement only. The SRAM views are typical
only, so every figure that rests on them is an estimate.
