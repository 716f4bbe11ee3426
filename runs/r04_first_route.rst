Run r04: first route
====================

The clock tree database of the three-lane design was routed on M2 to M7
(``make route``), filled and streamed to GDS (``make final``). Both modes
were repaired at SS and FF on global routes, and timing was read again on
parasitics extracted from the routed wires.

1. Router violation
-------------------

The first route (r04a) ended with one violation that eleven rounds of the
router could not clear:

::

    violation type: Metal Spacing
        srcs: net:_016926_ inst:u_tile_loader.u_staging.u_macro
        bbox = (167.6800, 110.4000) - (167.7040, 110.4480) on Layer M4

The staging memory abutted the line buffer above it. Its top pins sit at the
shared edge, where the line buffer's M4 obstruction left no spacing for the
wire that reaches them. The floorplan now keeps a gap of 0.96 um (20 M4
tracks) between the two macros, and the second route (r04b) ended clean.

.. table:: Before and after the gap

   ==========================  ============  ============
   Figure                      r04a          r04b
   ==========================  ============  ============
   Router violations           1             0
   Antenna violations          0             0
   Global route overflow       0             0
   Setup WNS, SS, extracted    --            +18.8 ps
   Hold WNS, FF, extracted     --            +7.8 ps
   Setup TNS                   0             0
   ==========================  ============  ============

2. Other figures of r04b
------------------------

The routed design holds 106,701 instances before fill, of which about 5,100
are hold buffers, most of them on scan shift paths. Utilization is 53.1%.
The closest setup path ends at
``g_lane[2].u_lane.u_datapath.stencil_product[39]``. Global routing found 56
gcell edges over their adjusted capacity, all with free tracks. The routing
stage took about 2 minutes on 8 threads, detailed routing under 20 s of it.

3. Not checked
--------------

The extraction is the flow's own, with the platform's rules, and the SRAM
views are typical only, so the slacks are estimates until sign-off extracts
the layout itself. The GDS holds no SRAM geometry, as the kit ships none for
these macros.
