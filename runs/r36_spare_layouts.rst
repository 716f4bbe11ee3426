Run r36: layouts with and without spare cells
==============================================

Run r36 laid out both blocks with the flow of release 2.2, once without spare cells and once with
them, to measure the spares' share of every figure. The layouts without spares set the spare
cell list empty and are otherwise the flow of commit 7ba62eb. The layouts with spares are that
commit's, and runs r37 and r38 rebuilt them byte for byte from a clean checkout. The trial build
folders were outside the repository. Sign-off figures come from ``signoff run --only
slack,clocks,power,ir`` on each layout (with ``placement,routing`` on those without spares), and
from runs r37 and r38 for the layouts with spares.

1. Route stage
--------------

The first layout of ``ofe`` with spares read 2,649 hold buffers and 0.64 mW more standard-cell
power than release 2.1. Its route stage had met setup on global-route estimates by +6.4 ps,
under the repair's own aim, so the repair sized all cells at once: 14,735 cells, 10,450 of them
to another Vt, and the layout ended with 11,996 SLVT cells against 4,990 without spares. The other
layouts had left the route stage untouched, with +25 to +27 ps. The route stage now repairs only
the failing paths (``-few_cells``), since the ECO repairs setup on extracted parasitics anyway.
The same tree database then routed with 5,816 SLVT cells, 2,526 hold buffers and 0.13 mW over the
layout without spares. The change moved the layouts without spares by three and five hold buffers.

2. Spares' share
----------------

The layouts of each block without and with spares are set side by side below. Hold buffers
come from ``make hold-count``, idle shares from the project's idle power check, and the rest from
the sign-off command.

.. table:: Spares' share of each figure (run r36; with spares, runs r37 and r38)

   ==============================  ==============  ==============  ==============  ==============
   Figure                          ``ofe4``        ``ofe4``        ``ofe``         ``ofe``
                                   without         with            without         with
   ==============================  ==============  ==============  ==============  ==============
   Spare groups, cells             --              38, 532         --              42, 588
   Placed cells                    107,184         107,494         86,812          88,377
   Cell area                       16,650 um2      16,691 um2      13,443 um2      13,510 um2
   Utilization, with spares        52.62%          52.70%          53.21%          53.36%
   Utilization, spares left out    52.62%          52.60%          53.21%          53.22%
   Setup at SS                     +40.7 ps        +40.1 ps        +41.5 ps        +39.7 ps
   Hold at FF                      +12.1 ps        +11.4 ps        +12.1 ps        +12.1 ps
   Hold buffers                    1,771           1,809           2,212           2,526
   Scan, data, SRAM, other         409, 1,088,     375, 1,078,     548, 904,       352, 1,244,
                                   161, 113        296, 60         328, 432        347, 583
   Clock latency at SS             449.7 ps        433.4 ps        457.4 ps        441.6 ps
   Clock skew                      27.4 ps         28.0 ps         42.5 ps         34.4 ps
   Port skew                       13.9 ps         14.0 ps         22.5 ps         19.9 ps
   Power at TT                     60.325 mW       60.327 mW       51.143 mW       51.274 mW
   Idle share                      4.3%            4.9%            4.5%            5.6%
   IR drop                         1.27%           1.27%           1.30%           1.30%
   Routed wire length              847,062 um      862,487 um      712,298 um      722,114 um
   Router DRC                      0               0               0               0
   ==============================  ==============  ==============  ==============  ==============

Against the targets, hold at FF stays over +9.8 ps and setup is met in both modes in every layout.
The spares' share, with spares less without:

.. table:: Spares' share against the targets

   ==============================  ==================  ==================  ==================
   Figure                          ``ofe4``            ``ofe``             Target
   ==============================  ==================  ==================  ==================
   Hold buffers                    +38                 +314                at most +150
   Power at TT                     +0.002 mW           +0.131 mW           at most +0.15 mW
   Clock skew                      +0.6 ps             -8.1 ps             a rise over 5 ps
                                                                           is traced
   Port skew                       +0.1 ps             -2.6 ps             --
   Clock latency at SS             -16.3 ps            -15.8 ps            --
   Setup at SS                     -0.6 ps             -1.8 ps             met
   Hold at FF                      -0.7 ps             0.0 ps              at least +9.8 ps
   Idle share                      +0.6 points         +1.1 points         at most 15%
   Routed wire length              +1.8%               +1.4%               --
   ==============================  ==================  ==================  ==================

Every target but the hold buffers of ``ofe`` is met. The power of the spares is mostly in the
clock tree: 0.04 mW in the spare flops of each block, and in ``ofe`` 0.12 mW more in its clock
buffers. The idle share rises because the spare flops and their branches of the free-running
tree keep toggling while the units' gates are shut.

3. Hold buffers of ofe
----------------------

``ofe4`` takes 38 more hold buffers with spares, within the 150 of the target, and ``ofe`` 314
more, over it. A layout of ``ofe`` with the spare gates and tie cells but without the spare flops,
made before the route change, took 2,320 buffers, 108 over the layout without spares. The spare flops are the rest: 42 sinks of
the free-running clock spread over the whole core, most of them inside gated units. With them the
tree builder grouped the sinks into 876 leaf nets instead of 1,101, of 18.7 sinks on average
against 14.8 and up to 49 against 36, and built the tree one level shallower. The data inputs
that hold buffers serve rose from 818 to 977, and their buffers from 904 to 1,244. A cap of 36 sinks a cluster, tried on the tree stage alone, changed the tree of the layout
without spares as well and lengthened the one with spares by 57 ps at the tree, so it was not
kept. The miss is listed as open, with 2,526 buffers as the best figure.

4. Not checked
--------------

The layouts without spares were judged by the checks named above, not by a whole sign-off. The
spare flops' cost is read from one layout of each kind, and the tree builder's response to a small
change of placement spans several ps of skew and tens of hold buffers.
