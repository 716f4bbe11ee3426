Run r24: area of the units outside the lanes and the loader, and of the flow
============================================================================

Run r20 studied the solver lanes and the tile loader. This run measures the other units of release
1.2 with the counting synthesis of ``make unit-area``, which runs the flow's synthesis script (same
libraries, effort and register policy) with the modules of ``scripts/unit_area.units`` kept apart,
and then counts each unit's cells with ``scripts/unit_area.py``. Cells include the eight SRAM
macros, logic cells leave out buffers and ties, and cell area is the Liberty area of the standard
cells with the macro area given apart. The runs below all used four synthesis threads.

.. table:: Runs of this record

   =====  ===============================================  ==============================
   Run    What ran                                         RTL
   =====  ===============================================  ==============================
   r24a   ``make unit-area``                               0b7c7d0 (release 1.2 notes)
   r24b   ``make unit-area``                               c21e5df (sign-off of r22)
   r24c   counting run with the coarser kept set below     c21e5df
   r24d   counting run with the tile memory not kept       c21e5df
   r24e   ``make synth`` (flat flow netlist)               c21e5df
   =====  ===============================================  ==============================

The RTL, the constraints and ``tools/`` are equal at both commits, and runs r24a and r24b wrote the
same netlist byte for byte, so every figure of r24a also stands for release 1.2.

1. Cells by unit
----------------

Run r24a gives the following own cells of each unit, without its listed submodules. Flops with a
load enable are the registers that synthesis named ``$_DFFE_`` or ``$_SDFFE_`` (a hold
multiplexer before a plain flop), and the gates are the kit's clock-gate cells.

.. table:: Own cells of each unit (run r24a)

   ==========================  =======  =======  ======  =======  ======  =====  ========  ========
   Unit                        Cells    Logic    Flops   Enabled  Plain   Gates  Cell um2  Macro um2
   ==========================  =======  =======  ======  =======  ======  =====  ========  ========
   Lane 0 control              906      904      191     41       150     5      121.9     0.0
   Lane 0 datapath             13,711   13,696   2,737   24       2,713   10     2,025.4   0.0
   Lane 0 turn                 2,248    2,242    421     7        414     10     320.0     0.0
   Lane 0 unload               708      707      267     11       256     3      110.5     0.0
   Lane 0 tile memory          766      765      254     0        254     0      115.3     2,751.9
   Lane 1 (all)                18,366   18,331   3,870   83       3,787   28     2,696.3   2,751.9
   Lane 2 (all)                18,401   18,382   3,870   83       3,787   28     2,701.9   2,751.9
   Tile loader                 5,237    5,224    1,378   118      1,260   40     797.8     688.0
   Tile loader flow            1,264    1,260    132     0        132     0      170.4     0.0
   Tile loader record          3,235    3,235    687     0        687     3      476.4     0.0
   Pyramid builder             5,561    5,555    1,368   995      373     0      810.0     1,375.9
   Pyramid filter              496      496      0       0        0       0      71.6      0.0
   Background detector         1,377    1,377    84      66       18      0      175.3     0.0
   Input stream                915      914      270     267      3       0      136.0     0.0
   Output stream               1,242    1,241    270     270      0       0      175.5     0.0
   Divider                     2,071    2,070    374     51       323     0      286.1     0.0
   Sequencer                   587      587      144     133      11      0      81.5      0.0
   Sequencer request sync      8        8        4       0        4       0      1.4       0.0
   Register file               520      520      126     125      1       0      71.6      0.0
   Register file syncs (2)     28       28       14      0        14      0      4.7       0.0
   Register port               105      105      35      2        33      0      14.8      0.0
   Reset syncs (2)             20       20       6       0        6       0      2.6       0.0
   Top level                   34       17       0       0        0       7      3.7       0.0
   Block                       77,806   77,684   16,502  2,276    14,226  134    11,370.9  10,319.6
   ==========================  =======  =======  ======  =======  ======  =====  ========  ========

The units outside the lanes and the loader hold 12,964 cells, 2,695 flops and 1,909 enabled flops.
The lanes differ by up to 62 cells, nearly all of it in the datapath, turn and lane control. The top
level holds the seven block clock gates, one OR3 for their test enable, nine inverters, 16
buffers and one tie.

2. Run r20 rebuilt
------------------

Run r24b was compared with the release 1.2 column of run r20 (section 1 table). Lane rows give
lane 0, and the area column adds cell and macro area, as run r20 did.

.. table:: Run r20 column 1.2 against run r24b

   =====================  ========  ========  =======  =======  ========  ========
   Unit                   Cells     Cells     Flops    Flops    Area um2  Area um2
                          r20       r24b      r20      r24b     r20       r24b
   =====================  ========  ========  =======  =======  ========  ========
   Lane datapath          13,703    13,711    2,737    2,737    2,026     2,025
   Lane turn              2,247     2,248     421      421      319       320
   Lane unload            708       708       267      267      111       111
   Lane control           1,446     906       191      191      166       122
   Lane tile memory       256       766       254      254      2,826     2,867
   Lane (each)            18,361    18,339    3,870    3,870    5,448     5,445
   Tile loader            9,762     9,736     2,197    2,197    2,136     2,133
   Other units            12,956    12,964    2,695    2,695    3,216     3,211
   Block                  77,800    77,806    16,502   16,502   21,697    21,690
   =====================  ========  ========  =======  =======  ========  ========

Every flop count agrees. The tile memory and lane control rows differ because run r24b keeps the
tile memory apart. Run r20 counted as tile memory only the cells named under it, its 254 bypass
flops and two macros (256 cells, 2,826 um2), and left its 510 read-path cells to the lane's own
logic. Run r24d, which does not keep the tile memory, gives that split exactly (256 cells, 74.1
plus 2,751.9 um2) with lane control at 1,450 to 1,464 cells.

The remaining differences are below 0.4% a row and 6 cells for the block. They follow the set of
kept modules, which moves the borders that synthesis optimizes across. Run r20 did not record its
set. Run r24c kept only the units of run r20's rows (the loader's submodules, the pyramid filter,
the two-flop synchronizers and the tile memory flattened) and gave 77,965 cells, and run r24d gave
77,843, so the kept set alone moves the block by up to 165 cells and a small unit by up to 6% (the
input stream, 915 cells in run r24a and 974 in run r24c). The lane row of run r20 (18,361) matches
lane 2 of run r24c exactly, but no run here reproduced every row.

Run r24e, the flow's flat synthesis at c21e5df, wrote the same netlist byte for byte as the main
working build, with 76,468 cells and 76,348 logic cells by ``scripts/count_cells.tcl``. The
sign-off figure of run r22, 76,340 logic cells (76,460 cells), is eight less in both columns,
which matches the eight SRAM macros that ``count_cells.tcl`` counts and the sign-off figure leaves
out.

3. Registers by unit
--------------------

The following table groups the flops of each unit by function, with the condition that holds an
enabled group. Widths and counts come from ``build/unit_area/unit_registers.txt`` of run r24a.
Synthesis removed the four low bits of the sequencer's frame width copy, which nothing reads.

.. table:: Registers by function (run r24a)

   ============  ============================================  =====  =====  ==========================================
   Unit          Group (registers)                             Flops  En.    Enable
   ============  ============================================  =====  =====  ==========================================
   Pyramid       Level-0 beat (input_current 128,              144    144    ``data_accept``
                 input_previous 16)
   Pyramid       Level-1 horizontal sums (live1 96)            96     96     ``trigger1``
   Pyramid       Level-2 horizontal sums (live2 96)            96     96     ``trigger2``
   Pyramid       Level-1 pixels, even pair (level1_previous    80     80     ``level1_result`` and even group
                 16, level1_low 64)
   Pyramid       Level-1 pixels, odd pair (level1_high 64)     64     64     ``level1_result`` and odd group
   Pyramid       Level-2 half beat (level2_half 64)            64     64     ``level2_result`` and even group
   Pyramid       Level-2 buffer beat (level2_beat 128)         128    128    ``level2_result`` and odd group
   Pyramid       Output register (pyr_data 128, first, last,   131    131    ``header_load``, an odd level-1 result
                 valid)                                                      or a send read, with reset
   Pyramid       Pass control (tap1 32, tap2 32, store1/2 16,  108    108    row header or pass end, each its own
                 row1/2 18, state, kinds, modes)
   Pyramid       Memory op (address 8, op fields 15,           25     25     op start or op step
                 write source 2)
   Pyramid       Counters and groups (issued, done, sent,      59     59     each its own event
                 received, buffered, beats, groups, flags)
   Pyramid       Accumulators (128) and rounded result         201    0      loads every cycle
                 (pixels 64, group, flags 9)
   Pyramid       Line buffer bypass (128)                      128    0      loads every cycle
   Pyramid       Read tags (38), memory strobes (2), sum       44     0      loads every cycle
                 valids, lock and ready (4)
   Input str.    Head entry (head_data 128, four flags)        132    132    head empty or popped
   Input str.    Tail entry (tail_data 128, four flags)        132    132    tail empty or popped
   Input str.    Parse state 2, head valid 1                   3      3      accepted beat, head empty or popped
   Input str.    Ready, tail valid, bad packet                 3      0      none
   Output str.   Port register (m_axis_tdata 128)              128    128    ``output_load`` and a beat to send
   Output str.   Port flags (tuser, tlast, output_tile)        3      3      as above, with reset
   Output str.   Skid entry (skid_data 128, three flags)       131    131    ``skid_load``
   Output str.   Grant 4, last index 2, two valids             8      8      arbitration, ready
   Divider       Transfer register (operands 48, lane 2, tag)  51     51     ``select_valid``
   Divider       Transfer valid, six stages (quotient,         323    0      loads every cycle
                 remainder, divisor, exponent, lane, tag,
                 valid) and result (28)
   Sequencer     Job configuration copy (frame 16, tiles 16,   77     77     ``start_accept``, with reset to the
                 iterations 8, lambda 12, skip 9,                            defaults
                 threshold 16)
   Sequencer     Clamp count (24)                              24     24     start, or busy and ``load_done``
   Sequencer     Tiles done (16)                               16     16     start, or busy and ``tile_sent_pulse``
   Sequencer     Lane states 9, grant lane 2, job flags 5      16     16     each its own event
   Sequencer     Acks, edges, phase, grant, lane starts        11     0      none
   Sequencer     Request sync (2 x 2)                          4      0      none
   Reg. file     Configuration (frame 20, tiles 16,            83     83     write strobe and its address, each
                 threshold 16, lambda 12, skip 9,                            group its own
                 iterations 8, interrupt enable 2)
   Reg. file     Counter capture (tiles 16, clamps 24)         40     40     ``counter_capture``
   Reg. file     Start and clear requests                      2      2      write, or acknowledge seen
   Reg. file     Interrupt level 1, syncs 14                   15     0      none
   Reg. port     Read data (reg_rdata 32), acknowledge         33     0      none, with reset
   Reg. port     Release count                                 2      2      port not ready
   Background    Still-row marks (3 x 22)                      66     66     sweep start, or a moving sample of
                                                                             that row (one enable a bit)
   Background    Moving flag and row (3 x 6)                   18     0      none
   ============  ============================================  =====  =====  ==========================================

The top level holds no flops. Each reset synchronizer holds three plain flops.

4. Arithmetic by unit
---------------------

The following table lists the adders, comparators and multipliers of each unit from its RTL, with
how often each carries data. Counters of 6 bits and less and decoders are left out.

.. table:: Arithmetic by unit

   ============  ========================================  ==============  ====================================
   Unit          Operation                                 Width           Use
   ============  ========================================  ==============  ====================================
   Filter        Eight 1-4-6-4-1 sums, five adds each      12 bits         once per level-0 beat or level-1
                                                                           pair, at most once a cycle
   Pyramid       Eight vertical accumulators (three        16 bits         every cycle, data on read cycles
                 operands)
   Pyramid       Eight rounding increments                 16 bits         every cycle
   Pyramid       Line buffer address (slot plus group)     8 bits          each memory access
   Pyramid       Header tap rows, produced rows, compares  9 to 11 bits    once per row
   Background    Two squarers a lane (3 lanes)             13 x 13 bits    every cycle, data once per pixel in
                                                                           one sweep a tile
   Background    Energy sum and threshold compare a lane   26 bits         as above
   Divider       Restoring steps, three a stage (17)       17 bits         every cycle, two divisions a lane
                                                                           per iteration of 996 cycles
   Divider       Exponent difference, decrement, bounds    10 bits         once per division
   Sequencer     Clamp count sum with saturation           25 bits         once per tile load
   Sequencer     Tiles done increment                      16 bits         once per tile sent
   Sequencer     Tiles done against job tiles              16 bits         every cycle
   Input str.    Occupancy sum, type compares              2 and 4 bits    every cycle
   Output str.   Round-robin index compares (four)         2 bits          every cycle
   ============  ========================================  ==============  ====================================

The register file, the register port and the top level hold no arithmetic. The stage registers
of the divider and the accumulators of the pyramid load in every cycle that their unit's clock
runs, so their arithmetic switches whether or not a tag marks the data.

5. Candidate banks for clock gates
----------------------------------

An enabled bank whose flops share one enable can take a clock gate in place of its hold
multiplexers, as the lanes and the loader did in run r20. The saving below is estimated at one
cell for each flop, less one for the gate. Run r20's lane gates (L1) saved about 1.1 cells a flop,
but no trial of these banks was run. Banks under 16 flops, and banks with one enable for each bit,
are left out. A bank on a port path takes its clock from the port registers' branch of the tree,
where sign-off bounds the skew at 30 ps, and a bank that feeds the line buffer's write data moves
the hold check into the SRAM, which run r21 found at +8.6 ps before the ECO margin.

.. table:: Wide banks with a shared enable (run r24a)

   ====  ============================================  =====  ==============================  ==========  ======
   ID    Bank                                          Flops  Enable                          Path        Saved
   ====  ============================================  =====  ==============================  ==========  ======
   P1    Pyramid level-0 beat                          144    ``data_accept``                 internal    143
   P4    Pyramid level-1 even pair                     80     even ``level1_result``          internal    79
   P5    Pyramid level-1 odd pair                      64     odd ``level1_result``           internal    63
   P6    Pyramid level-2 half beat                     64     even ``level2_result``          internal    63
   P8    Pyramid output register                       130    output load, reset              internal    129
   P9    Pyramid tap slots, level 1 and level 2        32+32  row header or flush             internal    62
   D1    Divider transfer register                     51     ``select_valid``                internal    50
   C1    Sequencer job configuration copy              77     ``start_accept``, reset         internal    76
   C2    Sequencer clamp count                         24     start or load done              internal    23
   C3    Sequencer tiles done                          16     start or tile sent              internal    15
   R1    Register file counter capture                 40     ``counter_capture``             internal    39
   P2    Pyramid level-1 sums                          96     ``trigger1``                    SRAM data   95
   P3    Pyramid level-2 sums                          96     ``trigger2``                    SRAM data   95
   P7    Pyramid level-2 buffer beat                   128    odd ``level2_result``           SRAM data   127
   S1    Input stream head entry                       132    head empty or popped            port        131
   S2    Input stream tail entry                       132    tail empty or popped            port        131
   O1    Output stream port register                   128    ``output_load`` and a beat      port        127
   O2    Output stream skid entry                      131    ``skid_load``                   port ready  130
   R2    Register file frame size, tiles, threshold    20+16  write of each address           port        49
                                                       +16
   ====  ============================================  =====  ==============================  ==========  ======

The internal banks hold 754 flops in 12 gates, for an estimated 742 cells. The banks on the line
buffer's write data add 317 cells and those on port paths 568. A bank with a synchronous reset
takes it through its gate, which the core reset holds open as it does every bank gate of the lanes
and the loader. The pyramid, divider and output stream already run on block clock gates, so their
bank gates are a second level in the tree, as in the lanes. The counter capture (R1) loads values
from the core clock domain under the register file's qualified crossing, and its gate must keep that
qualifier as its enable. O2 has internal data, but its enable comes from ``m_axis_tready``, whose
600 ps input delay would then reach a gate enable. Section 6 gives the trials.

6. Trials
---------

The pyramid's banks P1 to P8 were built first (commit 6139e62), since they hold 802 enabled flops
in eight gates with no port or crossing risk. The banks on the line buffer's write data (P2, P3 and
P7) were taken with them, because their gated clock makes the launch later, which helps hold into
the SRAM. Each of the other ten banks was then built as a patch on 6139e62 and measured on its own
(runs r24f to r24h, ``runs/r24_trials``). The table gives the change of each unit's own cells in
the counting runs, which is the measure that synthesis noise moves least.

.. table:: Trials (runs r24a, r24f to r24h, and the counting run of 6139e62)

   ======  ==========================================  =====  ==========  =========  ===========  =====================
   ID      Bank                                        Flops  Own cells   Flat       Bench        Risk
                                                              saved       logic
   ======  ==========================================  =====  ==========  =========  ===========  =====================
   P1-P8   Pyramid, eight banks                        802    1,133       75,536     pass         hold into the SRAM
   P9      Pyramid tap slots                           64     90          75,341     pass         none found
   D1      Divider transfer register                   51     101         74,800     pass         step-size loop enable
   C1      Sequencer job configuration copy            77     17          74,791     pass         crossing qualifier
   C2      Sequencer clamp count                       24     14          74,770     pass         none found
   C3      Sequencer tiles done                        16     4           74,776     pass         none found
   R1      Register file counter capture               40     41          74,897     pass         crossing qualifier
   S1+S2   Input stream head and tail entries          264    249         74,799     pass         port skew
   O1      Output stream port register                 128    126         74,920     pass         port skew, ready
   O2      Output stream skid entry                    131    130         74,848     pass         ready into an enable
   R2      Register file frame size, tiles, threshold  52     38          75,020     pass         port inputs
   ======  ==========================================  =====  ==========  =========  ===========  =====================

Every trial kept 996 cycles an iteration, 8,870 a tile, 1,748 a load and 30.6 frames a second. None
of them changes a register's load edges, so the pyramid's line rate stays as it was. The flat counts
of the ten later trials fall by 195 to 766 cells, far more than their banks hold, and a patch that
only moved the clamp count into a process of its own, without a gate, fell by 464 cells. Flat
synthesis therefore moves by several hundred cells with the structure of the text alone, and the
counting runs are the measure of each bank.

7. The flow's own area
----------------------

The ECO stage was run again on the routed database of release 1.2 (run r21, equal byte for byte
to that of run r22) at its old margin of 14 ps, at the 16 ps of release 1.2 and with the margin
split as below. A rerun at 16 ps gave the released ``5_1_eco.def`` exactly. Each hold buffer is
counted at the endpoints that it reaches, and four of the 1,179 reach more than one group.

.. table:: ECO hold buffers by endpoint group (release 1.2 layout)

   ==================  ==============================  =====  =====  ===================
   Unit                Endpoints                       14 ps  16 ps  14 ps, SRAM 20 ps
   ==================  ==============================  =====  =====  ===================
   Pyramid             line buffer write data          4      5      13
   Pyramid             line buffer address             0      1      1
   Pyramid             flops, scan input               13     45     13
   Lane 0              SRAM data, address, enable      2      3      4
   Lane 0              flops, data and scan input      179    347    179
   Lane 1              SRAM data and address           3      3      10
   Lane 1              flops, data and scan input      98     239    98
   Lane 2              SRAM address, enable, data      4      1      9
   Lane 2              flops, data and scan input      83     221    84
   Tile loader         staging address, flops          117    242    117
   Input stream        flops                           13     24     13
   Register file       flops                           17     21     17
   Other units, ports  flops and outputs               5      29     5
   Total               --                              538    1,179  563
   Area                --                              39.2   85.9   41.1 um2
   ==================  ==============================  =====  =====  ===================

Of the 641 buffers that the step from 14 to 16 ps added, 597 are on scan inputs and one at the line
buffer. The line buffer's write data path of run r21 was timed at FF in three ways: by the flow's
own extraction, by sign-off, and by the flow's timer with sign-off's parasitics read in.

.. table:: Hold at the line buffer's write data at FF (``level2_beat[100]`` to ``wd_in[100]``, ps)

   ================================  ==========  ========  ===========================
   Point                             Flow        Sign-off  Flow, sign-off parasitics
   ================================  ==========  ========  ===========================
   Launch clock pin                  222.98      225.4     225.36
   Data at the SRAM pin              319.93      320.5     320.50
   Capture, pyramid gate output      166.96      170.0     169.96
   Capture, last clock buffer        233.92      239.7     239.74
   Capture, SRAM clock pin           266.63      273.2     273.25
   Slack                             +14.48      +8.64     +8.69
   ================================  ==========  ========  ===========================

With sign-off's parasitics the flow's timer agrees within 0.05 ps, so the difference is the
extraction alone. The SRAM hold arc (55.0 ps), the derates, the gated clock's latency and the
parasitic corner are equal in both. The largest single step is the clock net to the line buffer,
4.07 fF in the router's extraction against 4.49 fF in sign-off's, which adds 3.0 ps to its
``BUFx4``. The two extractions differ net by net in both directions, and the router's reads about
15% more capacitance on the median net, which is why the flow reads setup 7 ps worse than
sign-off. On this layout the flow read hold better than sign-off by up to 9.5 ps at SRAM inputs
(lane 0's left write data) and by up to 3.3 ps at register inputs.

The ECO stage therefore repairs registers to 14 ps (9.8 ps plus 3.3 ps, rounded up) and SRAM
inputs to 20 ps (9.8 ps plus 9.5 ps, rounded up). The SRAM margin is a hold uncertainty on the
eight macro clock pins during the repair only. On the release 1.2 database that took 563 buffers
against 1,179, and sign-off's timing check read hold +12.7 ps at FF and setup +33.3 ps at SS,
against +10.5 and +33.2 ps. A global 12 ps with the SRAM margin took 177 buffers and read +10.4
ps, which leaves only 0.6 ps to the goal, so 14 ps was kept. The ECO's timer could instead use
sign-off's extraction, which would need a further step in the flow and was not tried.

The other cells that the flow adds were counted on the final database of release 1.2.

.. table:: Cells that the flow adds (release 1.2 layout)

   ==============================================  ======  ========
   Source                                          Cells   Area um2
   ==============================================  ======  ========
   Hold buffers after the clock tree (10 ps)       5,193   430.5
   Hold buffers after global routing (10 ps)       1,967   147.5
   Hold buffers of the ECO stage (16 ps)           1,179   85.9
   Repair buffers of placement                     6,161   384.1
   Repair buffers of the clock tree stage          1,660   92.2
   Clock tree buffers, ``clk`` and ``reg_clk``     1,491   272.2
   Clock gate cells (RTL)                          134     35.2
   ==============================================  ======  ========

80% of the hold buffers sit on scan shift inputs. Of the placement's repair buffers, 5,154 drive
paths with 200 ps or more of setup slack, since they repair slew, capacitance and fan-out rather
than timing. Resizing changed 1,949 cells against the synthesized netlist, none of them with less
than 20 ps of setup slack. Upsizing added 12.0 um2 and downsizing removed 4.3 um2, so at most 11.2
um2 on cells with 50 ps or more of slack could be given back, too little to move the outline. The
swaps to and from SLVT cost no area, and SLVT stays at 6.5% of the cells.

8. Choice
---------

The pyramid's eight banks were kept. They take the flat netlist from 76,348 to 75,536 logic cells
(75,528 by the sign-off count, which leaves out the eight macros) and the synthesized cell area from
21,686 to 21,593 um2, with no change to any cycle count. That meets the release's 76,000 cells by
472. The outline then follows from the specification's formula at 47,185 um2 of die (run r25),
within the release's 47,300. The ten later banks were not taken. Together the internal ones save
267 cells by the counting runs, which the goals no longer need, and C1 and R1 would put a crossing's
qualifier on a gate enable. The banks on port paths save 543 cells but move the port registers onto
gated branches of the tree, whose arrivals sign-off holds within 30 ps of the mean. The ECO stage
takes the split hold margin of section 7, which removes about 600 hold buffers for the same sign-off
hold. The placement repair buffers and the resizing were left as they are.

9. Not checked
--------------

No layout or sign-off check other than the bench ran on the ten later trials, so their effect on
timing, hold, idle power, crossings and the RTL comparison is unknown. Use counts in section 4 come
from reading the RTL, not from simulation. The kept set of run r20 was not recorded, so its rows
could be matched only within the spread that runs r24c and r24d show. The flow study of section 7
ran on the layout of release 1.2, and the split margin was measured on the new netlist in run r25.
