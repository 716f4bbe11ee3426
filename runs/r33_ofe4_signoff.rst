Runs r33 and r33r: sign-off of ofe4, release 2.1
==================================================

Run r33 is ``make CONFIG=ofe4 signoff SIGNOFF_FLAGS="--record -j 10"`` from a clean checkout of
commit 79a083f, which holds the clock sites, the restitch, the ECO on sign-off's extraction and the
views of trial k8 of run r32. It rebuilt every stage to GDS and ran every check. Its routed DEF
equals that of trial k8 byte for byte, and its four views those committed. The sign-off command
ended as follows::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed, 1785 s
   PASS  goals        15 of 15 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ofe4: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The clean checkout lay outside the project's folder, so the command found no locked limits to
compare, and ``lock`` was not applicable. The release run r33r ran in the project's folder. The
record's six changed rows of ``ofe4`` are those of cell area, core area, hold, power, setup and
wire length. The core area reads 57,187 um2 against 34,238 um2, because the clock site rows reach
the top of the core and the command takes the rows' span as the core. The die is unchanged.

1. Project checks
-----------------

The project's own checks ran beside the sign-off command and all passed::

   CHECK fourstate PASS on build/ofe4/6_final.v; closed start: 1136 clk and 123 reg_clk samples ...
   CHECK scan_shift PASS 16 chains, 20386 flops, 162 to 1349 a chain; 16 chains shifted 4239 times ...
   scan_shift: two flops swapped between chains 0 and 1 fail as they should
   output_loads: a scan input buffer without loads fails as it should
   hold_buffers: a limit under the count fails as it should
   Limits of the final database: all 1,904 of 2,000, scan_pins 474 of 520, sram_pins 113 of 200
   CHECK slvt_share PASS 6.37% SLVT (6826 of 107232 cells, limit 28%) in build/ofe4/6_final.def
   CHECK idle_power PASS 4.3% (idle 1.057 mW against workload 24.654 mW of standard-cell power ...)
   timing_model: SS PASS, worst difference 0.90 ps over 1336 figures
   timing_model: TT PASS, worst difference 0.79 ps over 1336 figures
   timing_model: FF PASS, worst difference 0.57 ps over 1336 figures
   abstract_pins: PASS, 378 signal pins on the south edge and 2 supply pins on M9 checked ...
   PASS  keepout/clock_sites          5 kept sites with their taps, 9 leaf buffers 5.3 to 5.7 um ...
   unit_placement: 15 of 15 checks passed

The scan shift simulation of the final netlist was held to ``4_cts.chains``, the chains as
restitched. The floorplan check passed its 18 items on the finished layout.

.. table:: Lane timing of the routed layout

   ======  ================  ================  ================  ================
   Lane    Read setup, SS    Input hold, FF    Loader write, SS  Divider, SS
   ======  ================  ================  ================  ================
   0       793.1 ps          23.0 ps           297.8 ps          329.7 ps
   1       759.1 ps          21.6 ps           361.2 ps          308.5 ps
   2       777.7 ps          21.7 ps           419.7 ps          259.2 ps
   3       764.9 ps          15.1 ps           332.6 ps          273.3 ps
   ======  ================  ================  ================  ================

2. Against release 2.0
----------------------

.. table:: Sign-off figures of ofe4, release 2.0 (r28) and release 2.1 (r33)

   ==============================  ==================  ==================
   Figure                          r28                 r33
   ==============================  ==================  ==================
   Hold buffers (make hold-count)  11,966              1,904
   Served pins: scan, data, SRAM   7,725, 415, 1,170   474, 993, 113
   Placed cells                    117,349             107,232
   Cell area, utilization          17,479 um2, 54.0%   16,687 um2, 52.7%
   Setup, func and scan, SS        +26.8, +824.3 ps    +41.9, +891.1 ps
   Hold, FF / TT / SS              +12.4 / +19.3 /     +12.0 / +14.0 /
                                   +29.2 ps            +13.9 ps
   Clock latency at SS             449 ps              463 ps
   Skew, port skew                 33.9, 18.0 ps       30.4, 15.6 ps
   Power at TT                     60.56 mW            60.43 mW
   SRAM power                      41.84 mW            41.82 mW
   IR drop                         1.27%               1.27%
   SLVT share                      6.54%               6.37%
   Wire                            864,864 um          844,251 um
   Timing models, worst            1.63 ps             0.90 ps
   ==============================  ==================  ==================

The hold buffers fell by 10,062, and the placed cells by 10,117. The macros are clocked 11.4 to
30.1 ps ahead of their units' registers at FF on the routed layout (``make macro-arrival``), against
12 to 14 ps in release 2.0. The power fell by 0.13 mW only, because the SRAMs draw 69% of it and the
ECO sized up about 200 cells to reach its 40 ps setup margin. Hold at TT and SS lies near that at FF
now that no stage pads far past its margin.

3. Release run
--------------

Run r33r is ``signoff run signoff/ofe4.toml --release -j 10`` on commit 7f33b88, in a copy of the
checkout of run r33 in the project's folder, with its build. Between the two commits only the
record, the goals of release 2.1 and documents changed. It took 31 minutes and ended as follows::

   PASS  goals        17 of 17 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS ofe4: 30 passed; not applicable: frozen, antenna, levels, faults

4. Not checked
--------------

The SRAM figures rest on typical-only views, and the DRC deck ran on a sample of windows. No
fault is listed in ``signoff/ofe4.toml``. The placed-netlist scan simulation ran in CI, not in
this run.
