Run r17: the divider held beside the lanes
==========================================

The floorplan review found lane 0 150 um from the divider in run r13, against
93 and 115 um for lanes 1 and 2. This trial kept the floorplan of r13 and held
the divider and background detector to a box of 20 x 51 um at the west edge of
the centre strip (x 124.74 to 144.74 um), centred on the rows below the lanes'
memories, so that lanes 0 and 2 lie about equally far from it.

.. table:: Run r17 against r13 at the same stages

   ====================================  =================  =================
   Figure                                r13                r17
   ====================================  =================  =================
   Divider to lanes 0, 1 and 2           150, 93, 115 um    118, 64, 106 um
   Divider slack by lane, placement      219, 252, 228 ps   165, 187, 206 ps
   Setup WNS at SS, placement            +24.2 ps           +16.2 ps
   Setup WNS at SS, global route         +29.3 ps           +27.7 ps
   Edges over adjusted capacity          20                 59
   Global route wire length              773,003 um         777,459 um
   Routed wire length                    777,140 um         781,980 um
   Setup at SS, router's extraction      +36.4 ps           +33.6 ps
   Hold at FF, router's extraction       +5.3 ps            +9.3 ps
   ====================================  =================  =================

Distances are from the lanes' centroids to the divider's, Manhattan. The box
brought every lane nearer, but the divider's own paths lost slack, since the
box squeezed its logic between lane 1's strip and the loader, and the global
route crowded the box's edges. The divider therefore stays free in the centre
strip, and the check reports each lane's slack to and from it instead.
