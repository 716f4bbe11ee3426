Run r30: SRAM input hold after the tree, three and four lanes
==============================================================

Run r30 is ``make CONFIG=ofe4 sram-trace`` and ``make CONFIG=ofe sram-trace`` on the placed
databases of a clean clone of commit 0412dc7, whose layouts equal those of runs r28 and r29. The
script ``scripts/sram_clock_trace.tcl`` builds the clock tree as the tree stage does and reads hold
at FF in both modes before any repair. It took two minutes a configuration. It traces the growth of
the SRAM-input hold buffers from 260 to 1,170 that the record of run r27 left open.

.. table:: Tree-stage estimate, SRAM clock pins and inputs below the 10 ps hold margin

   =====================  ===================  ===================
   Figure                 ofe (8 macros)       ofe4 (10 macros)
   =====================  ===================  ===================
   Leaf buffer to pin     13.0 to 31.7 um      86.1 to 87.0 um
   Last clock arc, FF     10.4 to 24.2 ps      70.4 to 71.3 ps
   Inputs below margin    237                  1,106
   Worst hold, FF         -27.0 ps             -27.2 ps
   =====================  ===================  ===================

The figures are for the nine 256 x 128 macros. The staging memory, whose clock pin faces the core,
has a 2.9 um leaf net in both blocks. At three lanes, the tree builder puts each macro's leaf
buffer in the gap beside the macro group, level with the clock pin. At four lanes those gaps are
blocked (finding D4), so the buffer is legalized below the macro row, 86 um from the pin. Placement
estimates price that wire at about 70 ps. The macros therefore look clocked about 60 ps after their
write registers, and 108 to 128 of the 138 inputs of each macro fall below the margin. The 1,106
inputs below the margin account for the 1,170 SRAM-input hold buffers counted after the ECO in run
r27. On the routed layout of run r28, the macros are clocked 12 to 14 ps ahead of their registers
(run r27 record), so most of these buffers serve only the estimate.

Not done: the trace changes nothing in the flow. Moving the macro leaf buffers into the lane
channel beside the clock pin, or opening a site for them at the pin end of each gap, should save
most of the 1,170 buffers. Either fix changes the layout of ``ofe4``, so it needs a new layout and
sign-off, which this run did not make. The trace table lines are in ``build/CONFIG/sram_clock_trace.txt``.
