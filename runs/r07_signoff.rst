Run r07: whole sign-off of the routed design
============================================

The flow was run again from synthesis on the RTL with the kept reset bypass
gate (``make final``), and the sign-off command then ran every check with
``--record``. The run took 33 minutes and ended SIGNOFF OPEN: 27 checks
passed, and the only failure, the mutant bar, stands in ``signoff/pending``.
``runs/signoff.csv`` holds the figures that this run recorded; the sign-off
command wrote it, and a later run compares its figures with it.

1. Figures
----------

The table below gives the main figures of the run.

.. table:: Sign-off figures of run r07

   ==============================  ===============
   Figure                          Value
   ==============================  ===============
   Setup slack, func SS            +39.5 ps
   Hold slack, func and scan FF    +4.4 ps
   Setup slack, scan SS            +738.8 ps
   Clock latency, clk at SS        402 ps
   Clock skew                      26 ps
   Clock slew at registers         30.9 ps
   Core                            252.02 x 192.24 um
   Utilization                     53.1%
   Placed cells                    101,740
   Synthesized cells (logic)       89,113 (89,008)
   Power, workload at TT           58.1 mW (SRAMs 34.5 mW)
   Clock power                     5.0 mW
   Leakage at TT                   1.1 mW
   Static IR drop                  1.22% (8.6 mV)
   DRC markers beyond stock        0
   ==============================  ===============

The crossings check now passes: the RTL keeps one kit AND gate in the
test-mode reset bypass, which the held ``test_mode`` cuts in functional mode.
Gate-level simulation of the synthesized and the final netlists passed all 24
runs, and the RTL comparison passed with 1,735 of 51,997 compare points
resting on random cycles.

2. Open and not checked
-----------------------

The mutant bar over all modules is at 25 of 30 (at least 26); its reasons
stand in ``signoff/pending``. The IR drop is fed at the block's M9 pins, as a
parent would feed it, and not at bumps. SRAM timing and power rest on
typical-only views and ``macro_mw``, so those figures are estimates. The DRC
deck ran on 104 of 520 windows.
