=============================
Swell-OFE Integration Notes
=============================

Swell-OFE is delivered as one flat hard block, ``ofe``, with three solver lanes and eight SRAM
macros. These notes give what chip integration needs to place, connect, time and power it. The
ports, packets and registers are given in the interface document, and the design itself in the
specification.

1. Deliverables
===============

The hand-off views are built from this repository by ``make views`` after ``make final``. They are
listed below.

.. table:: Hand-off views

   =========================  ===================================================================
   View                       Content
   =========================  ===================================================================
   GDS                        Routed and filled layout, ``6_final.gds``. The SRAM macros are
                              abstracts, because the kit ships no layout for them.
   LEF                        Abstract of the block with its pins and obstructions
   Liberty                    Timing model at SS, TT and FF, each written in a session of its
                              own from the functional constraints without input drivers
   Netlist                    Final netlist, ``6_final.v``
   SPEF                       Extracted parasitics at each corner
   SDC                        ``func.sdc`` and ``scan.sdc``
   Kit set-up script          ``scripts/setup_kit.sh``, which builds the run-time ASAP7 platform
                              without the withdrawn 256 x 256 SRAM and fails if any view of it
                              remains
   =========================  ===================================================================

The SRAM views are typical only, so every timing and power figure that rests on them is an
estimate. The timing model derates them by 10%.

2. Placement and pins
=====================

The block is a rectangle of about 1.3:1, wider than tall, with every pin on M5 on its south edge,
toward the fabric bridge. The input stream pins lie west of centre, the clocks, resets, register
port and test pins at the centre, and the output stream pins east of centre. The SRAMs stand in one
row along the north edge. Signals use M1 to M7 only. M8 and M9 carry the supply mesh, and the M9
straps are the block's supply pins, which the chip grid must reach from above.

3. Clocks and resets
====================

``clk`` runs at 850 MHz and ``reg_clk`` at 100 MHz, asynchronous to each other. Both are single
ended and enter on the south edge. In scan mode both run at 10 ns.

Both resets are active low and synchronized inside the block for assertion and release, so they
may be driven from any clock. At power-up both must be asserted together, and ``rst_n`` must stay
low until ``reg_rst_n`` has been low for at least 4 ``reg_clk`` cycles, and then for at least 8
``clk`` cycles with the clock running. Either reset may later be asserted alone, with the effects
given in the interface document.

4. Timing budgets
=================

The port budgets below are the specification's and are met at the block's registers, counted from
the mean clock arrival. The chip must meet the rest of each path.

.. table:: Port budgets

   ============================  ===========================  ==============================
   Port                          Outside the block            Inside the block
   ============================  ===========================  ==============================
   ``s_axis_*`` inputs           600 ps input delay           Boundary register
   ``s_axis_tready``             550 ps output delay          Straight from a register
   ``m_axis_*`` outputs          530 ps output delay          Straight from registers
   ``m_axis_tready``             600 ps input delay           Output skid buffer enables
   ``reg_*``                     4 ns each way                Register port
   ============================  ===========================  ==============================

``reg_ack`` and ``reg_irq`` are also gated by the ``reg_rst_n`` pin, so a path runs from that pin to
them. The scan pins are timed only in scan mode, at 4 ns each way.

5. Stream partner
=================

The DMA must send packets of exactly the lengths given in the interface document. After a core
reset it must take an output beat with ``m_axis_tuser`` set as the end of a packet that the reset
cut, and it must start its next input packet with ``s_axis_tuser`` set. The engine paces both
streams by back-pressure alone.

6. Power
========

The block has one supply and one ground, VDD and VSS. The IR-drop limit of 3% per rail counts 3 mW
for each 256 x 128 macro and 2 mW for the 256 x 64 macro, and it is the block's own share. The drop
of the chip grid above the M9 pins adds to it. With no tile loaded and the clock running, the clock
gates hold standard-cell power to a few percent of full load.
