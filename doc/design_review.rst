=========================
Swell-OFE Design Review
=========================

The plan was reviewed before any design work by reviewers who had no part in it and were given only
the requirements and the plan. A second review of the plan followed with four more cases. Each
finding was worked as a concrete failing case, the plan or the specification was fixed, and a test
or run covers it. The bench runs named below are those of the top-level testbench (``+test=NAME``)
described in the verification section of the specification.

1. Findings of the first review
===============================

The first review's findings, their fixes and their cover are listed below.

.. table:: First review

   ====  ===============================================  ========  ===========================================  ===================================
   ID    Failing case                                     Severity  Fix                                          Cover
   ====  ===============================================  ========  ===========================================  ===================================
   R1    Skipping a textured, motionless pixel after      serious   CG restarts with a priming sweep over the    Bench run ``skip``; lane assertion
         iteration 1 makes eta negative (two pixels,                kept rows whenever the row mask changes. A   that no step is applied with
         M = diag(1, 100)), and a kept row loses its                skipped neighbour's r and p count as zero,   eta <= 0
         lower edge term from delta                                 and a kept pixel counts its edges to
                                                                    skipped neighbours itself
   R2    A new tile's first turn uses the previous        serious   The turn after every priming sweep sets      Bench run ``back_to_back``
         tile's 1/gamma and eta, so beta = 1.1e14                   beta = 0 and eta = delta
   R3    A per-tile warp and a 24 x 24 window fail a      serious   Per-pixel bilinear warp by x0 - d in a       Bench run ``boundary``, with the
         tile across a 4-pixel motion boundary                      30 x 30 window, clamped and counted          clamp count checked
                                                                    beyond it, r0 = b - lambda L x0
   R4    The free sequencer closes every clock gate       serious   Every clock gate is held open while the      Gate-level simulation from random
         during reset, so gated units keep random                   core reset is asserted, and the reset        starts in sign-off, four-state
         state                                                      lasts at least 8 clock cycles                simulation with every gate closed
   R5    A register reset shows idle mid-job and a        serious   START is ignored while busy, status          Bench run ``reg_reset``
         core reset drops the done event                            crosses as levels, a core reset sets ABORT,
                                                                    reg_ack waits 4 cycles after reg_rst_n
   R6    A core reset cuts an output packet with no       serious   Stream handshakes close at the first         Bench runs ``reset_in`` and
         tlast, and handshakes change between edges                 synchronized edge, a cut packet is ended     ``reset_out``
                                                                    by the next tuser, the parser waits for
                                                                    tuser
   R7    The step-size loop takes 17 to 18 cycles, and    serious   K and 1/gamma are formed during the sweep,   Lane and divider assertions in
         an extra stage moves lane 0 into lane 1's                  eta takes three stages, and every lane       every run, placed timing of the
         divider slot                                               reaches the divider through equal stages     loop
   R8    Four lanes need 61,000 to 69,000 cells, not      serious   The lane is budgeted at 11,000 cells and     First synthesis record in runs/
         50,000                                                     LANES is set after the first synthesis
   R9    A 12 um channel between a lane's macros gets     serious   The channels are placement blockages kept    Tap rule of the early sign-off in
         no tap cells                                               for routing                                  CI, floorplan check
   R10   Output ready into a register alone repeats a     minor     m_axis_tready drives the output skid         Bench run ``backpressure``
         beat                                                       buffer's load enables
   R11   Priming and unloading were undercounted          minor     Counts corrected to 1,040 and 144 cycles     Bench run ``workload`` prints
                                                                                                                 cycles per iteration and per tile
   ====  ===============================================  ========  ===========================================  ===================================

2. Cases of the second review
=============================

The second review's cases were found by reading the plan. Their outcome on the design is listed
below.

.. table:: Second review

   ====  ===============================================  ========  ===========================================  ===================================
   ID    Failing case                                     Severity  Fix                                          Cover
   ====  ===============================================  ========  ===========================================  ===================================
   S1    A tile with zero residual restarts CG for        serious   A lane ends the tile and unloads its         Bench run ``zero_residual``
         ever, and so does a tile whose rows are all                present flow when eta or gamma is zero after
         masked                                                     a priming sweep, or when no row is kept
   S2    The asynchronously asserted reset drops          serious   The core reset is synchronized for           Bench runs ``reset_in`` and
         tready and tvalid inside the DMA's setup                   assertion too. The boundary registers clear  ``reset_out``
         window                                                     on a clock edge, and the logic behind them
                                                                    one cycle later
   S3    A core reset during the start handshake          serious   After a core reset a request that is         Bench run ``start_reset``
         starts the aborted job a second time                       already high is acknowledged without a
                                                                    start. A start needs the request seen low
   S4    Nothing clears DONE and ABORT, so reg_irq        serious   CTRL.CLEAR crosses by its own handshake.     Bench run ``clear``
         stays high, and a status read after START                  DONE reads 0 while START_PENDING.
         shows the old job's DONE                                   IRQ_ENABLE resets to 0, so the power-up
                                                                    ABORT raises no interrupt
   ====  ===============================================  ========  ===========================================  ===================================
