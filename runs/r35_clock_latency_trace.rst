Run r35: clock latency trace and the common trunk
==================================================

Release 2.1's ``ofe`` reads a mean clock arrival at SS of 472.4 ps against 420.1 ps in release
1.3, and ``ofe4`` 463.4 ps. ``make latency-trace`` (``scripts/clock_latency_trace.tcl`` and
``scripts/clock_latency.py``) traces every sink of ``clk`` back to the port and gives the arrival
at each tree cell, by level and by the first clock gate on the path, on a stage database. Each
arrival is taken midway between early and late, as the sign-off command takes it, and the final
traces equal the command's figure to 0.1 ps: 420.1 ps on release 1.3's layout (run r26), 472.4
ps on release 2.1's ``ofe`` (run r34) and 463.4 ps on its ``ofe4`` (run r33). A trace with a line
that the comparison cannot parse, or one cut short, fails.

1. Stage
--------

The rise is in the tree builder's own output, before any repair, and routing takes 16 to 18 ps
off every layout alike:

.. table:: Mean register arrival at SS by stage

   =========================  ============  ============  ============
   Stage                      r26           r34           r33
   =========================  ============  ============  ============
   Tree, placement estimates  435.9 ps      490.5 ps      479.3 ps
   Route, extracted           420.1 ps      472.4 ps      463.4 ps
   Final, sign-off's SPEF     420.1 ps      472.4 ps      463.4 ps
   =========================  ============  ============  ============

The builder, run alone on each release's placed database, gives the latency of its own release
exactly (438.4 to 462.6 ps from r26's, 488.0 to 517.2 ps from r34's). The timer setting that
release 2.1 added before the tree changes nothing, and neither does taking the clock site rows
out of r34's database. The tree follows from the placement, which release 2.1's floorplan moved.

2. Branch
---------

Every branch rose alike, because the builder balances the gated branches against the free ones.
The rise sits in two places:

.. table:: Where the 52 ps of ofe appear (final layouts, r34 against r26)

   ======================  =========================  =========================  ==========
   Place                   r26                        r34                        Change
   ======================  =========================  =========================  ==========
   Level 2, the root's     ``BUFx24`` on 85 um        ``BUFx8`` on 153 um        +7.8 ps
   only child
   Level 3                 three ``BUFx12``           two ``BUFx12``, a          +14.8 ps
                                                      ``BUFx8``
   Levels 5 and 6          --                         --                         -12.9 ps
   Levels 10 and 11        mean depth 9.4             mean depth 10.3            +37.2 ps
   ======================  =========================  =========================  ==========

Level 2 is the common trunk above the first branch point. Its cell delay rose by 10.2 ps, and
level 3, driven by its slower edge, by 11.8 ps. ``ofe4``'s level 2 is a ``BUFx12`` on 168 um. The
builder sizes cells by load and balances skew, and the common trunk adds no skew, so nothing in
it keeps that cell strong. The leaves went one level deeper: 10,147 registers at depth 10 and
5,544 at depth 11 in r34, against 8,226 at depth 9 and 7,409 at depth 10 in r26.

3. Fix
------

After the builder, the tree stage now gives every cell of the common trunk the root's
``BUFx24``. On r34's tree database, that cell alone took 19.7 ps off the mean arrival on
placement estimates, and the spread stayed at 31.2 ps. Both blocks were laid out again without
spares. Their placements equal release 2.1's byte for byte, and only the tree stage and later
changed. Sign-off timing, clocks and power (``--only slack,clocks,power,ir``) of the new layouts
against release 2.1:

.. table:: Release 2.1 against the layouts with the trunk fix, without spares

   ==============================  ====================  ====================
   Figure                          ``ofe`` r34 / fix     ``ofe4`` r33 / fix
   ==============================  ====================  ====================
   Clock latency at SS             472.4 / 457.2 ps      463.5 / 449.6 ps
   Clock skew                      35.6 / 41.2 ps        30.4 / 29.6 ps
   Port skew                       18.2 / 21.1 ps        15.6 / 16.1 ps
   Setup at SS                     +40.0 / +41.4 ps      +41.9 / +41.0 ps
   Hold at FF                      +12.0 / +11.9 ps      +12.0 / +11.5 ps
   Hold buffers                    2,183 / 2,207         1,904 / 1,768
   Power at TT                     51.12 / 51.14 mW      60.43 / 60.32 mW
   IR drop                         1.30 / 1.30%          1.27 / 1.27%
   ==============================  ====================  ====================

The latency fell by 15.2 ps in ``ofe`` and 13.9 ps in ``ofe4``. In ``ofe`` the skew rose by 5.6
ps. The earliest and latest registers are those of release 2.1, in lane 0, and the sharper edge
into level 3 took 17.2 ps off the earliest and 11.5 ps off the latest, since the level-3 cells
above them differ in size and load. Of the 52 ps, the fix recovers 15. The rest lies in the
extra leaf level, which follows from the placement, and is listed as open.

4. Not checked
--------------

The trace covers ``clk`` alone. The fix's layouts were judged by the four checks named, not by a
whole sign-off, and the figures of release 2.2 with spares are those of runs r36 to r38.
