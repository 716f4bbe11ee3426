=========================
Swell-OFE Specification
=========================

Swell-OFE is the dense optical flow engine of the camera subsystem. It follows the tiled
coarse-to-fine scheme of "A 99.4 fps Optical Flow Estimation Processor with Image Tiling for Action
Recognition in Mobile Devices" (Sections II to IV), in fixed point. A frame is reduced to a
three-level Gaussian pyramid, each level is cut into overlapping 22 x 22 tiles, and each tile is
solved alone by conjugate gradient (CG) with a Laplacian smoothness term. Rows that stop moving are
skipped after the early iterations. The block is closed flat on ASAP7 at 850 MHz. It is built in two
configurations from the same RTL, the three-lane block ``ofe`` and, since release 2.0, the four-lane
block ``ofe4``.

The ports, packets and registers are given in the interface document. This specification gives the
units, their memories, arithmetic and timing, the clocks and resets, the floorplan and the reference
model.

1. Targets
==========

The block is signed off against the following targets. Each limit is the specification's and is
never relaxed.

.. table:: Targets

   ==============================  ===============================================================
   Target                          Value
   ==============================  ===============================================================
   Core clock ``clk``              850 MHz (1.176 ns) at SS, 0.63 V, 100 C; setup uncertainty
                                   35 ps, hold 10 ps, hold also checked at FF
   Register clock ``reg_clk``      100 MHz, asynchronous to ``clk``
   Scan                            Full scan, shift at 100 MHz, 15 chains on ``clk``, one on
                                   ``reg_clk``
   Input stream budgets            600 ps input delay, 550 ps output delay on ``s_axis_tready``
   Output stream budgets           530 ps output delay, 600 ps input delay on ``m_axis_tready``
   Register port budgets           4 ns each way
   Outline                         Rectangle about 1.3:1, wider than tall, 53% utilization, every
                                   pin on the south edge
   Layers                          Signals on M1 to M7, M8 and M9 for power
   Vt mix                          SLVT at most 28% of instances
   Idle power                      Standard-cell power with the clock running and no tile loaded at
                                   most 15% of full load
   IR drop                         Static drop within 3% per rail, 3 mW per 256 x 128 macro and
                                   2 mW for the 256 x 64 macro
   Iteration                       At most 1,040 cycles per CG iteration without skipping
   ==============================  ===============================================================

Release 1.3 recovers area in the pyramid builder and in the flow's hold repair, and holds the rest
of release 1.2's results. Its own targets are listed below, beside the limits above. They stand as
goals of the sign-off configuration, and the figures of release 1.2 are those of run r22.

.. table:: Targets of release 1.3

   ==============================  ===============================================================
   Target                          Value
   ==============================  ===============================================================
   Logic cells                     At most 76,000 at three lanes (release 1.2: 76,340)
   Die area                        At most 47,300 um2 (release 1.2: 47,815), the outline derived
                                   by the rule of section 3.4 at 53% utilization
   Cycles                          996 cycles per iteration, 8,870 tile cycles, at most 1,748
                                   load cycles per tile, at least 30.6 frames a second
   Setup                           Met at SS in both modes (release 1.2: +33.2 ps)
   Hold                            At least +9.8 ps at FF (release 1.2: +10.5 ps)
   Power                           At most 51.5 mW at TT on the bench workload
   Layout checks                   Every limit above, the unit placement bounds, the SLVT share,
                                   idle power and full scan, as in release 1.2
   ==============================  ===============================================================

Release 2.0 adds the four-lane block ``ofe4`` (section 3.4.1). The three-lane block keeps the
targets and goals above. ``ofe4`` is held to the same targets, except for the limits of the
specification that are listed below, which follow from its fourth lane.

.. table:: Limits of ``ofe4`` that differ from those of ``ofe``

   ==============================  ==============================  ==============================
   Target                          ``ofe4``                        ``ofe``
   ==============================  ==============================  ==============================
   Solver lanes                    At least 4, as the bench        Not limited
                                   workload sees them
   Frame rate                      At least 40 fps on the bench    At least 30 fps
                                   workload, without skipping
   Die area                        At most 60,600 um2              At most 51,000 um2
   Instances                       At most 190,000                 At most 100,000
   ==============================  ==============================  ==============================

The goals of release 2.0 for ``ofe4`` were set from its first layout (run r27) and stand as goals
of its sign-off configuration. They are listed below.

.. table:: Targets of release 2.0 (``ofe4``)

   ==============================  ===============================================================
   Target                          Value
   ==============================  ===============================================================
   Logic cells                     At most 94,500 at four lanes (first synthesis: 94,431)
   Die area                        At most 59,400 um2 (run r27: 59,365), the outline derived by
                                   the rule of section 3.4 at 53% utilization
   Cycles                          996 cycles per iteration, 8,870 tile cycles, at most 1,748
                                   load cycles per tile, at least 40.8 frames a second
   Setup                           Met at SS in both modes (run r27: +26.8 ps)
   Hold                            At least +9.8 ps at FF (run r27: +12.4 ps)
   Power                           At most 60.6 mW at TT on the bench workload (run r27:
                                   60.56 mW)
   Layout checks                   Every limit above, the unit placement bounds of four lanes, the
                                   SLVT share, idle power and full scan, as for ``ofe``
   ==============================  ===============================================================

2. Units
========

The engine is built from the units below. The cell counts are those of the first synthesis of the
whole block.

.. include:: spec/units.rst

.. include:: spec/lane.rst

.. include:: spec/divider.rst

.. include:: spec/front.rst

.. include:: spec/control.rst

2.5 Frame rate
--------------

A 640 x 480 frame pair at three levels has 1,200 + 300 + 80 = 1,580 tiles. The lane runs an
iteration in 996 cycles (section 2.1), and the bench measures 52,694 cycles per tile at 50
iterations from the tile's last input beat to its last output beat, which includes about 1,740
cycles of loading (bench run ``workload``). The figure is also about a lane's period in a sustained
stream. Three lanes therefore need 1,580 / 3 x 52,694 = 27.75 million cycles per frame pair, which
is 30.6 fps at 850 MHz without row skipping. The four lanes of ``ofe4`` need 1,580 / 4 x 52,694 =
20.81 million cycles, which is 40.8 fps, and its bench measures the same 52,694 cycles per tile
with four lanes (run r28). Every skipped row saves 44 cycles of each later iteration. The pyramid
builder takes about 81,700 cycles per 640 x 480 frame on the input stream, and tile packets pass
between its rows.

.. include:: spec/implementation.rst

.. include:: spec/model.rst

.. include:: spec/verification.rst

.. include:: spec/checks.rst
