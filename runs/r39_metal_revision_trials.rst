Run r39: metal revision 1, trials of the route and of the proof
===============================================================

Run r39 made metal revision 1 on both release 2.2 bases in the project's build, rebuilt from a clean
checkout of commit 0a13320 in the project's folder. Each base's four views equal those committed at
v2.2 byte for byte (LEF and the Liberty models at SS, TT and FF of both blocks), and ``git diff v2.2``
over rtl, tb, model, constraints, the design descriptions, flow and tools/synth.tcl is empty. The
rebuilt final DEFs hash as follows::

   094360a5c4467e07584fe3a5388fb7b4f396ab162554a035b260e4784476a384  build/ofe4/6_final.def
   95ab9d1f66559572f55c698d96dcac2df8863e059a0d3e9adde7ebb342484e2d  build/ofe/6_final.def

The build folder of release 2.2 itself was not kept on this machine, so the hashes stand against
the views of v2.2 and against the second rebuild of the record runs r40 and r41.

1. Spares and touched nets
--------------------------

The edit step found every register by name and every net by its driver and loads on both blocks,
and took each change to its nearest group, except where that group had no second inverter left::

   ofe4  interrupt  spare_2_4 at 23.2 um, nearest
         read_data  spare_1_5 at 19.1 um, nearest
         bad_packet spare_3_5 at 28.3 um, spare_2_4 has no free INV
   ofe   interrupt  spare_1_5 at 16.2 um, nearest
         read_data  spare_1_5 at  9.8 um, nearest
         bad_packet spare_2_6 at 33.2 um, spare_1_5 has no free INV

The touched nets are 18 in ``ofe4`` and 17 in ``ofe``. Both have seven new nets and seven signal
nets that gained or lost a pin. The rest are the used groups' tie nets that lost inputs, four in
``ofe4`` and three in ``ofe``.

2. Route
--------

The first route laid every touched net afresh on M2 to M4 in a scratch session from the edited DEF,
with every other net held as special wiring. It routed in 9 s with no router violation, and setup
and hold stood as in the base. The layer list (``eco/net_layers.py``) reached M7 in ``ofe`` and M6 in
``ofe4``, because nets that only gained a load had their released wiring on those layers and the
router lays a net afresh once its wiring is gone.

* Keeping the wiring of those nets with the top layer at M4 did not help: the router dropped every
  shape above its top layer and relaid the net (``net4490`` of ``ofe4``, M6 before, M4 after).
* With every layer open, the router kept the released wiring of such a net shape for shape and added
  only a branch (the ID decode net ``_049584_`` of ``ofe``, released on M1 to M7). The new nets then
  climbed to M7 as well.
* The route was therefore split in three passes: new and rerouted nets on M2 to M4, branches of nets
  whose wiring stays at or below M4 with M4 as the top layer, and branches of the few nets whose
  wiring reaches higher with every layer open. Each pass holds every other net.

The read-data change also picks its splice pin and its decode tap along buffer and inverter chains
where the wiring stays lowest. In ``ofe4`` the decode is taken ahead of the repair buffer that
drives ``net4490`` (M2 in place of M6). With all three, both blocks change M1 to M5 and V1 to V4. V4
and M5 change only where a net lost a pin and its released wiring reached M5 (``_055198_`` in
``ofe4``; ``_000035_`` and ``_072698_`` in ``ofe``). The listing fails as it should on a DEF with a via
that it cannot read.

3. Timing of the trial layouts
------------------------------

The timing step extracts both layouts as the base's ECO stage does. Every touched register met with
margin, and the worst setup and hold of the block did not move.

.. table:: Trial timing, base against revision (ps, setup at SS, hold at FF)

   =====  ==========================  ==============  ==============
   Block  Figure                      Base            Revision
   =====  ==========================  ==============  ==============
   ofe4   worst setup, worst hold     +40.1, +11.4    +40.1, +11.4
   ofe4   ``reg_rdata[0]`` D          +5328, +78.7    +5237, +59.1
   ofe4   ``bad_packet`` D            +490, +36.0     +370, +73.9
   ofe    worst setup, worst hold     +39.6, +12.1    +39.6, +12.1
   ofe    ``reg_rdata[0]`` D          +5365, +70.6    +5321, +83.1
   ofe    ``bad_packet`` D            +515, +39.8     +373, +83.7
   =====  ==========================  ==============  ==============

No spare buffer was needed for hold. The router found no violation on either revision.

4. The equivalence reference
----------------------------

The sign-off proof of ``ofe4``'s revision failed twice before it passed::

   ERROR equiv   5 of 6 items passed, 736 s
         error registers: 51 of 20432 registers' next states are undecided:
         g_lane[0].u_lane.u_datapath.own_beta_product[10], ...

1. The patched RTL synthesized by the released script. The two-line change rebuilt the netlist
   elsewhere (94,575 cells before, 93,442 after, at the same 20,408 registers), and the lanes'
   multipliers no longer matched those of the layout. The same RTL from a copied path gave the
   released netlist byte for byte, so the path plays no part.
2. The released script through a wrapper that builds operators like the base run. 401 of 403
   operators were built as before, and 50 registers were still undecided.
3. The base's synthesized netlist with the fan-in cones of the three changed registers taken from
   the patched synthesis of attempt 1 (``eco/transplant.py``: 72 cells in, 10 base cells swept). The
   run ended as follows::

      PASS  equiv        6 of 6 items passed, 170 s
      PASS  frozen       18 of 18 items passed, 220 s
      PASS  rtl          7 of 7 items passed, 691 s
            note: not a full proof: 2113 of 62740 compare points rest on 20000 random cycles

The third reference is the revision's ``files.synth``. The ``rtl`` check compares the layout with
the patched RTL itself, with the same share of random points as the base. The wrapper of attempt 2
was not kept.

5. Frozen layers
----------------

The first frozen runs listed the changed layers under ``layers``, as the plan words it, and failed on
each of them (``layer/M1: 15 changes`` and so on). The command holds every layer under that key as
released, so the configurations list the unchanged layers (V0, V5 to V9, M6 to M9 and Pad), and the
changed ones stand in this record and in ``eco1_layers.txt`` of each revision's build.

6. Lock of the revision
-----------------------

Scratch copies of the project in its folder ran ``--only lock`` of ``ofe4_eco1``. With the locked
limits file as committed, ``lock`` passed 3 of 3 items. With its include pointed at ``ofe``'s limits,
it failed::

   FAIL  lock         2 of 3 items passed, 0 s
         fail files: 1 of 39 locked files are missing or changed: signoff/ofe4_eco1.limits.toml

With no include at all, the configuration could not be read (``SIGNOFF ERROR: ... kind must be one
of block, cells, analog, models``), since the kind comes from the locked limits.
