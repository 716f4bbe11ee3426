Run r40: sign-off of ofe4 metal revision 1
==========================================

Run r40 is ``signoff run signoff/ofe4_eco1.toml --record -j 10`` from a clean checkout of commit
f47f86b in the project's folder, so ``lock`` was judged. The checkout had rebuilt the release 2.2
base from commit 0a13320, whose base files that commit keeps, and make built the revision from it
(``make CONFIG=ofe4 revision revision-views``). The base's final DEF hashes as in run r39 and its
four views equal those of v2.2, now kept in ``views/ofe4/base_2_2``. The revision's four views are
the block's current ones. The sign-off command took 32 minutes and ended as follows::

   PASS  frozen       18 of 18 items passed, 346 s
   PASS  equiv        6 of 6 items passed, 284 s
   PASS  slack        36 of 36 items passed, 694 s
   PASS  clocks       16 of 16 items passed, 1518 s
   PASS  drc          3 of 3 items passed, 1265 s
   PASS  mutants      2 of 2 items passed, 1321 s
   PASS  goals        22 of 22 items passed, 0 s
   PASS  faults       6 of 6 items passed, 213 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ofe4_eco1: 31 passed; not applicable: antenna, levels, record

The whole sign-off of the base configuration ``ofe4`` was not run again in this release. Its layout
is the one signed off in run r37, rebuilt byte for byte.

1. Base against revision
------------------------

The table compares run r37 (release 2.2) with run r40. Hold buffers and the idle share come from
the project's checks on each layout.

.. table:: ofe4, release 2.2 base against metal revision 1

   ===============================  ======================  ======================
   Figure                           Base (r37)              Revision (r40)
   ===============================  ======================  ======================
   Setup at SS, func and scan       +40.1 ps, +899.9 ps     +40.1 ps, +899.9 ps
   Hold at FF, both modes           +11.4 ps                +11.4 ps (0.011352 ns)
   ``irq_level`` D, SS / FF         +9365 ps / +52.0 ps     +9365 ps / +52.0 ps
   ``reg_rdata[0]`` D, SS / FF      +5328 ps / +78.7 ps     +5237 ps / +59.1 ps
   ``bad_packet`` D, SS / FF        +490 ps / +36.0 ps      +370 ps / +73.9 ps
   Hold buffers                     1,809                   1,809 (no cell added)
   Power at TT                      60.327 mW               60.328 mW
   Idle share                       4.9%                    4.9%
   Static IR drop                   1.27%                   1.27% (8.9 mV)
   Clock latency at SS              433.4 ps                433.4 ps
   Clock skew, port skew            28.0 ps, 14.0 ps        28.0 ps, 14.0 ps
   Router violations, DRC           0, 0                    0, 0
   Wire                             862,487 um              862,723 um
   Cells added, removed, resized    0, 0, 0                 0, 0, 0 (moved 0)
   Nets rerouted                                            18 (goal at most 18)
   Layers changed                                           M1 to M5, V1 to V4
   Spares used                                              7 of 456
   ===============================  ======================  ======================

The touched endpoints' figures are those of the ECO's timing step (run r39). The sign-off's worst
figures did not move, and every goal of the base held.

2. Spares and layers
--------------------

The spare check of the revision passed and both of its faults failed as they should::

   spare_check: a used spare input back on its tie net fails as it should
   spare_check: an unused spare inverter off its tie net fails as it should
   spare_check 6_final (revision): passes; 7 used cells, 35 of 38 groups whole, 449 of 456 gates and
   flops left, reach by type up to 49.8 um (INVx1_ASAP7_75t_R), mean up to 18.8 um

The spares used were ``spare_2_4`` (NAND2, INVx1) for the interrupt, ``spare_1_5`` (NOR2, INVx1) for
the read data and ``spare_3_5`` (INVx1, OAI22, INVx2) for BAD_PACKET, whose nearest group had one
inverter left after the interrupt and the change needs two. Left by type: INVx1 35, INVx2 37, NAND2
75, NOR2 75, OAI22 37, and 38 of every other type. The reach of the inverters and the OAI22 is now
about 49 um, that of the rest 25.1 to 25.6 um.

The touched nets' layers (``eco1_layers.txt``) change M1 to M4 and their vias. V4 and M5 change at
one via only, where ``_055198_``, the data net of read-data bit 0, lost its register's pin and was
laid again below M5. ``frozen`` held V0, V5 to V9, M6 to M9 and Pad unchanged.

3. Project checks
-----------------

``make CONFIG=ofe4 revision-checks`` ran beside the command and passed::

   CHECK fourstate PASS on build/ofe4_eco1/6_final.v; ... ID 0fe10101 ...
   CHECK scan_shift PASS 16 chains, 20424 flops, 162 to 1351 a chain; 16 chains shifted 4245 times
   scan_shift: two flops swapped between chains 0 and 1 fail as they should
   CHECK slvt_share PASS 6.45% SLVT (6934 of 107494 cells, limit 28%) in build/ofe4_eco1/6_final.def
   CHECK idle_power PASS 4.9% (idle 1.197 mW against workload 24.525 mW of standard-cell power ...)

4. Open
-------

* The revision's own mutant draw left six survivors (4, 15, 94, 96, 103 and 104), none on the
  changed lines: a constant bit of the loader's select, a bypass data bit of lane 3's tile memory,
  ``turn_cycle == ETA_READY`` inverted in lanes 1 and 2, lane 2's ``next_valid`` stuck at 1, and an
  in-flight valid of lane 3's unload. The mutant check passed (93.3% and 80.0%), and no better test
  was written for them in this release.
* The release run (``--release``) of ``ofe4_eco1`` was not made.
