Run r09: clean-checkout sign-off of release 1.0
===============================================

Commit 65418a8 was cloned into an empty folder, with ``build/`` linked to a new empty folder, and
``make signoff SIGNOFF_FLAGS=--record`` was run with the flow pinned at 8 threads, the view and model
sessions at 4 and the simulations at 2. The make rebuilt the kit, synthesis, every layout stage including the ECO
stage, the GDS and the hand-off views, and then ran the sign-off command and the project's own
checks side by side. It took 59 minutes. The routed DEF, the netlist, the abstract and the
three timing models came out byte for byte equal to those of the work tree's own build.

1. Verdict
----------

The sign-off command ended as follows.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        16 of 16 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 311 s
   OPEN  mutants      1 of 2 items passed, 465 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  lvs          7 of 7 items passed, 629 s
   PASS  gatesim      24 of 24 items passed, 834 s
   PASS  slack        36 of 36 items passed, 1014 s
   PASS  drc          3 of 3 items passed, 1074 s
   PASS  ir           2 of 2 items passed, 1400 s
   PASS  routing      6 of 6 items passed, 1687 s
   PASS  clocks       16 of 16 items passed, 1909 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN ofe (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna,
   levels, faults, record

``runs/signoff.csv`` holds the figures that this run recorded. The project's own checks gave the
results below. Every one passes but the timing-model comparison, whose one figure over tolerance
is described in section 3, so ``make signoff`` ended with a failure.

.. code-block:: text

   PASS  outline/utilization          53.1% of 48448 um2 (53% +- 3)
   PASS  sram/orientation             macro 0 of each lane and the centre column MY, macro 1 R0
   PASS  pins/placement               378 ports on the south edge on M5, streams west and east of the centre
   CHECK fourstate PASS on build/flow/6_final.v; closed start: 1136 clk and 123 reg_clk samples of
         the control outputs known
   CHECK scan_shift PASS 16 chains, 16904 flops, 162 to 1117 a chain; 16 chains shifted 3543 times,
         each pattern out after exactly its chain's length, 2 capture windows of one clock each
   CHECK slvt_share PASS 4.74% SLVT (4823 of 101753 cells, limit 28%) in build/flow/6_final.def
   CHECK idle_power PASS 3.8% (idle 1.147 mW against workload 29.975 mW of standard-cell power with
         the clock tree, limit 15%; tree the layout's own, parasitics extracted from the routing)
   timing_model: SS FAIL, worst difference 6.13 ps over 1336 figures
   timing_model: TT FAIL, worst difference 4.01 ps over 1336 figures
   timing_model: FF FAIL, worst difference 2.54 ps over 1336 figures
   abstract_pins: PASS, 378 signal pins on the south edge and 2 supply pins on M9

2. Figures
----------

The table below compares the main figures with run r07, the last whole sign-off before the ECO
stage.

.. table:: Sign-off figures of runs r07 and r09

   ==============================  ===============  ===============
   Figure                          r07              r09
   ==============================  ===============  ===============
   Setup slack, func SS            +39.5 ps         +39.5 ps
   Setup slack, scan SS            +738.8 ps        +738.4 ps
   Hold slack, func and scan FF    +4.4 ps          +8.9 ps
   Hold slack, func and scan TT    +15.0 ps         +16.3 ps
   Clock latency, clk at SS        402 ps           402 ps
   Clock skew                      26 ps            26 ps
   Placed cells                    101,740          101,753
   Cell area                       15,062 um2       15,063 um2
   Utilization                     53.1%            53.1%
   Die area                        50,386 um2       50,386 um2
   Power, workload at TT           58.1 mW          58.1 mW
   Static IR drop                  1.22%            1.22%
   DRC markers beyond stock        0                0
   Mutants caught, all             25 of 30         25 of 30
   Mutants caught, control         17 of 20         17 of 20
   ==============================  ===============  ===============

Setup and hold slack in each mode and corner are listed below.

.. table:: Worst slack of run r09 by mode and corner

   ======  ======  ============  ============
   Mode    Corner  Setup         Hold
   ======  ======  ============  ============
   func    SS      +39.5 ps      +24.6 ps
   func    TT      +260.8 ps     +16.3 ps
   func    FF      +317.3 ps     +8.9 ps
   scan    SS      +738.4 ps     +24.6 ps
   scan    TT      +892.7 ps     +16.3 ps
   scan    FF      +975.9 ps     +8.9 ps
   ======  ======  ============  ============

3. Timing models
----------------

The first comparison of the timing models with the block, on the layout before the ECO stage,
missed at 13 of 1,336 figures at each corner, by up to 6.13 ps at SS. Two causes were found. By
default the router times the inputs of one gate that carry one signal as switching together, so it
read early edges through AO and OA cells faster than the sign-off timer does (23.4 against 29.4 ps
on an AO32x1 arc of the ``reg_we`` hold path). The views are now written with that mode off, after
which the register port's hold and ``m_axis_tready``'s setup agree within 0.8 ps. The second cause
is a fault of the router's model writer. The setup of ``s_axis_tvalid`` with rising data equals, to
the picosecond, the worst path that does not pass a full adder's CON to SN arc, while the real worst
path does pass it. Both timers time the block's path the same. A cut of the block down to 12 cells
shows it, and no timer setting cures it. The timer's own model writer was tried too, but it writes
the late tables only, which put the early clock-to-output 47 ps off. The item stands in
``signoff/pending``.

4. Mutants
----------

The five survivors were worked again. The sign-off command's design check allows at most twelve
bench runs and no signal read inside the design, so the two clock gates held open (20 and 21), the
lane left selected between loads (2) and the pyramid sum bit (29), none of which changes a port
value, can't be caught by a run. A search of the engine model over more than 100,000 synthetic tiles
did not reach survivor 18's case, a beta overflow with a mantissa of exactly 0x8000 on an item
whose direction is exactly 8. A trial with ``patience = 4``, which multiplies the check's time-outs by four, left the proofs of all
five undecided. The specification now states the clock gates' idle behaviour and the lane selection
between loads, and the item stands in ``signoff/pending``.

5. Release run
--------------

In the same checkout, with ``runs/signoff.csv`` restored to the committed file, the sign-off
command was then run with ``--release``, which takes the open items as failures. It took 30
minutes.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 397 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF FAIL ofe (not signed off): 29 passed; failed: mutants; not applicable: frozen,
   antenna, levels, faults

Every check but the mutant bar passed, the record check included, against the figures of run r07.
Release 1.0 therefore goes out from this routed database without sign-off, with the two open items
of ``signoff/pending``.

6. Not checked
--------------

SRAM timing, power and IR drop rest on typical-only views and on ``macro_mw``, so those figures are
estimates. The DRC deck ran on 104 of the die's 520 windows. The IR drop is fed at the block's M9
pins, not at bumps.
