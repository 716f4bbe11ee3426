Run r41: sign-off of ofe metal revision 1
=========================================

Run r41 is ``signoff run signoff/ofe_eco1.toml --record -j 10`` from the same clean checkout of
commit f47f86b as run r40, right after it. The release 2.2 base of ``ofe`` was rebuilt there from
commit 0a13320, its final DEF hashes as in run r39, and its four views equal those of v2.2, now in
``views/ofe/base_2_2``. The sign-off command took 24 minutes and ended as follows::

   PASS  equiv        6 of 6 items passed, 216 s
   PASS  frozen       18 of 18 items passed, 262 s
   PASS  slack        36 of 36 items passed, 466 s
   PASS  drc          3 of 3 items passed, 1083 s
   PASS  clocks       16 of 16 items passed, 1105 s
   PASS  mutants      2 of 2 items passed, 1143 s
   PASS  goals        21 of 21 items passed, 0 s
   PASS  faults       6 of 6 items passed, 205 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ofe_eco1: 31 passed; not applicable: antenna, levels, record

The whole sign-off of the base configuration ``ofe`` was not run again in this release. Its layout
is the one signed off in run r38, rebuilt byte for byte.

1. Base against revision
------------------------

The table compares run r38 (release 2.2) with run r41.

.. table:: ofe, release 2.2 base against metal revision 1

   ===============================  ======================  ======================
   Figure                           Base (r38)              Revision (r41)
   ===============================  ======================  ======================
   Setup at SS, func and scan       +39.7 ps, +891.6 ps     +39.7 ps, +891.5 ps
   Hold at FF, both modes           +12.1 ps                +12.1 ps (0.012088 ns)
   ``irq_level`` D, SS / FF         +9581 ps / +57.1 ps     +9581 ps / +57.2 ps
   ``reg_rdata[0]`` D, SS / FF      +5365 ps / +70.6 ps     +5321 ps / +83.1 ps
   ``bad_packet`` D, SS / FF        +515 ps / +39.8 ps      +373 ps / +83.7 ps
   Hold buffers                     2,526                   2,526 (no cell added)
   Power at TT                      51.27 mW                51.27 mW
   Idle share                       5.6%                    5.6%
   Static IR drop                   1.30%                   1.30% (9.1 mV)
   Clock latency at SS              441.6 ps                441.6 ps
   Clock skew, port skew            34.4 ps, 19.9 ps        34.4 ps, 19.9 ps
   Router violations, DRC           0, 0                    0, 0
   Wire                             722,114 um              722,306 um
   Cells added, removed, resized    0, 0, 0                 0, 0, 0 (moved 0)
   Nets rerouted                                            17 (goal at most 17)
   Layers changed                                           M1 to M5, V1 to V4
   Spares used                                              7 of 504
   ===============================  ======================  ======================

The touched endpoints' figures are those of the ECO's timing step (run r39). Every goal of the base
held.

2. Spares and layers
--------------------

The spare check of the revision passed and both of its faults failed as they should::

   spare_check 6_final (revision): passes; 7 used cells, 40 of 42 groups whole, 497 of 504 gates and
   flops left, reach by type up to 49.9 um (INVx1_ASAP7_75t_R), mean up to 17.2 um

``spare_1_5`` (NAND2, NOR2, INVx1, INVx2) serves both the interrupt and the read data, and
``spare_2_6`` (INVx1, OAI22, INVx2) serves BAD_PACKET, since ``spare_1_5`` had no inverter left. Left
by type: INVx1 40, INVx2 40, OAI22 41, NAND2 83, NOR2 83, and 42 of every other type. The reach of
the inverters and the OAI22 is now 49.3 to 49.9 um.

The ID decode net ``_049584_`` reaches M7 as released. It kept its wiring and got a branch on M1 to
M4 in the last route pass. V4 and M5 change only where ``_000035_`` (ABORT's synchronizer output)
and ``_072698_`` (the data net of read-data bit 0) lost a pin and were laid again below M5.

3. Project checks
-----------------

``make CONFIG=ofe revision-checks`` passed::

   CHECK fourstate PASS on build/ofe_eco1/6_final.v; ... ID 0fe10101 ...
   CHECK scan_shift PASS 16 chains, 16522 flops, 162 to 1091 a chain; 16 chains shifted 3465 times
   CHECK slvt_share PASS 6.58% SLVT (5816 of 88377 cells, limit 28%) in build/ofe_eco1/6_final.def
   CHECK idle_power PASS 5.6% (idle 1.190 mW against workload 21.096 mW of standard-cell power ...)
   timing_model: FF PASS, worst difference 0.65 ps over 1336 figures
   abstract_pins: PASS, 378 signal pins on the south edge and 2 supply pins on M9 ...

4. Open
-------

* Five mutants of the revision's draw survived (4, 19, 94, 95 and 103), none on the changed lines.
  The mutant check passed (93.3% and 85.0%).
* The release run (``--release``) of ``ofe_eco1`` was not made.
