Runs r28 and r28r: sign-off of ofe4
====================================

Run r28 is ``make CONFIG=ofe4 signoff SIGNOFF_FLAGS="--record -j 10"`` from a clean checkout of
commit e437547, which holds the four-lane design description, the scripts that take their lanes
from the layout, the views of run r27 and the release 2.0 goals of ``signoff/ofe4.toml``. It
rebuilt every stage to GDS and ran every check in 41 minutes. Its routed DEF and its four views
equal those of run r27 byte for byte, so the layout of the run r27 record is the one signed off
here. The sign-off command ended as follows::

   PASS  mutants      2 of 2 items passed, 1292 s
   PASS  drc          3 of 3 items passed, 1226 s
   PASS  clocks       16 of 16 items passed, 1673 s
   PASS  goals        15 of 15 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ofe4: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record gained 26 rows under the name ``ofe4``. The 26 rows of ``ofe`` stayed as they were, which
``git diff runs/signoff.csv`` shows as insertions only.

1. Project checks
-----------------

The project's own checks ran beside the sign-off command and all passed::

   CHECK fourstate PASS on build/ofe4/6_final.v; closed start: 1136 clk and 123 reg_clk samples ...
   CHECK scan_shift PASS 16 chains, 20386 flops, 162 to 1349 a chain; 16 chains shifted 4239 times ...
   CHECK slvt_share PASS 6.54% SLVT (7678 of 117349 cells, limit 28%) in build/ofe4/6_final.def
   CHECK idle_power PASS 4.2% (idle 1.042 mW against workload 24.882 mW of standard-cell power ...)
   timing_model: SS PASS, worst difference 1.63 ps over 1336 figures
   timing_model: TT PASS, worst difference 0.83 ps over 1336 figures
   timing_model: FF PASS, worst difference 0.72 ps over 1336 figures
   abstract_pins: PASS, 378 signal pins on the south edge and 2 supply pins on M9 checked ...
   unit_placement: 15 of 15 checks passed

The floorplan check passed its 17 items on the finished layout at 54.0% of 57,261 um2, with
``sram/count`` at ten macros for four lanes. The fault copies of the view checks failed as they should. The routed
lane timing is listed below.

.. table:: Lane timing of the routed layout

   ======  ================  ================  ================  ================
   Lane    Read setup, SS    Input hold, FF    Loader write, SS  Divider, SS
   ======  ================  ================  ================  ================
   0       778.8 ps          30.2 ps           321.4 ps          256.3 ps
   1       753.0 ps          29.9 ps           269.4 ps          226.9 ps
   2       739.1 ps          33.6 ps           428.3 ps          187.9 ps
   3       759.5 ps          30.5 ps           375.5 ps          167.2 ps
   ======  ================  ================  ================  ================

2. Against release 1.3
----------------------

.. table:: Sign-off figures of ofe4 (r28) against ofe (r26)

   ==============================  ==================  ==================
   Figure                          ofe, r26            ofe4, r28
   ==============================  ==================  ==================
   Logic cells                     75,528              94,421
   Die                             47,185 um2          59,365 um2
   Placed cells                    93,261              117,349
   Setup, func and scan, SS        +34.8, +908.9 ps    +26.8, +824.3 ps
   Hold, FF / TT / SS              +12.2 / +20.2 /     +12.4 / +19.3 /
                                   +27.7 ps            +29.2 ps
   Clock latency at SS             420 ps              449 ps
   Skew, port skew                 29.8, 16.1 ps       33.9, 18.0 ps
   Power at TT                     51.3 mW             60.6 mW
   SRAM power                      34.5 mW             41.8 mW
   Idle share                      4.4%                4.2%
   IR drop                         1.30%               1.27%
   SLVT share                      6.32%               6.54%
   Wire                            699,072 um          864,864 um
   Mutants, all and control        27/30, 17/20        27/30, 15/20
   Timing models, worst            0.78 ps             1.63 ps
   ==============================  ==================  ==================

The bench showed four lanes, 996 cycles an iteration, 8,870 tile cycles, 1,748 load cycles and
40.8 fps. The sign-off command counts 94,421 logic cells, ten fewer than the synthesis table of
run r27, as it leaves the macros out.

The mutant draw over the four-lane RTL caught 27 of 30 over all modules and 15 of 20 in control
logic, both above their bars, and left eight survivors (4, 14, 26, 94, 96, 100, 103 and 104). The
specification's verification section gives the reason for each.

3. Release run
--------------

Run r28r is ``signoff run signoff/ofe4.toml --release -j 10`` on commit 6b763a6, in the checkout and
build of run r28. Between the two commits only documents, run records and ``runs/signoff.csv``
changed. It took 31 minutes and ended as follows::

   PASS  goals        15 of 15 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS ofe4: 30 passed; not applicable: frozen, antenna, levels, faults

4. Not checked
--------------

The SRAM figures rest on typical-only views, and the DRC deck ran on 124 of the die's 616
windows. No fault is listed in ``signoff/ofe4.toml``, since the sign-off command's fault check
cannot catch a fault with a goal, and the three-lane case of the lane count was shown by hand in
run r27. The placed-netlist scan simulation ran in CI, not in this run.
