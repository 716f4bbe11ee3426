===========================
Swell-OFE Release 1.0 Notes
===========================

Release 1.0 is the three-lane optical flow engine ``ofe`` as one flat ASAP7 block, routed and
taken through the sign-off command from a clean checkout of commit 65418a8 (run r09). The block
is not signed off. The run ended SIGNOFF OPEN, with the two open items of section 3, and the
release run of the sign-off command (``--release``) ended SIGNOFF FAIL on the mutant bar alone, with
29 checks passing.

1. Contents
===========

The release holds the design, its implementation and the hand-off views listed below.

.. list-table:: Release contents
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Location
   * - RTL, 27 files, top module ``ofe``
     - ``rtl/``
   * - Self-checking testbench, reference model and test vectors
     - ``tb/``, ``model/``, ``tests/cases/``
   * - Constraints of the functional and scan modes
     - ``constraints/``
   * - Synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO and finishing
       scripts, driven by ``make``
     - ``Makefile``, ``flow/``, ``tools/``
   * - Kit set-up script, which builds the platform without the withdrawn 256 x 256 SRAM
     - ``scripts/setup_kit.sh``
   * - Abstract LEF and Liberty timing models at SS, TT and FF
     - ``views/``, rebuilt by ``make views`` and compared by sign-off
   * - GDS, final netlist, SPEF per corner and SDC per mode
     - written by ``make views`` into ``build/flow/views``, not kept in the repository
   * - Sign-off configuration, the specification's limits and the open items
     - ``signoff/``
   * - Specification, interface, integration notes and design review
     - ``doc/``
   * - Run table and run records
     - ``runs/``

2. Results
==========

The README gives the targets of the specification against the figures of run r09. The main
figures are repeated below.

.. list-table:: Main figures of run r09
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack at SS, func and scan modes
     - +39.5 ps and +738.4 ps
   * - Hold slack at FF, both modes
     - +8.9 ps
   * - Die and core
     - 256.34 x 196.56 um (50,386 um2), core 252.02 x 192.24 um at 53.1%
   * - Cells
     - 101,753 placed, 89,008 logic cells, 8 SRAM macros
   * - SLVT share
     - 4.74%
   * - Power at TT, bench workload
     - 58.1 mW (estimate)
   * - Static IR drop
     - 1.22% (estimate)
   * - Iteration and frame rate
     - 996 cycles, 30.6 fps
   * - Mutants caught
     - 25 of 30 over all modules, 17 of 20 in control logic

3. Open items
=============

Two items stand in ``signoff/pending``.

The mutant bar over all modules is at 25 of 30 caught, where 26 are needed. Four survivors change
no value at a port (two clock gates held open, a lane left selected between loads while nothing is
written, and a pyramid sum bit that the rounding discards). The testbench may not read inside the
design, and the command's proofs of these four do not finish on the whole block. The fifth needs a
beta overflow with an exact mantissa that no scene found so far reaches. Three attempts were made:
directed tests, a search of over 100,000 model tiles for the fifth case, and a longer proof
time-out.

The timing models give the setup of ``s_axis_tvalid`` with rising data up to 6.13 ps smaller than
the block (at SS), beyond the model check's 2% or 2 ps. The router's model writer leaves out the
one port path through a full adder's carry to sum arc. Every other figure agrees within 0.8 ps.
A parent that times the block from its model should add 7 ps to the setup of that port.

4. Known limits
===============

The following limits apply to the figures of this release.

- The SRAM macros have typical-only timing views and no layout. SRAM timing, the power figures and
  the IR drop that rest on them are estimates, and LVS takes the macros as black boxes.
- The DRC deck of the sign-off command runs on a sample of the die's windows (104 of 520 in run
  r09), so a violation outside the sampled windows would not be seen.
- Static IR drop is fed at the block's M9 pin shapes, as a parent grid would feed it, and not at
  bumps. The parent's own drop adds to the block's.
- The block has 89,092 logic cells against the plan's estimate of about 50,000. A solver lane holds
  3,912 flops against the 2,000 planned and is 1.9 times its cell budget, and the tile loader's warp
  and coefficient pipeline make it 2.6 times its budget. Three lanes are the count nearest the
  estimate, and the frame rate is 30.6 fps against the 30 fps needed.
- The timing models hold the functional mode only. Scan mode is timed on the netlist with its SDC.
- The hand-off SDC files are written by the timer and leave out the reasons for the exceptions,
  which ``constraints/`` gives.
- Lane 2's logic is placed near the block's centre, away from its tile memories at the east edge,
  and the tile loader's logic lies south-east of its staging memory. Timing is met with this
  placement.
