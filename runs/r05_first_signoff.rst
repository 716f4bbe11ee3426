Run r05: first sign-off of the routed design
============================================

The routed and filled design of run r04b was given to the sign-off command
with ``--only logic,timing,layout``. The command writes its own final netlist
and extracts the layout itself. The run took 29 minutes.

1. Result
---------

Seventeen checks passed and two failed. The table below gives the main
figures that the run reported.

.. table:: Sign-off figures of run r05

   ==========================  ==============
   Figure                      Value
   ==========================  ==============
   Setup slack, all modes      +28.8 ps
   Hold slack, all modes       +8.4 ps
   Power (workload, TT)        57.9 mW
   Core area                   48,448 um2
   Cell area                   15,061 um2
   Wire length                 760,570 um
   Synthesized cells           89,023
   ==========================  ==============

2. Failures and their fixes
---------------------------

``structure`` failed on six unread inputs, ``reg_wdata[26]`` to
``reg_wdata[31]``. No register field spans those bits, so they are listed
under ``[[allow]]`` with that reason, and the check then passed.

``crossings`` found 126 crossings without an entry in each mode. They were
listed: the request, acknowledge and status levels as synchronizers, the
configuration into the core and the two counters out of it as qualified
crossings. One item still fails:

::

    fail reset/rst_n: reg_rst_n to u_reg_port.ack_hold: stage 1 of 2
    (u_reg_port.ack_hold) must feed one flip-flop of its own clock and
    nothing else ... and 1337 more

The register reset is asserted asynchronously, and the output of its
synchronizer resets the register port's flops through their data pins, so
the raw assertion reaches flops that are no synchronizer stage. This needs a
change of the RTL (a synchronously asserted copy of the reset for those
flops, beside the asynchronous clear of ``reg_ack``), and it stands in
``signoff/pending`` until then.

3. Not checked
--------------

The decks (DRC, LVS) and the function group were not part of this run. Paths
and power that touch the SRAMs rest on typical-only views, so they are
estimates. The RTL comparison rests on random cycles for 1,718 of 51,994
compare points, mostly lane memory addresses.
