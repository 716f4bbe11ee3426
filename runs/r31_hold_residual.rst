Run r31: hold residual of each stage's timer against sign-off
===============================================================

Run r31 measured how far each hold repair of the flow reads hold away from sign-off, on release
2.0's final layouts of both blocks (the build of a clean clone of commit 81048b4, equal to runs r28
and r29). Sign-off's timing was run alone on each layout (``signoff run ... --only slack``), and
``scripts/hold_residual.tcl`` (``make hold-residual``) timed the same layout in the router at FF
in both modes with the parasitics of each stage: placement estimates as the tree stage sets them,
global-route estimates after a global route of the routed database, the router's own extraction as
the ECO used it, and sign-off's SPEF. ``scripts/hold_residual.py`` joins each endpoint's slack with
sign-off's per-endpoint report. The endpoint sets were equal, 62,985 hold endpoints in ``ofe4`` and
50,938 in ``ofe``.

Sign-off extracts in OpenROAD with the kit's rules and cut resistances, one model for every corner.
The router's extractor, given the same rules and commands, gave a median of 16% more net
capacitance, and no option of its own brought it closer. ``flow/extract.tcl`` runs sign-off's
commands in OpenROAD, and its SPEF of the ``ofe4`` layout equals sign-off's except for the date
line. The router's timer also times the inputs of one gate that carry one signal as switching
together, which read hold up to 9 ps worse than sign-off at some flop and SRAM inputs. With
sign-off's SPEF and the inputs taken one by one (``tools/views_timer.tcl``), the router read hold
within 0.7 ps of sign-off at every endpoint.

The residual below is the stage's slack less sign-off's, at FF over both modes, for the endpoints
that sign-off reads under 30 ps (23,071 in ``ofe4``), as minimum, first percentile, median, 99th
percentile and maximum. No port endpoint is under 30 ps.

.. table:: Residual of ofe4, ps

   ========================  ==================================  ==================================  ===============================
   Parasitics                Scan inputs (17,575)                Flop data inputs (5,477)            SRAM inputs (19)
   ========================  ==================================  ==================================  ===============================
   Placement estimates       -8.2 / -3.4 / 0.4 / 4.2 / 38.5      -10.6 / -4.1 / 0.6 / 10.8 / 21.9    -9.0 / -7.7 / 3.9 / 18.2 / 18.3
   Global-route estimates    -11.6 / -3.7 / 0.4 / 5.2 / 44.9     -11.1 / -6.5 / 0.2 / 4.7 / 14.1     -10.6 / -9.8 / -2.1 / 6.8 / 6.9
   Router's extraction       -2.4 / -0.5 / 0.5 / 2.1 / 7.2       -11.4 / -5.9 / 0.4 / 2.1 / 3.7      -2.7 / -2.0 / 2.3 / 3.7 / 3.7
   Sign-off's SPEF           -0.1 / -0.1 / 0.0 / 0.1 / 0.7       -8.3 / -7.1 / 0.0 / 0.1 / 0.7       -5.5 / -4.7 / -0.1 / 0.0 / 0.0
   Same, inputs one by one   -0.1 / -0.1 / 0.0 / 0.1 / 0.7       -0.1 / -0.1 / 0.0 / 0.2 / 0.7       -0.1 / -0.1 / 0.0 / 0.0 / 0.0
   ========================  ==================================  ==================================  ===============================

.. table:: Residual of ofe, ps

   ========================  ==================================  ==================================  ===============================
   Parasitics                Scan inputs (13,739)                Flop data inputs (3,773)            SRAM inputs (206)
   ========================  ==================================  ==================================  ===============================
   Placement estimates       -6.5 / -3.3 / 0.4 / 5.5 / 21.5      -6.9 / -4.2 / 0.7 / 12.5 / 25.1     -8.7 / -7.5 / 5.6 / 32.3 / 35.7
   Global-route estimates    -12.0 / -6.3 / 0.4 / 7.3 / 19.0     -13.6 / -7.3 / 0.2 / 7.8 / 22.1     -9.5 / -6.7 / 6.0 / 18.9 / 32.1
   Router's extraction       -2.5 / -0.8 / 0.5 / 1.9 / 3.1       -9.2 / -3.9 / 0.4 / 2.2 / 3.7       -5.7 / -2.4 / 3.2 / 6.4 / 7.3
   Sign-off's SPEF           -0.6 / -0.1 / 0.0 / 0.1 / 0.6       -9.1 / -2.6 / 0.0 / 0.6 / 0.6       -9.2 / -4.3 / 0.0 / 0.1 / 0.1
   Same, inputs one by one   -0.6 / -0.1 / 0.0 / 0.1 / 0.6       -0.6 / -0.5 / 0.0 / 0.6 / 0.6       -0.2 / -0.1 / 0.0 / 0.1 / 0.1
   ========================  ==================================  ==================================  ===============================

Read under 60 ps, the router's extraction read SRAM-input hold up to 7.4 ps (``ofe4``) and 9.1 ps
(``ofe``) better than sign-off, which release 2.0's 20 ps SRAM margin covered. Its 14 ps register
margin fell 3.2 ps short of the scan-input bound of ``ofe4`` (9.8 + 7.2 ps), and sign-off's +12.4
ps rested on the repair having padded past its margin.

The margins of release 2.1 follow from these tables (specification, section 3.7.1). The ECO times
on ``flow/extract.tcl`` with the inputs one by one, so its margin is the +9.8 ps goal plus 0.7 ps,
and 1.5 ps for the nets that it reroutes (run r32), 12 ps for both pin classes. The tree and global route repair only what their estimates
cannot misread, the goal less the first percentile of the flop-input lower tail: 9.8 - 4.1 = 5.7
ps at the tree, set to 5 ps, and 9.8 - 7.3 = 2.5 ps at global route, set to 2 ps. The upper tails
(up to 45 ps) are left to the ECO. The stage residuals were read on the final netlist and
placement, not on each stage's own database, and with the inputs taken together as those stages
then did.

Sign-off's timing on these layouts read hold at FF of +12.4 ps (``ofe4``) and +12.2 ps (``ofe``),
and setup at SS of +26.8 and +34.8 ps, as in runs r28 and r29.
