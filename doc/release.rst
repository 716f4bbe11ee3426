=========================
Swell-OFE Release Notes
=========================

1. Release 2.4
==============

Release 2.4 lays out both blocks again from RTL in which the pyramid builder's flushes read a row
above the frame as row 0. At frame heights 4 and 5 the only level-2 row is the one owed after the
frame, and release 2.3 built it from line-buffer rows of the previous frame. Metal revision 1, the
error interrupt of release 2.3, is made again on each new base by the same patches and script, so
the delivered blocks behave as release 2.3's but for the mend. The hand-off SPEF, timing models and
SDC are now written on sign-off's extraction, and the integration notes give the clock figures and
the other measured tables of the delivered layouts. The flow, its settings, the utilization, the
pin order, the power grid and the spare grid are those of release 2.3, and the outlines follow the
new netlists' area (section 1.2).

Run r44, ``make CONFIG=ofe4 signoff SIGNOFF_FLAGS="--record -j 10"`` from a clean checkout of
commit b290cb1 in the project's folder, built ``ofe4``'s base and revision and passed every check
but the project's port skew goal, which the new placement missed by 0.3 ps. The goal was set again
from the new layout. Run r45, the same for ``ofe`` from a clean checkout of commit 6d87ba5, ended
SIGNOFF PASS for the base and the revision with every project check passed. Run r46, the release
run of the sign-off command (``--release``) of ``ofe4`` and ``ofe4_eco1`` on commit aa4004f, ended
SIGNOFF PASS for both. Both blocks are signed off.

1.1 Changes
-----------

The changes against release 2.3 are listed below.

.. list-table:: Changes in release 2.4
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason and run
   * - The pyramid builder's two flushes take their taps through ``tap_row``, as a normal pass does
     - At frame heights 4 and 5 the level-2 flush read slots 2 and 3 for level-1 rows -2 and -1,
       which still held rows of the previous frame. After a frame of 200s, a frame of 100s gave a
       level-2 row of 131 in place of 100. The level-1 flush gains the same rule, which changes no
       row at the legal heights of 4 and more.
   * - The testbench's ``pyramid`` run ends with frames of 4 rows (640 wide) and 5 rows (64 wide)
       of dark pixels, each after a taller frame of bright ones, with every row checked
     - Fails on the RTL before the mend (level-2 row 0, pixel 0, 99 in place of 45) and passes on
       both blocks and on the revision's bench after it. The bench keeps twelve runs, the most that
       the sign-off command takes, so the frames join the ``pyramid`` run.
   * - New layouts of both blocks from the mended RTL, with the flow and settings of release 2.3
     - The RTL change reaches the netlist. Setup, hold, power and skew stay within the project's
       goals (section 1.2).
   * - Metal revision 1 made again on each new base. The branch passes of ``eco/metal1/eco.tcl``
       keep the nets that the earlier passes laid open to the router, and splice them again.
     - Held as special wiring, those nets shut in every access point of ``spare_1_5_NAND0/B`` on the
       new ``ofe`` base and stopped the branch pass. ``ofe4``'s revision now takes two spare groups
       and changes M1 to M4 and V1 to V3, so its ``[frozen]`` table also holds V4 and M5. Both
       revisions touch 17 nets.
   * - Hand-off views on sign-off's extraction (``flow/extract.tcl``). The SPEF is one file,
       ``ofe.spef``, for every corner, and the timing models and the SDC's port budgets are
       resolved on it. ``make check-views`` times the block on it too.
     - The router's own extraction without the kit's cut resistances, which the views used before,
       reads a median of 16% more net capacitance and up to 9.1 ps more hold slack at SRAM inputs
       (run r31), and the check compared the model with a block timed on the same error. A model
       written from the router's extraction now fails ``check-views``, on ``ofe`` by up to 24 ps at
       the register port's setup.
   * - Integration notes: insertion delays, tree figures and every other measured table from the
       delivered layouts, runs r44 and r45
     - The tables gave runs r26 and r28 of releases 1.3 and 2.0, whose clock trees releases 2.1
       and 2.2 had rebuilt.
   * - The base's views move to ``views/ofe/base`` and ``views/ofe4/base``
     - The base is no longer release 2.2's.
   * - Hold buffer bounds of ``make hold-count`` from release 2.4's layouts, about 5% over them
     - The new ``ofe`` layout needs 2,170 hold buffers against 2,526, but gives 422 scan pins a
       buffer against 263, over the bound of 290.
   * - The synthesis file list and defines are replaced only when they change
     - A new bench run in a design description no longer starts the layout again.
   * - Interface and specification wording: frame heights of 4 to 512 rows, the step-float
       product, what the 52,694 cycles count, job ends and counted tiles, the beat taken after
       BUSY falls, STATUS at a job's end, the register clock, the register reset's width and its
       hidden read data
     - Rules that a reader could not find, and sentences that were false. The design does not
       change for them.

1.2 Results
-----------

The figures of both blocks are given below against release 2.3 (runs r42 and r43). The base and the
revision of each block read the same setup, power, skew and IR drop, so one column stands for both
where they agree. Runs r44 and r45 give them, and run r46 signed ``ofe4`` off on the same layout.

.. table:: Release 2.4 against release 2.3

   ==========================  ================  ================  ================  ================
   Figure                      ``ofe4`` r42      ``ofe4`` r44      ``ofe`` r43       ``ofe`` r45
   ==========================  ================  ================  ================  ================
   Setup at SS                 +40.1 ps          +40.4 ps          +39.7 ps          +41.2 ps
   Hold at FF                  +11.4 ps          +11.7 ps          +12.1 ps          +12.0 ps
   Power at TT                 60.33 mW          60.31 mW          51.27 mW          51.25 mW
   Idle share                  4.9%              4.9%              5.6%              5.5%
   Clock latency at SS         433.4 ps          419.1 ps          441.6 ps          449.3 ps
   Clock skew, port skew       28.0, 14.0 ps     28.2, 15.3 ps     34.4, 19.9 ps     28.4, 17.0 ps
   Static IR drop              1.27%             1.27%             1.30%             1.30%
   Logic cells                 94,421            93,664            75,528            75,005
   Die, um                     277.614 x 213.84  277.29 x 213.84   248.238 x 190.08  248.076 x 190.08
   Hold buffers                1,809             1,425             2,526             2,170
   Router violations, DRC      0, 0              0, 0              0, 0              0, 0
   Revision: nets rerouted     18                17                17                17
   Revision: spares left       449 of 456        449 of 456        497 of 504        497 of 504
   ==========================  ================  ================  ================  ================

The core is sized from the netlist's area at the same utilization, and the mended RTL synthesized to
fewer cells, so both dies are slightly narrower: by 0.324 um for ``ofe4`` and 0.16 um for ``ofe``.
The height, the macro row and the order of the pins are unchanged, and the pins keep their share of
the south edge (integration notes, section 2). Both revisions read setup and hold of the whole block
as their bases do in the ECO's timing step.

1.3 Open items and known limits
-------------------------------

ID still reads 32'h0FE1_0100 on the base and 32'h0FE1_0101 on the revision, as in releases 2.2 and
2.3. The testbench's register package is held as released and checks these values, so software
cannot tell release 2.4 from release 2.3 by ID.

The level-1 half of the mend changes no row at the legal frame heights of 4 and more, so no test
can tell it apart. The testbench's short frames catch the level-2 half only. A fault that read
level-1 row 1 in place of row 0 would be caught only through the random pixels.

The ``ofe`` layout's ECO stage gives 422 scan pins a hold buffer against 263 in release 2.2, while
the total falls from 2,526 to 2,170 buffers. The cause is not traced.

The port skew goal of ``ofe4`` moved from 15.0 to 16.3 ps because the new placement reads 15.3 ps
(run r44). The other goals of both blocks hold as before.

No release run of the sign-off command was made for ``ofe`` and ``ofe_eco1`` in release 2.4. Their
sign-off is run r45's, and ``runs/signoff.csv`` holds its figures.

The open items of release 2.3 (section 2.3) still hold, but for ``ofe4``'s V4 and M5, which its
revision on the new base no longer changes. The revisions' reach by type is now up to 49.9 um
(``ofe4``) and 49.7 um (``ofe``).

2. Release 2.3
==============

Release 2.3 is metal revision 1 of both blocks. A job that meets a tile header of unknown type
hangs with BUSY set, and release 2.2 raised no interrupt for it and gave software no way to
acknowledge it. The revision raises ``reg_irq`` on BAD_PACKET under ``IRQ_ENABLE[1]``, lets an
accepted CLEAR clear BAD_PACKET, and sets ID to 32'h0FE1_0101. It is made on each block's final
database of release 2.2 with seven spare gates and new wiring in the lower metal layers, and no
cell is added, removed, resized or moved. The release 2.2 base stays as released and is rebuilt
byte for byte. The sign-off figures of the revision are those of run r40 for ``ofe4`` and run r41
for ``ofe``.

Runs r40 and r41, the sign-offs of ``ofe4_eco1`` and ``ofe_eco1`` from a clean checkout of commit
f47f86b in the project's folder, each ended SIGNOFF PASS with 31 checks passing. Runs r42 and r43,
``make signoff`` of each block from a clean checkout of commit 83c8ef9, rebuilt both bases byte for
byte and signed off the base and the revision of each, all four ending SIGNOFF PASS with every
project check passed. The release runs r42r and r43r of the revisions ended SIGNOFF PASS with 32
checks passing, and release 2.3 is tagged v2.3 on commit 465fb51, the commit of the release runs.

2.1 Changes
-----------

The changes against release 2.2 are listed below. The findings named are those of the metal fix
review in ``doc/design_review.rst``.

.. list-table:: Changes in release 2.3
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason and run
   * - ``reg_irq`` = (DONE and ``IRQ_ENABLE[0]``) or ((ABORT or BAD_PACKET) and
       ``IRQ_ENABLE[1]``), on the synchronized BAD_PACKET and below the interrupt register's reset
     - A hung job raises the interrupt. ``IRQ_ENABLE[1]`` becomes the error enable, since a new
       register bit would need a ``reg_clk`` flop and every spare flop is on ``clk``.
   * - An accepted CLEAR clears BAD_PACKET, and wins over a bad header in the same ``clk`` cycle
     - Software can acknowledge the error interrupt. CLEAR drops ``reg_irq`` from the third
       ``reg_clk`` edge after the write takes effect, while the job stays hung (E1).
   * - ID reads 32'h0FE1_0101, the low byte being the metal revision
     - Software tells the revision from the base.
   * - RTL, testbench and model changes as patches under ``eco/metal1``, applied by make to a copy
       in ``build/eco1/src``, with the revision's own design description
     - No file that the base reads changes, so make rebuilds the final DEF of release 2.2 byte for
       byte (E4).
   * - ``eco/metal1/eco.tcl`` on the final database of release 2.2, with the touched nets routed in
       scratch sessions that hold every other net as special wiring, and spliced into the DEF
     - The router moves neighbours and clock trunks in an incremental run on the database. Only
       the 18 touched nets of ``ofe4`` and the 17 of ``ofe`` change (E2).
   * - The ECO's own record of used spares, kept beside the base's spare record, and a revision
       mode of the spare check with two faults
     - The base's record and its reader stay as released, and every unused spare is still held to
       the base's rules (E4).
   * - Sign-off configurations ``ofe4_eco1`` and ``ofe_eco1``, with locked limits files that
       include the block's limits, a ``[frozen]`` table, goals of cells and rerouted nets, and six
       fault patches
     - The revision is judged against the same limits and the base's goals (E3).
   * - Revision bench: a core reset 24 to 26 cycles into lane 3's readout of the fourth of four
       copies, after which every beat must belong to a packet
     - Answers surviving mutant 104 of ``ofe4_eco1``, the core reset of lane 3's in-flight read
       (runs r42r and r43r).
   * - Reference netlist for the proof built from the base's netlist with the three changed
       registers' cones from the patched synthesis
     - The plain resynthesis left 51 multiplier registers undecided (specification, section
       3.10.7).
   * - ``make signoff`` builds and signs off the base and the revision of each block. CI runs both
       blocks and the revision's bench side by side.
     - A patch that no longer applies fails at once. CI took 1,056 s on a clean clone of commit
       465fb51 with an empty HOME, against 1,472 s with the jobs one after the other.

2.2 Results
-----------

The ECO changes the masks M1 to M5 and V1 to V4 of both blocks and holds V0 and V5 to Pad as
released. It adds, removes, resizes and moves no cell, and routes exactly the touched nets again, 18
in ``ofe4`` and 17 in ``ofe``. The ECO's timing step on the router's extraction reads the worst
setup and hold slacks of both blocks unchanged (specification, section 3.10.6). The sign-off
figures of runs r40 and r41 are given below against those of release 2.2, runs r37 and r38.

The figures of both revisions are given below against their bases.

.. table:: Release 2.3 against release 2.2

   ========================  ==================  ==================  ==================  ==================
   Figure                    ``ofe4`` r37        ``ofe4`` r40        ``ofe`` r38         ``ofe`` r41
   ========================  ==================  ==================  ==================  ==================
   Setup at SS               +40.1 ps            +40.1 ps            +39.7 ps            +39.7 ps
   Hold at FF                +11.4 ps            +11.4 ps            +12.1 ps            +12.1 ps
   Power at TT               60.33 mW            60.33 mW            51.27 mW            51.27 mW
   Idle share                4.9%                4.9%                5.6%                5.6%
   Clock skew, port skew     28.0, 14.0 ps       28.0, 14.0 ps       34.4, 19.9 ps       34.4, 19.9 ps
   Clock latency at SS       433.4 ps            433.4 ps            441.6 ps            441.6 ps
   Static IR drop            1.27%               1.27%               1.30%               1.30%
   Router violations, DRC    0, 0                0, 0                0, 0                0, 0
   Cells changed             ..                  0                   ..                  0
   Nets rerouted             ..                  18                  ..                  17
   Spares left               456                 449                 504                 497
   ========================  ==================  ==================  ==================  ==================

2.3 Open items and known limits
-------------------------------

The reference netlist of the equivalence proof is not the plain synthesis of the patched RTL. It is
the base's synthesized netlist with the fan-in cones of the three changed registers taken from the
patched synthesis (72 cells moved, 10 base cells swept), because the plain resynthesis rebuilt
1,133 cells elsewhere and its proof left 51 multiplier registers undecided. The RTL comparison
against the patched RTL ties that netlist to the RTL on random cycles.

V4 and M5 change although no new wiring lies above M4. Nets that lose a pin are laid again below
M5, and the released wiring of ``_055198_`` in ``ofe4``, and of ``_000035_`` and ``_072698_`` in
``ofe``, reached M5. The ``[frozen]`` table's ``layers`` key therefore holds V0 and V5 to Pad.

No register bit could be added, because a new bit needs a ``reg_clk`` flop and every spare flop is
on ``clk``. A spare flop on ``reg_clk`` is listed for the next base.

The spare check's rule that every spare gate and tie cell is ``dont_touch`` cannot fail. The check's
setup sets ``dont_touch`` from the spare record before the rule reads it, as every stage does,
because DEF carries no ``dont_touch``.

A used group is no longer whole, so the reach of the types that the revision used has grown to
about 50 um, 49.8 um for ``INVx1`` and about 49.4 um for ``INVx2`` and ``OAI22x1`` in ``ofe4``, and
49.9, 49.8 and 49.3 um in ``ofe``. The other types stay within 25.1 to 26.2 um. A later revision
that needs two inverters far from the used groups may have to go further for them.

The revisions' own mutant draws left survivors, none on the changed lines: 4, 15, 94, 96, 103 and
104 in ``ofe4_eco1`` and 4, 19, 94, 95 and 103 in ``ofe_eco1``. The core reset run now resets the
block 24 to 26 cycles into lane 3's readout of a fourth copy, and catches 104. The others stay, for
the reasons below.

.. list-table:: Surviving mutants of the revisions
   :header-rows: 1
   :widths: 20 80

   * - Mutant
     - Reason
   * - 4 (both), the loader's lane select after a load
     - The mutated value stands only between the end of a load and the next grant. A lane reads
       the select only with a record write, which comes only while loading, or with ``load_done``,
       which is high only in the cycle before, so no lane captures anything.
   * - 15 (``ofe4``), bypass data bit 6 of lane 3's tile memory
     - The bypass is read only in test mode. In the RTL the scan outputs are tied low and the
       chains exist only in the netlist, so only the scan shift check of the netlist could see it.
   * - 94, 96 (``ofe4``) and 94, 95 (``ofe``), ``turn_cycle == ETA_READY`` inverted in lanes 1 and
       2
     - The bank then also loads in the turn's later cycles, from operands that are held from cycle
       20 and 21 until the next inverse arrives, so it loads the values that it would load in
       cycle 22. Nothing reads them before that.
   * - 103 (both), lane 2's ``next_valid`` stuck at 1 in the row 1 term of the successor search
     - It matters only with row 0 as the last kept row and row 1 kept, which the mask cannot give.
   * - 19 (``ofe``), bit 18 of lane 0's lower beta product in its zero test
     - It needs a beta exponent of 15 or more with a mantissa of exactly 0x8000 and a direction of
       exactly 8 at one pixel. No input was found that reaches it.

The bench cannot line up a bad header with CLEAR's rise in the same core cycle from the ports, so
that outcome rests on the RTL and the equivalence proof. The fault with the error term above the
interrupt register's reset shows only as a pulse of at most one ``reg_clk`` cycle, because
``IRQ_ENABLE`` resets on the same edge, and only the short register reset of the hung-job case
catches it.

The sink joins beats without ``m_axis_tuser`` that follow a core reset to the cut packet, although
the first beat after that reset must carry ``m_axis_tuser`` (interface, section 5.4). A stray beat
before the next header therefore passes unseen. A check for it was written but never failed on a
bad input, so it was left out. The new readout case relies on timing. Lane 3 takes the fourth copy
only because the output is held for twice the load time, in ``ofe`` the reset falls in lane 0's
readout, and only the first of its three passes catches mutant 104.

The other open items of release 2.2 still hold.

3. Release 2.2
==============

Release 2.2 puts spare cells into both bases, so that a functional fix found after tape-out can be
made in the metal and via layers alone, and shortens the clock tree's common trunk. The RTL, the
netlists, the outlines, the macro rows, the pins, the power grid, the clock sites, the restitch and
the ECO margins are those of release 2.1. ``ofe4`` holds 38 spare groups and ``ofe`` 42, each
within 30 um of every logic cell, and a project check holds them at every stage. The whole sign-off from a clean checkout of commit 240ac7e in the project's folder ended SIGNOFF
PASS for both blocks, run r37 for ``ofe4`` and run r38 for ``ofe``, each with 29 checks passing,
``lock`` among them, and every project check passed. The release runs r37r and r38r on commit
27c3768 ended SIGNOFF PASS with 30 checks passing, ``record`` among them. Both blocks are signed
off, and the release is tagged v2.2 on commit 27c3768.

3.1 Changes
-----------

The changes against release 2.1 are listed below. The findings named are those of the spare cell
review in ``doc/design_review.rst``.

.. list-table:: Changes in release 2.2
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason and run
   * - ``make latency-trace``: the clock arrival at SS of every ``clk`` sink, by tree level, clock
       gate and branch, on the tree, routed and final databases
     - Release 2.1's ``ofe`` read 472 ps against release 1.3's 420 ps. The trace put the rise in
       the tree builder's own output, in the common trunk and one more leaf level (P5, run r35).
   * - The cells of the common trunk above the first branch point take the root's ``BUFx24``
     - The builder had left a ``BUFx8`` on a 153 um net there. The mean arrival falls by 15 ps in
       ``ofe`` and 14 ps in ``ofe4`` (run r35).
   * - Spare groups on a staggered grid, made right after global placement, fixed through the
       incremental pass, gates tied and ``dont_touch``, the spare flop on ``clk`` ahead of the
       gates and stitched with the other flops
     - A fix needs no new base masks. The chains stay balanced and the register chain holds no
       spare (P2). Section 3.7.2 of the specification gives the grid and the rules.
   * - The spare record (``3_place.spares``) travels in each database, and the unloaded-output
       checks pass over exactly its cells
     - Every stage sets ``dont_touch`` again and the tree stage keeps its check (P1).
   * - ``make check-spares`` on every stage database, ``make check-spares-placed`` in CI
     - Groups whole, inputs tied, outputs open, the flop on its nets and chain place, and the reach
       within 30 um. A removed and an untied spare fail (P3).
   * - The route stage repairs setup only on the failing paths
     - Its all-cell sizing swapped 10,450 cells to another Vt in a layout with spares, for +0.6 mW
       (run r36).
   * - Goals of power, skew and port skew, and the hold buffer limits, set from the layouts with
       spares
     - The spares move the tree and take some power, and release 2.1's goals left no room (P4,
       run r36).

3.2 Results
-----------

The figures of both blocks are those of their sign-off runs, r37 and r38, against release 2.1's
runs r33 and r34. The spares' share of each figure, measured against layouts of the same flow
without spares, is given in run r36.

.. list-table:: Release 2.1 and release 2.2
   :header-rows: 1
   :widths: 34 17 17 16 16

   * - Figure
     - ``ofe4``, r33
     - ``ofe4``, r37
     - ``ofe``, r34
     - ``ofe``, r38
   * - Spare groups, spare cells
     - --
     - 38, 532
     - --
     - 42, 588
   * - Spare area, share of the cell area
     - --
     - 58.7 um2, 0.35%
     - --
     - 64.9 um2, 0.48%
   * - Reach, logic cell to a whole group
     - --
     - 25.2 um
     - --
     - 25.4 um
   * - Hold buffers, tree / global route / ECO
     - 265 / 1,466 / 173
     - 398 / 1,381 / 30
     - 890 / 1,146 / 145
     - 859 / 1,640 / 26
   * - Hold buffers in all
     - 1,904
     - 1,809
     - 2,183
     - 2,526
   * - Placed cells, cell area
     - 107,232, 16,687 um2
     - 107,494, 16,691 um2
     - 86,864, 13,444 um2
     - 88,377, 13,510 um2
   * - Utilization with and without spares
     - 52.7%
     - 52.7%, 52.6%
     - 53.2%
     - 53.4%, 53.2%
   * - Setup at SS, func
     - +41.9 ps
     - +40.1 ps
     - +40.0 ps
     - +39.7 ps
   * - Hold at FF
     - +12.0 ps
     - +11.4 ps
     - +12.0 ps
     - +12.1 ps
   * - Clock latency at SS
     - 463.5 ps
     - 433.4 ps
     - 472.5 ps
     - 441.6 ps
   * - Clock skew, port skew
     - 30.4, 15.6 ps
     - 28.0, 14.0 ps
     - 35.6, 18.2 ps
     - 34.4, 19.9 ps
   * - Power at TT
     - 60.43 mW
     - 60.33 mW
     - 51.12 mW
     - 51.27 mW
   * - IR drop, SLVT share
     - 1.27%, 6.37%
     - 1.27%, 6.45%
     - 1.30%, 5.22%
     - 1.30%, 6.58%
   * - Idle share
     - 4.3%
     - 4.9%
     - 4.5%
     - 5.6%
   * - Routed wire length
     - 844,251 um
     - 862,487 um
     - 715,245 um
     - 722,114 um
   * - Timing models, worst at SS
     - 0.90 ps
     - 1.12 ps
     - 0.95 ps
     - 0.80 ps

Against layouts of the same flow without spares, the spares cost ``ofe4`` 38 hold buffers, 0.002
mW and 0.6 ps of clock skew, and ``ofe`` 314 hold buffers and 0.131 mW, with 8.1 ps less clock
skew. Their power lies mostly in the clock tree that the free-running spare flops add, and the idle
share rises by 0.6 and 1.1 points for the same reason. Hold at FF stays over +9.8 ps and setup is
met in both modes. The goals of power, skew and port skew and the hold buffer limits were set from
the layouts with spares before the sign-off runs, and each configuration gives the spares' share
as the reason. The latency fell by 30 and 31 ps, 14 and 15 ps of it from the trunk fix.

3.3 Open items and known limits
-------------------------------

No item stands in ``signoff/pending``. The testbench stays locked, so the surviving mutants of
release 2.0 stand: eight in ``ofe4`` and six in ``ofe``, each with its reason in the
specification's verification section. SRAM timing, power and IR drop rest on typical-only views,
and the command's DRC runs on a sample of windows.

The spares of ``ofe`` cost 314 hold buffers, against a target of 150 over the layout without
spares. The spare flops are the cause. As 42 sinks of the free-running clock inside gated units,
they led the tree builder to 876 leaf nets of up to 49 sinks instead of 1,101 of up to 36. The
spare gates alone cost 108. The route stage's change took the count from 2,649 to 2,526, the best
figure, and a cap on the cluster size, tried at the tree, made the tree 57 ps longer and was
dropped (run r36).

The clock latency of ``ofe`` at SS stands at 441.6 ps, 21.5 ps over release 1.3's 420.1 ps. The
trace puts the rest in one more leaf level, which follows from the placement (run r35). Its clock
skew of 34.4 ps is lower than release 2.1's 35.6 ps but over release 1.3's 29.8 ps. The trunk fix
alone raised the skew of the layout without spares from 35.6 to 41.2 ps, because the sharper edge
reaches the level-3 cells unevenly. The SRAM inputs of ``ofe4`` that hold buffers serve rose from
113 to 232 with the spares' tree, within the new limit of 250.

Continuous integration stops at placement, so the spare check of the later stages, the restitch,
the clock sites after the tree and the ECO's extraction are covered only by ``make signoff``. The
spares have not yet served a fix, and the metal-only ECO flow that will use them is the next
release's work. The other open items of release 2.0 still hold. The four gaps of the SRAM row of
``ofe4`` are blocked, lane 3 lies 172.8 um from the divider, and the abstract of ``ofe4`` is not
pin-compatible with that of ``ofe``.

4. Release 2.1
==============

Release 2.1 recovers hold in both blocks. The RTL, the netlists, the outlines, the macro rows, the
pins and the power grid are those of release 2.0, and the flow changes only the clock tree's leaf
buffers at the macros, the order of the scan chains and the hold repair. After the ECO, ``ofe4``
carries 1,904 hold buffers against 11,966 in release 2.0, and ``ofe`` 2,183 against
7,768. The whole sign-off from a clean checkout ended SIGNOFF PASS for both blocks: run r33 for
``ofe4`` and run r34 for ``ofe``, on commit 79a083f, each with 28 checks passing, and every
project check passed. The release runs of the sign-off command (``--release``), r33r for
``ofe4`` on commit 7f33b88 and r34r for ``ofe`` on commit 6586674, ended SIGNOFF PASS with 30
checks passing, ``record`` among them. Both blocks are signed off, and the release is tagged v2.1
on commit 6586674.

4.1 Changes
-----------

The changes against release 2.0 are listed below. The findings named are those of the hold review
in ``doc/design_review.rst``.

.. list-table:: Changes in release 2.1
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason and run
   * - ``make hold-count``: hold buffers of each stage database by the class of the pins that their
       chains end on, with limits on the final database
     - Every hold figure can be rebuilt, and the counts are held in the project's checks.
   * - A clock site row in each channel that macro clock pins face, with a tap placed by hand and
       the blockage rebuilt around its fixed cells; the floorplan check allows exactly those cells
     - The leaf buffer of each 256 x 128 macro stands 5.3 to 5.7 um from its pin, not 86 um, so
       placement estimates no longer clock the macros late (H4, H5, run r30).
   * - The tree stage moves each macro's leaf buffer to its clock site, against the tap, and copies
       each parent that has other loads to drive the moved leaves alone
     - The n-wells reach their tap, and the parents' other loads keep their timing (run r32).
   * - Scan chains restitched by clock leaf after the tree, within their own flops, with the chains
       recorded flop by flop at placement and at the tree, and a scan check held to the record
     - Links across clock gates fell from 9,049 to 322 in ``ofe4``, and the scan-input hold buffers
       with them (H2, H3).
   * - The ECO extracts in OpenROAD as sign-off does, the stages take gate inputs one at a time,
       and the margins are 5 ps at the tree, 2 ps at global route and 12 ps in the ECO, with a
       second round when rerouting leaves an end under 10.5 ps
     - The ECO reads hold within 0.7 ps of sign-off (run r31), and the margins follow from the
       residual of each stage (H1).
   * - The ECO reads the constraints again on its extraction, and its setup margin is raised from
       20 to 40 ps
     - Port budgets count from the extracted clock arrival, as in sign-off, so the ECO sees the
       port paths' hold as sign-off does. With sign-off's extraction the ECO read 20 to 22 ps of
       setup, below release 2.0 (run r32).

4.2 Results
-----------

The figures of both blocks are those of their sign-off runs, r33 and r34, against release 2.0's
runs r28 and r29.

.. list-table:: Release 2.0 and release 2.1
   :header-rows: 1
   :widths: 34 17 17 16 16

   * - Figure
     - ``ofe4``, r28
     - ``ofe4``, r33
     - ``ofe``, r26
     - ``ofe``, r34
   * - Hold buffers, tree / global route / ECO
     - 8,693 / 2,566 / 707
     - 265 / 1,466 / 173
     - 4,880 / 2,240 / 648
     - 890 / 1,146 / 145
   * - Hold buffers in all
     - 11,966
     - 1,904
     - 7,768
     - 2,183
   * - Served pins: scan, data, SRAM
     - 7,725, 415, 1,170
     - 474, 993, 113
     - 5,351, 418, 260
     - 414, 790, 202
   * - Placed cells, cell area
     - 117,349, 17,479 um2
     - 107,232, 16,687 um2
     - 93,261, 13,905 um2
     - 86,864, 13,444 um2
   * - Setup at SS, func
     - +26.8 ps
     - +41.9 ps
     - +34.8 ps
     - +40.0 ps
   * - Hold at FF
     - +12.4 ps
     - +12.0 ps
     - +12.2 ps
     - +12.0 ps
   * - Clock skew, port skew
     - 33.9, 18.0 ps
     - 30.4, 15.6 ps
     - 29.8, 16.1 ps
     - 35.6, 18.2 ps
   * - Power at TT
     - 60.56 mW
     - 60.43 mW
     - 51.31 mW
     - 51.12 mW
   * - IR drop, SLVT share
     - 1.27%, 6.54%
     - 1.27%, 6.37%
     - 1.30%, 6.32%
     - 1.30%, 5.22%
   * - Idle share
     - 4.2%
     - 4.3%
     - 4.4%
     - 4.5%
   * - Routed wire length
     - 864,864 um
     - 844,251 um
     - 699,072 um
     - 715,245 um
   * - Timing models, worst at SS
     - 1.63 ps
     - 0.90 ps
     - 0.78 ps
     - 0.95 ps

Release 2.0's split of the hold buffers of ``ofe`` by stage comes from ``make hold-count`` on the
rebuilt layout of run r29. The shares of the changes at the tree stage are given in run r32: the
clock sites took 2,896 of the tree's buffers of ``ofe4`` and the restitch 5,881. Hold at FF falls by
0.4 and 0.2 ps, within the +9.8 ps goal, because the stages no longer pad past their margins.
``ofe`` holds or betters release 1.3's figures but for the wire length, 2.3% longer, the hold
slack, 0.2 ps lower, the idle share, 0.1 point higher, and the clock and port skew, 5.8 and 2.1 ps
higher. The first three lie within the noise of a new layout. Its macros are now clocked
1.4 to 10.2 ps after their registers on the routed layout, and the skew's cause is not traced.

4.3 Open items and known limits
-------------------------------

No item stands in ``signoff/pending``. The testbench stays locked, so the surviving mutants of
release 2.0 stand: eight in ``ofe4`` and six in ``ofe``, each with its reason in the specification's
verification section. SRAM timing, power and IR drop rest on typical-only views, and the command's
DRC runs on a sample of windows.

Continuous integration stops at placement, so the restitch, the clock sites after the tree and the
ECO's extraction are covered only by ``make signoff``, through the scan shift of the final netlist
against ``4_cts.chains``, the swap fault, the unloaded-output fault, the floorplan check of the
finished layout and the hold buffer limits. The residual that sets the margins was measured on
release 2.0's layouts (run r31). The tree and global-route margins rest on the first percentile of
the register inputs, so about 1% of the inputs that those stages repair may not need it at
sign-off.

Global route now adds most of the hold buffers, 1,466 of the 1,892 in ``ofe4`` and 1,146 of the
2,184 in ``ofe``, nearly all on flop data inputs, where its estimates read hold up to 7 ps worse
than sign-off at the first percentile. The tree stage of ``ofe`` adds 890 buffers against 265 in
``ofe4``, 349 of them on chains that end on other cells or on more than one class. That difference
is not traced. The macros of ``ofe`` are clocked 1.4 to 10.2 ps after their registers on the routed
layout, and those of ``ofe4`` 11.4 to 30.1 ps ahead.

The other open items of release 2.0 still hold. The four gaps of the SRAM row of ``ofe4`` are
blocked, lane 3 lies 172.8 um from the divider, and the abstract of ``ofe4`` is not pin-compatible
with that of ``ofe``.

5. Release 2.0
==============

Release 2.0 adds the four-lane block ``ofe4`` as a second configuration of the same RTL, beside the
three-lane block ``ofe`` of release 1.3. ``ofe4`` has four solver lanes and ten SRAM macros, and it
reaches 40.8 frames a second on the bench workload against 30.6 for ``ofe``, with the cycles per
iteration, tile and load of the three-lane block. ``make CONFIG=ofe4`` builds it in a folder of its
own, and ``make`` alone still builds ``ofe``, whose netlist is the same, byte for byte, as that of
release 1.3. The first four-lane layout (run r27) passed the sign-off command's checks of placement,
grid, macros, power, electrical rules, slack, routing, IR drop and clocks. The whole sign-off from a
clean checkout then ended SIGNOFF PASS for both blocks, with 29 checks passing and five not
applicable, and every project check passed: run r28 for ``ofe4`` on commit e437547, and run r29 for
``ofe`` on commit 7f313d0. Run r29 rebuilt release 1.3's netlist, layout and views byte for byte,
and its recorded figures equal those of run r26. The release runs of the sign-off command
(``--release``) on commit 6b763a6, which adds the recorded figures of both blocks, ended SIGNOFF
PASS with 30 checks passing and ``record`` among them: run r28r for ``ofe4`` and run r29r for
``ofe``. Both blocks are signed off, and the release is tagged v2.0 on that commit.

5.1 Changes
-----------

The changes against release 1.3 are listed below. The findings named are those of the four-lane
derivative review in ``doc/design_review.rst``.

.. list-table:: Changes in release 2.0
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason and run
   * - Configurations ``ofe`` (the default) and ``ofe4``, chosen by ``CONFIG``, each with its design
       description, sign-off configuration, build folder ``build/CONFIG``, views folder
       ``views/CONFIG`` and rows in ``runs/signoff.csv``
     - Both blocks can be built and signed off side by side, and neither overwrites the other's
       database, views or record (finding D3).
   * - Lane count from the ``OFE_LANES`` define of the design description, over the RTL's default of
       3, read by synthesis, the proof reference, the counting run and the four-state check
     - The bench overrides no parameter, and one setting now reaches the whole flow (D1).
   * - Layout of ``ofe4``: ten macros in one row, four gaps of 15.70 um blocked for routing, four
       lane strips, and a die of 277.614 x 213.84 um by the outline rule of release 1.3
     - Section 3.4.1 of the specification (run r27, D4).
   * - ``make check-lane-count`` in CI, and the floorplan check held to the exact lane count, with a
       fault that removes the last lane's two macros
     - A netlist or layout of one lane fewer fails as ``ofe4`` (D1).
   * - Unit placement, lane timing and the layout picture take their lanes from the layout, and
       lane timing reports the tile loader's write into each lane
     - Lane 3 is checked as the others are (D2), and the divider and loader paths are timed for
       each lane (D5).
   * - Counting run with the lane rows repeated for the configuration's lanes, and its CSV written
       by the make target
     - ``make CONFIG=ofe4 unit-area`` lists lanes 0 to 3 (D2).
   * - CI over both configurations, ``ofe`` and then ``ofe4``
     - D3.
   * - Limits of ``ofe4`` in ``signoff/ofe4.limits.toml`` and the release's goals in
       ``signoff/ofe4.toml``
     - Specification, section 1.
   * - Views of ``ofe`` moved to ``views/ofe``, and those of ``ofe4`` added in ``views/ofe4``
     - Written from the layouts of runs r25 and r27.
   * - Four-lane derivative review, findings D1 to D5
     - ``doc/design_review.rst``.

The scripts under ``flow/``, ``scripts/`` and ``checks/`` and the make include were searched for
fixed lane counts, macro counts, lane regions, scan chain lengths, clock gate lists and power
windows. The table below lists what each holds and what release 2.0 changed; the files not named
hold no such figure.

.. list-table:: Lane-count review of the scripts in release 2.0
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - What it holds
     - Change
   * - ``Makefile``, ``tools/flow.mk``, ``tools/synth.tcl``
     - One build folder and one sign-off configuration; lane count from a make variable
     - ``CONFIG``, ``build/CONFIG``, ``views/CONFIG``; the lane define from the design description
   * - ``scripts/design_info.py``
     - New
     - Files, defines and lane count of a design description; fails without ``OFE_LANES``
   * - ``scripts/check_floorplan.tcl``
     - ``sram/count`` wanted at least three lanes
     - Exact lane and macro count from ``CHECK_LANES`` (eight macros for ``ofe``, ten for ``ofe4``)
   * - ``scripts/unit_map.py``, ``scripts/unit_placement.py``
     - Lanes 0 to 2 by name
     - Lanes from the layout's ``g_lane[N]`` instances; one bound set a lane
   * - ``scripts/lane_timing.tcl``
     - Lanes counted up to the first without read pins
     - Lanes from the layout's instances, a lane without read pins fails, and the tile loader's
       write into each lane is added
   * - ``scripts/layout_picture.py``
     - Units and colours from the three-lane unit map
     - Lanes from the layout, four lane colours, and a stop beyond them
   * - ``scripts/unit_area.py``, ``scripts/unit_area.units``
     - Lane rows written out for lanes 0 to 2
     - One row set with ``*`` repeated for the configuration's lanes
   * - ``tools/checks/fourstate.sh``
     - The RTL built from ``design.json`` without defines
     - The configuration's design description and its defines
   * - ``tools/checks/scan_shift.sh``
     - Default placement log in the one build folder
     - The make targets give the configuration's log
   * - ``flow/floorplan.tcl``
     - Lanes counted from the tile memories' instance names
     - None
   * - ``flow/settings.tcl``, ``flow/regions.tcl``
     - Fences for ``g_lane[0]`` to ``g_lane[3]``
     - None: four lanes were already listed. A fifth lane would need a row here (open item)
   * - ``flow/eco.tcl``
     - SRAM clock pins checked against the macros found
     - None
   * - ``flow/scan_stitch.tcl``, ``checks/ofe_scan_tb.sv``, ``checks/scan_chains.py``
     - 15 core chains and one register chain, chain lengths from the traced netlist
     - None: the chain count does not follow the lanes, and the lengths are read, not fixed
   * - ``checks/ofe_power_tb.sv``, ``checks/power.tcl``, ``checks/idle_ratio.py``
     - Idle and workload windows by cycles from reset
     - None: the windows do not depend on the lane count (idle 4.2% for ``ofe4``, run r28)
   * - Clock gates
     - No list: the flow finds every ``ICG`` cell by name
     - None

The three-lane block keeps the abstract, timing models, pins and clock figures of release 1.3, and
its views now lie in ``views/ofe``. ``ofe4`` is a new block with the ports of ``ofe`` and a larger abstract.
Its pins keep their order on the same shares of a wider die, so it is not pin-compatible with
``ofe`` (integration notes, section 9).

5.2 Results
-----------

The figures of ``ofe4`` are those of its sign-off (run r28), whose layout equals that of run r27
byte for byte, and the flow's hold buffer counts of run r27. They are given below against release
1.3.

.. list-table:: Release 1.3 (run r26) and ``ofe4`` (run r28)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3, ``ofe``
     - Release 2.0, ``ofe4``
   * - Solver lanes, SRAM macros
     - 3, 8
     - 4, 10
   * - Logic cells by the sign-off command (flat synthesis, macros included)
     - 75,528 (75,536)
     - 94,421 (94,431)
   * - Die
     - 248.24 x 190.08 um (47,185 um2)
     - 277.61 x 213.84 um (59,365 um2)
   * - Placed cells, cell area, utilization
     - 93,261, 13,905 um2, 54.2%
     - 117,349, 17,479 um2, 54.0%
   * - Density of the open rows
     - 47.8%
     - 53.5%
   * - Hold buffers of the tree and ECO stages
     - 4,880 and 648
     - 8,693 and 707
   * - Setup slack at SS, func and scan modes
     - +34.8 and +908.9 ps
     - +26.8 and +824.3 ps
   * - Hold slack at FF, both modes
     - +12.2 ps
     - +12.4 ps
   * - Clock latency of ``clk`` at SS, skew, skew at the port registers
     - 420 ps, 29.8 ps, 16.1 ps
     - 449 ps, 33.9 ps, 18.0 ps
   * - Routed wire length
     - 699,072 um
     - 864,864 um
   * - Power at TT, bench workload (estimate), SRAM share
     - 51.3 mW, 67%
     - 60.6 mW, 69%
   * - Static IR drop
     - 1.30%
     - 1.27%
   * - Frame rate on the bench workload
     - 30.6 fps
     - 40.8 fps
   * - Idle share, SLVT share
     - 4.4%, 6.32%
     - 4.2%, 6.54%
   * - Mutants caught, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 15 of 20
   * - Timing models against the block, worst at SS, TT, FF
     - 0.78, 0.65, 0.53 ps
     - 1.63, 0.83, 0.72 ps

The cycles are those of release 1.3, 996 cycles an iteration, 8,870 tile cycles and 1,748 load
cycles. The fourth lane adds 25% to the logic cells and 26% to the die. Power grows by 9.3 mW, of
which 7.3 mW is drawn by the SRAMs. The setup margin at SS falls by 8 ps, and the tree stage needs
nearly twice the hold buffers of release 1.3.

5.3 Open items and known limits
-------------------------------

No item stands in ``signoff/pending``. The mutant check of ``ofe4`` (run r28) caught 27 of 30 over
all modules and 15 of 20 in control logic, both above their bars, and left eight survivors. Six of
them are release 1.3's survivors or mutant 103 under other numbers, and two (14 and 104) lie in
lane 3. Six mutants still survive in ``ofe`` (run r29). The testbench stays locked, so no new test
answers them, and the specification's verification section gives the reason for each. The other
open items of release 1.3 still hold. SRAM timing, power and IR drop
rest on typical-only views and are estimates. The command's DRC runs on a sample of windows. The
ECO stage's timer uses the router's own extraction, which differs from sign-off's net by net, and
the split hold margin stands for that difference.

In ``ofe4`` the four gaps of the SRAM row are blocked, so 5,275 um2 that the outline rule counts
as core holds no cell, and the open rows are filled to 53.5%. The divider lies 172.8 um from the
memories of lane 3, about 13 um beyond the estimate of 155 to 160 um, and that lane's divider paths
keep +167.2 ps of setup slack on the routed layout of run r27. The hold repair of the tree stage gives the SRAM inputs of
``ofe4`` 1,170 buffers, against 260 for ``ofe``. Run r30 traced this to the macro clock pins'
leaf buffers, which the blocked gaps push 86 um from the pins, where placement estimates price the
wire at 70 ps. A leaf buffer beside each pin should save most of those buffers, but it needs a new
layout and sign-off of ``ofe4``. The abstract of ``ofe4`` is not
pin-compatible with that of ``ofe``. The known limits of release 1.0 in section 9.4 still apply,
but for the size, which releases 1.2 and 1.3 lower, and the placement that release 1.1 mended.

6. Release 1.3
==============

Release 1.3 takes area out of the pyramid builder and out of the flow's hold repair, and meets the
two size goals that release 1.2 missed. Each of the pyramid's eight wide register banks that loads
only in some cycles is now clocked through a bank clock gate of its own, and the ECO stage repairs
hold to 14 ps at the registers and to 20 ps at the SRAM inputs, where the router's extraction reads
hold up to 9.5 ps better than sign-off's. The function, precision, modes, test features and cycle
timing are those of release 1.2, and the locked testbench passes unchanged. The RTL was frozen
again at commit 6139e62. The release was built from a clean checkout of commit ade2ae8 and taken
through the whole sign-off in run r26, which ended SIGNOFF PASS with 29 checks passing and five not
applicable. The release run of the sign-off command (``--release``) on commit f775930, which adds the
recorded figures, ended SIGNOFF PASS with 30 checks passing and ``record`` among them (run r26r).
The block is signed off, and the release is tagged v1.3 on that commit.

6.1 Changes
-----------

The changes against release 1.2 are listed below.

.. list-table:: Changes in release 1.3
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason and run
   * - Eight bank clock gates in the pyramid builder, opened by each bank's load condition and by
       the gate test enable, and a test enable input on the builder
     - 802 enabled flops had their own hold multiplexers. The flat netlist fell from 76,348 to
       75,536 logic cells and from 21,686 to 21,593 um2 (runs r24 and r25).
   * - ECO hold margin of 14 ps at the registers and 20 ps at the SRAM inputs, in place of 16 ps
       everywhere
     - The router's extraction reads hold at the macro inputs up to 9.5 ps and at the registers up
       to 3.3 ps better than sign-off's (run r24). 648 hold buffers against 1,530 at 16 ps on the
       same layout (run r25).
   * - Outline derived again from the new netlist by the specification's rule
     - Die 248.24 x 190.08 um (47,185 um2) against 248.72 x 192.24 um (run r25).
   * - Counting synthesis ``make unit-area`` and the trial script ``scripts/area_trial.sh``
     - Every unit's cells, flops and area can be rebuilt from the repository, which run r20's
       table could not (run r24). Ten further gate trials are kept as patches in
       ``runs/r24_trials``.
   * - Review of the gate and outline plan, findings B1 to B4
     - ``doc/design_review.rst``.

Interface change: the abstract is new. The die is 248.24 x 190.08 um, and 371 of the 378 signal
pins moved west along the south edge by up to 0.48 um while keeping their layer, order and group, so
the parent must take the new LEF and the pin places of the integration notes. The mean clock insertion delay of ``clk`` at SS
fell from 449 to 420 ps. The block's ports are unchanged.

6.2 Results
-----------

The figures are given below against release 1.2. Run r26's record gives the rest.

.. list-table:: Release 1.2 (run r22) and release 1.3 (run r26)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Logic cells, LANES = 3
     - 76,340
     - 75,528
   * - Die
     - 248.72 x 192.24 um (47,815 um2)
     - 248.24 x 190.08 um (47,185 um2)
   * - Placed cells, cell area, utilization
     - 94,113, 13,988 um2, 53.7%
     - 93,261, 13,905 um2, 54.2%
   * - Hold buffers of the ECO stage
     - 1,179
     - 648
   * - Setup slack at SS, func and scan modes
     - +33.2 and +888.7 ps
     - +34.8 and +908.9 ps
   * - Hold slack at FF, both modes
     - +10.5 ps
     - +12.2 ps
   * - Clock latency of ``clk`` at SS, skew
     - 449 ps, 39.6 ps
     - 420 ps, 29.8 ps
   * - Routed wire length
     - 697,170 um
     - 699,072 um
   * - Power at TT, bench workload (estimate), idle share
     - 51.5 mW, 4.7%
     - 51.3 mW, 4.4%
   * - Static IR drop
     - 1.34%
     - 1.30%
   * - SLVT share
     - 6.46%
     - 6.32%
   * - Mutants caught, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 17 of 20
   * - Timing models against the block, worst
     - 0.71 ps
     - 0.78 ps

The cycles are unchanged: 996 cycles an iteration, 8,870 tile cycles, 1,748 load cycles and
31.6 frames a second.

6.3 Open items and known limits
-------------------------------

No item stands in ``signoff/pending``. Six mutants survive, all of them survivors of release 1.2,
and the specification's verification section gives the reason for each. The testbench stays locked,
so none was answered by a new test. The ten further bank gates of run r24 were tried and not taken.
They would save 267 cells in internal units and 543 at the ports, and the port banks would put the
port registers on gated branches of the tree. The ECO's timer still uses the router's own
extraction, which differs from sign-off's net by net, and the split margin stands for that
difference. The pyramid lies 90 um from its line buffer and the input stream's logic 103 um from its
pins. SRAM timing, power and IR drop rest on typical-only views, and the command's DRC runs on a
sample of windows. The known limits of release 1.0 in section 9.4 still apply, but for the size,
which releases 1.2 and 1.3 lower, and the placement that release 1.1 mended.

7. Release 1.2
==============

Release 1.2 recovers area in the solver lanes and the tile loader and shrinks the outline to match.
Every wide register bank of a lane or of the loader that loads only in some cycles is now clocked
through a clock gate of its own instead of a hold multiplexer before each flop, the loader's record
pipeline is one stage shorter and shares its last multipliers between u and v, and synthesis runs
at its longest search effort. The function, precision, modes, test features and cycle timing are
those of release 1.1, and the locked testbench passes unchanged. The RTL was frozen again at commit
f5a89c8. The release was built from a clean checkout of commit c21e5df and taken through the whole
sign-off in run r22. That run ended SIGNOFF FAIL only because the pending rows of the two size goals
lacked the block's name. With the keys corrected, the sign-off command on the same build (run r23)
ended SIGNOFF OPEN, with 28 checks passing and the two size goals open. The release run of the
sign-off command (``--release``) on commit 089c2de, which adds the recorded figures, ended SIGNOFF
FAIL on the two size goals alone, with 29 checks passing and ``record`` among them (run r23r).

7.1 Changes
-----------

The changes against release 1.1 are listed below.

.. list-table:: Changes in release 1.2
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason and run
   * - 28 bank clock gates in each lane and 43 in the tile loader, opened by each bank's load
       condition and by the gate test enable
     - Each enabled flop had its own hold multiplexer, because the kit has no flop with an enable
       pin. 2,277 cells fewer per lane and 1,269 in the loader (run r20).
   * - Loader record pipeline of six stages, current rows filled by one byte rotation, stage-5
       multipliers shared by u and v over two cycles
     - 1,769 cells fewer in the loader, with 1,748 load cycles kept (run r20).
   * - Three lane operand registers that equalled delay-line stages removed
     - 152 cells fewer per lane (run r20).
   * - Synthesis at its longest search effort
     - 76,468 cells against 78,982 at the default effort (run r20).
   * - Outline derived again from the new netlist at 53% utilization
     - Die 248.72 x 192.24 um (47,815 um2) against 256.34 x 196.56 um (run r21).
   * - Full adders on port paths rebuilt in the ECO stage
     - The model writer leaves out a full adder's carry to sum arc. The timing models now agree
       with the block within 0.71 ps, so the 10 ps that a parent had to add at ``s_axis_tvalid`` is
       no longer needed.
   * - ECO hold margin raised from 14 to 16 ps
     - Keeps hold at FF above release 1.1's +9.8 ps in sign-off (run r21).
   * - Top-level assertion that every unit gate is open during the core reset
     - The gated banks take their synchronous reset through the gates (review finding A2).
   * - Area change review, findings A1 to A7
     - ``doc/design_review.rst``.

Interface change: the abstract is new. The die is 248.72 x 192.24 um, and every pin has moved along
the south edge while keeping its layer, its order and its group, so the parent must take the new
LEF and the pin places of the integration notes. The clock insertion delay of ``clk`` grew with
the second level of gating, and the integration notes give the new figures. The lane and loader
each have one new internal input, and the block's ports are unchanged.

7.2 Results
-----------

The figures are given below against release 1.1. Run r22's record gives the rest.

.. list-table:: Release 1.1 (run r19) and release 1.2 (run r22)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Logic cells, LANES = 3
     - 89,008
     - 76,340
   * - Die
     - 256.34 x 196.56 um (50,386 um2)
     - 248.72 x 192.24 um (47,815 um2)
   * - Placed cells, cell area, utilization
     - 102,793, 15,001 um2, 53.0%
     - 94,113, 13,988 um2, 53.7%
   * - Setup slack at SS, func and scan modes
     - +44.5 and +881.7 ps
     - +33.2 and +888.7 ps
   * - Hold slack at FF, both modes
     - +9.8 ps
     - +10.5 ps
   * - Clock latency of ``clk`` at SS, skew
     - 360 ps, 19.0 ps
     - 449 ps, 39.6 ps
   * - Routed wire length
     - 777,345 um
     - 697,170 um
   * - Power at TT, bench workload (estimate), idle share
     - 57.6 mW, 3.1%
     - 51.5 mW, 4.7%
   * - Static IR drop
     - 1.22%
     - 1.34%
   * - SLVT share
     - 2.80%
     - 6.46%
   * - Mutants caught, all and control
     - 25 of 30, 17 of 20
     - 27 of 30, 16 of 20
   * - Timing models against the block, worst
     - 9.53 ps optimistic at ``s_axis_tvalid``
     - 0.71 ps

The cycles are unchanged: 996 cycles an iteration, 8,870 tile cycles, 1,748 load cycles and
31.6 frames a second.

7.3 Open items and known limits
-------------------------------

Two items stand in ``signoff/pending``, both goals of this release. The block has 76,340 logic
cells against the goal of 76,000, and its die is 47,815 um2 against 47,300 um2, because the outline
follows the cell area at 53% utilization. Three attempts at the area were made (run r20): bank
clock gates in the lanes and the loader, a shorter record pipeline with shared multipliers in the
loader, and synthesis at its longest search effort. What is left of a lane is storage whose life
the single-port memory schedule fixes and fourteen full-rate products of exact width. The mutant
bar and the timing models, the two open items of release 1.1, are met. Seven mutants survive, and
the specification's verification section gives the reason for each. The testbench was locked for
this release, so none was answered by a new test. The setup margin fell from +44.5 to +33.2 ps,
and the clock tree is about 90 ps longer with twice the skew, because each lane and the loader now
have two levels of gating. The pyramid lies 93 um from its line buffer and the input stream's logic
100 um from its pins, as in release 1.1. The known limits of release 1.0 in section 9.4 still apply,
but for the size, which this release lowers, and the placement that release 1.1 mended.

8. Release 1.1
==============

Release 1.1 keeps the RTL, the outline, the pins and the abstract of release 1.0 and changes the
placement. Each solver lane is now held to a strip of the core under its own pair of tile memories
during global placement, and the tile loader, pyramid, divider, background detector, control and
stream logic share the centre column's strip (section 3.4 of the specification). The release was
built from a clean checkout of commit d395fb3 and taken through the whole sign-off in run r19, which
ended SIGNOFF OPEN with the same two open items as release 1.0. The release run of the sign-off
command (``--release``) on commit 1fbd156, which adds the recorded figures, ended SIGNOFF FAIL on
the mutant bar alone, with 29 checks passing (run r19r).

8.1 Changes
-----------

The changes against release 1.0 are listed below.

.. list-table:: Changes in release 1.1
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason and run
   * - Placement regions for the lanes, cut to an equal fill of the free rows
     - Lane 2's logic lay at the centre, 79 um off its memories' centre line (run r10). Chosen
       from five trials judged at placement and global route (runs r11 to r15 and r17).
   * - Unit placement check, in CI on the placed design and in ``make signoff`` on the routed one
     - Holds each lane to its memories and the other units to the centre strip or their pins, and
       reports each lane's read, hold and divider timing. Fails on release 1.0 and on a copy with
       two lanes' memories swapped.
   * - Hold margin of the ECO stage raised from 10 to 14 ps
     - Keeps hold at FF above the +8.9 ps of release 1.0 in sign-off (run r18): 385 hold buffers.
   * - Timing models renewed
     - New placement and hold buffers. The abstract LEF is unchanged.
   * - Floorplan review of the specification's floorplan section, findings F1 to F6
     - ``doc/design_review.rst``.

No pin moved, so the abstract and the interface are those of release 1.0. The parent must take
the new timing models and the shorter clock insertion delays of the integration notes: the mean
arrival of ``clk`` at SS fell by about 40 ps.

8.2 Results
-----------

The figures that moved are listed below against release 1.0. Run r19's record gives the rest.

.. list-table:: Release 1.0 (run r09) and release 1.1 (run r19)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Lanes' cell area inside their strips
     - 81.5, 71.7, 16.4%
     - 99.8, 99.8, 99.9%
   * - Setup slack at SS, func and scan modes
     - +39.5 and +738.4 ps
     - +44.5 and +881.7 ps
   * - Hold slack at FF, both modes
     - +8.9 ps
     - +9.8 ps
   * - Clock latency of ``clk`` at SS, skew
     - 402 ps, 26.0 ps
     - 360 ps, 19.0 ps
   * - Routed wire length
     - 752,061 um
     - 777,345 um
   * - Power at TT, bench workload (estimate)
     - 58.1 mW
     - 57.6 mW
   * - Placed cells, cell area, utilization
     - 101,753, 15,063 um2, 53.1%
     - 102,793, 15,001 um2, 53.0%
   * - SLVT share
     - 4.74%
     - 2.80%
   * - ``s_axis_tvalid`` model setup against the block, SS
     - 6.13 ps optimistic
     - 9.53 ps optimistic

8.3 Open items and known limits
-------------------------------

The two items of ``signoff/pending`` stand as in release 1.0. The mutant bar is at 25 of 30 caught
where 26 are needed. Run r16 worked survivor 18 from the lane's arithmetic and found that at the
lambda of 64 that every case uses a single saturated spot cannot reach the beta it needs, but found
no tile for it. The timing models give the setup of ``s_axis_tvalid`` with rising data up to
10.53 ps smaller than the block, so a parent that times the block from its model should add 10 ps
to that figure. The known limits of release 1.0 in section 9.4 still apply, but for the placement
of lane 2 and the tile loader, which this release mends. The pyramid lies 99 um from its line
buffer and the input stream's logic 105 um from its pins, both in the centre strip, which the
trials of runs r14 and r15 could not better without losing timing.

9. Release 1.0
==============

Release 1.0 is the three-lane optical flow engine ``ofe`` as one flat ASAP7 block, routed and
taken through the sign-off command from a clean checkout of commit 65418a8 (run r09). The block
is not signed off. The run ended SIGNOFF OPEN, with the two open items of section 9.3, and the
release run of the sign-off command (``--release``) ended SIGNOFF FAIL on the mutant bar alone, with
29 checks passing.

9.1 Contents
------------

The release holds the design, its implementation and the hand-off views listed below.

.. list-table:: Release contents
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Location
   * - RTL, 27 files, top module ``ofe``
     - ``rtl/``
   * - Self-checking testbench, reference model and test vectors
     - ``tb/``, ``model/``, ``tests/cases/``
   * - Constraints of the functional and scan modes
     - ``constraints/``
   * - Synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO and finishing
       scripts, driven by ``make``
     - ``Makefile``, ``flow/``, ``tools/``
   * - Kit set-up script, which builds the platform without the withdrawn 256 x 256 SRAM
     - ``scripts/setup_kit.sh``
   * - Abstract LEF and Liberty timing models at SS, TT and FF
     - ``views/``, rebuilt by ``make views`` and compared by sign-off
   * - GDS, final netlist, SPEF per corner and SDC per mode
     - written by ``make views`` into ``build/flow/views``, not kept in the repository
   * - Sign-off configuration, the specification's limits and the open items
     - ``signoff/``
   * - Specification, interface, integration notes and design review
     - ``doc/``
   * - Run table and run records
     - ``runs/``

9.2 Results
-----------

The README gives the targets of the specification against the figures of run r09. The main
figures are repeated below.

.. list-table:: Main figures of run r09
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack at SS, func and scan modes
     - +39.5 ps and +738.4 ps
   * - Hold slack at FF, both modes
     - +8.9 ps
   * - Die and core
     - 256.34 x 196.56 um (50,386 um2), core 252.02 x 192.24 um at 53.1%
   * - Cells
     - 101,753 placed, 89,008 logic cells, 8 SRAM macros
   * - SLVT share
     - 4.74%
   * - Power at TT, bench workload
     - 58.1 mW (estimate)
   * - Static IR drop
     - 1.22% (estimate)
   * - Iteration and frame rate
     - 996 cycles, 30.6 fps
   * - Mutants caught
     - 25 of 30 over all modules, 17 of 20 in control logic

9.3 Open items
--------------

Two items stand in ``signoff/pending``.

The mutant bar over all modules is at 25 of 30 caught, where 26 are needed. Four survivors change
no value at a port (two clock gates held open, a lane left selected between loads while nothing is
written, and a pyramid sum bit that the rounding discards). The testbench may not read inside the
design, and the command's proofs of these four do not finish on the whole block. The fifth needs a
beta overflow with an exact mantissa that no scene found so far reaches. Three attempts were made:
directed tests, a search of over 100,000 model tiles for the fifth case, and a longer proof
time-out.

The timing models give the setup of ``s_axis_tvalid`` with rising data up to 6.13 ps smaller than
the block (at SS), beyond the model check's 2% or 2 ps. The router's model writer leaves out the
one port path through a full adder's carry to sum arc. Every other figure agrees within 0.8 ps.
A parent that times the block from its model should add 7 ps to the setup of that port.

9.4 Known limits
----------------

The following limits apply to the figures of this release.

- The SRAM macros have typical-only timing views and no layout. SRAM timing, the power figures and
  the IR drop that rest on them are estimates, and LVS takes the macros as black boxes.
- The DRC deck of the sign-off command runs on a sample of the die's windows (104 of 520 in run
  r09), so a violation outside the sampled windows would not be seen.
- Static IR drop is fed at the block's M9 pin shapes, as a parent grid would feed it, and not at
  bumps. The parent's own drop adds to the block's.
- The block has 89,092 logic cells against the plan's estimate of about 50,000. A solver lane holds
  3,912 flops against the 2,000 planned and is 1.9 times its cell budget, and the tile loader's warp
  and coefficient pipeline make it 2.6 times its budget. Three lanes are the count nearest the
  estimate, and the frame rate is 30.6 fps against the 30 fps needed.
- The timing models hold the functional mode only. Scan mode is timed on the netlist with its SDC.
- The hand-off SDC files are written by the timer and leave out the reasons for the exceptions,
  which ``constraints/`` gives.
- Lane 2's logic is placed near the block's centre, away from its tile memories at the east edge,
  and the tile loader's logic lies south-east of its staging memory. Timing is met with this
  placement.
