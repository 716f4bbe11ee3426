Run r15: input stream pins under the centre strip
=================================================

The floorplan review also found the input stream pins (0.04 to 0.37 of the
die width) under lanes 0 and 1, away from every unit they feed. On top of
run r14 this trial moved them to 0.49 to 0.62, under the west half of the
centre strip, with clocks and resets at 0.44 to 0.48 and the register port and
test pins at 0.04 to 0.43. The output stream kept 0.63 to 0.96.

.. table:: Run r15 against r13 and r14

   ====================================  ============  ============  ============
   Figure                                r13           r14           r15
   ====================================  ============  ============  ============
   Input stream to its pins              105 um        140 um        115 um
   Pyramid to its line buffer            99 um         26 um         18 um
   Tile loader to its staging memory     38 um         96 um         83 um
   Setup WNS at SS, placement            +24.2 ps      +11.8 ps      +16.9 ps
   Setup WNS at SS, global route         +29.3 ps      +21.9 ps      +26.1 ps
   Edges over adjusted capacity          20            76            76
   Global route wire length              773,003 um    786,282 um    785,340 um
   ====================================  ============  ============  ============

The input stream's logic did not follow its pins: it lies by the pyramid and
the loader, which take nearly all of its outputs, 115 um above its new pins.
No unit came nearer its memories through the move, and timing and wire stayed
behind r13, so the pins of release 1.0 were kept and the abstract is
unchanged.
