Run r32: hold recovery layouts, trials k1 to k8
=================================================

Run r32 laid out both blocks eight times from the netlists of release 2.0, each trial restarting
at the first stage that its change touched, to judge the clock sites, the restitch and the new
margins by the hold buffers of each stage and by sign-off's timing. The trial build folders were
outside the repository. The flow of trial k8 is that of commit 79a083f, which the sign-off runs r33
and r34 rebuilt from a clean checkout.

The share of each change was read at the tree stage of ``ofe4``, on the placement of the trials,
with four threads, and with one change added at a time to release 2.0's tree stage:

.. table:: Hold buffers of the tree stage of ofe4, one change at a time

   =======================================  =============  ==============  =================
   Tree stage                               Hold buffers   Setup at SS     Hold at FF
   =======================================  =============  ==============  =================
   Release 2.0's, margin 10 ps              9,315          +27.1 ps        +10.0 ps
   With the clock sites                     6,419          +25.1 ps        +10.0 ps
   With the restitch as well                538            +26.4 ps        +10.0 ps
   With inputs one by one as well           521            +25.1 ps        +9.7 ps
   With the 5 ps margin (trial k6)          265            --              --
   =======================================  =============  ==============  =================

The clock sites took 2,896 buffers, almost all on SRAM inputs, and the restitch 5,881, almost all
on scan inputs. The margin of 5 ps left the rest to global route and the ECO.

.. table:: Trials

   =====  ===========================================================  ===============================
   Trial  Change                                                       Result
   =====  ===========================================================  ===============================
   k1     clock sites, restitch, ECO on ``flow/extract.tcl``, margins  ofe4 1,897 buffers, sign-off
          5 / 2 / 11 ps, ECO setup margin 20 ps                        setup +22.1 ps, hold +11.3 ps;
                                                                       ofe 2,007 buffers, setup +20.3
                                                                       ps on the ECO's timer
   k2     ECO setup margin 40 ps                                       setup +39.6 (ofe4) and +39.9 ps
                                                                       (ofe) on the ECO's timer; the
                                                                       first clean sign-off of ofe4
                                                                       failed the well-tap check
   k3     leaf buffers abut the tap of their clock site                one register input of ofe4 at
                                                                       +9.97 ps after the ECO's reroute
   k4     ECO margin 12 ps                                             ECO read +10.1 ps, sign-off
                                                                       +9.77 ps at FF (goal +9.8)
   k5     a repeater in each moved leaf's old place                    SRAM inputs served 629 (ofe4),
                                                                       ofe 3,069 buffers: rejected
   k6     a copy of each parent with other loads drives the moved      ofe4 1,892 buffers, ofe 2,184;
          leaves; a second ECO round under 10.5 ps                     ECO +12.0 and +12.1 ps at FF
   k7     the copies drive nets named apart from themselves            same layout; sign-off reads
                                                                       every net's parasitics
   k8     the ECO reads the constraints again on its extraction        ofe4 1,904 buffers, ofe 2,183;
                                                                       hold +12.0 ps at FF, +12.5 ps
                                                                       (ofe4) and +22.6 ps (ofe) at SS
   =====  ===========================================================  ===============================

Trial k1 took the hold buffers of ``ofe4`` from 11,966 to 1,897, but the ECO, which now reads
setup as sign-off does, stopped at its 20 ps margin, and sign-off read +22.1 ps of setup, below
release 2.0's +26.8 ps (+20.3 ps on ``ofe`` against +34.8 ps). The ECO's setup margin was raised to
40 ps, which sized up about 100 to 200 cells a block.

The first clean sign-off of ``ofe4``, on commit 9bf2f19 with the layout of trial k2, passed every
check but ``lvs``::

    FAIL  lvs          6 of 7 items passed, 490 s
            fail wells: 9 n-wells reach no tap (fill every row): 89.478,211.3425 um, ...

The nine moved leaf buffers stood at the ends of their clock site rows, and the blocked sites
between them and the tap take no fill, so their n-wells reached no tap. The same run read 49.9 ps
of clock skew and 35.1 ps of port skew in the scan mode at SS, against 33.9 and 18.0 ps in release
2.0. The leaf moved up to its pin left an 86 um wire on its parent, which clocked the parent's
other loads late: a register of the line buffer's unit reached 494.9 ps against a mean of 459.8
ps. From trial k3 on, each leaf abuts the tap on its macro's side, 5.3 to 5.7 um from its pin.

With the ECO's margin at 11 ps (trial k3) and 12 ps (trial k4), rerouting the nets that the ECO
touched took a register input of ``ofe4``, ``u_regs.frame_height[7]``, from its margin to +10.1 ps,
and sign-off read +9.77 ps, 0.03 ps under the goal. The ECO now times the routed result, and where
an end is under the goal and the residual (10.5 ps) it repairs and routes once more.

Trial k5 fed each moved leaf through a repeater in its old place, which freed the parents but
clocked the macros one buffer later, so SRAM inputs took 629 served pins of hold buffers in
``ofe4`` and ``ofe`` rose to 3,069 buffers. Trial k6 copies instead each parent that has loads other
than the moved leaves. The copy takes the parent's input and drives the moved leaves alone, so the
macros keep the depth of the tree and the other loads keep their wire: five parents in ``ofe4`` and
one in ``ofe``.

The clean sign-off of ``ofe4`` on commit ad1b3d6, with the layout of trial k6, stopped in the
sign-off command's netlist reader: each copy and the net it drove had the same name. The five
copied nets then had no parasitics, and ``gatesim``, ``equiv``, ``rtl``, ``structure``,
``crossings``, ``power``, ``ir`` and ``parasitics`` failed. From trial k7 the nets are named apart,
with the same layout, views and figures. The clean sign-off of ``ofe4`` on commit 06c10cb then
passed every check but the hold goal::

   FAIL  goals        14 of 15 items passed, 0 s
           fail hold_slack_ns: 0.005037 (at least 0.0098)

It read clock skew 30.4 ps and port skew 15.6 ps, against 33.9 and 18.0 ps in release 2.0, and
60.43 mW. The +5.0 ps lay on ``scan_in[14]`` into the first flop of chain 14 in scan mode at FF,
and input ports of the streams read +7.7 ps at SS and +8.7 ps at FF. The ECO read the constraints
before its extraction, so the port budgets counted from the mean clock arrival on estimates, and it
read these paths about 7 ps better than sign-off. From trial k8 it reads the constraints again on
its extraction and the extraction after them, as sign-off does, and repairs those paths.

.. table:: Hold buffers of trial k8 by stage (make hold-count)

   ==============  ======================  ======================
   Stage           ofe4, added / total     ofe, added / total
   ==============  ======================  ======================
   Tree            265 / 265               890 / 892
   Global route    1,466 / 1,731           1,146 / 2,038
   ECO             173 / 1,904             145 / 2,183
   ==============  ======================  ======================
