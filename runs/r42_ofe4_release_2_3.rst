Runs r42 and r42r: sign-off of ofe4, release 2.3
================================================

Run r42 is ``make CONFIG=ofe4 signoff SIGNOFF_FLAGS="--record -j 10"`` from a clean checkout of
commit 83c8ef9 in the project's folder, so ``lock`` was judged in both configurations. The same
checkout first built the base and the revision (``make CONFIG=ofe4 final views revision
revision-views``, 26 minutes), so make built nothing more. The command signed off the base
configuration ``ofe4`` and then the revision ``ofe4_eco1``, one after the other, while the project's
checks of both ran beside them. The whole target took 65 minutes, and both configurations ended
SIGNOFF PASS::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        36 of 36 items passed, 948 s
   PASS  clocks       16 of 16 items passed, 1807 s
   PASS  goals        17 of 17 items passed, 0 s
   SIGNOFF PASS ofe4: 29 passed; not applicable: frozen, antenna, levels, faults, record

   PASS  frozen       18 of 18 items passed, 353 s
   PASS  equiv        6 of 6 items passed, 280 s
   PASS  goals        22 of 22 items passed, 0 s
   PASS  faults       6 of 6 items passed, 230 s
   SIGNOFF PASS ofe4_eco1: 31 passed; not applicable: antenna, levels, record

Both ``--record`` runs wrote the same figures as runs r37 and r40, so ``runs/signoff.csv`` did not
change.

1. Rebuilt base
---------------

The checkout rebuilt release 2.2's base, and its final DEF and views equal release 2.2's byte for
byte. ``git diff v2.2`` shows no change in the RTL, bench, model, constraints, design descriptions,
flow scripts (``flow/spare_record.tcl`` among them) and synthesis script. Since v2.2 the Makefile
gained the revision's targets, and the spare check (``scripts/spare_check.tcl``, which no stage
reads) a revision mode whose base report is as before.

.. table:: Hashes of the rebuilt layouts

   ================================  ==================================================================
   File                              SHA-256
   ================================  ==================================================================
   ``build/ofe4/6_final.def``        094360a5c4467e07584fe3a5388fb7b4f396ab162554a035b260e4784476a384
   ``build/ofe4_eco1/6_final.def``   c364915ec48c9b44517b5e1171970a59477115e3c24044f26328bc2379ec5e2f
   ================================  ==================================================================

The base's LEF and three Liberty views equal ``views/ofe4/base_2_2``, and the revision's equal
``views/ofe4``.

2. Base and revision
--------------------

The table gives both configurations' figures from this run. Each equals run r37 (base) or run r40
(revision).

.. table:: ofe4 base against metal revision 1, run r42

   ===============================  ======================  ======================
   Figure                           Base                    Revision
   ===============================  ======================  ======================
   Setup at SS, func and scan       +40.1 ps, +899.9 ps     +40.1 ps, +899.9 ps
   Hold at FF, both modes           +11.4 ps (0.011378 ns)  +11.4 ps (0.011352 ns)
   ``irq_level`` D, SS / FF         +9365 ps / +52.0 ps     +9365 ps / +52.0 ps
   ``reg_rdata[0]`` D, SS / FF      +5328 ps / +78.7 ps     +5237 ps / +59.1 ps
   ``bad_packet`` D, SS / FF        +490 ps / +36.0 ps      +370 ps / +73.9 ps
   Hold buffers                     1,809                   1,809
   Power at TT                      60.327 mW               60.328 mW
   Idle share                       4.9%                    4.9%
   Static IR drop                   1.27% (8.9 mV)          1.27% (8.9 mV)
   Clock latency at SS              433.4 ps                433.4 ps
   Clock skew, port skew            28.0 ps, 14.0 ps        28.0 ps, 14.0 ps
   Router violations, DRC           0, 0                    0, 0
   Cells added, removed, resized    ..                      0, 0, 0 (moved 0)
   Nets rerouted                    ..                      18 (goal at most 18)
   Layers changed                   ..                      M1 to M5, V1 to V4
   Spares used, left                0, 456                  7, 449
   Mutants caught, all and control  90.0%, 75.0%            93.3%, 80.0%
   ===============================  ======================  ======================

The touched endpoints' figures are those of the ECO's timing step, which the revision's build wrote
again in this checkout (``eco1_timing_base.txt``, ``eco1_timing.txt``).

3. Project checks
-----------------

Every project check of both configurations passed::

   spare_check 6_final: passes; 38 of 38 groups whole, 532 cells, 0.35 % of cell area, reach 25.2 um
   spare_check 6_final (revision): passes; 7 used cells, 35 of 38 groups whole, 449 of 456 gates and
   flops left, reach by type up to 49.8 um (INVx1_ASAP7_75t_R), mean up to 18.8 um
   spare_check: a used spare input back on its tie net fails as it should
   spare_check: an unused spare inverter off its tie net fails as it should
   Limits of the final database: all 1,809 of 1,900, scan_pins 291 of 320, sram_pins 232 of 250
   CHECK scan_shift PASS 16 chains, 20424 flops, 162 to 1351 a chain (base and revision netlists)
   CHECK fourstate PASS on build/ofe4_eco1/6_final.v; ... ID 0fe10101 ...
   CHECK slvt_share PASS 6.45% SLVT (6934 of 107494 cells, limit 28%) (base and revision)
   CHECK idle_power PASS 4.9% (idle 1.197 mW against workload 24.525 mW ...)
   timing_model: SS PASS, worst difference 1.26 ps over 1336 figures (revision)
   unit_placement: 15 of 15 checks passed

4. Release run
--------------

Run r42r is ``signoff run signoff/ofe4_eco1.toml --release -j 10`` in the same checkout, pulled to
commit 465fb51, whose bench patch gains the test of a core reset in lane 3's readout. Make applied
the patches again and synthesized the patched RTL again (``make CONFIG=ofe4 revision``). The patched and
reference netlists hashed as before, and the layout was not touched. The run took 35 minutes and
ended as follows::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 194 s
   PASS  equiv        6 of 6 items passed, 314 s
   PASS  frozen       18 of 18 items passed, 423 s
   PASS  mutants      2 of 2 items passed, 1585 s
   PASS  goals        22 of 22 items passed, 0 s
   PASS  faults       6 of 6 items passed, 258 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS ofe4_eco1: 32 passed; not applicable: antenna, levels

Its figures equal run r42's, and the new test lifted the mutant draw to 28 of 30 and 17 of 20 in
control logic (93.3% and 85.0%), with survivor 104 caught by the core reset run. The layout picture
drawn again from this build equals ``runs/r40_ofe4_eco1_layout.png`` byte for byte.

5. Open
-------

* The revision's mutant draw leaves survivors 4, 15, 94, 96 and 103, which cannot be seen at the
  block's ports. The reasons are given in the release notes, section 2.3.
