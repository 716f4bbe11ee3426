Run r19: clean-checkout sign-off of release 1.1
===============================================

Commit d395fb3 was cloned into an empty folder beside the specification's lock copy, with
``build/`` linked to a new empty folder, and ``make signoff SIGNOFF_FLAGS=--record`` was run with
the flow pinned at 8 threads and the view and model sessions at 4. The make rebuilt the kit,
synthesis, every layout stage with the lanes held to their strips and the ECO stage at its 14 ps
hold margin, the GDS and the hand-off views, and then ran the sign-off command and the project's
own checks side by side. It took 42 minutes. The rebuilt abstract and timing models equalled the
committed ones.

1. Verdict
----------

The sign-off command ended as follows.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        16 of 16 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 254 s
   OPEN  mutants      1 of 2 items passed, 380 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  lvs          7 of 7 items passed, 490 s
   PASS  gatesim      24 of 24 items passed, 569 s
   PASS  slack        36 of 36 items passed, 682 s
   PASS  drc          3 of 3 items passed, 756 s
   PASS  ir           2 of 2 items passed, 1118 s
   PASS  routing      6 of 6 items passed, 1296 s
   PASS  clocks       16 of 16 items passed, 1353 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN ofe (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna,
   levels, faults, record

``runs/signoff.csv`` holds the figures that this run recorded. The project's own checks gave the
results below. Every one passes but the timing-model comparison, whose one figure over tolerance
stands in ``signoff/pending``, so ``make signoff`` ended with a failure.

.. code-block:: text

   PASS  outline/utilization          53.0% of 48448 um2 (53% +- 3)
   PASS  pins/placement               378 ports on the south edge on M5, streams west and east of the centre
   unit_placement: 13 of 13 checks passed
   CHECK fourstate PASS on build/flow/6_final.v
   CHECK scan_shift PASS 16 chains, 16904 flops, 162 to 1117 a chain; 16 chains shifted 3543 times,
         2 capture windows of one clock each (4468 clk and 43 reg_clk bits changed)
   CHECK slvt_share PASS 2.80% SLVT (2874 of 102793 cells, limit 28%)
   CHECK idle_power PASS 3.1% (idle 0.913 mW against workload 29.450 mW of standard-cell power with
         the clock tree, limit 15%)
   timing_model: SS FAIL, worst difference 9.53 ps over 1336 figures
   timing_model: TT FAIL, worst difference 5.77 ps over 1336 figures
   timing_model: FF FAIL, worst difference 3.49 ps over 1336 figures
   abstract_pins: PASS, 378 signal pins on the south edge and 2 supply pins on M9

2. Figures
----------

The table below compares release 1.1 with release 1.0 (run r09). The unit figures come from the
unit placement check on the routed layouts, and the lane timing in it from the router's own
extraction. The rest are the sign-off command's.

.. table:: Release 1.0 (run r09) against release 1.1 (run r19)

   =========================================  =====================  =====================
   Figure                                     r09                    r19
   =========================================  =====================  =====================
   Unit placement bounds met                  8 of 13                13 of 13
   Lane centroids off their memories' line    +27.6, -8.7, -79.3 um  +13.5, -7.2, -13.4 um
   Lane area inside its strip                 81.5, 71.7, 16.4%      99.8, 99.8, 99.9%
   Loader, pyramid, divider centroid x        205.0, 192.2, 87.3 um  152.7, 172.6, 142.8 um
   Divider to each lane's memories            115, 98, 174 um        151, 104, 129 um
   Read setup at SS, lanes 0 to 2             650, 520, 477 ps       656, 655, 643 ps
   Longest read net, lanes 0 to 2             43, 41, 48 um          60, 41, 55 um
   Divider setup at SS, lanes 0 to 2          185, 193, 169 ps       214, 211, 231 ps
   Setup slack, func SS, TT, FF               +39.5, +260.8, +317.3  +44.5, +243.4, +311.6
   Setup slack, scan SS, TT, FF               +738.4, +892.7, +975.9 +881.7, +983.6, +1037.7
   Hold slack, FF, TT, SS (both modes)        +8.9, +16.3, +24.6 ps  +9.8, +19.8, +31.2 ps
   Clock latency, clk at SS (mean)            402 ps                 360 ps
   Clock skew, at the port registers          26.0, 17.5 ps          19.0, 10.8 ps
   Clock slew at the registers                30.9 ps                31.2 ps
   Routed wire length                         752,061 um             777,345 um
   Power at TT, bench workload (clock tree)   58.1 mW (5.0 mW)       57.6 mW (4.6 mW)
   Static IR drop                             1.22%                  1.22%
   DRC markers beyond a stock block           0                      0
   Placed cells                               101,753                102,793
   Cell area                                  15,063 um2             15,001 um2
   Utilization                                53.1%                  53.0%
   SLVT share                                 4.74%                  2.80%
   Mutants caught, all and control            25 of 30, 17 of 20     25 of 30, 17 of 20
   s_axis_tvalid model setup, SS              6.13 ps optimistic     9.53 ps optimistic
   =========================================  =====================  =====================

Setup and hold slack in each mode and corner are listed below.

.. table:: Worst slack of run r19 by mode and corner

   ======  ======  ============  ============
   Mode    Corner  Setup         Hold
   ======  ======  ============  ============
   func    SS      +44.5 ps      +31.2 ps
   func    TT      +243.4 ps     +19.8 ps
   func    FF      +311.6 ps     +9.8 ps
   scan    SS      +881.7 ps     +31.2 ps
   scan    TT      +983.6 ps     +19.8 ps
   scan    FF      +1037.7 ps    +9.8 ps
   ======  ======  ============  ============

The ten worst hold ends at FF lie between +9.8 and +12.8 ps, most of them at the write data and
address pins of lane 1's tile memories, whose timing views are typical only. The shorter clock
tree (latency down by 42 ps, skew down by 7 ps) comes from the lanes' registers lying together
under their memories. The power estimate fell by 0.5 mW, 0.4 mW of it in the clock tree, despite
the 385 hold buffers of the ECO stage and 3% more wire.

3. Notes
--------

The timing models still miss the setup of ``s_axis_tvalid`` with rising data, now by 9.53 ps at SS,
because the router's model writer leaves out the one port path through a full adder's carry to sum
arc; every other figure of 1,336 a corner agrees within 0.91 ps. The item stands in
``signoff/pending`` with the mutant bar, which run r16 worked again without a new catch. The lane
timing of the unit placement check rests on the router's extraction, which reads hold at the tile
memories 4 to 5 ps better than sign-off. SRAM timing, power and IR drop rest on typical-only views
and are estimates.

The RTL comparison of the ``rtl`` check rested on random cycles for 1,723 of 51,997 compare points,
most of them lane memory addresses, as in earlier runs (1,735 in run r09). The equivalence proofs
of the synthesized, placed and final netlists passed in full.

4. Release run
--------------

The sign-off command was then run with ``--release``, which takes the open items as failures. A
first attempt on the same checkout, with ``runs/signoff.csv`` still holding release 1.0's figures,
failed the ``record`` check as well as the mutant bar, because the routed wire length of 777,345 um
lay beyond the 15,000 um tolerance of the 752,061 um recorded for release 1.0. The figures of this
run were committed to ``runs/signoff.csv`` (commit 1fbd156), the checkout was brought to that
commit, which changes no input of the flow, and the release run was repeated (run r19r, 23
minutes).

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 348 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF FAIL ofe (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna,
   levels, faults
