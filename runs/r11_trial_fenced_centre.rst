Run r11: lane and centre regions cut halfway between groups
===========================================================

The first floorplan from the data flow kept the SRAM row and the pins of
release 1.0 and fenced each unit group during global placement: each lane to
the strip under its macro pair that reaches halfway to the neighbouring
groups, and the tile loader, pyramid, divider and background detector to the
centre column's strip. A 12 um band along the south edge was left outside
every region for the streams, control and register port. The trial started
from the scan database of r09 and ran placement, clock tree and routing.

The placer keeps every cell out of a region that it does not belong to. A
first attempt with strips over the whole core height stopped with GPL-0303,
since no rows were left for the other cells. With the band, placement passed,
but legalization pushed the repair buffers, which belong to no region, into
the band (184 um of displacement) and setup fell to -632.8 ps. The buffers
that placement adds now join the region they stand in before legalization.
Kept through the clock tree, the regions did the same to the tree's buffers
(skew 204 ps, slew 672 ps at a register), so they are removed once placement
is legal.

.. table:: Run r11 against release 1.0 (r09) at the same stages

   ====================================  ============  ============
   Figure                                r09           r11
   ====================================  ============  ============
   Unit placement checks passed          8 of 13       12 of 13
   Lane centroids to their memories      85, 62, 119   80, 72, 75 um
   Setup WNS at SS, placement            +14.0 ps      +14.1 ps
   Setup WNS at SS, global route         +24.0 ps      +31.0 ps
   TNS at SS, global route               0             0
   Edges over adjusted capacity          50            72
   Global route wire length              747,236 um    888,082 um
   Routed wire length                    752,033 um    889,854 um
   ====================================  ============  ============

Every unit keeps to its strip and timing improves, but wire grows by 19%. By
net, the growth is inside units: the band stretches the streams along the
pins (output stream nets +185%), the pyramid and divider are drawn out along
the centre strip's edges (the divider into a sliver 7 um wide and 150 um tall)
and the lanes get more repair buffers. The centre region is also the fullest,
at 62% of its free rows against 36 to 49% for the lanes. Global-route figures
come from one global route of the clock-tree database with the flow's layers
and adjustment.

The unit placement figures of this and the later trial records come from the
final version of the check, with its 13 bounds. Run r11 fails only the port
bound of the input stream, whose logic the band stretches between its pins and
the centre strip.
