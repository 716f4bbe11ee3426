Runs r26 and r26r: sign-off of release 1.3
==========================================

Run r26 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit ade2ae8, which
holds the pyramid builder's eight bank gates (RTL frozen at 6139e62), the outline from the
specification's rule on the new netlist, the ECO stage's split hold margin (14 ps at registers, 20
ps at SRAM inputs), and the views renewed from run r25. It rebuilt every stage to GDS and ran
every check in 35 minutes, and its routed DEF equals that of run r25 byte for byte. The committed
views passed ``rebuilt``. The sign-off command ended as follows::

   PASS  goals        14 of 14 items passed, 0 s
   figures: ... synth_cells=75654 die_area_um2=47185 core_area_um2=45310 cell_area_um2=13905
   wire_length_um=6.9907e+05 power_mw=51.311 period_ns=1.176 setup_slack_ns=0.034757
   hold_slack_ns=0.012185 ...
   SIGNOFF PASS ofe: 29 passed; not applicable: frozen, antenna, levels, faults, record

Run r26r is the release run (``--release``) on the same build at commit f775930, which adds the
figures that run r26 wrote to ``runs/signoff.csv``. It took 22 minutes and passed every release
bar::

   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS ofe: 30 passed; not applicable: frozen, antenna, levels, faults

Both size goals of release 1.2 are met, 75,528 logic cells against 76,000 and 47,185 um2 of die
against 47,300, and every other goal of the release holds. The pending list is empty. The project's
own checks of ``make signoff`` gave::

   CHECK fourstate PASS on build/flow/6_final.v; closed start: 1136 clk and 123 reg_clk samples
   CHECK scan_shift PASS 16 chains, 16480 flops, 162 to 1088 a chain; 16 chains shifted 3456 times
   CHECK slvt_share PASS 6.32% SLVT (5894 of 93261 cells, limit 28%) in build/flow/6_final.def
   CHECK idle_power PASS 4.4% (idle 0.934 mW against workload 21.211 mW of standard-cell power
   timing_model: SS PASS, worst difference 0.78 ps over 1336 figures
   timing_model: TT PASS, worst difference 0.65 ps over 1336 figures
   timing_model: FF PASS, worst difference 0.53 ps over 1336 figures
   unit_placement: 13 of 13 checks passed

1. Area by unit
---------------

The cells, flops and area of each unit come from the counting runs of ``make unit-area``: run r24a
for release 1.2 and the same script on the frozen RTL for release 1.3. Each unit includes its
submodules, and the area is that of the standard cells, with the macros apart.

.. table:: Units of release 1.2 and release 1.3 (counting runs)

   ======================  ==================  ==================  ==================  =================
   Unit                    Cells 1.2 / 1.3     Flops 1.2 / 1.3     Enabled 1.2 / 1.3   Area um2 1.2/1.3
   ======================  ==================  ==================  ==================  =================
   Solver lane 0           18,339 / 18,354     3,870 / 3,870       83 / 83             2,693 / 2,696
   Solver lane 1           18,366 / 18,350     3,870 / 3,870       83 / 83             2,696 / 2,698
   Solver lane 2           18,401 / 18,340     3,870 / 3,870       83 / 83             2,702 / 2,698
   Tile loader             9,736 / 9,757       2,197 / 2,197       118 / 118           1,445 / 1,445
   Pyramid builder         6,057 / 4,922       1,368 / 1,368       995 / 193           882 / 780
   Background detector     1,377 / 1,381       84 / 84             66 / 66             175 / 176
   Input stream            915 / 958           270 / 270           267 / 267           136 / 138
   Output stream           1,242 / 1,240       270 / 270           270 / 270           176 / 176
   Divider                 2,071 / 2,135       374 / 374           51 / 51             286 / 290
   Sequencer               595 / 598           148 / 148           133 / 133           83 / 83
   Register file           548 / 549           140 / 140           125 / 125           76 / 76
   Register port           105 / 105           35 / 35             2 / 2               15 / 15
   Block                   77,806 / 76,739     16,502 / 16,502     2,276 / 1,474       11,371 / 11,278
   ======================  ==================  ==================  ==================  =================

The pyramid builder lost 1,135 cells and 102 um2. The other units moved by up to 64 cells either
way, which is the spread that synthesis shows for a change elsewhere in the text (run r24). The flat
netlist of the flow has 75,654 cells and 75,528 logic cells by the sign-off count, against 76,460
and 76,340.

2. Before and after
-------------------

The figures below set release 1.2 (run r22) against this release. The placement figures are those
of the unit placement check on the routed layout, with the lane timing from the router's own
extraction. The rest are the sign-off command's.

.. table:: Release 1.2 (run r22) against release 1.3 (run r26)

   =========================================  =========================  =========================
   Figure                                     r22                        r26
   =========================================  =========================  =========================
   Logic cells (synthesis)                    76,340                     75,528
   Die, core                                  47,815 um2, 244.40 x       47,185 um2, 243.92 x
                                              187.92 um                  185.76 um
   Placed cells, cell area                    94,113, 13,988 um2         93,261, 13,905 um2
   Utilization                                53.7%                      54.2%
   Hold buffers of the ECO stage              1,179                      648
   Unit placement bounds met                  13 of 13                   13 of 13
   Lane centroids off their memories' line    +11.9, -7.2, -11.8 um      +13.4, -6.9, -12.3 um
   Lane area inside its strip                 99.8, 100.0, 99.9%         99.8, 99.9, 99.8%
   Loader, pyramid, divider centroid x        147.8, 168.7, 140.0 um     148.4, 169.1, 140.9 um
   Pyramid to its line buffer                 93.4 um                    90.1 um
   Input stream to its pins                   99.9 um                    102.7 um
   Divider to each lane's memories            147, 101, 124 um           146, 99, 121 um
   Read setup at SS, lanes 0 to 2             590, 617, 620 ps           635, 592, 632 ps
   Divider setup at SS, lanes 0 to 2          169, 197, 188 ps           158, 155, 178 ps
   Setup slack, func SS, TT, FF               +33.2, +208.1, +284.0      +34.8, +225.4, +293.1
   Setup slack, scan SS, TT, FF               +888.7, +990.4, +1044.8    +908.9, +1002.2, +1050.7
   Hold slack, FF, TT, SS (both modes)        +10.5, +19.4, +30.3 ps     +12.2, +20.2, +27.7 ps
   Clock latency, clk at SS (mean)            449 ps                     420 ps
   Clock skew, at the port registers          39.6, 21.5 ps              29.8, 16.1 ps
   Clock slew at the registers                25.1 ps                    25.7 ps
   Routed wire length                         697,170 um                 699,072 um
   Power at TT, bench workload (clock tree)   51.5 mW (3.7 mW)           51.3 mW (3.5 mW)
   Idle power, share of full load             4.7%                       4.4%
   Static IR drop                             1.34%                      1.30%
   DRC markers beyond a stock block           0                          0
   SLVT share                                 6.46%                      6.32%
   Mutants caught, all and control            27 of 30, 16 of 20         27 of 30, 17 of 20
   Model against block, worst                 0.71 ps                    0.78 ps
   =========================================  =========================  =========================

The worst setup path at SS is now in lane 2, from the turn's ``flow_shift`` to the datapath's
``flow_new``, 1.6 ps better than release 1.2's worst. The worst hold path at FF runs from lane 1's
``tag`` into a scan input of its unload unit, and the SRAM inputs have more margin than before
(the line buffer read +16.5 ps on the layout of release 1.2 with the same margins, run r24). The
split margin took 531 fewer hold buffers and raised hold at FF by 1.7 ps. The tree is 29 ps
shorter and its skew 10 ps lower on the smaller core. Power fell by 0.2 mW, all of it in the
clock tree, because the pyramid's gated banks take no clock edge while they hold.

The mutant draw over the new RTL left six survivors (4, 19, 27, 94, 95 and 100), each also a
survivor of release 1.2 and listed with its reason in the specification's verification section.
Mutant 103, the seventh survivor of release 1.2, was proved equivalent to the design in this run
(``next_valid`` stuck at 1 in lane 2's successor search), so the control draw counts 17 of 20
caught. No new survivor appeared.

3. What was not checked
-----------------------

The SRAM figures rest on typical-only views, and DRC ran on the command's sample of 100 of the
die's 500 windows. The command judges no antenna rule, since the kit has none.
