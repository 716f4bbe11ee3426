Runs r37 and r37r: sign-off of ofe4, release 2.2
==================================================

Run r37 is ``make CONFIG=ofe4 signoff SIGNOFF_FLAGS="--record -j 10"`` from a clean checkout of
commit 240ac7e in the project's folder, so ``lock`` was judged. The layout and views had been built in the
same checkout at its first commit, 7ba62eb, whose layout inputs 240ac7e keeps, so make rebuilt
nothing. The sign-off command took 31 minutes and the project's checks 42. The commit holds the common trunk
fix, the spare groups, the route stage's setup repair on failing paths only, release 2.2's goals
and the views of run r36. The run rebuilt every stage to GDS and ran every check. Its placed and
routed DEFs equal those of run r36's layout with spares byte for byte, and its four views those
committed. The sign-off command ended as follows::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        36 of 36 items passed, 943 s
   PASS  clocks       16 of 16 items passed, 1830 s
   PASS  goals        17 of 17 items passed, 0 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ofe4: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record's changed rows of ``ofe4`` are those of cell area, hold, power, setup, timed endpoints
and wire length.

1. Project checks
-----------------

The project's own checks ran beside the sign-off command and all passed::

   spare_check: a placed layout without one spare NAND fails as it should
   spare_check: a spare inverter off its tie net fails as it should
   spare_check 3_place: passes; 38 of 38 groups whole, 532 cells, 0.36 % of cell area, reach 25.2 um ...
   spare_check 6_final: passes; 38 of 38 groups whole, 532 cells, 0.35 % of cell area, reach 25.2 um ...
   output_loads: a scan input buffer without loads fails as it should
   Limits of the final database: all 1,809 of 1,900, scan_pins 291 of 320, sram_pins 232 of 250
   CHECK scan_shift PASS 16 chains, 20424 flops, 162 to 1351 a chain; 16 chains shifted 4245 times ...
   scan_shift: two flops swapped between chains 0 and 1 fail as they should
   CHECK slvt_share PASS 6.45% SLVT (6934 of 107494 cells, limit 28%) in build/ofe4/6_final.def
   CHECK idle_power PASS 4.9% (idle 1.197 mW against workload 24.525 mW of standard-cell power ...)
   timing_model: SS PASS, worst difference 1.12 ps over 1336 figures
   timing_model: TT PASS, worst difference 0.89 ps over 1336 figures
   timing_model: FF PASS, worst difference 0.78 ps over 1336 figures
   PASS  keepout/clock_sites          5 kept sites with their taps, 9 leaf buffers 5.3 to 5.7 um ...
   PASS  scan/chains                  16 chains of 1350 1351 1351 1351 1351 1350 1351 ... 162 flops
   unit_placement: 15 of 15 checks passed

Every stage database passed the spare check, from placement to the final one. The 38 spare
flops sit on 13 of the 15 ``clk`` chains, one to four to a chain, and the chains stay within one
flop of each other.

.. table:: Lane timing of the routed layout

   ======  ================  ================  ================  ================
   Lane    Read setup, SS    Input hold, FF    Loader write, SS  Divider, SS
   ======  ================  ================  ================  ================
   0       792.2 ps          23.8 ps           340.6 ps          152.9 ps
   1       736.8 ps          14.7 ps           247.7 ps          237.0 ps
   2       772.1 ps          20.6 ps           388.4 ps          179.2 ps
   3       786.5 ps          21.4 ps           329.5 ps          151.4 ps
   ======  ================  ================  ================  ================

2. Against release 2.1
----------------------

.. table:: Sign-off figures of ofe4, release 2.1 (r33) and release 2.2 (r37)

   ==============================  ==================  ==================
   Figure                          r33                 r37
   ==============================  ==================  ==================
   Hold buffers (make hold-count)  1,904               1,809
   Served pins: scan, data, SRAM   474, 993, 113       291, 1,007, 232
   Placed cells                    107,232             107,494
   Cell area, utilization          16,687 um2, 52.7%   16,691 um2, 52.7%
   Setup, func and scan, SS        +41.9, +891.1 ps    +40.1, +899.9 ps
   Hold, FF / TT / SS              +12.0 / +14.0 /     +11.4 / +14.0 /
                                   +13.9 ps            +12.6 ps
   Clock latency at SS             463.5 ps            433.4 ps
   Skew, port skew                 30.4, 15.6 ps       28.0, 14.0 ps
   Power at TT                     60.43 mW            60.33 mW
   Idle share                      4.3%                4.9%
   IR drop                         1.27%               1.27%
   SLVT share                      6.37%               6.45%
   Wire                            844,251 um          862,487 um
   Timing models, worst            0.90 ps             1.12 ps
   ==============================  ==================  ==================

The latency fell by 30 ps, 14 ps of it from the trunk fix and the rest from the tree that the
spares' placement gave. The idle share rose by 0.6 points, because the 38 spare flops and their
clock branches run free. The spares' share of each figure is given in run r36.

3. Release run
--------------

Run r37r is ``signoff run signoff/ofe4.toml --release -j 10`` on commit 27c3768, in the checkout
of run r37 with its build. Between the two commits only the record, the run records and the
pictures changed. It took 36 minutes and ended as follows::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  goals        17 of 17 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS ofe4: 30 passed; not applicable: frozen, antenna, levels, faults

4. Not checked
--------------

The SRAM figures rest on typical-only views, and the command's DRC ran on its sample of windows.
The command judges no antenna rule, since the kit has none.
