2.2 Shared divider and background detector
------------------------------------------

The lanes share one divider, ``ofe_divider``, which turns their dot products into step sizes, and
one background detector, ``ofe_background``, which marks the tile rows that have stopped moving.
Both take the parameter ``LANES`` and serve every lane through its own inputs. The reference model
of the divider is ``model/divider.py`` and that of the detector is ``model/background.py``. Both
units are bit-exact with their models.

2.2.1 Step-float format
~~~~~~~~~~~~~~~~~~~~~~~

Step sizes and their operands travel as step floats. A step float holds an unsigned 16-bit mantissa
``m`` and a signed 8-bit exponent ``e`` and has the value m x 2^(e - 15). The fields are listed
below.

.. table:: Step-float fields

   ==========  =====  ==================  =================================================
   Field       Width  Format              Meaning
   ==========  =====  ==================  =================================================
   mantissa    16     unsigned            Normalized (bit 15 set), or all zero for the value 0
   exponent    8      two's complement    -128 to 127
   ==========  =====  ==================  =================================================

A normalized mantissa lies between 1.0 and 2.0 in units of 2^15, so 16'h8000 with exponent 0 is 1.0
and 16'hFFFF with exponent 127 is just under 2^128. Step floats carry no sign. The lane keeps the
sign of an operand itself.

2.2.2 Quotient
~~~~~~~~~~~~~~

For a numerator n = (n_m, n_e) and a denominator d = (d_m, d_e), both normalized and not zero, the
quotient q = (q_m, q_e) is defined exactly as follows.

.. table:: Quotient definition

   ===================  ==================================  ==========================
   Case                 q_m                                 q_e
   ===================  ==================================  ==========================
   n_m >= d_m           floor(n_m x 2^15 / d_m)             n_e - d_e
   n_m < d_m            floor(n_m x 2^16 / d_m)             n_e - d_e - 1
   ===================  ==================================  ==========================

The mantissa is truncated, never rounded, and it is normalized in both cases. The exponent
saturates to the range -128 to 127, and the mantissa is kept when it does. Two special cases
complete the definition. A zero numerator gives q_m = 0 and q_e = 0. A zero denominator gives
q_m = 16'hFFFF and q_e = 127, whatever the numerator, and is an error that the lane must never
cause. A denominator that is neither zero nor normalized has no defined quotient. Both are caught
by assertions (section 2.2.6).

2.2.3 Divider ports
~~~~~~~~~~~~~~~~~~~

The divider's ports are listed below. Every port is on ``clk``. Arrays are indexed by lane.

.. table:: Divider ports

   ==========================  ===  ===============  ===================================================
   Port                        Dir  Width            Function
   ==========================  ===  ===============  ===================================================
   ``clk``                     in   1                Core clock (gated divider clock)
   ``rst_n``                   in   1                Synchronous reset, active low
   ``request_valid``           in   LANES            Request of each lane, from the lane's register
   ``request_tag``             in   LANES            Returned with the quotient, meaning set by the lane
   ``numerator_mantissa``      in   LANES x 16       Numerator mantissa of each lane
   ``numerator_exponent``      in   LANES x 8        Numerator exponent of each lane
   ``denominator_mantissa``    in   LANES x 16       Denominator mantissa of each lane
   ``denominator_exponent``    in   LANES x 8        Denominator exponent of each lane
   ``phase``                   in   2                Cycle count modulo 4, from the sequencer's register
   ``result_valid``            out  LANES            One-hot, marks the lane that owns the result
   ``result_tag``              out  1                Tag of the request
   ``quotient_mantissa``       out  16               Quotient mantissa
   ``quotient_exponent``       out  8                Quotient exponent
   ==========================  ===  ===============  ===================================================

Every output comes straight from a register. The quotient and tag are shared by all lanes and are
valid only in a cycle in which one bit of ``result_valid`` is high.

2.2.4 Divider pipeline
~~~~~~~~~~~~~~~~~~~~~~

The divider is fully pipelined and accepts one request in every cycle. It divides by restoring
division with one quotient bit per row. Because a normalized mantissa is below twice any normalized
divisor, 17 rows give the quotient bits 16 to 0 of floor(n_m x 2^16 / d_m), and each partial
remainder fits 16 bits. Bit 16 is set exactly when n_m >= d_m, and then bits 16 to 1 form the
mantissa. Otherwise bits 15 to 0 do. Each row is one 18-bit subtraction whose borrow selects the
next remainder, and three rows fill one stage of about 950 ps.

A request taken at edge t returns at edge t + 7. The stages are listed below.

.. table:: Divider stages

   =========  ===================  =====================================================
   Edge       Register             Logic before the edge
   =========  ===================  =====================================================
   t          transfer             Selection of lane ``phase``'s request
   t + 1      stage 1              Rows for quotient bits 16 to 14, exponent and special cases
   t + 2      stage 2              Rows for bits 13 to 11
   t + 3      stage 3              Rows for bits 10 to 8
   t + 4      stage 4              Rows for bits 7 to 5
   t + 5      stage 5              Rows for bits 4 to 2
   t + 6      stage 6              Rows for bits 1 and 0
   t + 7      result               Choice of bits 16 to 1 or 15 to 0, one-hot valid
   =========  ===================  =====================================================

The exponent is formed in stage 1 from n_e - d_e and quotient bit 16, saturated, and replaced by 0
for a zero numerator and by 127 for a zero denominator. The restoring rows give all ones for a zero
denominator and all zeros for a zero numerator, so the mantissa needs no special case. The transfer
register loads only when a request is taken, so the rows stay still while no lane divides.

The step-size turn counts these cycles as follows. The lane loads its request register at edge
t - 1, the divider's transfer register takes the request at edge t, and the result register holds
the quotient from edge t + 7. The lane registers the quotient in its own fan-out register at edge
t + 8. The transfer takes one cycle, the quotient six and the return two, which are the figures of
the step-size budget.

2.2.5 Divider slots
~~~~~~~~~~~~~~~~~~~

A request of lane i is taken only in a cycle in which ``phase`` equals i. The divider selects lane
``phase``'s request and ignores every other lane, so at most one request enters the pipeline in any
cycle. With three lanes the cycle with ``phase`` equal to 3 is an idle slot.

No two requests can collide, because each lane's requests fall in its own slot by construction.
Every lane reaches the divider through the same number of register stages, so the cycle in which a
request arrives is the cycle in which the lane issued it. A lane starts a tile only on its own
phase, and every sweep, skipped row, turn, load and unload lasts a multiple of four cycles. A lane's
request therefore always falls in its own slot, and the lane never waits for the divider. Inside
the divider every stage holds one operation and moves on in every cycle, so no operation can catch
up with another. Results leave in the order of their requests, at most one per cycle.

2.2.6 Divider checks
~~~~~~~~~~~~~~~~~~~~

The divider holds the assertions listed below. Each is checked at every rising edge of ``clk``
outside reset, for every lane.

.. table:: Divider assertions

   ==========================  ========================================================
   Assertion                   Fails when
   ==========================  ========================================================
   ``request_in_own_slot``     ``request_valid[i]`` is high while ``phase`` is not i
   ``denominator_not_zero``    a request has a zero denominator mantissa
   ``denominator_normalized``  a request has a denominator mantissa with bit 15 clear
   ==========================  ========================================================

2.2.7 Background detector
~~~~~~~~~~~~~~~~~~~~~~~~~

The detector keeps 22 row marks for each lane, one for each tile row. A mark is set when no moving
pixel has been seen in its row since the lane's last sweep start. A pixel with flow (u, v) in Q8.8
moves when

    ((u x u + v x v) >> 8) >= threshold

with u and v signed 16-bit values and the products exact. The test is the same as
u x u + v x v >= 256 x threshold. The threshold is the SKIP_THRESHOLD register, whose default of 16
makes a pixel move from a flow of 0.25 px.

In normal operation the lane raises ``sweep_start`` for one cycle at the start of the sweep that
follows iteration K, which sets all 22 marks. It then presents every pixel that the sweep updates
as one sample, with its tile row and flow. A moving sample clears the mark of its row. After the
last sample the lane reads ``still_rows`` and skips the marked rows from iteration K + 2 on. A row
that received no sample stays marked.

A sample presented in cycle c is seen in ``still_rows`` from cycle c + 2, so the lane reads the
marks two cycles after its last sample or later. A sample presented in the same cycle as
``sweep_start`` counts towards the new sweep. A sample presented in the cycle before
``sweep_start`` is dropped. Each lane may present one sample in every cycle. After reset all marks
are clear, so no row is taken as still before the lane's first sweep start.

The detector's ports are listed below. Every port is on ``clk``. Arrays are indexed by lane.

.. table:: Background detector ports

   ==================  ===  ===============  ======================================================
   Port                Dir  Width            Function
   ==================  ===  ===============  ======================================================
   ``clk``             in   1                Core clock
   ``rst_n``           in   1                Synchronous reset, active low
   ``threshold``       in   16               Motion threshold, from the captured configuration
   ``sweep_start``     in   LANES            One cycle, sets all marks of the lane
   ``sample_valid``    in   LANES            One updated pixel of the lane
   ``sample_row``      in   LANES x 5        Tile row of the pixel, 0 to 21
   ``sample_u``        in   LANES x 16       Horizontal flow, signed Q8.8
   ``sample_v``        in   LANES x 16       Vertical flow, signed Q8.8
   ``still_rows``      out  LANES x 22       Row marks, bit y for tile row y, from a register
   ==================  ===  ===============  ======================================================

Each lane has its own motion test, which is one product tree with the threshold compare in a single
stage. A component outside -4096 to 4095 squares to at least 2^24, which exceeds 256 x 65,535, so
such a pixel moves whatever the threshold, and only 13-bit signed components are squared. The
motion bit and the row are registered, and the mark register takes them one cycle later. The
sample inputs must come straight from the lane's registers, because the product tree takes nearly
the whole cycle. An assertion, ``sample_row_in_tile``, fails when a sample names a row above 21.
