Runs r34 and r34r: sign-off of ofe, release 2.1
=================================================

Run r34 is ``make CONFIG=ofe signoff SIGNOFF_FLAGS="--record -j 10"`` from a clean checkout of
commit 79a083f, the commit of run r33. Its layout was built before the sign-off command started,
while the project checks of run r33 were still running. The routed DEF equals that of trial k8 of
run r32, and the four views those committed. The sign-off command ended as follows::

   PASS  clocks       16 of 16 items passed
   PASS  goals        15 of 15 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ofe: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

As in run r33, the clean checkout lay outside the project's folder, and ``lock`` was not
applicable. Five rows of ``ofe`` changed in the record: cell area, hold, power, setup and wire
length.

1. Project checks
-----------------

The project's own checks ran beside the sign-off command and all passed::

   CHECK fourstate PASS on build/ofe/6_final.v; closed start: 1136 clk and 123 reg_clk samples ...
   CHECK scan_shift PASS 16 chains, 16480 flops, 162 to 1088 a chain; 16 chains shifted 3456 times ...
   Limits of the final database: all 2,183 of 2,300, scan_pins 414 of 460
   CHECK slvt_share PASS 5.22% SLVT (4535 of 86864 cells, limit 28%) in build/ofe/6_final.def
   CHECK idle_power PASS 4.5% (idle 0.940 mW against workload 20.931 mW of standard-cell power ...)
   timing_model: SS PASS, worst difference 0.95 ps over 1336 figures
   timing_model: TT PASS, worst difference 0.50 ps over 1336 figures
   timing_model: FF PASS, worst difference 0.42 ps over 1336 figures
   PASS  keepout/clock_sites          4 kept sites with their taps, 7 leaf buffers 5.3 to 5.7 um ...
   unit_placement: 13 of 13 checks passed

The fault copies of the scan swap, the unloaded output, the hold buffer limit and the view checks
failed as they should.

.. table:: Lane timing of the routed layout

   ======  ================  ================  ================  ================
   Lane    Read setup, SS    Input hold, FF    Loader write, SS  Divider, SS
   ======  ================  ================  ================  ================
   0       634.0 ps          15.8 ps           324.9 ps          193.3 ps
   1       584.4 ps          17.6 ps           400.7 ps          187.9 ps
   2       645.2 ps          18.0 ps           300.3 ps          169.7 ps
   ======  ================  ================  ================  ================

2. Against release 1.3
----------------------

.. table:: Sign-off figures of ofe, release 1.3 (r26) and release 2.1 (r34)

   ==============================  ==================  ==================
   Figure                          r26                 r34
   ==============================  ==================  ==================
   Hold buffers (make hold-count)  7,768               2,183
   Served pins: scan, data, SRAM   5,351, 418, 260     414, 790, 202
   Placed cells                    93,261              86,864
   Cell area, utilization          13,905 um2, 54.2%   13,444 um2, 53.2%
   Setup, func and scan, SS        +34.8, +908.9 ps    +40.0, +890.7 ps
   Hold, FF / TT / SS              +12.2 / +20.2 /     +12.0 / +18.7 /
                                   +27.7 ps            +24.6 ps
   Clock latency at SS             420 ps              472 ps
   Skew, port skew                 29.8, 16.1 ps       35.6, 18.2 ps
   Power at TT                     51.31 mW            51.12 mW
   IR drop                         1.30%               1.30%
   SLVT share                      6.32%               5.22%
   Wire                            699,072 um          715,245 um
   Timing models, worst            0.78 ps             0.95 ps
   ==============================  ==================  ==================

The hold buffers fell by 5,585. The clock latency rose by 52 ps and the skew by 5.8 ps. In the
three-lane block the leaf buffers moved only 13 to 32 um to their clock sites, and one parent was
copied. The cause of the latency and skew growth is not traced, and it is the one target of the
release that ``ofe`` misses. The wire is 2.3% longer and hold at FF 0.2 ps lower, which is within
the ECO's repair to its 12 ps margin.

3. Release run
--------------

Run r34r is ``signoff run signoff/ofe.toml --release -j 10`` on commit 6586674, in a copy of the
checkout of run r34 in the project's folder, with its build. Between the two commits only the
record, the goals of release 2.1 and documents changed. It took 25 minutes and ended as follows::

   PASS  goals        16 of 16 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS ofe: 30 passed; not applicable: frozen, antenna, levels, faults

4. Not checked
--------------

The SRAM figures rest on typical-only views, and the DRC deck ran on a sample of windows. The
placed-netlist scan simulation ran in CI, not in this run.
