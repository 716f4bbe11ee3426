Runs r43 and r43r: sign-off of ofe, release 2.3
===============================================

Run r43 is ``make CONFIG=ofe signoff SIGNOFF_FLAGS="--record -j 10"`` in the checkout of run r42
(commit 83c8ef9, in the project's folder), after that run, so ``lock`` was judged in both
configurations. The checkout had built the base and the revision of ``ofe`` beside those of
``ofe4``, so make built nothing more. The command signed off the base configuration ``ofe`` and then
the revision ``ofe_eco1`` while the project's checks of both ran beside them. The whole target took
46 minutes, and both configurations ended SIGNOFF PASS::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   SIGNOFF PASS ofe: 29 passed; not applicable: frozen, antenna, levels, faults, record

   PASS  frozen       18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   PASS  faults       6 of 6 items passed
   SIGNOFF PASS ofe_eco1: 31 passed; not applicable: antenna, levels, record

Both ``--record`` runs wrote the same figures as runs r38 and r41, so ``runs/signoff.csv`` did not
change.

1. Rebuilt base
---------------

The base's final DEF equals release 2.2's byte for byte, and its LEF and three Liberty views equal
``views/ofe/base_2_2``. The revision's views equal ``views/ofe``.

.. table:: Hashes of the rebuilt layouts

   ================================  ==================================================================
   File                              SHA-256
   ================================  ==================================================================
   ``build/ofe/6_final.def``         95ab9d1f66559572f55c698d96dcac2df8863e059a0d3e9adde7ebb342484e2d
   ``build/ofe_eco1/6_final.def``    b24820189c189ef29ab0c6b927bfa2b82baee822dfabdfd05dd85c5710646847
   ================================  ==================================================================

2. Base and revision
--------------------

The table gives both configurations' figures from this run. Each equals run r38 (base) or run r41
(revision).

.. table:: ofe base against metal revision 1, run r43

   ===============================  ======================  ======================
   Figure                           Base                    Revision
   ===============================  ======================  ======================
   Setup at SS, func and scan       +39.7 ps, +891.6 ps     +39.7 ps, +891.5 ps
   Hold at FF, both modes           +12.1 ps (0.012088 ns)  +12.1 ps (0.012088 ns)
   ``irq_level`` D, SS / FF         +9581 ps / +57.1 ps     +9581 ps / +57.2 ps
   ``reg_rdata[0]`` D, SS / FF      +5365 ps / +70.6 ps     +5321 ps / +83.1 ps
   ``bad_packet`` D, SS / FF        +515 ps / +39.8 ps      +373 ps / +83.7 ps
   Hold buffers                     2,526                   2,526
   Power at TT                      51.274 mW               51.274 mW
   Idle share                       5.6%                    5.6%
   Static IR drop                   1.30% (9.1 mV)          1.30% (9.1 mV)
   Clock latency at SS              441.6 ps                441.6 ps
   Clock skew, port skew            34.4 ps, 19.9 ps        34.4 ps, 19.9 ps
   Router violations, DRC           0, 0                    0, 0
   Cells added, removed, resized    ..                      0, 0, 0 (moved 0)
   Nets rerouted                    ..                      17 (goal at most 17)
   Layers changed                   ..                      M1 to M5, V1 to V4
   Spares used, left                0, 504                  7, 497
   Mutants caught, all and control  90.0%, 85.0%            93.3%, 85.0%
   ===============================  ======================  ======================

The touched endpoints' figures are those of the ECO's timing step, which the revision's build wrote
again in this checkout.

3. Project checks
-----------------

Every project check of both configurations passed::

   spare_check 6_final: passes; 42 of 42 groups whole, 588 cells, 0.48 % of cell area, reach 25.4 um
   spare_check 6_final (revision): passes; 7 used cells, 40 of 42 groups whole, 497 of 504 gates and
   flops left, reach by type up to 49.9 um (INVx1_ASAP7_75t_R), mean up to 17.2 um
   Limits of the final database: all 2,526 of 2,650, scan_pins 263 of 290
   CHECK slvt_share PASS 6.58% SLVT (5816 of 88377 cells, limit 28%) (base and revision)
   CHECK idle_power PASS 5.6% (idle 1.190 mW against workload 21.096 mW ...)
   timing_model: SS PASS, worst difference 0.80 ps over 1336 figures
   unit_placement: 13 of 13 checks passed

4. Release run
--------------

Run r43r is ``signoff run signoff/ofe_eco1.toml --release -j 10`` in the same checkout at commit
465fb51, after run r42r. The patched and reference netlists hashed as in run r43. The run took 25
minutes and ended as follows::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 233 s
   PASS  equiv        6 of 6 items passed, 291 s
   PASS  frozen       18 of 18 items passed, 372 s
   PASS  mutants      2 of 2 items passed, 1252 s
   PASS  goals        21 of 21 items passed, 0 s
   PASS  faults       6 of 6 items passed, 241 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS ofe_eco1: 32 passed; not applicable: antenna, levels

Its figures equal run r43's, and the mutant draw caught 28 of 30 and 17 of 20 in control logic. The
layout picture drawn again from this build equals ``runs/r41_ofe_eco1_layout.png`` byte for byte.

5. Open
-------

* The revision's mutant draw leaves survivors 4, 19, 94, 95 and 103, which the bench does not reach
  from the block's ports (release notes, section 2.3).
