Run r18: first clean-checkout sign-off of the new placement
===========================================================

Commit 0fcb2bb, the floorplan of run r13 with the committed views renewed,
was cloned into an empty folder outside the work tree and taken through
``make signoff SIGNOFF_FLAGS=--record``. It rebuilt every stage, and the
rebuilt abstract and timing models equalled the committed ones. The clone lay
where the specification's lock copy could not be found, so the ``lock`` check
was not applicable in this run.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   OPEN  mutants      1 of 2 items passed, 454 s
   PASS  slack        36 of 36 items passed, 1092 s
   PASS  drc          3 of 3 items passed, 1089 s
   PASS  ir           2 of 2 items passed, 1609 s
   PASS  routing      6 of 6 items passed, 1859 s
   PASS  clocks       16 of 16 items passed, 1964 s
   SIGNOFF OPEN ofe (not signed off): 27 passed; open: mutants; not applicable: lock, frozen,
   antenna, levels, faults, record

Setup at SS rose from +39.5 to +44.7 ps against release 1.0, but hold at FF
fell from +8.9 to +7.7 ps, below 1.0's figure, which the new placement had to
keep. The worst hold paths run from the pyramid's ``level2_beat`` registers
through an inverter and an AND gate to the line buffer's ``wd_in`` pins, whose
clock arrives 44 ps after the launching register's through the pyramid's clock
gate. The ECO stage had repaired hold to 10 ps as the router reads it, and run
r08 found the router up to 4.2 ps more optimistic than sign-off at the SRAM
pins, so 10 ps promised no more than about 6 ps at sign-off.

The margin of the ECO stage was therefore raised to 14 ps: 9 ps at sign-off,
1.0's +8.9 ps rounded up, plus the 4.2 ps. The stage then inserted 385 hold
buffers instead of 6, touched 786 nets, left no router or antenna violation and
kept setup at SS within 0.1 ps. The sign-off command's timing check alone
(``--only slack``) then read +44.5 ps of setup and +9.8 ps of hold over both
modes and all corners, and the whole sign-off was run again from a clean
checkout as run r19.

The power estimate fell from 58.1 to 57.5 mW and the routed wire grew from
752,061 to 777,166 um. Every project check passed but the timing-model
comparison, whose ``s_axis_tvalid`` figure grew to 9.52 ps at SS.
