2.4 Control and periphery
-------------------------

The control and periphery units join the datapath units into the block ``ofe``. The sequencer
``ofe_ctrl`` runs jobs, hands staged tiles to the lanes and drives the clock gate enables. The output
arbiter ``ofe_stream_out`` merges pyramid rows and tile results onto the output stream. The register
port ``ofe_reg_port`` and the register file ``ofe_regs`` live on ``reg_clk``. SRAMs, clock gates and
synchronizers sit behind the wrappers ``ofe_sram_256x128``, ``ofe_sram_256x64``, ``ofe_clock_gate``,
``ofe_sync`` and ``ofe_reset_sync``. The top level takes the parameter ``LANES`` (3 or 4, default 3).
The ports, packets and register map are given in the interface document.

2.4.1 Clocks and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core runs on ``clk`` at 850 MHz and the register side on ``reg_clk`` at 100 MHz. The two clocks
are asynchronous. The sequencer, the input stream parser, the reset synchronizers and the clock
gates run on the free ``clk``. Every other core unit runs on a gated copy of ``clk``. Each gate is
an ``ofe_clock_gate``, which holds the kit's integrated clock gate cell as ``u_icg``. The gates and
their enables are listed below.

.. table:: Clock gates

   ==========================  ==============================  ==================================================
   Instance                    Clocks                          Open while
   ==========================  ==============================  ==================================================
   ``g_lane[i].u_lane_gate``   lane i                          lane i is loading, waiting for its phase or
                                                               running, its ``busy`` is high, or it offers
                                                               an output beat
   ``u_pyramid_gate``          pyramid builder                 a row beat is offered to it, a row is pending,
                                                               or it offers an output beat
   ``u_loader_gate``           tile loader                     a tile beat is offered to it, it is busy, a tile
                                                               is staged, or a lane is being loaded
   ``u_divider_gate``          divider, background detector    any lane has been started or is busy
   ``u_output_gate``           output arbiter                  a packet is in progress, the skid buffer or the
                                                               output register holds a beat, or any source
                                                               offers a beat
   ==========================  ==============================  ==================================================

Below the unit gates, each lane holds 28 gates of its own, the tile loader 43 and the pyramid
builder 8, one on each wide register bank that loads only in some cycles. Such a bank gate takes the unit's gated clock and
stands in place of a hold multiplexer before every flop of its bank. It is opened by the bank's load
condition, so it passes exactly the edges at which the bank loads. The counters, valid bits and
other small enabled registers keep their hold multiplexers. With three lanes the block holds 7 unit
gates and 135 bank gates. The bank gates are listed below, those of lane i under ``g_lane[i]``, those
of the loader under ``u_tile_loader`` and those of the pyramid builder under ``u_pyramid``.

.. table:: Bank gates

   =======  ================================  =====  ============================  ======================================
   Unit     Instance                          Gates  Register bank                 Open while
   =======  ================================  =====  ============================  ======================================
   Lane     ``u_config_gate``                 1      configuration taken at start  a start while idle
   Lane     ``u_field_gate``                  1      tag, level and clamp count    ``load_done`` of a load into the lane
   Lane     ``u_mask_gate``                   1      row mask                      a tile start or a decision
   Lane     ``u_pair_gate``                   1      current pair, written         slot cycle 2 of a sweep or its turn,
                                                     addresses                     outside a decision
   Lane     ``u_still_gate``                  1      still rows                    turn cycle 26
   Lane     ``u_datapath.u_own_gate``         1      own record                    slot cycle 1 of a sweep, an unload
                                                                                   read's data
   Lane     ``u_datapath.u_held_gate``        1      held pairs                    slot cycle 1 of a sweep
   Lane     ``u_datapath.u_lower_gate``       1      lower record                  slot cycle 2 of a sweep
   Lane     ``u_datapath.u_upper_gate``       1      upper record and residuals    slot cycle 3 of a sweep
   Lane     ``u_datapath.g_write_gate[k]``    4      x, r and p of item k in the   a load bus write, or item k's cycle
                                                     write record, with the        of a sweep
                                                     coefficients at item 0
   Lane     ``u_datapath.u_gamma_gate``,      2      gamma sum, delta sum          the sweep's start, or a valid item at
            ``u_datapath.u_delta_gate``                                            the sum
   Lane     ``u_turn.u_gamma_gate``           1      gamma                         turn cycle 16
   Lane     ``u_turn.u_delta_gate``           1      delta, gamma^2 K              turn cycle 20
   Lane     ``u_turn.u_subtract_gate``        1      difference, eta <= 0 flag     turn cycle 21
   Lane     ``u_turn.u_eta_gate``             1      eta, beta candidate           turn cycle 22
   Lane     ``u_turn.u_request_gate``         1      divider request               turn cycles 22 and 26
   Lane     ``u_turn.u_operand_gate``         1      multiplier operands           turn cycles 16, 18 and 20, the
                                                                                   inverse's return and two cycles later
   Lane     ``u_turn.u_inverse_gate``         1      1/gamma                       the inverse's return
   Lane     ``u_turn.u_constant_gate``        1      K                             four cycles after the inverse's return
   Lane     ``u_turn.u_decision_gate``        1      scale, scale change, beta     a tile start or a decision
   Lane     ``u_turn.u_alpha_gate``           1      alpha and its shifts          a tile start, a decision that ends
                                                                                   the iterations, alpha's return
   Lane     ``u_unload.u_odd_gate``           1      vector of an odd pair         a kept read of an odd pair
   Lane     ``u_unload.u_even_gate``          1      vectors of an even pair       a kept read of an even pair
   Lane     ``u_unload.u_beat_gate``          1      output beat                   the unload's start, a completed beat
   Loader   ``u_header_gate``                 1      header fields                 a header beat
   Loader   ``u_carry_gate``                  1      carry                         the second word of a payload beat
   Loader   ``g_current_row[r].g_byte[b]``    12     one byte of current row r     a write into the byte, or the shift
                                                                                   of the rows for rows 0 and 1
   Loader   ``u_coarse_gate``                 1      coarse row 0                  the shift of the coarse rows
   Loader   ``g_coarse_row[r].g_segment[s]``  6      one 32-bit segment of coarse  a write into the segment, or the
                                                     row 1 or 2                    shift of the rows for row 1
   Loader   ``u_flow_gate``                   1      initial flow unit             the u and v cycles of a pair
   Loader   ``g_slot[s].u_pixel_gate``        2      pixel fields of value slot s  a pair taken into the slot
   Loader   ``g_slot[s].u_u_gate``            2      u flow and Laplacian, slot s  the slot's u result
   Loader   ``g_slot[s].u_v_gate``            2      v flow and Laplacian, slot s  the slot's v result
   Loader   ``u_point_gate``                  1      sample points                 a v result
   Loader   ``g_position[s]``                 2      window positions of slot s    the slot's positions formed
   Loader   ``g_sample[e]``                   8      window sample e               a returned window word that holds it
   Loader   ``u_left_gate``                   1      left record                   a left record leaving the record
                                                                                   pipeline
   Loader   ``u_record.u_stage4_gate``        1      record pipeline stage 4       a pixel entering stage 4
   Loader   ``u_record.u_first_gate``         1      stage 5, u products           the first cycle of stage 5
   Loader   ``u_record.u_second_gate``        1      stage 5, v products           the second cycle of stage 5
   Pyramid  ``u_input_gate``                  1      input beat and its previous   a level-0 beat taken
                                                     two pixels
   Pyramid  ``u_live1_gate``                  1      level-1 horizontal sums       a level-1 sum formed
   Pyramid  ``u_live2_gate``                  1      level-2 horizontal sums       a level-2 sum formed
   Pyramid  ``u_low_gate``                    1      level-1 even group and its    a level-1 result of an even group
                                                     previous two pixels
   Pyramid  ``u_high_gate``                   1      level-1 odd group             a level-1 result of an odd group
   Pyramid  ``u_half_gate``                   1      level-2 even group            a level-2 result of an even group
   Pyramid  ``u_beat_gate``                   1      level-2 output beat           a level-2 result of an odd group
   Pyramid  ``u_output_gate``                 1      output data, first and last   a header, a level-1 beat or a read of
                                                                                   the level-2 row loaded for output
   =======  ================================  =====  ============================  ======================================

A gate is closed in every cycle outside the conditions in the two tables, so a unit with nothing to
do takes no clock edge. With no tile loaded and no packet arriving, only the sequencer, the input
parser, the reset synchronizers, the gates and the register side are clocked. The idle power target
of section 1 rests on this, because the gated units hold most of the registers. A gate held open
changes no port value, so the testbench can't see it, and the idle power check of section 6.5 is
the check that does.

The enables are formed from registers by a few gates. The cell latches an enable while ``clk`` is
low, so an enable raised by edge t lets edge t + 1 through. A unit that receives beats from a
free-running unit has that beat's valid in its enable, so the edge that moves the beat reaches both
sides. Every gate is also opened by its test enable, which is ``scan_en`` or either core reset
output asserted (section 2.4.2). The synchronous reset therefore reaches every gated register
whatever state the enables power up in. The bank gates take the same test enable, as
``clock_test_enable`` of the lanes and ``test_enable`` of the loader and the pyramid builder, so a register behind a bank
gate takes its reset through two open gates. The top-level assertion ``gates_open_in_core_reset``
checks at every edge of the free ``clk`` that the test enable is high while ``core_rst_n`` is low,
and each lane checks the same on its own clock (section 2.1.12). A bank without a reset loads
unused data while its gate is held open, and its unit loads it again before reading it.

A gated unit must not raise a registered pulse towards a free-running unit at the edge after which
its gate closes, because the pulse would then hold high until the gate opens again. For this reason
the arbiter's tile-sent pulse is formed without a register and registered in the sequencer. A
lane's gate and the loader's gate follow the sequencer's lane states, which change one cycle after
the lane's ``busy`` falls or ``load_done`` rises, so one more edge reaches these units and clears a
one-cycle ``restarted`` or ``load_done`` pulse.

2.4.2 Resets
~~~~~~~~~~~~

The block has two reset pins, one for each clock. Each is synchronized by an ``ofe_reset_sync``
whose outputs drive the synchronous resets of its domain. No ASAP7 scan flop has an asynchronous
reset, so every register outside the synchronizers takes a synchronous reset. The reset nets are
listed below.

.. table:: Reset nets

   ======================  ==========  ==============================================================
   Net                     Clock       Use
   ======================  ==========  ==============================================================
   ``boundary_rst_n``      clk         ``s_axis_tready`` and ``m_axis_tvalid``; opens the clock gates
   ``core_rst_n``          clk         every other core register; opens the clock gates
   ``reg_boundary_rst_n``  reg_clk     the register port
   ``reg_core_rst_n``      reg_clk     the register file
   ======================  ==========  ==============================================================

``rst_n`` is synchronized for assertion as well as release, by two flops that sample the pin like
any other asynchronous level. Their output is ``boundary_rst_n``, and one more flop gives
``core_rst_n`` a cycle later. When the pin falls between edges 0 and 1, ``boundary_rst_n`` is
asserted after edge 2, ``s_axis_tready`` and ``m_axis_tvalid`` are low from edge 3 on, and the rest
of the core is reset at edge 4. Release follows the same steps. The stream handshakes therefore
change only at ``clk`` edges, so the partner never sees a transfer appear or vanish between edges.
Because the boundary registers are closed one cycle before the logic behind them is reset, no beat
is accepted or offered while that logic is in reset. A beat taken at edge 3 was offered before the
reset and belongs to the traffic that the reset drops. ``rst_n`` must stay low for at least 8
``clk`` cycles, which gives at least 8 edges at which the core is reset with every gate open.

``reg_rst_n`` is synchronized in the same way, so the register file and the register port take
its assertion and its release on ``reg_clk`` edges, two and three cycles after the pin. The pin
itself gates ``reg_ack`` and ``reg_irq`` after their registers, so both fall as soon as it does. It
feeds no flop. After the synchronized release the register port waits three more cycles before it
accepts an access. When the pin rises between edges 0 and 1 of ``reg_clk``, the first acknowledge
can be high in the cycle after edge 6, so ``reg_ack`` stays low for at least 5 cycles after the
release. An access whose acknowledge cycle is cut by the falling pin may or may not take effect.

The effect of each reset alone is given below.

.. table:: Effect of each reset alone

   ==============  ==================================================================================
   Reset           Effect
   ==============  ==================================================================================
   ``rst_n``       Tiles and rows in flight are dropped. BUSY and DONE are cleared and ABORT is set.
                   The captured job configuration, the job counters and the phase counter are
                   cleared. The configuration registers on ``reg_clk`` are unchanged. After the
                   reset the parser discards beats until one arrives with ``s_axis_tuser`` set. A
                   start or clear request that is already high when the core leaves reset is
                   acknowledged without effect.
   ``reg_rst_n``   The configuration registers and ``IRQ_ENABLE`` return to their defaults and a
                   pending start or clear request is withdrawn. ``reg_ack`` is low during the reset
                   and the window after it. A running job finishes with the configuration it
                   captured. STATUS shows the core's true BUSY, DONE and ABORT once the window ends.
   ==============  ==================================================================================

A core reset sets ABORT at power-up too. ``IRQ_ENABLE`` resets to 0, so this raises no ``reg_irq``
until software enables the interrupt, normally after a CLEAR.

2.4.3 Register port
~~~~~~~~~~~~~~~~~~~

The register port accepts an access in a cycle where ``reg_req`` is high, the reset window has
ended, and no acknowledge is high. It then raises ``reg_ack`` for the next cycle. For a read,
``reg_rdata`` is registered at the same edge from the read multiplexer, and it is 0 in every other
cycle. A write takes effect at the edge that ends the acknowledge cycle, from the ``reg_addr`` and
``reg_wdata`` that the host still holds. Because an acknowledge cycle is never followed by an
acceptance, the port serves at most one access every two cycles. A host that presents its next
access right after the acknowledge cycle sees it acknowledged one cycle later. Every input and
output of the port is registered, which leaves about 6 ns of the 10 ns period for the 4 ns budgets
on each side.

The register file decodes the word address. An address outside the map reads 0 and ignores writes.
Configuration fields are stored as written, and bits outside the listed fields read 0.

2.4.4 Start and clear handshakes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

START and CLEAR each cross to ``clk`` by a four-phase handshake. The request is a register on
``reg_clk`` and the acknowledge a register on ``clk``, and each is seen in the other domain through
an ``ofe_sync``. A handshake is pending from the write that raises its request until its acknowledge
has fallen again, and a command written while its own handshake is pending is ignored. The steps of
a start are as follows:

1. A write of CTRL with bit 0 set raises ``start_request`` at the edge that ends its acknowledge
   cycle, unless the start is pending.
2. The sequencer sees the synchronized request rise. The acknowledge register copies the
   synchronized request at every edge, so it rises one cycle later.
3. The register side sees the synchronized acknowledge and drops the request.
4. The sequencer's acknowledge follows the request down. The start stops being pending when the
   register side sees the acknowledge low.

The sequencer accepts a start only on a rising edge of the synchronized request that was seen low
since the last core reset, and only while BUSY is low. The edge detector's register resets to 1, so
a request that is high when the core leaves reset is acknowledged but starts no job. A start that is
not accepted completes its handshake and is dropped. An accepted start captures the configuration,
sets BUSY, and clears DONE, TILES_DONE, CLAMP_COUNT, RESTARTED and BAD_PACKET. CLEAR follows the same
steps and the same edge rule, and its accepted edge clears DONE and ABORT. When a job completes in
the same cycle as an accepted clear, DONE is set.

STATUS.DONE reads 0 while the start is pending. The sequencer clears DONE when it accepts the start,
and the cleared flag crosses back with the same synchronizer delay as the acknowledge, so the DONE of
a previous job is never read as that of the new one.

The configuration is captured by a qualified crossing. The configuration registers change only at
the end of an acknowledged write or at a register reset, at least one ``reg_clk`` period after the
edge that raises the request. The sequencer captures them two to three ``clk`` cycles after that
edge, so the data is held for the capture with about 6 ns of margin. A configuration write while
BUSY is stored on the register side and reaches the core only with the next accepted start.

The clock domain crossings of the block are listed below with their schemes.

.. table:: Clock domain crossings

   ========================================  ===========  ==========  ==========================================
   Signals                                   From         To          Scheme
   ========================================  ===========  ==========  ==========================================
   ``start_request``, ``clear_request``      reg_clk      clk         synchronizer ``u_ctrl.u_request_sync``
   ``start_ack``, ``clear_ack``              clk          reg_clk     synchronizer ``u_regs.u_ack_sync``
   BUSY, DONE, ABORT, RESTARTED,             clk          reg_clk     synchronizer ``u_regs.u_status_sync``
   BAD_PACKET
   Configuration registers                   reg_clk      clk         qualified by the synchronized start
                                                                      request
   TILES_DONE, CLAMP_COUNT                   clk          reg_clk     qualified by the synchronized BUSY and
                                                                      the pending start
   ``rst_n``                                 pin          clk         synchronizer ``u_core_reset_sync``
   ``reg_rst_n``                             pin          reg_clk     reset synchronizer ``u_reg_reset_sync``
   ========================================  ===========  ==========  ==========================================

2.4.5 Status crossing
~~~~~~~~~~~~~~~~~~~~~

BUSY, DONE, ABORT, RESTARTED and BAD_PACKET are levels in the core and cross through a synchronizer
that samples at every ``reg_clk`` edge and has no reset. The register side therefore shows the
core's state within three ``reg_clk`` cycles of any change, in either domain's reset too. Each flag
has its own synchronizer bit, and the constraints do not bound the skew between the bits, so flags
that change at one ``clk`` edge can reach the register side one ``reg_clk`` cycle apart (interface
document, section 4.2). ``reg_irq`` is registered from (DONE and ``IRQ_ENABLE[0]``) or (ABORT and
``IRQ_ENABLE[1]``), with DONE as STATUS shows it.

TILES_DONE and CLAMP_COUNT are core counters. The register side copies them in every cycle where
the synchronized BUSY is low and no start is pending, and holds the copy otherwise. The counters
change only while the core is busy or when an accepted start clears them, and both cases lie inside
that hold window, so a copy is never taken while a counter moves. CLAMP_COUNT adds the clamped-pixel
count of each tile at its ``load_done`` and saturates at 2^24 - 1.

A core reset clears both counters at an edge that the register side cannot foresee. When the engine
is idle with non-zero counters, a read within about three ``reg_clk`` cycles of a core reset can
return a value in which some bits are already cleared. This reset-domain crossing is not judged by
the crossing check and is left as a known limit.

2.4.6 Test mode
~~~~~~~~~~~~~~~

``test_mode`` is a static pin. With it high, both reset synchronizers are bypassed, so every reset
net follows its pin directly. ``scan_en`` opens every clock gate through its test enable. Each memory
wrapper returns a register that captures its write data at every clock in place of the macro's read
data, so the macros are transparent to scan and the logic on both sides of them is observed. The RTL
ties ``scan_out`` to 0 and leaves ``scan_in`` unread. Scan insertion stitches the 15 chains of the
``clk`` domain and the one of the ``reg_clk`` domain between them and gates the chain outputs with
``test_mode``, so that ``scan_out`` is 0 in functional mode. The synchronizer flops are not scan
flops.

2.4.7 Sequencer
~~~~~~~~~~~~~~~

The sequencer counts ``phase`` from 0 to 3 on the free clock and sends the registered count to the
lanes and to the divider, so every gated unit sees the same slot numbering. It keeps one state per
lane, as listed below.

.. table:: Lane states

   =============  ===============================================================================
   State          Meaning and exit
   =============  ===============================================================================
   IDLE           Free. Left when the lane is granted a staged tile.
   LOAD           The loader writes the lane's tile memory. Left at ``load_done``.
   ARMED          Loaded. Left at the edge after which ``phase`` equals the lane's number, where
                  ``lane_start`` is raised for exactly that cycle.
   STARTED        Left when the lane's ``busy`` is seen high.
   RUNNING        Left when ``busy`` and ``out_valid`` are both low, once the result packet has been
                  taken.
   =============  ===============================================================================

A lane therefore always starts in a cycle where ``phase`` equals its number, so its divider slot
lines up with the slot numbering at the divider input. The lane's ``busy`` may rise any number of
cycles after ``start``. When the loader shows a staged tile, no lane is being loaded and some lane is
idle, the sequencer raises ``grant`` for one cycle with ``grant_lane`` set to the lowest-numbered
idle lane. Only one tile is loaded at a time, because the loader has one staging memory. The loader
selects the lane on the load bus by its ``load_select``.

A job runs from an accepted start until at least JOB_TILES tile packets have left on the output
stream, no pyramid row is pending or offered, and the output arbiter is empty. BUSY then falls and
DONE is set. The input parser is enabled only while BUSY is high, and its registered
``s_axis_tready`` follows BUSY one cycle later. A tile packet is counted in TILES_DONE when its last
beat is taken at ``m_axis`` while BUSY is high.

2.4.8 Output arbiter
~~~~~~~~~~~~~~~~~~~~

The output arbiter serves LANES + 1 sources, the pyramid builder as source 0 and lane i as source
i + 1. When no packet is in progress it grants the first offering source after the one served last,
in cyclic order, and holds the grant until that source's last beat has been taken. Packets are
therefore never interleaved. Grants are registered, so a packet starts one cycle after the previous
one ends, and beats within a packet move once per cycle.

Beats pass through a two-entry skid buffer. ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast`` and
``m_axis_tuser`` come from the output register, and the source's ready comes from the skid entry's
valid flag. ``m_axis_tready`` drives only the load enables of the output register and the skid
entry, about 260 loads, which fits the 500 ps that its input delay leaves. A beat that is offered is
held until it is taken and leaves exactly once.

``m_axis_tvalid`` is cleared by ``boundary_rst_n`` and the rest of the arbiter by ``core_rst_n``. A
packet cut by a core reset is not completed. The next packet after the reset starts with
``m_axis_tuser``, which the receiver takes as the end of the cut packet.

2.4.9 Memory wrappers
~~~~~~~~~~~~~~~~~~~~~

Every SRAM is reached through a wrapper that holds the kit macro as ``u_macro``. The wrappers are
listed below.

.. table:: Memory wrappers

   =====================  ===================  ===================================================
   Wrapper                Macro                Used for
   =====================  ===================  ===================================================
   ``ofe_sram_256x128``   ``fakeram_256x128``  lane tile memory (two per lane), line buffer
   ``ofe_sram_256x64``    ``fakeram_256x64``   tile staging memory
   =====================  ===================  ===================================================

A read returns the addressed word in the cycle after the address, and the user registers it in that
cycle. A write replaces the word. The kit's simulation model ORs a write into the old word, so the
testbench uses its own models of both macros, which write plainly, return the old word on a write
cycle and hold the read data while the macro is not enabled.
