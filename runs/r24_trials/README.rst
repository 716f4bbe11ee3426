Runs r24f to r24h: clock-gate trials of the remaining wide banks
================================================================

The pyramid's eight bank gates (P1 to P8) took the flat netlist from 76,348 to 75,536 logic cells.
The record of run r24 (section 5) lists ten more banks whose flops share one load enable.
Each of them was built here as a patch against the RTL of 6139e62 and measured on its own.

Every patch gates its bank the way the lanes, the loader and the pyramid do. An ``ofe_clock_gate``
takes the bank's exact load condition as its enable and the unit's test enable, so the bank loads
at the same edges as before. A bank with a synchronous reset keeps it inside the gated process and
takes it through the gate, which the core reset holds open (the specification, section 2.4.1). The
divider, the sequencer and both stream units had no test enable and take the top's
``gate_test_enable``. The register file runs on ``reg_clk``, so R1 and R2 add a register-side test
enable, the OR of ``scan_en`` and both register-side reset outputs, which holds its gates open
while the register side is in reset.

1. Runs
-------

Every run worked in its own copy of the checkout under ``build/trials``, one per patch, and every
synthesis used four threads. Run r24f also built the three null patches of section 2.

.. table:: Runs of this record

   =====  ===========================================================  =======================
   Run    What ran                                                     Where
   =====  ===========================================================  =======================
   r24f   ``scripts/area_trial.sh ID runs/r24_trials/ID.diff``         ``build/trials/ID``
          (the flow's flat ``make synth``), and the unpatched RTL
   r24g   ``signoff run signoff/ofe.toml --only bench``                ``build/trials/ID``
   r24h   ``make unit-area`` (counting synthesis, units kept apart)    ``build/trials/ID``
   =====  ===========================================================  =======================

The unpatched copy of run r24f gave 75,536 logic cells, 75,662 cells, 16,502 registers, 21,593.4
um2 and +1 ps, as in 6139e62. A broken patch (one changed context line) made the script stop with
"does not apply" and exit 1, and a patch with a syntax error made it stop at synthesis with exit 1.
Neither was kept.

2. Flat synthesis
-----------------

The flat flow netlist of each trial is compared with the unpatched one below. Flops gated are the
registers whose clock pin hangs on the new gates in the trial netlist, and the slack is the
synthesis estimate of the layout.

.. table:: Flat synthesis of each trial (run r24f)

   ======  ==========================================  =====  =====  ======  =====  ========  =====  =====
   ID      Bank                                        Gates  Flops  Logic   Saved  Area um2  Saved  Slack
                                                                     cells                    um2    ps
   ======  ==========================================  =====  =====  ======  =====  ========  =====  =====
   main    none (6139e62)                              0      0      75,536  0      21,593.4  0.0    +1
   P9      Pyramid tap slots, level 1 and level 2      2      64     75,341  195    21,571.8  21.6   +6
   D1      Divider transfer register                   1      51     74,800  736    21,527.7  65.7   +1
   C1      Sequencer job configuration copy            1      77     74,791  745    21,535.5  57.9   0
   C2      Sequencer clamp count                       1      24     74,770  766    21,532.4  61.0   +2
   C3      Sequencer tiles done                        1      16     74,776  760    21,531.6  61.8   +1
   R1      Register file counter capture               1      40     74,897  639    21,543.6  49.8   0
   S1+S2   Input stream head and tail entries          2      264    74,799  737    21,530.2  63.2   0
   O1      Output stream port register                 1      128    74,920  616    21,545.4  48.0   +3
   O2      Output stream skid entry                    1      131    74,848  688    21,527.6  65.8   0
   R2      Register file frame size, tiles, threshold  3      52     75,020  516    21,547.0  46.4   +4
   ======  ==========================================  =====  =====  ======  =====  ========  =====  =====

Most flat savings are far larger than their banks, so they cannot be read as the gates' effect.
C3 gates 16 flops and saves 760 cells, and the cell types change all over the block (324 fewer
INVx1, 230 fewer OA222x2, 211 fewer AO32x1). Three patches that keep the function were synthesized
the same way to size this spread. N1 renames one internal net, and N3 moves the output stream's
skid process above the output register. Both gave the unpatched netlist exactly. N2 moves the
clamp count into a process of its own with its hold multiplexers, as C2 does but without the gate,
and gave 75,072 logic cells (464 fewer) and 21,552.7 um2. A change to the logic's structure alone
therefore moves the flat count by several hundred cells, and the unpatched netlist sits at the top
of the spread seen here.

Five trials (P9, D1, C2, O1, R2) and N2 also lost bits 7 to 0 of one or two lanes' ``magnitude``
register, which the unpatched netlist keeps although the synthesis script asks to keep every
register. These bits decide the scale step only while bits 12 to 8 are zero, and the step is then
clamped to 4 whatever they hold, so they cannot be observed. Sign-off's RTL comparison was not run
on these netlists.

3. Counting runs
----------------

The counting runs keep each unit apart, so the unit that holds the bank shows the gate's effect
with little of the spread above. The gate's own cell is counted in its unit.

.. table:: Own logic cells of the gated unit (run r24h)

   ======  =================  ======  ======  =====  ========  =========  =============
   ID      Unit               Before  After   Saved  Per flop  Cell um2   Enabled flops
                                                               saved      before, after
   ======  =================  ======  ======  =====  ========  =========  =============
   P9      Pyramid builder    4,421   4,331   90     1.41      6.7        193, 129
   D1      Divider            2,135   2,034   101    1.98      6.7        51, 0
   C1      Sequencer          590     573     17     0.22      3.3        133, 56
   C2      Sequencer          590     576     14     0.58      1.7        133, 109
   C3      Sequencer          590     586     4      0.25      0.4        133, 117
   R1      Register file      521     480     41     1.03      2.2        125, 85
   S1+S2   Input stream       957     708     249    0.94      28.5       267, 3
   O1      Output stream      1,239   1,113   126    0.98      14.9       270, 142
   O2      Output stream      1,239   1,109   130    0.99      14.9       270, 139
   R2      Register file      521     483     38     0.73      3.9        125, 73
   ======  =================  ======  ======  =====  ========  =========  =============

The unpatched counting run gives 76,640 logic cells for the block. The internal banks (P9, D1,
C1 to C3, R1) save 267 cells together, and the banks on port paths (S1+S2, O1, O2, R2) save 543.
The estimate of run r24 of one cell a flop is within 25% for the stream banks, R1 and R2. P9 and D1
save more (90 and 101 against 62 and 50). The sequencer's three banks save far less (17, 14 and 4
against 76, 23 and 15), and the cause was not looked into.

4. Bench
--------

The locked bench passed all 16 of its runs on every trial copy. The figures were the same for all
ten trials and equal the unpatched RTL's.

.. table:: Bench figures of every trial (run r24g)

   ======================  =======
   Figure                  Value
   ======================  =======
   Iteration cycles        996
   Tile cycles             8,870
   Load cycles             1,748
   Frame rate              30.6 fps
   ======================  =======

5. Risks
--------

The path of each gate enable and of the gated data decides what a trial would cost in layout.
No bank of these ten drives an SRAM pin directly, so none of them moves a hold check into a macro.

.. table:: Risk of each trial

   ======  ==========  ===============================================================================
   ID      Path        Risk
   ======  ==========  ===============================================================================
   P9      internal    Low. The slots feed the line buffer address through its own register.
   D1      internal    A second gate level under ``u_divider_gate``. The enable is each lane's
                       request through the phase multiplexer, on the step-size loop.
   C1      crossing    The qualifier of the configuration crossing becomes a gate enable. The gate
                       also opens in the cycle before the core reset and then samples the register
                       side without the qualifier.
   C2, C3  internal    The counts step once in the cycle before the core reset, while the gate is
                       held open. The register side can copy that value, as it can copy the reset.
   R1      crossing    The counter crossing's qualifier becomes a gate enable on ``reg_clk``. It needs
                       the new register-side test enable and a check like the core's that it is open
                       in reset.
   S1+S2   port        264 flops load ``s_axis_tdata`` (600 ps budget) behind a gate, while
                       ``s_axis_tready`` stays on the free clock, and sign-off bounds the skew between
                       port registers at 30 ps. The enables are internal.
   O1      port        ``m_axis_tdata`` leaves from a second gate level (530 ps budget), and
                       ``m_axis_tready`` (600 ps) reaches a gate enable, timed at the gate's clock pin.
   O2      port ready  Internal data, but ``m_axis_tready`` reaches the gate enable as in O1.
   R2      port        ``reg_we`` and ``reg_addr`` reach three gate enables on ``reg_clk``. The 4 ns
                       budget leaves room, and the new register-side test enable is needed.
   ======  ==========  ===============================================================================

6. Not checked
--------------

Only synthesis and the RTL bench were run. Sign-off's crossing check, RTL comparison, gate-level
bench, equivalence proof, coverage and mutants were not run on any trial, so the crossing risks of
C1 and R1 and the lost ``magnitude`` bits are open. No trial was placed or routed, so the slack
figures are synthesis estimates, and port timing, clock skew at the port registers, hold and the
idle power check were not measured. The trials were built one at a time. C1 to C3 change the same
lines of the sequencer and the top, so their patches do not apply together, and no combined build
was made.
