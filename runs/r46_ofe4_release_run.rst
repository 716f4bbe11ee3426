Run r46: release run of ofe4, release 2.4
=========================================

Run r46 is ``make CONFIG=ofe4 signoff-run SIGNOFF_FLAGS="--release -j 10"`` in the checkout of run
r44, pulled to commit aa4004f. That commit sets ``ofe4``'s port skew goal from the new layout
(commit 6d87ba5) and holds run r44's figures in ``runs/signoff.csv``. The pull changed no stage
input, so make built nothing, and the sign-off command judged the same layout as run r44 (final
DEF hashes as recorded there) with the release bars, ``record`` among them. The project's checks,
which run r44 passed on this layout, were not run again. The base and the revision ended SIGNOFF
PASS::

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 330 s
   PASS  slack        36 of 36 items passed, 1078 s
   PASS  mutants      2 of 2 items passed, 1551 s
   PASS  clocks       16 of 16 items passed, 2130 s
   PASS  goals        17 of 17 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS ofe4: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 360 s
   PASS  frozen       20 of 20 items passed, 472 s
   PASS  slack        36 of 36 items passed, 943 s
   PASS  mutants      2 of 2 items passed, 1520 s
   PASS  clocks       16 of 16 items passed, 1793 s
   PASS  goals        22 of 22 items passed, 0 s
   PASS  faults       6 of 6 items passed, 273 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS ofe4_eco1: 32 passed; not applicable: antenna, levels

Every figure equals run r44's, so ``record`` passed, and the port skew of 15.3 ps now meets the goal
of 16.3 ps. ``make CONFIG=ofe4 hold-count`` in the project's own build of the same layout gives
all 1,425 of 1,500, scan_pins 288 of 305 and sram_pins 216 of 230 under the new bounds.
