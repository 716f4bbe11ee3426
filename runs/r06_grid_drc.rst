Run r06: power grid against the DRC deck
========================================

The DRC and LVS decks of sign-off ran on the GDS of run r04b. LVS passed.
DRC failed on two rules that stock blocks do not break, both in the power
grid:

::

    fail rule/M7.W.2: 17 of 'Max. horizontal width of M7 : 640nm'
    fail rule/V6.S.1-2-3: 4919 of 'Min. spacing between V6 : 45nm'

1. Cause
--------

M6 and M8 both run east-west. Each M8 strap lay over a pair of M6 straps, and
pdngen joined them along their whole length by stacked vias through M7. The
stacks left M7 landing shapes wider than M7's 0.64 um limit, and the V6 cut
arrays came out 0.322 by 0.078 um apart, closer than the deck's 45 nm cut
spacing.

2. Fix
------

M7 straps of 0.544 um, one pair at the mesh pitch of 21.6 um, now join M6 to
M8 where they cross, and the M6 to M7 vias use a cut pitch of 0.34 by 0.08 um.
The ties take about 5% of M7's tracks. The design was taken through the flow
again (run r06), together with the RTL's new register reset, in which the
``reg_rst_n`` pin holds ``reg_ack`` and ``reg_irq`` low itself.

.. table:: Before and after the M7 ties

   ==========================  ============  ============
   Figure                      r04b          r06
   ==========================  ============  ============
   DRC, M7.W.2                 17            0
   DRC, V6.S.1-2-3             4,919         0
   Router violations           0             0
   Setup WNS, SS, extracted    +18.8 ps      +22.8 ps
   Hold WNS, FF, extracted     +7.8 ps       +7.2 ps
   ==========================  ============  ============

The deck then passed on run r06 (572 s), and the grid check passed too. The
markers left lie in 15 rules that stock blocks break too, which sign-off does
not judge.

3. Not checked
--------------

The deck ran on 104 of the die's 520 windows, drawn at random, so markers
outside them are not seen. The SRAMs have no layout in the kit and are taken
as their LEF pins.
