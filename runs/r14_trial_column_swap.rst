Run r14: staging memory over the line buffer
============================================

The floorplan review found that the pyramid of run r13 lies 99 um from its
line buffer, because its rows arrive on the input stream and its levels leave
on the output stream, both at the south pins, while the line buffer tops the
centre column. This trial turned the column round: the staging memory on top,
facing the channel, and the line buffer below it, facing open rows. It also
held the divider and background detector to a 20 x 51 um box at the west edge
of the centre strip (the review's finding on the step-size loop, run r17).
Pins, strips and the lanes' regions were those of r13.

.. table:: Run r14 against r13 at the same stages

   ====================================  ============  ============
   Figure                                r13           r14
   ====================================  ============  ============
   Pyramid to its line buffer            99 um         26 um
   Tile loader to its staging memory     38 um         96 um
   Input stream to its pins              105 um        140 um
   Setup WNS at SS, placement            +24.2 ps      +11.8 ps
   Setup WNS at SS, global route         +29.3 ps      +21.9 ps
   Edges over adjusted capacity          20            76
   Global route wire length              773,003 um    786,282 um
   ====================================  ============  ============

The swap traded the pyramid's distance for the loader's: the loader, which
takes its tiles from the input stream and feeds the lanes' logic below the
SRAM row, stayed low and now lies 96 um from its memory. Timing, wire and
congestion were all worse, so the column keeps the line buffer on top.
