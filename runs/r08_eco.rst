Run r08: timing repair on the routed database
=============================================

Run r07 met hold at FF by only +4.4 ps. Flat timing of a block inside its
parent reads hold 4 to 6 ps worse than the block alone, so the block is to
leave at least +6 ps. The flow had no ECO stage, so ``flow/eco.tcl`` was added
as stage ``5_1_eco`` between routing and finishing, and run by
``make final`` on the routed database of r07 (commit 93cc622). Sign-off
timing was then run alone (``--only timing``) on the finished result.

1. Worst hold paths before the stage
------------------------------------

The worst hold paths at FF end at SRAM input pins, whose timing views are
typical only. Each is a short path from a lane register through one inverter
to the macro, whose clock arrives about 33 ps after the launching register's,
against a library hold time of 55 ps. They are the same in both modes.

.. table:: Worst hold ends at FF before the stage (sign-off, r07)

   ==============================================================  ========
   Endpoint                                                        Slack
   ==============================================================  ========
   ``g_lane[2].u_lane.u_tile_mem.u_left.u_macro/addr_in[0]``       +4.4 ps
   ``g_lane[2].u_lane.u_tile_mem.u_right.u_macro/addr_in[3]``      +6.7 ps
   ``g_lane[0].u_lane.u_tile_mem.u_right.u_macro/addr_in[3]``      +7.4 ps
   ``u_regs.skip_threshold[12]/D`` from ``reg_wdata``              +8.8 ps
   ``g_lane[0].u_lane.u_tile_mem.u_left.u_macro/we_in``            +8.9 ps
   ==============================================================  ========

2. The stage
------------

The stage extracts the routed database with the kit's rules and reads the
result into each scene separately, as sign-off times one corner at a time.
Compared end by end over 5,177 hold ends, the router's extraction read hold
from 9.2 ps worse to 4.2 ps better than sign-off, and it was most optimistic
at the SRAM pins. The hold margin of the stage is therefore 10 ps, the 6 ps for
flat timing plus 4 ps for that difference. Only ends under the margin are
repaired, because repairing every end near it took 1,591 buffers in a trial
against 13. Cells that keep their master are held in place, the nets of new
and changed cells are rerouted incrementally, and the stage fails if it adds
router or antenna violations or leaves setup negative and worse.

.. code-block:: text

   before func setup at SS: WNS    27.4 ps, TNS       0.0 ps   hold at FF:    5.5 ps
   before scan setup at SS: WNS   724.6 ps, TNS       0.0 ps   hold at FF:    5.5 ps
   [INFO RSZ-0032] Inserted 13 hold buffers.
   eco: 31 nets touched, 4 wires removed, 0 unchanged cells moved
   after  func setup at SS: WNS    27.4 ps, TNS       0.0 ps   hold at FF:   10.2 ps
   after  scan setup at SS: WNS   724.2 ps, TNS       0.0 ps   hold at FF:   10.2 ps
   eco: router violations 0 before, 0 after; antenna violations 0 before, 0 after

The stage took about one minute at 8 threads. Its guard was seen to fail once,
on a copy of the script that took the router's count before the edits as -1.

3. Figures
----------

The table below compares the figures before and after the stage.

.. table:: Figures before and after the stage

   ==============================  ============  ============
   Figure                          r07           r08
   ==============================  ============  ============
   Setup slack, func SS            +39.5 ps      +39.5 ps
   Setup slack, scan SS            +738.8 ps     +738.4 ps
   Hold slack, func and scan FF    +4.4 ps       +8.9 ps
   Hold slack, func and scan TT    +15.0 ps      +16.3 ps
   Router violations               0             0
   Hold buffers added              --            13
   ==============================  ============  ============

.. code-block:: text

   PASS  slack        36 of 36 items passed, 799 s
   PASS  corners      11 of 11 items passed, 799 s
   figures: period_ns=1.176 setup_slack_ns=0.039469 hold_slack_ns=0.008894 timed_endpoints=86918

After the stage, the worst hold end at FF is ``we_in`` of lane 0's left tile
memory at +8.9 ps, which the stage did not repair because the router's
extraction reads it above 10 ps. The router reads setup 12 ps worse than
sign-off (+27.4 against +39.5 ps), which was not investigated. The timing
figures at the SRAM pins are estimates, because their views are typical only.
Only the timing, routing and antenna checks were run on this result.
