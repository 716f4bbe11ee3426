Run r12: strips cut to an equal fill
====================================

Run r11 left the centre strip fuller than the lanes'. In this trial the strips
are cut so that every group's cells fill the free rows of its strip to the
same share (lane strips 2.16 to 64.69, 64.69 to 128.20 and 191.59 to 254.18
um, centre 128.20 to 191.59 um), still with the centre units fenced and the
12 um band along the pins.

.. table:: Run r12 against r09 and r11

   ====================================  ============  ============  ============
   Figure                                r09           r11           r12
   ====================================  ============  ============  ============
   Unit placement checks passed          8 of 13       12 of 13      13 of 13
   Divider to each lane's memories       115, 98, 174  117, 46, 94   151, 100, 121 um
   Setup WNS at SS, placement            +14.0 ps      +14.1 ps      +10.1 ps
   Setup WNS at SS, global route         +24.0 ps      +31.0 ps      +30.1 ps
   Edges over adjusted capacity          50            72            25
   Global route wire length              747,236 um    888,082 um    803,183 um
   Routed wire length                    752,033 um    889,854 um    805,924 um
   Setup at SS, router's extraction      +27.4 ps      +33.3 ps      +34.7 ps
   Hold at FF, router's extraction       +5.5 ps       +1.1 ps       +8.2 ps
   ====================================  ============  ============  ============

The divider now sits below the centre column, as the plan asks, and wire
falls back to 7% over r09. The streams are still stretched along the band,
and the pyramid stands below the staging memory, away from its line buffer,
because the fenced centre units crowd each other while the input stream draws
the pyramid south.
