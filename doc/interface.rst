=====================
Swell-OFE Interface
=====================

Swell-OFE is reached through two 128-bit AXI4-Stream ports on the core clock ``clk`` and a
request/acknowledge register port on its own clock ``reg_clk``. The camera DMA sends frame rows and
tile packets on the input stream and takes pyramid rows and finished tile flow from the output
stream. The engine never masters memory, so back-pressure alone paces it. This document gives what
is seen at the ports and registers, fully enough to verify the block from. It describes metal
revision 1 of release 2.3, and section 3.3 lists where the release 2.2 base differs.

1. Ports
========

Every port sits on the south edge of the block. The ports are listed below by interface.

.. table:: Ports

   =====================  =====  =====  ========  ========================================================
   Port                   Dir    Width  Clock     Function
   =====================  =====  =====  ========  ========================================================
   ``clk``                in     1      ..        Core clock, 850 MHz (1.176 ns)
   ``rst_n``              in     1      async     Core reset, active low, at least 8 ``clk`` cycles
   ``s_axis_tdata``       in     128    clk       Input stream data
   ``s_axis_tvalid``      in     1      clk       Input stream valid
   ``s_axis_tready``      out    1      clk       Input stream ready, straight from a register
   ``s_axis_tlast``       in     1      clk       Last beat of a packet
   ``s_axis_tuser``       in     1      clk       First beat of a packet (header beat)
   ``m_axis_tdata``       out    128    clk       Output stream data
   ``m_axis_tvalid``      out    1      clk       Output stream valid, straight from a register
   ``m_axis_tready``      in     1      clk       Output stream ready
   ``m_axis_tlast``       out    1      clk       Last beat of a packet
   ``m_axis_tuser``       out    1      clk       First beat of a packet (header beat)
   ``reg_clk``            in     1      ..        Register clock, at most 100 MHz, asynchronous to ``clk``
   ``reg_rst_n``          in     1      async     Register reset, active low
   ``reg_req``            in     1      reg_clk   Access request
   ``reg_ack``            out    1      reg_clk   Access acknowledge, one cycle per access
   ``reg_we``             in     1      reg_clk   Write when high, read when low
   ``reg_addr``           in     8      reg_clk   Word address
   ``reg_wdata``          in     32     reg_clk   Write data
   ``reg_rdata``          out    32     reg_clk   Read data, valid in the acknowledge cycle
   ``reg_irq``            out    1      reg_clk   Interrupt, level, from a register
   ``test_mode``          in     1      static    Scan test mode
   ``scan_en``            in     1      both      Scan shift enable
   ``scan_in``            in     16     both      Scan chain inputs (15 on ``clk``, bit 15 on ``reg_clk``)
   ``scan_out``           out    16     both      Scan chain outputs, held at 0 unless ``test_mode``
   =====================  =====  =====  ========  ========================================================

In functional mode ``test_mode`` and ``scan_en`` are held at 0 and ``scan_in`` is ignored.

2. Streams
==========

2.1 Transfers
-------------

A beat moves on a rising edge of ``clk`` where both ``tvalid`` and ``tready`` are high. A packet
starts with a header beat, marked by ``tuser``, and ends with the beat marked by ``tlast``. The
sender holds a beat and its valid until it is taken. The engine never drops or repeats a beat that
it has accepted or offered.

The input stream is ready only while a job runs (``STATUS.BUSY``). The DMA must send each packet
with exactly the length given below. The output stream holds every packet together, so a packet is
never interleaved with another one.

2.2 Field packing
-----------------

Bits [3:0] of every header beat give the packet type. Byte *k* of a byte section lies in beat
*k*/16 at bits [8(*k* mod 16)+7 : 8(*k* mod 16)]. Vector *k* of a vector section lies in beat *k*/4
at bits [32(*k* mod 4)+31 : 32(*k* mod 4)], with *u* in the low 16 bits and *v* in the high 16 bits.
A section starts on a new beat, and unused bits are 0. Flow values are signed Q8.8 pixels, so one
unit is 1/256 pixel and the range is -128 to +127.996 pixels.

2.3 Input packets
-----------------

The following table gives the input packet types.

.. table:: Input packets

   ====  ===========  ====================================================  ==========================
   Type  Packet       Header fields                                          Payload after the header
   ====  ===========  ====================================================  ==========================
   1     Frame row    [24:16] row index                                      width/16 beats of 8-bit
                                                                             level-0 pixels
   2     Tile         [5:4] level, [6] coarse flow present, [31:16] tag,    31 beats of the current
                      [39:32] dx, [47:40] dy (signed tile displacement)      tile, 57 beats of the
                                                                             previous window, and 36
                                                                             beats of coarse flow when
                                                                             present
   ====  ===========  ====================================================  ==========================

A frame row carries one level-0 row of ``FRAME_SIZE.width`` pixels. Rows of a frame arrive in
order from row 0, one packet each, so tile packets can pass between rows.

A tile packet covers a 22 x 22 tile whose origin (*ty*, *tx*) is known only to the DMA. The
current tile is 484 bytes in raster order. The previous window is 900 bytes in raster order, and its
sample (*j*, *i*) is the previous frame's pixel (*ty* + *dy* - 4 + *j*, *tx* + *dx* - 4 + *i*). The
coarse flow is 12 x 12 vectors in raster order at the coarser level's scale. A tile packet is
therefore 89 beats long without coarse flow and 125 beats with it. The kept 16 x 16 result covers
tile rows and columns 3 to 18.

A header with any other type is discarded together with the rest of its packet up to ``tlast``, and
``STATUS.BAD_PACKET`` is set.

2.4 Output packets
------------------

The following table gives the output packet types.

.. table:: Output packets

   ====  =============  ====================================================  =======================
   Type  Packet         Header fields                                          Payload
   ====  =============  ====================================================  =======================
   3     Pyramid row    [5:4] level (1 or 2), [24:16] row index               (width >> level)/16
                                                                               beats of 8-bit pixels
   4     Tile flow      [5:4] level, [31:16] tag, [39:32] iterations run,     64 beats of the 16 x 16
                        [47:40] CG restarts, [63:48] skipped kept rows         kept flow in raster
                        (bit *i* for tile row 3 + *i*), [72:64] clamped        order
                        pixels, [77:76] lane
   ====  =============  ====================================================  =======================

Pyramid rows of one level leave in row order. Tile flow packets leave in the order in which their
lanes finish, so the order between tiles is free and the tag identifies each result. The output
arbiter serves the pyramid builder and the lanes in round-robin order, one whole packet at a time.

3. Register port
================

3.1 Protocol
------------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable and holds them
until it sees ``reg_ack``. The port raises ``reg_ack`` for exactly one ``reg_clk`` cycle for each
access. A write takes effect at the edge that ends the acknowledge cycle, and a read returns
``reg_rdata`` in that cycle. After the acknowledge cycle the host either drops ``reg_req`` or
presents its next access. An access to an address not in the map is acknowledged, a write to it has
no effect, and a read returns 0.

3.2 Register map
----------------

Registers are 32 bits wide at word addresses. Bits not listed read 0 and ignore writes.

.. table:: Register map

   =====  ===============  ======  ===========================================================
   Addr   Name             Access  Fields
   =====  ===============  ======  ===========================================================
   0x00   ID               RO      32'h0FE1_0101 (section 3.3)
   0x01   CTRL             WO      [0] START, [1] CLEAR; reads 0
   0x02   STATUS           RO      [0] BUSY, [1] DONE, [2] ABORT, [3] START_PENDING,
                                   [4] CLEAR_PENDING, [5] RESTARTED, [6] BAD_PACKET
   0x03   IRQ_ENABLE       RW      [0] done, [1] error (ABORT or BAD_PACKET); reset value 0
   0x04   FRAME_SIZE       RW      [9:0] width (640), [25:16] height (480)
   0x05   JOB_TILES        RW      [15:0] tile packets in a job (1580)
   0x06   ITERATIONS       RW      [7:0] CG iterations per tile (50)
   0x07   LAMBDA           RW      [11:0] smoothness weight in coefficient units (64)
   0x08   SKIP             RW      [7:0] K, the iteration after which rows are tested (10),
                                   [8] skipping enabled (1)
   0x09   SKIP_THRESHOLD   RW      [15:0] still-pixel threshold (16)
   0x0A   TILES_DONE       RO      [15:0] tile packets output in the current or last job
   0x0B   CLAMP_COUNT      RO      [23:0] warped pixels clamped in the current or last job
   =====  ===============  ======  ===========================================================

Reset values are given in parentheses. The frame width must be a multiple of 64 and at most 640.
The frame height must be 4 to 512 rows.
A pixel counts as still when ((*u* x *u* + *v* x *v*) >> 8) < ``SKIP_THRESHOLD``, with *u* and *v*
in Q8.8. ``RESTARTED`` is set when any tile of the last job restarted CG because eta was zero or
negative, and START clears it. ``BAD_PACKET`` is set by an input header of unknown type while BUSY,
and an accepted START, an accepted CLEAR and a core reset clear it.

3.3 Identification and revisions
--------------------------------

ID identifies the design and its metal revision. Both configurations read the same value, and the
fields are listed below.

.. table:: ID fields

   ======  =============  ==============================================================
   Bits    Value          Meaning
   ======  =============  ==============================================================
   [31:8]  24'h0FE1_01    Design, the same in ``ofe`` and ``ofe4``
   [7:0]   8'h01          Metal revision, 8'h00 for the release 2.2 base
   ======  =============  ==============================================================

Metal revision 1 is made on the release 2.2 base in the metal and via layers alone. Ports, timing,
register addresses and every behaviour not listed below are those of the base. The differences are
listed below.

.. table:: Release 2.2 base and metal revision 1

   ==========================  ======================================  ======================================
   Item                        Release 2.2 base                        Metal revision 1
   ==========================  ======================================  ======================================
   ID                          32'h0FE1_0100                           32'h0FE1_0101
   ``IRQ_ENABLE[1]``           Abort enable                            Error enable, ABORT or BAD_PACKET
   ``reg_irq`` term of bit 1   ABORT and ``IRQ_ENABLE[1]``             (ABORT or BAD_PACKET) and
                                                                       ``IRQ_ENABLE[1]``
   BAD_PACKET cleared by       Accepted START, core reset              Accepted START, accepted CLEAR,
                                                                       core reset
   Accepted CLEAR clears       DONE, ABORT                             DONE, ABORT, BAD_PACKET
   Hung job after a bad        Seen only by polling STATUS, and        Raises ``reg_irq`` under
   header                      cannot be acknowledged                  ``IRQ_ENABLE[1]`` and is handled as in
                                                                       section 4.3
   ==========================  ======================================  ======================================

No register bit is added, so software that must run on both reads ID and treats ``IRQ_ENABLE[1]``
as the abort enable when the low byte is 0.

4. Operation
============

4.1 Jobs
--------

Software writes the configuration registers while the engine is idle and then writes
``CTRL.START``. The start request crosses to ``clk`` by a four-phase handshake. The core captures
the configuration when it sees the request, sets BUSY, clears DONE, TILES_DONE, CLAMP_COUNT,
RESTARTED and BAD_PACKET, and opens the input stream. The job ends when at least ``JOB_TILES``
tile flow packets have been taken from the output stream, no pyramid row is pending and the output
stream holds no beat. Rows not yet sent do not hold a job open, so the DMA sends every row of a
job's frames before the job's last tile packet. BUSY then falls and DONE is set. DONE and ABORT are
sticky. Software clears both by writing ``CTRL.CLEAR``, which crosses by a second four-phase
handshake, and an accepted START also clears DONE.

The core takes a START or a CLEAR only on a rising edge of its synchronized request, after the
request has been seen low since the last core reset. A START is taken only while the engine is
idle, and an accepted CLEAR clears DONE, ABORT and BAD_PACKET. A request that is not taken is
still acknowledged, so its handshake always completes.

``reg_irq`` is high while (DONE and ``IRQ_ENABLE[0]``) or ((ABORT or BAD_PACKET) and
``IRQ_ENABLE[1]``), with each flag taken from the register side's synchronizer. The interrupt
register's reset clears it whatever the terms give. BUSY, DONE,
ABORT, RESTARTED and BAD_PACKET are sampled continuously through synchronizers, so the register
side follows the core's true state within a few ``reg_clk`` cycles of any change or reset.
TILES_DONE and CLAMP_COUNT are copied to the register side in each ``reg_clk`` cycle in which the
synchronized BUSY is low and no START is pending. While a job runs they therefore hold the values
copied before its START was written.

4.2 Requests that meet
----------------------

Each case in which two requests meet on one register or resource is listed below with its outcome,
or with the statement that the order is free. The register writes and commands come first.

.. list-table:: Register writes and commands that meet
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Configuration write while BUSY
     - Accepted, and read back at once. The running job keeps the configuration captured at its
       start, and the next START captures the new value.
   * - Configuration write after START, before BUSY reads 1
     - The job takes the value held before the write. The core captures the configuration within
       4 ``clk`` cycles of the request's rise, and the next write takes effect 2 ``reg_clk`` cycles
       after the START at the earliest.
   * - ``IRQ_ENABLE`` write while DONE, ABORT or BAD_PACKET is set
     - ``reg_irq`` follows one ``reg_clk`` cycle after the write takes effect.
   * - START while BUSY, up to the ``clk`` cycle in which the job ends
     - Acknowledged and dropped. The running job and its configuration are unchanged.
   * - CLEAR while BUSY
     - Taken. ABORT and BAD_PACKET are cleared, and DONE is 0 already. The job goes on running.
   * - Header of unknown type in the ``clk`` cycle in which the core takes a CLEAR
     - The CLEAR wins. BAD_PACKET stays 0, and the packet is still discarded. A later bad header
       of the same job sets BAD_PACKET again.
   * - CLEAR in the ``clk`` cycle in which the job ends
     - DONE is set and stays set. ABORT is cleared.
   * - START or CLEAR while its own handshake is pending (``START_PENDING`` or ``CLEAR_PENDING``)
     - Acknowledged and ignored.
   * - START and CLEAR in one write, while idle
     - Both handshakes run, and the core sees the two requests in one ``clk`` cycle or one cycle
       apart. The order is free. In either order the job starts, ABORT is cleared and DONE reads 0
       until the job ends.
   * - START and CLEAR in one write, while BUSY
     - The START is dropped and the CLEAR is taken.

Reads of STATUS and of the job counters return the values below when they meet a change of the
core's state.

.. list-table:: Reads that meet a change of state
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - STATUS read while ``START_PENDING``
     - DONE reads 0 until the core has acknowledged the start, so a finished old job is never
       taken for the new one. By the time ``START_PENDING`` falls, a START that was taken shows
       as BUSY, or as DONE if its job has ended already.
   * - TILES_DONE or CLAMP_COUNT read while BUSY or ``START_PENDING``
     - The value copied before the START was written, which is the final count of the previous
       job, or 0 after a core reset. The running count is not visible.
   * - TILES_DONE or CLAMP_COUNT read after a STATUS read that returned DONE
     - The final count of the job. The copy resumes within one ``reg_clk`` cycle of DONE first
       reading 1, before a following access can read it.
   * - TILES_DONE or CLAMP_COUNT read within about 3 ``reg_clk`` cycles of a core reset while idle
     - A value whose bits can be partly cleared. Later reads return 0.
   * - STATUS read at a job's end or a core reset
     - For one ``reg_clk`` cycle BUSY can read 0 with DONE and ABORT 0, or 1 with DONE 1 (ABORT 1
       at a core reset). Software waits for DONE or ABORT, not for BUSY to fall.

On the streams the engine resolves back-pressure and the ends of packets and jobs as follows.

.. list-table:: Streams
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Input beat offered while idle
     - Not accepted, except in the ``clk`` cycle after BUSY falls, where a beat is taken and kept
       for the next job.
   * - Input back-pressure at a packet end
     - ``s_axis_tready`` does not depend on ``tlast`` or ``tuser``. It falls whenever the input
       skid buffer holds two beats that the pyramid builder or the tile loader has not taken, on
       any beat of a packet. The header of the next packet can be taken in the cycle after the
       ``tlast`` beat.
   * - Input packet still open when the job ends
     - ``s_axis_tready`` falls one ``clk`` cycle after BUSY, and the parser keeps its state, so
       the rest of the packet is taken as its continuation once the next job opens the stream.
       The DMA must end all packets of a job before the job ends.
   * - Tile packets beyond ``JOB_TILES`` in one job
     - The job ends once at least ``JOB_TILES`` tile flow packets have left and no pyramid row is
       pending. A remaining tile that leaves before then is counted, so TILES_DONE can exceed
       ``JOB_TILES``. The others leave later, with BUSY low, and are not counted.
   * - Tile still in flight when the next START is taken
     - Counted in the new job, in TILES_DONE, CLAMP_COUNT (if its load ends there) and RESTARTED.
       Software waits for the flow of every tile before the next START.
   * - Output back-pressure within a packet
     - Each beat is offered until it is taken, once and in order. ``m_axis_tdata``,
       ``m_axis_tlast`` and ``m_axis_tuser`` hold while ``m_axis_tvalid`` is high and
       ``m_axis_tready`` is low.
   * - Output back-pressure on a ``tlast`` beat
     - The beat is held. The first beat of the next packet may wait inside the block, but it is
       not offered before the ``tlast`` beat is taken. Lanes that finish meanwhile wait.
   * - Last beat of a job held back by the DMA
     - A tile flow packet is counted when its ``tlast`` beat is taken, so BUSY stays high and
       DONE stays 0 until the DMA takes the last beat of the job's last packet.
   * - Pyramid row and tile flow ready together
     - Served in round-robin order, one whole packet at a time (section 2.4).

4.3 Error interrupt
-------------------

A tile packet whose header type is unknown is discarded (section 2.3). Its tile never leaves, so
the job never reaches ``JOB_TILES``, BUSY stays 1 and DONE never rises. BAD_PACKET is set instead,
and with ``IRQ_ENABLE[1]`` set it raises ``reg_irq``. A START is refused while the job hangs.

A CLEAR or START write takes effect at the ``reg_clk`` edge that ends its acknowledge cycle. The
flags that the core clears for it reach ``reg_irq`` by the path below, so ``reg_irq`` is low from
the third ``reg_clk`` edge after that edge, unless a flag is set again meanwhile.

.. table:: Fall of ``reg_irq`` after CLEAR or START

   ==============================  ==========================================================
   Step                            Time
   ==============================  ==========================================================
   Request flop on ``reg_clk``     Set at the edge that ends the acknowledge cycle
   Request synchronizer on         Two ``clk`` flops, then the flag clears at the next ``clk``
   ``clk``, flag cleared           edge, at most 4 ``clk`` cycles (4.7 ns) in all, under one
                                   ``reg_clk`` cycle
   Flag synchronizer on            Two ``reg_clk`` flops, at the first and second edges after
   ``reg_clk``                     the command's edge
   Interrupt register              Low at the third edge after the command's edge
   ==============================  ==========================================================

DONE's term is masked while ``START_PENDING`` is set, but the error term is not. After a START the
error term therefore falls only when the core's accepted START clears BAD_PACKET and that crosses
back, within the same three edges. A START written while the job hangs is refused and leaves the
error term high.

The handler of the error interrupt takes the steps below. It ends the hung job by a core reset,
since nothing else does.

1. Read STATUS, which shows BUSY = 1 and BAD_PACKET = 1.
2. Write ``CTRL.CLEAR``. ``reg_irq`` is low from the third ``reg_clk`` edge after the write takes
   effect, and STATUS reads BUSY = 1 and BAD_PACKET = 0. The job stays hung.
3. Assert ``rst_n`` for at least 8 ``clk`` cycles (section 5.1). The core reset clears BUSY and sets
   ABORT, which raises ``reg_irq`` again while ``IRQ_ENABLE[1]`` is set.
4. Write ``CTRL.CLEAR`` a second time, which clears ABORT and drops ``reg_irq`` within the same
   bound.
5. Start the next job. The DMA sends its packets from a header beat.

5. Resets
=========

Both resets are active low and synchronized inside the block, each by the clock of its domain, for
assertion and release. Each may be asserted alone at any time after power-up. The tables below give
the effect of each reset alone, the power-up order, and the first transfer after a reset.

5.1 Core reset
--------------

``rst_n`` reaches the core logic through a ``clk`` synchronizer. The boundary registers that drive
``s_axis_tready`` and ``m_axis_tvalid`` take the reset at the third or fourth ``clk`` edge after
the pin falls, and all logic behind them one edge later, so no port accepts a transfer while the
logic behind it is in reset. ``rst_n`` must stay low for at least 8 ``clk`` cycles, during which
every clock gate is held open. A core reset alone has the effects below.

.. list-table:: Core reset alone
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Effect
   * - Transfers in flight
     - Tiles and rows in flight are dropped. After the reset the input parser discards beats until
       one arrives with ``s_axis_tuser`` set. An output packet cut by the reset is followed, after
       the reset, by a packet whose first beat carries ``m_axis_tuser`` before any ``tlast``, and
       the DMA must take that beat as the end of the cut packet.
   * - STATUS
     - BUSY, DONE, RESTARTED and BAD_PACKET are cleared and ABORT is set. STATUS shows this within
       about 3 ``reg_clk`` cycles of the core taking the reset.
   * - TILES_DONE and CLAMP_COUNT
     - Read 0 once the synchronized BUSY is low (section 4.2 for a read during the reset).
   * - Configuration registers and ``IRQ_ENABLE``
     - Unchanged. The configuration captured by the core returns to the reset values, and the next
       START captures the registers again.
   * - ``reg_irq``
     - Rises with ABORT if ``IRQ_ENABLE[1]`` is set. The done interrupt falls with DONE.
   * - START or CLEAR request high when the core leaves reset
     - Acknowledged without effect. A new job starts only after the request has been seen low.
   * - Register port
     - Unaffected. Accesses continue during and after the core reset.

ABORT is also set by the power-up reset. Because ``IRQ_ENABLE`` resets to 0, this raises no
``reg_irq`` until software enables it, normally after a CLEAR.

5.2 Register reset
------------------

``reg_rst_n`` may fall at any time and must stay low for at least 4 ``reg_clk`` cycles. The pin
itself holds ``reg_ack`` and ``reg_irq`` low at once. The register port takes the reset through a
``reg_clk`` synchronizer at the third or fourth ``reg_clk`` edge after the pin falls, and the
register file one edge later. A register reset alone has the effects below.

.. list-table:: Register reset alone
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Effect
   * - Access in progress when the pin falls, or presented before the port takes the reset
     - The port goes on accepting until it takes the reset, and the write strobe is not gated by
       the pin, so such a write takes effect although no acknowledge is seen. A configuration or
       ``IRQ_ENABLE`` value written this way returns to its reset value when the register file
       takes the reset, while a START or CLEAR written this way reaches the core and is handled
       there as usual. A read accepted this way drives ``reg_rdata`` in its acknowledge cycle,
       which the pin hides. The host, which still holds ``reg_req``, sees the access acknowledged
       after the window below, and it then takes effect again (a repeated START is dropped while
       BUSY).
   * - Access while the pin is low or within the window after its release
     - No acknowledge. The earliest acknowledge falls in the cycle after the sixth ``reg_clk`` edge
       that follows the release, so ``reg_ack`` stays low for at least 4 ``reg_clk`` cycles after
       it.
   * - Configuration registers and ``IRQ_ENABLE``
     - Return to their reset values, so ``reg_irq`` stays low until software enables it again.
   * - Pending START or CLEAR handshake
     - The register side drops its request. The core completes its side, so ``START_PENDING`` or
       ``CLEAR_PENDING`` reads 1 until the core's acknowledge has fallen. A request that was
       raised before the reset has reached the core and been taken or dropped there as usual.
   * - Running job
     - Finishes with the configuration it captured.
   * - STATUS
     - Shows the core's true BUSY, DONE, ABORT, RESTARTED and BAD_PACKET once the window ends.
   * - TILES_DONE and CLAMP_COUNT
     - Read 0 until the copy resumes, at once while idle and after the job while BUSY.

5.3 Power-up and both resets
----------------------------

At power-up both resets are asserted together in the order below. The register side is then reset
before the core can sample its start and clear requests, so no job starts by itself.

.. list-table:: Power-up order
   :header-rows: 1
   :widths: 36 64

   * - Step
     - Requirement
   * - Both resets asserted
     - Together, with both clocks running.
   * - ``reg_rst_n`` released
     - At any time, once it has been low for at least 4 ``reg_clk`` cycles.
   * - ``rst_n`` released
     - Not before ``reg_rst_n`` has been low for 4 ``reg_clk`` cycles, and only after 8 further
       ``clk`` cycles.

After power-up both resets may be asserted together, and the order of their release is free. Each
has the effects given above, so the configuration returns to its reset values, STATUS reads
BUSY = 0, DONE = 0 and ABORT = 1, and no job starts by itself. A START written after the register
side's window ends but before the core has left its reset is acknowledged without effect.

5.4 First transfer after a reset
--------------------------------

Each port accepts its first transfer after a reset as follows.

.. list-table:: First transfer after a reset
   :header-rows: 1
   :widths: 24 38 38

   * - Port
     - After a core reset
     - After a register reset
   * - Input stream
     - ``s_axis_tready`` stays low until a START is taken, and rises one ``clk`` cycle after BUSY.
       The first beat must carry ``s_axis_tuser``.
     - Unaffected.
   * - Output stream
     - Nothing is offered until a new packet is ready, and its first beat carries
       ``m_axis_tuser``.
     - Unaffected.
   * - Register port
     - Unaffected. STATUS shows the reset state within about 3 ``reg_clk`` cycles.
     - The earliest acknowledge falls in the cycle after the sixth ``reg_clk`` edge that follows
       the release.

6. Test mode
============

With ``test_mode`` high the block is in scan mode. Both clocks run at 10 ns, every clock gate is
opened by ``scan_en``, the reset synchronizers are bypassed from the reset pins, and each memory
wrapper returns its registered write data in place of the macro's output. The ``clk`` domain has 15
chains, ``scan_in[14:0]`` to ``scan_out[14:0]``, and the ``reg_clk`` domain has one, bit 15. A
shift cycle pulses both clocks, and a capture cycle pulses one of them only. The chains and the
capture protocol are given in the integration notes.
