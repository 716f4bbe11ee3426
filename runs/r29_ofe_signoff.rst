Runs r29 and r29r: sign-off of ofe after the configuration change
==================================================================

Run r29 is ``make CONFIG=ofe signoff SIGNOFF_FLAGS="--record -j 10"`` from a clean checkout of
commit 7f313d0, which holds the configuration change of release 2.0 and the ``ofe4`` rows of run
r28 in ``runs/signoff.csv``. It shows that the three-lane block still builds and signs off from
its own design description, build folder and views folder. It rebuilt every stage to GDS and ran
every check in 36 minutes. Its synthesized netlist and its routed DEF equal those of run r26 byte
for byte, and so do its four views, which now lie in ``views/ofe``. The sign-off command ended as
follows::

   PASS  mutants      2 of 2 items passed, 1106 s
   PASS  drc          3 of 3 items passed, 1041 s
   PASS  goals        14 of 14 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ofe: 29 passed; not applicable: frozen, antenna, levels, faults, record

The recorded figures equal those of run r26, so ``runs/signoff.csv`` did not change, and its
``ofe4`` rows stood as run r28 wrote them.

The project's own checks passed as in run r26::

   CHECK fourstate PASS on build/ofe/6_final.v; closed start: 1136 clk and 123 reg_clk samples ...
   CHECK scan_shift PASS 16 chains, 16480 flops, 162 to 1088 a chain; 16 chains shifted 3456 times ...
   CHECK slvt_share PASS 6.32% SLVT (5894 of 93261 cells, limit 28%) in build/ofe/6_final.def
   CHECK idle_power PASS 4.4% (idle 0.934 mW against workload 21.211 mW of standard-cell power ...)
   timing_model: SS PASS, worst difference 0.78 ps over 1336 figures
   timing_model: TT PASS, worst difference 0.65 ps over 1336 figures
   timing_model: FF PASS, worst difference 0.53 ps over 1336 figures
   abstract_pins: PASS, 378 signal pins on the south edge and 2 supply pins on M9 checked ...
   unit_placement: 13 of 13 checks passed

The floorplan check passed its 17 items with ``sram/count`` at eight macros for three lanes. The
mutant draw and its survivors (4, 19, 27, 94, 95 and 100) are those of run r26. The figures are
those of the README's three-lane table: setup +34.8 ps, hold +12.2 ps at FF, 75,528 logic cells,
47,185 um2 of die and 51.3 mW. The layout picture is that of run r26 (``runs/layout.png``). As in
run r26, the SRAM figures rest on typical-only views and the DRC deck ran on a sample of windows.

Release run
-----------

Run r29r is ``signoff run signoff/ofe.toml --release -j 10`` on commit 6b763a6, in the checkout and
build of run r29. Between the two commits only documents, run records and ``runs/signoff.csv``
changed, and the ``ofe`` rows of that file did not. It took 21 minutes and ended as follows::

   PASS  goals        14 of 14 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed
   SIGNOFF PASS ofe: 30 passed; not applicable: frozen, antenna, levels, faults
