Runs r22 and r23: sign-off of release 1.2
=========================================

Run r22 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit c21e5df, which
holds the gated lanes and loader (RTL frozen at f5a89c8), synthesis at its longest search effort,
the outline derived from the new netlist, the ECO stage's full adder rebuild and its 16 ps hold
margin, and the views renewed from run r21. It rebuilt every stage to GDS in 40 minutes. Its routed
DEF equals that of run r21 byte for byte, and the committed views passed ``rebuilt``. The sign-off
command ended as follows::

   FAIL  goals        12 of 14 items passed, 0 s
   SIGNOFF FAIL ofe (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna,
   levels, faults, record

The two failing goals are the release's size goals, and they stood in ``signoff/pending`` under
keys without the block's name, which the command did not read as open items. The keys were
corrected at commit 88653b6, and run r23 is the sign-off command with ``--record`` on the same
build after that commit, which changes nothing but the pending list and documents::

   OPEN  goals        12 of 14 items passed, 0 s
           fail logic_cells: 76340 (at most 76000) [open: 76,340 logic cells at three lanes ...]
           fail die_area_um2: 47815 (at most 47300) [open: 47,815 um2 of die (248.72 x 192.24 um) ...]
   SIGNOFF OPEN ofe (not signed off): 28 passed; open: goals; not applicable: frozen, antenna,
   levels, faults, record

Run r23 took 20 minutes and wrote the same 26 figures to ``runs/signoff.csv`` as run r22. Run r23r
is the release run (``--release``) on the same build at commit 089c2de, which adds those figures.
It took 23 minutes and failed on the two open goals alone, as the release bars require::

   FAIL  goals        12 of 14 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF FAIL ofe (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna,
   levels, faults

Every project check of ``make signoff`` passed in run r22::

   CHECK fourstate PASS on build/flow/6_final.v; closed start: 1136 clk and 123 reg_clk samples
   CHECK scan_shift PASS 16 chains, 16480 flops, 162 to 1088 a chain; 16 chains shifted 3456 times
   CHECK slvt_share PASS 6.46% SLVT (6084 of 94113 cells, limit 28%) in build/flow/6_final.def
   CHECK idle_power PASS 4.7% (idle 1.016 mW against workload 21.444 mW of standard-cell power
   timing_model: SS PASS, worst difference 0.65 ps over 1336 figures
   timing_model: TT PASS, worst difference 0.71 ps over 1336 figures
   timing_model: FF PASS, worst difference 0.38 ps over 1336 figures
   unit_placement: 13 of 13 checks passed

1. Area by unit
---------------

The cells, flops and area of each unit come from the counting runs of run r20, whose flat netlist
is the one that this run synthesized (76,460 cells, 76,340 logic cells).

.. table:: Units of release 1.1 and release 1.2 (counting runs of run r20)

   =====================  ==================  ==================  ==================
   Unit                   Cells 1.1 / 1.2     Flops 1.1 / 1.2     Area um2 1.1 / 1.2
   =====================  ==================  ==================  ==================
   Solver lane (each)     20,692 / 18,361     3,912 / 3,870       5,701 / 5,448
   Tile loader            12,753 / 9,762      2,495 / 2,197       2,480 / 2,136
   Other units            13,009 / 12,956     2,695 / 2,695       3,218 / 3,216
   Block                  87,837 / 77,800     16,926 / 16,502     22,801 / 21,697
   =====================  ==================  ==================  ==================

2. Before and after
-------------------

The figures below set release 1.1 (run r19) against this release. The placement figures are those
of the unit placement check on the routed layout, with the lane timing from the router's own
extraction. The rest are the sign-off command's.

.. table:: Release 1.1 (run r19) against release 1.2 (run r22)

   =========================================  =========================  =========================
   Figure                                     r19                        r22
   =========================================  =========================  =========================
   Logic cells (synthesis)                    89,008                     76,340
   Die, core                                  50,386 um2, 252.02 x       47,815 um2, 244.40 x
                                              192.24 um                  187.92 um
   Placed cells, cell area                    102,793, 15,001 um2        94,113, 13,988 um2
   Utilization                                53.0%                      53.7%
   Unit placement bounds met                  13 of 13                   13 of 13
   Lane centroids off their memories' line    +13.5, -7.2, -13.4 um      +11.9, -7.2, -11.8 um
   Lane area inside its strip                 99.8, 99.8, 99.9%          99.8, 100.0, 99.9%
   Loader, pyramid, divider centroid x        152.7, 172.6, 142.8 um     147.8, 168.7, 140.0 um
   Pyramid to its line buffer                 98.6 um                    93.4 um
   Input stream to its pins                   104.6 um                   99.9 um
   Divider to each lane's memories            151, 104, 129 um           147, 101, 124 um
   Read setup at SS, lanes 0 to 2             656, 655, 643 ps           590, 617, 620 ps
   Divider setup at SS, lanes 0 to 2          214, 211, 231 ps           169, 197, 188 ps
   Setup slack, func SS, TT, FF               +44.5, +243.4, +311.6      +33.2, +208.1, +284.0
   Setup slack, scan SS, TT, FF               +881.7, +983.6, +1037.7    +888.7, +990.4, +1044.8
   Hold slack, FF, TT, SS (both modes)        +9.8, +19.8, +31.2 ps      +10.5, +19.4, +30.3 ps
   Clock latency, clk at SS (mean)            360 ps                     449 ps
   Clock skew, at the port registers          19.0, 10.8 ps              39.6, 21.5 ps
   Clock slew at the registers                31.2 ps                    25.1 ps
   Routed wire length                         777,345 um                 697,170 um
   Power at TT, bench workload (clock tree)   57.6 mW (4.6 mW)           51.5 mW (3.7 mW)
   Idle power, share of full load             3.1%                       4.7%
   Static IR drop                             1.22%                      1.34%
   DRC markers beyond a stock block           0                          0
   SLVT share                                 2.80%                      6.46%
   Mutants caught, all and control            25 of 30, 17 of 20         27 of 30, 16 of 20
   Model against block, worst                 9.53 ps                    0.71 ps
   =========================================  =========================  =========================

The worst setup path is now in the divider (``transfer_denominator_mantissa`` to
``stage1_remainder``), 11.3 ps below release 1.1's worst. The bank gates put a second level of
gating into each lane, so the tree is about 90 ps longer and its skew doubled, but the tree's
clock slew fell and timing is met in every mode and corner. The hold margin of 16 ps held the line
buffer's write data at +10.5 ps. Power fell by 6.1 mW, of which 0.9 mW in the clock tree, because
the gated banks take no clock edge while they hold. The idle share rose from 3.1 to 4.7%, because
the workload's standard-cell power fell from 29.45 to 21.44 mW while the idle power stayed near
1 mW. The SLVT share rose to 6.46%, far below its limit of 28%.

The seven surviving mutants are listed with their reasons in the specification's verification
section. None can be answered in this release, because the testbench is locked.

3. Open items and what was not checked
--------------------------------------

The two size goals of the release stay open, with three attempts at the area recorded in run r20:
76,340 logic cells against 76,000 and 47,815 um2 of die against 47,300 um2. The SRAM figures rest
on typical-only views, and DRC ran on the command's sample of windows. The rerun of run r23 did
not repeat the project's own checks, which are unchanged by its commit.
