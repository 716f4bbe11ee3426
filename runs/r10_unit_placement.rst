Run r10: unit placement of release 1.0
======================================

Release 1.0 (run r09, commit 65418a8) met its timing, power and area targets,
but its floorplan picture shows lane 2's logic near the block's centre, far
from its two tile memories at the east end of the SRAM row. The unit placement
check was written to measure this and to hold later layouts to the floorplan
of the specification (section 3.4). This run applies it to the placed and the
routed layout of r09, rebuilt byte for byte from that commit.

1. Figures
----------

Units are found as in the floorplan picture: a cell belongs to its top-level
instance, and a cell without a hierarchical name to the unit of the nearest
named cell that it drives, else that drives it. Distances are from the
centroid to the centre of the unit's own macros or pin stretch. The routed
figures are listed below.

.. code-block:: text

   unit            cells  area um2     centroid um           middle 90% box um  to own um
   lane 0          20737    3277.7    52.4    72.5    8.1   20.9  141.5  162.4       84.5
   lane 1          20584    3273.2    90.6    90.6   59.5   29.0  144.9  154.6       62.4
   lane 2          20578    3277.7   152.1    63.0  110.6   12.6  220.3  129.7      119.5
   tile loader     13805    2084.3   205.0    46.8  146.0   13.4  236.5   91.4       61.8
   pyramid          6250    1005.5   192.2   131.6  181.2   74.9  204.3  170.0       38.9
   divider          2179     324.3    87.3    13.3   74.7    3.9  103.3   30.9         --
   background       1388     183.5   157.0    78.5  134.0   42.8  174.9  166.7         --
   control          1238     200.2   167.0    19.0  132.1    3.1  180.5   65.2       43.2
   input stream      868     155.3   175.7    62.7  170.4   49.8  181.2   84.1      138.2
   output stream    1126     198.1   197.0    74.4  181.7   56.0  219.3  108.1       74.7

   divider to the foot of each lane's memories: 115.4, 97.9, 173.8 um (spread 75.9 um)

   lane      read setup SS ps  longest read net um  input hold FF ps  divider setup SS ps
   lane 0               650.2                 43.1              11.7                185.2
   lane 1               520.1                 41.0              16.9                193.3
   lane 2               477.1                 48.4              12.3                169.2

The lane timing of the routed layout rests on the router's own extraction. At
placement, with estimated wires and ideal clocks, the read setup was 646.2,
556.3 and 523.2 ps for lanes 0 to 2. Lane 2 has the least read slack of the
three, but every read path meets SS by about half the period, so the named
risk of the solver read is far from binding in either layout.

2. Bounds
---------

The check fails on lanes 1 and 2, the tile loader and the divider, on the
placed and on the routed layout alike. The strips are cut as placement cuts
them, to an equal fill of the free rows (section 3.4 of the specification).

.. code-block:: text

   PASS  lane 0/centroid              +27.6 um from its memories' centre line, bound 45.4 um
   PASS  lane 0/strip                 81.5% of its area in x 2.2 to 63.0 um, bound 75%
   PASS  lane 1/centroid              -8.7 um from its memories' centre line, bound 45.4 um
   FAIL  lane 1/strip                 71.7% of its area in x 63.0 to 124.7 um, bound 75%
   FAIL  lane 2/centroid              -79.3 um from its memories' centre line, bound 45.4 um
   FAIL  lane 2/strip                 16.4% of its area in x 193.2 to 254.2 um, bound 75%
   FAIL  tile loader/centre           centroid x 205.0 um, centre strip 124.7 to 193.2 um
   PASS  pyramid/centre               centroid x 192.2 um, centre strip 124.7 to 193.2 um
   FAIL  divider/centre               centroid x 87.3 um, centre strip 124.7 to 193.2 um
   PASS  background/centre            centroid x 157.0 um, centre strip 124.7 to 193.2 um
   PASS  input stream/ports           centroid x 175.7 um, centre strip 124.7 to 193.2 um, pins 10.6 to 94.5 um
   PASS  output stream/ports          centroid x 197.0 um, centre strip 124.7 to 193.2 um, pins 161.8 to 245.7 um
   PASS  control/ports                centroid x 167.0 um, centre strip 124.7 to 193.2 um, pins 97.6 to 158.7 um
   unit_placement: 8 of 13 checks passed

The tile loader stands south-east of its staging memory, between the centre
column and lane 2's strip, and so pushes lane 2 west. The divider lies under
lanes 0 and 1, 174 um from lane 2's memories. The lanes share many nets with
each other (1,683 nets join cells of two or three lanes) and with the loader, so
a placement by wire length alone draws them together at the centre.

3. Notes
--------

The check also fails, as it must, on a copy of the placed DEF whose lane 0 and
lane 2 memories trade places (lane 2 then lies 127 um from its memories). The r09 layout was rebuilt from a
checkout of 65418a8 for this run, and its routed DEF matched r09's byte for
byte. Only
the placement and the router's extraction were measured here. The sign-off
figures of r09 stand in its own record.
