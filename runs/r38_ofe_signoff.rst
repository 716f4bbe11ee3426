Runs r38 and r38r: sign-off of ofe, release 2.2
================================================

Run r38 is ``make CONFIG=ofe signoff SIGNOFF_FLAGS="--record -j 10"`` in the clean checkout of
run r37, on commit 240ac7e, with ``lock`` judged. Its layout and views had been built there with
those of run r37, so make rebuilt nothing. Its placed and routed DEFs equal those of run
r36's layout with spares byte for byte, and its four views those committed. A first attempt
stopped when the disk filled during the run, with most checks in error, and was run again from
its layout. The sign-off command ended as follows::

   PASS  lock         3 of 3 items passed
   PASS  slack        36 of 36 items passed, 726 s
   PASS  clocks       16 of 16 items passed, 1617 s
   PASS  goals        16 of 16 items passed, 0 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ofe: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record's changed rows of ``ofe`` are those of cell area, hold, power, setup, timed endpoints
and wire length.

1. Project checks
-----------------

The project's own checks ran beside the sign-off command and all passed::

   spare_check 3_place: passes; 42 of 42 groups whole, 588 cells, 0.49 % of cell area, reach 25.6 um ...
   spare_check 6_final: passes; 42 of 42 groups whole, 588 cells, 0.48 % of cell area, reach 25.4 um ...
   Limits of the final database: all 2,526 of 2,650, scan_pins 263 of 290
   CHECK scan_shift PASS 16 chains, 16522 flops, 162 to 1091 a chain; 16 chains shifted 3465 times ...
   CHECK slvt_share PASS 6.58% SLVT (5816 of 88377 cells, limit 28%) in build/ofe/6_final.def
   CHECK idle_power PASS 5.6% (idle 1.190 mW against workload 21.096 mW of standard-cell power ...)
   timing_model: SS PASS, worst difference 0.80 ps over 1336 figures
   timing_model: TT PASS, worst difference 0.76 ps over 1336 figures
   timing_model: FF PASS, worst difference 0.61 ps over 1336 figures
   PASS  keepout/clock_sites          4 kept sites with their taps, 7 leaf buffers 5.3 to 5.7 um ...
   PASS  scan/chains                  16 chains of 1090 1091 1091 1090 1091 1091 1090 ... 162 flops
   unit_placement: 13 of 13 checks passed

Every stage database passed the spare check, as did both fault copies. The 42 spare flops sit on
12 of the 15 ``clk`` chains, two to six to a chain.

.. table:: Lane timing of the routed layout

   ======  ================  ================  ================  ================
   Lane    Read setup, SS    Input hold, FF    Loader write, SS  Divider, SS
   ======  ================  ================  ================  ================
   0       609.1 ps          17.0 ps           319.5 ps          187.4 ps
   1       582.9 ps          17.8 ps           261.6 ps          165.6 ps
   2       641.5 ps          15.6 ps           333.9 ps          282.0 ps
   ======  ================  ================  ================  ================

2. Against release 2.1
----------------------

.. table:: Sign-off figures of ofe, release 2.1 (r34) and release 2.2 (r38)

   ==============================  ==================  ==================
   Figure                          r34                 r38
   ==============================  ==================  ==================
   Hold buffers (make hold-count)  2,183               2,526
   Served pins: scan, data, SRAM   414, 790, 202       263, 977, 251
   Placed cells                    86,864              88,377
   Cell area, utilization          13,444 um2, 53.2%   13,510 um2, 53.4%
   Setup, func and scan, SS        +40.0, +890.7 ps    +39.7, +891.6 ps
   Hold, FF / TT / SS              +12.0 / +18.7 /     +12.1 / +18.2 /
                                   +24.6 ps            +19.9 ps
   Clock latency at SS             472.5 ps            441.6 ps
   Skew, port skew                 35.6, 18.2 ps       34.4, 19.9 ps
   Power at TT                     51.12 mW            51.27 mW
   Idle share                      4.5%                5.6%
   IR drop                         1.30%               1.30%
   SLVT share                      5.22%               6.58%
   Wire                            715,245 um          722,114 um
   Timing models, worst            0.95 ps             0.80 ps
   ==============================  ==================  ==================

The latency fell by 31 ps, and it stands 21.5 ps over release 1.3's 420.1 ps. The hold buffers
rose by 343, and the spares' share of them, 314, is over the target of 150 (run r36). The idle
share rose by 1.1 points, because the 42 spare flops and their clock branches run free in every
unit.

3. Release run
--------------

Run r38r is ``signoff run signoff/ofe.toml --release -j 10`` on commit 27c3768, in the checkout of
run r38 with its build, after run r37r. It took 26 minutes and ended as follows::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  goals        16 of 16 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS ofe: 30 passed; not applicable: frozen, antenna, levels, faults

4. Not checked
--------------

The SRAM figures rest on typical-only views, and the command's DRC ran on its sample of windows.
The command judges no antenna rule, since the kit has none.
