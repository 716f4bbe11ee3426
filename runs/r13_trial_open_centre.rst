Run r13: lanes fenced, centre strip open
========================================

Runs r11 and r12 crowded the centre units against each other and stretched
the streams along a band at the pins. In this trial only the lanes are held
to their strips. The strips are cut to an equal fill as in r12, with the
streams, control and register port counted into the centre strip (lane strips
2.16 to 63.02, 63.02 to 124.74 and 193.32 to 254.18 um, centre 124.74 to
193.32 um). No band is kept, and the centre strip is left open, so the loader,
pyramid, divider, background detector, streams and control share it and reach
down to their pins. This floorplan was taken into the flow.

.. table:: Run r13 against r09, r11 and r12

   ====================================  ============  ============  ============  ============
   Figure                                r09           r11           r12           r13
   ====================================  ============  ============  ============  ============
   Unit placement checks passed          8 of 13       12 of 13      13 of 13      13 of 13
   Lane centroids to their memories      85, 62, 119   80, 72, 75    79, 80, 79    86, 86, 86 um
   Divider to each lane's memories       115, 98, 174  117, 46, 94   151, 100, 121 151, 104, 129 um
   Setup WNS at SS, placement            +14.0 ps      +14.1 ps      +10.1 ps      +24.2 ps
   Setup WNS at SS, global route         +24.0 ps      +31.0 ps      +30.1 ps      +29.3 ps
   TNS at SS, global route               0             0             0             0
   Edges over adjusted capacity          50            72            25            20
   Global route wire length              747,236 um    888,082 um    803,183 um    773,003 um
   Routed wire length                    752,033 um    889,854 um    805,924 um    777,140 um
   Setup at SS, router's extraction      +27.4 ps      +33.3 ps      +34.7 ps      +36.4 ps
   Hold at FF, router's extraction       +5.5 ps       +1.1 ps       +8.2 ps       +5.3 ps
   Clock latency at SS (placed tree)     425 to 440    380 to 403    380 to 393    378 to 403 ps
   ====================================  ============  ============  ============  ============

Every lane now lies under its macro pair, each at the same distance from its
memories, the loader around the staging memory, the pyramid beside the
centre column and the divider below it, at 104 to 151 um from the lanes'
memories (47 um of spread, against 76 um in r09). Setup at placement and on
the routed layout is the best of the four, the global route is the least
crowded, and wire costs 3% over r09. The clock tree is shorter (22.2 against
25.6 mm of wire) because each lane's registers now lie together. Hold on the
routed layout, before the ECO stage, is as in r09.

The lanes' read nets grew from 43 to 49 um to 41 to 62 um at placement, since
each lane now spreads over the full height of its strip, but the read paths
keep about 650 ps of slack at SS. The input stream's logic lies 105 um from the
middle of its pins (138 um in r09), because it feeds the loader and the
pyramid at the centre, so its pins were not moved.
