2.1 Solver lane
---------------

A solver lane, ``ofe_lane``, solves one tile by single-reduction conjugate gradient (CG) with a
Laplacian smoothness term. It holds the tile in its own single-port tile memory, sweeps it once per
iteration at one pixel every two cycles, and sends the 16 x 16 kept flow as one tile flow packet.
The lanes are identical apart from the parameter ``LANE_ID``, which sets the divider slot and the
lane field of the packet header. The lane is built from the modules ``ofe_lane_datapath`` (sweep
pipeline), ``ofe_lane_step`` (rounded step products), ``ofe_lane_turn`` (step sizes, scale and
divider requests), ``ofe_lane_unload`` (output packet) and ``ofe_tile_mem`` (tile memory). Its
reference model is ``model/lane.py``, and the lane is bit-exact with it in every record, dot
product, packet beat and cycle count given here.

2.1.1 Lane ports
~~~~~~~~~~~~~~~~

The lane's ports are listed below. Every port is on the lane's gated clock, except
``clock_test_enable``, which is formed on the free clock and reaches only the test enables of the
lane's own clock gates.

.. table:: Lane ports

   ==================================  ===  =====  ==============================================
   Port                                Dir  Width  Function
   ==================================  ===  =====  ==============================================
   ``clk``                             in   1      Gated core clock of the lane
   ``rst_n``                           in   1      Synchronous reset, active low
   ``test_mode``                       in   1      Scan mode, to the memory wrappers
   ``clock_test_enable``               in   1      Opens the lane's clock gates, in scan shift and
                                                   while either core reset is asserted
   ``phase``                           in   2      Cycle count modulo 4, from the sequencer
   ``iterations``                      in   8      ITERATIONS, captured at start
   ``lambda``                          in   12     LAMBDA, captured at start
   ``skip_k``                          in   8      SKIP.K, captured at start
   ``skip_enable``                     in   1      SKIP.enable, captured at start
   ``load_select``                     in   1      The load bus addresses this lane
   ``load_we``                         in   1      Write one tile memory word
   ``load_addr``                       in   8      Word address
   ``load_data``                       in   256    Word data
   ``load_done``                       in   1      End of the tile, with tag, level and clamps
   ``load_tag``                        in   16     Tile tag
   ``load_level``                      in   2      Pyramid level
   ``load_clamps``                     in   9      Clamped warp samples of the tile
   ``start``                           in   1      One cycle, in a cycle with ``phase`` = LANE_ID
   ``busy``                            out  1      From start to the end of the output packet
   ``restarted``                       out  1      One cycle when CG restarts on eta <= 0
   ``out_valid``                       out  1      Output beat valid
   ``out_ready``                       in   1      Output beat taken
   ``out_data``                        out  128    Output beat
   ``out_first``                       out  1      Header beat
   ``out_last``                        out  1      Last beat of the packet
   ``divider_request_valid``           out  1      Divider request, in the lane's slot only
   ``divider_request_tag``             out  1      0 for alpha, 1 for the inverse of gamma
   ``divider_numerator_mantissa``      out  16     Numerator
   ``divider_numerator_exponent``      out  8      Numerator exponent
   ``divider_denominator_mantissa``    out  16     Denominator
   ``divider_denominator_exponent``    out  8      Denominator exponent
   ``divider_result_valid``            in   1      The divider's result is this lane's
   ``divider_result_tag``              in   1      Tag of the result
   ``divider_quotient_mantissa``       in   16     Quotient
   ``divider_quotient_exponent``       in   8      Quotient exponent
   ``background_sweep_start``          out  1      Start of the sampled sweep
   ``background_sample_valid``         out  1      One updated pixel
   ``background_sample_row``           out  5      Its tile row
   ``background_sample_u``             out  16     Its horizontal flow, Q8.8
   ``background_sample_v``             out  16     Its vertical flow, Q8.8
   ``background_still_rows``           in   22     Still rows of this lane
   ==================================  ===  =====  ==============================================

Every output comes straight from a register, except ``busy``, which decodes the lane's state
register. The load bus is served only while ``busy`` is low, and
``load_we`` and ``load_done`` count only with ``load_select``. A ``start`` while busy is ignored.

The wide register banks of the lane that load only in some cycles are clocked through 28 clock
gates of their own, in place of a hold multiplexer before each flop. Among them are the captured
configuration, the read, held and write records, the dot-product sums, the turn's floats and step
sizes, and the unload's beat registers. Section 2.4.1 lists them all. A gate passes exactly the
edges at which its bank loads. ``clock_test_enable`` opens all of them, so scan shift and the core
reset clock every flop of the lane, and the registers of a gated bank take their synchronous reset
through the open gate. A bank without a reset loads unused data in those cycles, and the lane loads
it again before it reads it.

2.1.2 Tile memory
~~~~~~~~~~~~~~~~~

The tile memory, ``ofe_tile_mem``, is one single-port memory of 256 words by 256 bits, built from
two ``ofe_sram_256x128`` wrappers that share address, chip enable and write enable. A word holds a
horizontal pixel pair. Bits [127:0] hold the left pixel's record in the wrapper ``u_left`` and bits
[255:128] the right pixel's record in ``u_right``. Tile row y (0 to 21) and pair m (0 to 10), which
holds pixel columns 2m and 2m + 1, lie at word address 11y + m. A tile fills words 0 to 241, and
words 242 to 255 are not used. A write replaces the whole word. The lane drives the memory inputs
from its own registers and takes read data into its read registers at the end of the cycle after
the address.

The pixel record is laid out as follows.

.. table:: Pixel record

   =========  =====  ====================  =================================================
   Bits       Field  Format                Meaning
   =========  =====  ====================  =================================================
   [12:0]     a11    unsigned 13           Data term, gx x gx / 2 rounded up, at least 1
   [25:13]    a12    signed 13             Data term, gx x gy / 2 rounded toward zero
   [38:26]    a22    unsigned 13           Data term, gy x gy / 2 rounded up, at least 1
   [54:39]    xu     signed 16, Q8.8 px    Flow, horizontal
   [70:55]    xv     signed 16, Q8.8 px    Flow, vertical
   [84:71]    ru     signed 14             Residual, horizontal
   [98:85]    rv     signed 14             Residual, vertical
   [112:99]   pu     signed 14             Search direction, horizontal
   [126:113]  pv     signed 14             Search direction, vertical
   [127]      0      reserved              Written as 0 by the lane
   =========  =====  ====================  =================================================

The loader writes r in coefficient-pixel units and p = 0. The lane rewrites r and p in units of
2^-F coefficient-pixels, where F is the lane's scale (section 2.1.6), and keeps the coefficients.

2.1.3 Tile sequence
~~~~~~~~~~~~~~~~~~~

While idle the lane writes each load bus word into its tile memory, one word per cycle, and takes
the tag, level and clamp count with ``load_done``. The sequencer then raises ``start`` in a cycle in
which ``phase`` equals LANE_ID. The lane captures the configuration, clears its counters, its row
mask, its step sizes and its scale, and runs the following sweeps:

1. A priming sweep with alpha = beta = 0. It writes p = r and gives gamma and delta of the loaded
   residual. Its turn sets beta = 0 and eta = delta.
2. One sweep for each iteration, until ITERATIONS iterations have run or an end-of-tile rule of
   section 2.1.9 applies. Each sweep is followed by its turn, which forms the next step sizes.
3. The unload, which reads the kept flow and sends it as one type 4 packet.

Priming sweeps are tile overhead. The header's iteration count counts only iteration sweeps. With
ITERATIONS = 0 the lane unloads the loaded flow at once. Nothing carries over from one tile to the
next, because every tile starts with a priming sweep and the scale at 0.

2.1.4 Slot schedule
~~~~~~~~~~~~~~~~~~~

A sweep visits the pairs of the kept rows in raster order, one pair per four-cycle slot. Each slot
makes three reads and one write on the single port, as shown below for slot j, whose pair is P(j).

.. table:: Slot schedule

   ============  ===========================  ==============================================
   Slot cycle    Access                       Used for
   ============  ===========================  ==============================================
   0             read P(j+1)                  next pair's record, right neighbour of P(j)
   1             read the pair below P(j)     lower neighbours' p, formed as r + beta p
   2             read the pair above P(j)     upper neighbours' new p and new r
   3             write P(j-3)                 updated record
   ============  ===========================  ==============================================

A read is left out where it has nothing to return: the pair below or above when that row is
skipped or outside the tile, and P(j+1) after the last pair. The record of P(0) is read in slot
cycle 0 of the slot before the sweep's first slot. A skipped row takes no slot, so it removes 11
slots, or 44 cycles, from every sweep. Slot cycle 3 is the cycle in which ``phase`` equals
LANE_ID, and it is the lane's divider slot.

The pair above P(j) is the pair 11 slots earlier in the same sweep, because a kept row follows the
kept row above it directly. It was written in slot cycle 3 of slot j - 8 and is read in slot cycle
2 of slot j, 31 cycles later. The write of a pair happens 15 cycles after the first cycle of its
slot, so the pipeline may grow by 31 cycles before it reaches the 46 cycles at which the pair below
reads it. No register line buffer is needed.

2.1.5 Arithmetic
~~~~~~~~~~~~~~~~

Each sweep updates every pixel of the kept rows from the old values of its own record and of its
neighbours, with the step sizes alpha and beta of the sweep. The quantities and their formats are
listed below.

.. table:: Lane formats

   ======================  =====  ================  ==========================================
   Quantity                Width  Format            Range or rule
   ======================  =====  ================  ==========================================
   r, p in the record      14     signed            units of 2^-F, saturated to -8192..8191
   x in the record         16     signed Q8.8 px    saturated to -32768..32767
   lambda                  12     unsigned          coefficient units
   Laplacian of p          17     signed            exact
   s = M p                 30     signed            exact, below 2^29 in magnitude
   alpha x s               46     signed            exact product with the 16-bit mantissa
   beta x p, alpha x p     30     signed            exact product with the 16-bit mantissa
   gamma sum               36     unsigned          exact, at most 968 terms below 2^26
   delta sum               53     signed            exact, at most 968 terms below 2^42
   step float              16+8   see section 2.2   exponent held in 10 bits inside the turn
   ======================  =====  ================  ==========================================

A step product T(v, S, f) scales the integer v by the step float S = (m, e) and rounds it to units
of 2^-f. With sh = 15 - f - e, it is defined as follows:

- For sh >= 1, T = floor((v x m + 2^(sh-1)) / 2^sh), which is v x S rounded half up.
- For sh <= 0, the step is too large to represent, and the update saturates towards the sign of
  v, or keeps the old value when v = 0.
- A zero step (m = 0) gives T = 0.

Each update adds T to a value and saturates the result to the value's width. A T beyond +-2^15 for
r and p, or beyond +-2^17 for x, saturates the update whatever the old value. The hardware uses
this to keep the sums narrow, and the results are those of the exact definition.

With r~ and p~ the stored r and p moved to the sweep's scale (section 2.1.6), each kept pixel is
updated as follows, for each component c of u and v:

1. p' = sat14(r~ + T(p~, beta, 0)).
2. s = A p' + lambda L p', where s_u = a11 p'_u + a12 p'_v + lambda sum_n (p'_u - p'_u(n)) and
   s_v = a12 p'_u + a22 p'_v + lambda sum_n (p'_v - p'_v(n)). The sum runs over the neighbours n
   inside the tile, and a neighbour in a skipped row counts with p'(n) = 0.
3. x' = sat16(x + T(p', alpha, 8 - F)).
4. r' = sat14(r~ - T(s, alpha, 0)).

The sweep then forms the two dot products of the kept system from the new residual:

- gamma = sum of r'_u^2 + r'_v^2 over the kept pixels.
- delta = sum over the kept pixels of r'^T A r' + lambda E, where E adds, for each component,
  (r' - r'(left))^2 when the pixel has a left neighbour, (r' - r'(up))^2 when it has an upper
  neighbour, and r'^2 when the row below exists and is skipped. An upper neighbour in a skipped row
  counts with r'(up) = 0.

Every edge of the kept system is thereby counted once, and an edge to a skipped neighbour is
counted by the kept pixel. Rows that are skipped keep their records unchanged.

2.1.6 Residual scale
~~~~~~~~~~~~~~~~~~~~

Residual and direction are stored with a scale F, which the lane chooses at every turn so that the
next sweep keeps about 12 significant bits. Without it the integer residual of the loader's units
stalls CG at a residual of a few units. F lies between -2 and 15. It is 0 for the priming sweep of
every tile.

During a sweep the lane ORs the magnitude bits of every new r' and p' of the kept pixels, where the
magnitude bits of a negative value are those of its complement. The bit length w of the OR (0 to
13) gives the next scale

    F' = min(15, max(-2, F + min(4, 12 - w)))

The next sweep reads r and p and moves them by F' - F, which lies between -1 and 4. A rise shifts
left and saturates to 14 bits, and a fall shifts right by one place and rounds down. Skipped rows
are never read again and keep the scale of their last sweep. Gamma and delta are converted to step
floats in loader units by subtracting 2F from their exponents, so the step sizes do not depend on
the scale, and the flow update uses 8 - F fraction bits.

2.1.7 Sweep pipeline
~~~~~~~~~~~~~~~~~~~~

Each slot's pair is processed as four items, one per cycle, in the order left u, left v, right u,
right v. One multiplier or one wide adder fills each stage, and every multiplier serves one item per
cycle. The stages of item k (0 to 3) of pair P(j) are listed below. Cycles count from the first
cycle of slot j, and a register is valid in the cycle given.

.. table:: Sweep pipeline

   ===========  ===============================  =======================================================
   Cycle        Register                         Content
   ===========  ===============================  =======================================================
   -2 to 1      ``own_record``                   Record of P(j), read in slot cycle 0 of slot j - 1
   -1 + k       ``own_direction_operand``        p~ of item k, with r~ in ``residual_delay[0]``
   k            ``own_beta_product``             p~ x beta mantissa
   1 + k        ``direction_delay[0]``           p' of item k (``ofe_lane_step``)
   3 to 6       ``lower_record``                 r and p of the pair below
   4 + k        ``lower_direction_operand``      p~ and r~ of the lower item k
   5 + k        ``lower_beta_product``           p~ x beta mantissa
   6 + k        ``lower_direction``              p' of the lower item k
   4 to 7       ``upper_record``                 new r and p of the pair above
   6 + k        ``upper_direction[1]``           p' of the upper item k
   7 + k        ``laplacian``                    sum over the neighbours of p' - p'(n), with the
                                                 coefficient operands
   8 + k        ``diagonal_product``,            a11 p'_u or a22 p'_v, a12 times the other component,
                ``cross_product``,               lambda times the Laplacian
                ``smoothness_product``
   9 + k        ``stencil``                      s
   10 + k       ``stencil_product``,             s x alpha mantissa, p' x alpha mantissa
                ``flow_product``
   11 + k       ``residual_new[0]``,             r' and x' (``ofe_lane_step``)
                ``flow_new[0]``
   12 + k       ``g_write[k]``,                  x', r' and p' of item k, with the coefficients of P(j)
                ``write_coefficients``           at item 0. The record, ``write_data``, is written in
                                                 slot cycle 3 of slot j + 3
   12 + k       ``square_product[0]``            r' x r'
   13 + k       ``gamma_sum``                    gamma, accumulated
   13 + k       ``left_difference``,             r' - r'(left), r' - r'(up), coefficient operands
                ``up_difference``
   14 + k       ``left_square``, ``up_square``,  edge squares, a11 r'_u or a22 r'_v, a12 times the
                ``data_diagonal_product``,       other component
                ``data_cross_product``
   15 + k       ``edge_sum``, ``data_vector``    E of the item, (A r')_c
   16 + k       ``data_product``,                r'_c (A r')_c, lambda E
                ``edge_product``
   17 + k       ``delta_sum``                    delta, accumulated
   ===========  ===============================  =======================================================

The left neighbour's p' and r' are the items two places earlier in the same stream, and the right
neighbour's p' the item two places later, which the pipeline holds in ``direction_delay``. The
diagonal product reads p' straight from ``direction_delay[6]`` and the flow product from
``direction_delay[8]``, and the data term's diagonal product reads r' from ``residual_new[2]``,
because these stages hold the operand in the cycle in which the product is formed. The
coefficients and flow of P(j) travel in ``held_pair``, and the upper pair's r in
``upper_residual``. The first read of a pair, its own record in cycle -4, reaches the last partial
product in cycle 19 of the last item, 23 cycles later, within the 56 cycles allowed. The record is
complete in cycle 15, 31 cycles before the pair below reads it.

During the sampled sweep the lane sends each updated pixel to the background detector from
``flow_new``, in the cycle after the pixel's new v component is valid.

2.1.8 Turn
~~~~~~~~~~

The turn runs after every sweep. It counts from turn cycle 0, the first cycle of the slot of the
sweep's last pair, and uses one 16 x 16 mantissa multiplier with registered operands and product,
so that each float product takes two cycles. Step floats inside the turn have 10-bit exponents.

The conversions and operations of the turn are defined as follows:

- A positive sum V in scale F becomes (m, e) with m the 16 bits of V from its leading one down,
  truncated, and e = (bit length of V) - 1 - 2F. Gamma = 0 and delta <= 0 are flagged.
- A product of two step floats keeps the 16 bits of the 32-bit mantissa product from its leading
  one (bits 31 to 16, or 30 to 15 when bit 31 is clear), truncated, and adds one to the exponent
  sum when bit 31 is set. A zero operand gives zero.
- eta = delta - q with q = gamma^2 K. After a priming sweep q = 0. Otherwise, with d = e_delta -
  e_q, eta is not positive when d < 0. For d >= 0 the difference (m_delta x 16) - floor(m_q x 16
  / 2^d) is formed in 21 bits, eta is not positive when it is <= 0, and a positive difference of
  bit length b is normalized to 16 bits, truncated, with exponent e_delta + b - 20.
- beta = gamma x (1/gamma_old), K = (eta x (1/gamma)) x (1/gamma), and alpha = gamma / eta from
  the divider. The quotients follow section 2.2.2.

The steps of one turn are listed below with their turn cycles. The last partial products of the
sweep are valid in cycle 19.

.. table:: Turn schedule

   ===========  =================================================================================
   Turn cycle   Step
   ===========  =================================================================================
   16           Gamma sum complete. Gamma normalized, next scale chosen, operands gamma, gamma
   17           Product gamma x gamma
   18           Operands gamma^2 and K
   19           Product gamma^2 K. Last partial products of the sweep
   20           Delta sum complete and normalized. q = gamma^2 K. Operands gamma and 1/gamma_old
   21           Subtraction delta - q. Product gamma x 1/gamma_old
   22           Eta normalized. Beta candidate. Alpha request loaded if the tile goes on
   23           Alpha request valid, in the lane's slot
   24           Divider transfer register
   25 to 30     Divider stages 1 to 6, result register at the end of cycle 30
   26           Inverse request (numerator 1.0, denominator gamma) loaded. Still rows taken
   27           Inverse request valid. Decision (section 2.1.9)
   28           First slot cycle of the next sweep's prologue, or of the unload
   31           Alpha result valid, taken into the multiplier operand registers
   32           First slot of the next sweep, with alpha, beta and the scale in place
   35 to 39     Inverse returned (35), then eta x 1/gamma and K, in the next sweep
   ===========  =================================================================================

A request is loaded only when gamma is not zero, eta is positive and iterations remain. The step
sizes reach the multiplier registers 13 cycles after the last partial product, inside the budget
of 16 cycles. The budget splits as follows.

.. table:: Step-size budget

   ==============================================================  ======
   Step                                                            Cycles
   ==============================================================  ======
   Delta accumulation of the last item                             1
   Delta normalization                                             1
   Subtraction delta - gamma^2 K (gamma^2 K formed in parallel)    1
   Eta normalization into the request register                     1
   Transfer to the divider                                         1
   Quotient                                                        6
   Return into the lane's fan-out register                         2
   Margin                                                          3
   ==============================================================  ======

Gamma is complete three cycles before delta, so gamma^2 K is ready when delta is. Beta is set at
the decision and alpha at turn cycle 31, both before their first use in the next sweep.

2.1.9 Decisions
~~~~~~~~~~~~~~~

Each turn ends with one decision in turn cycle 27. The rules are taken in the order below, and the
first that applies decides.

.. table:: Turn decisions

   =====  =====================================================  ==========================================
   Order  Condition                                              Decision
   =====  =====================================================  ==========================================
   1      The sweep was iteration number ITERATIONS              End of tile
   2      Gamma = 0                                              End of tile
   3      Sampled sweep and every row still                      Row mask = all rows, end of tile
   4      Sampled sweep and some row still                       Row mask = still rows, priming sweep
   5      Eta <= 0 after a priming sweep                         End of tile
   6      Eta <= 0 after an iteration                            Restart: priming sweep, restart count + 1,
                                                                 ``restarted`` for one cycle
   7      Otherwise                                              Next iteration with alpha and beta
   =====  =====================================================  ==========================================

The sampled sweep is the sweep of iteration SKIP.K + 1 when SKIP.enable is set, at most once per
tile. At its start the lane raises ``background_sweep_start``, and it sends every updated pixel as
a sample. The detector's still rows are taken in turn cycle 26 of that sweep. A row mask that
changes restarts CG with a priming sweep over the kept rows, because the old direction and eta do
not belong to the smaller system. That priming sweep does not count as a restart in the header.
The rules of order 2, 3 and 5 make sure that a tile with zero residual, a converged tile or a tile
with every row still ends and unloads its present flow instead of stalling. A restart is bounded by
the iterations, because every priming sweep after a restart is followed by an iteration or by the
end of the tile.

2.1.10 Cycle counts
~~~~~~~~~~~~~~~~~~~

A sweep over N kept rows has 11N slots and lasts 44N + 28 cycles, from its first slot to the next
sweep's first slot. The 28 cycles cover the pipeline from the end of the last slot to the last
partial product (15 cycles) and the turn up to the next sweep. Cycles count from the start cycle
(cycle 0) as follows.

.. table:: Tile timeline

   ====================================  ===============================================
   Event                                 Cycle
   ====================================  ===============================================
   Prologue read of the first sweep      1
   First slot of the priming sweep       5
   Next sweep's first slot               first slot + 44N + 28
   Decision of a sweep                   first slot + 44N + 23
   Unload start U                        first slot + 44N + 24 of the last sweep
   Header beat                           U + 1
   Last data beat                        U + 148, with ``out_ready`` always high
   ``busy`` low                          U + 149
   ====================================  ===============================================

An iteration without skipping therefore takes 968 + 28 = 996 cycles, 44 cycles inside the
specification's limit of 1,040. A tile of 50 iterations without skipping or restarts has 51 sweeps, its header beat in cycle
50,798, and drops ``busy`` in cycle 50,946. Every sweep and turn lasts a multiple of four cycles and
the lane starts on its own phase, so its divider requests always fall in its own slot. With
ITERATIONS = 0 the header beat is in cycle 2 and ``busy`` falls in cycle 150.

2.1.11 Unload
~~~~~~~~~~~~~

The unload sends one type 4 packet of 65 beats. The header beat carries type 4, the level, the tag,
the iterations run, the restarts, the row mask bits of tile rows 3 to 18, the clamp count and the
lane number, as the interface document defines them. The 64 data beats follow with the flow of
tile rows 3 to 18 and columns 3 to 18 in raster order, four vectors per beat.

The lane reads pairs 1 to 9 of each of the 16 rows, one read per cycle, 144 reads in all. A beat
takes the right pixel of pair 1, 3, 5 or 7, both pixels of the next pair and the left pixel of the
pair after that. A read reaches the lane's read register three cycles after its request, and a
beat that completes is placed in the output register. When that register still holds a beat that
has not been taken, the completing read is dropped with the reads behind it and issued again,
because read data cannot be held. Back-pressure therefore costs time but never loses or repeats a
beat. With ``out_ready`` always high the data beats leave at a rate of 4 in 9 cycles.

2.1.12 Lane checks
~~~~~~~~~~~~~~~~~~

The lane holds the assertions listed below. Each is checked at every rising edge of ``clk``
outside reset, except ``gates_open_in_reset``, which is checked in reset.

.. table:: Lane assertions

   ============================  ==============================================================
   Assertion                     Fails when
   ============================  ==============================================================
   ``divider_slot``              a request, or slot cycle 3 of a busy lane, falls outside
                                 ``phase`` = LANE_ID
   ``step_sizes_in_time``        a new alpha is not in the multiplier registers in turn cycle
                                 32, 13 cycles after the last partial product
   ``step_with_positive_eta``    an iteration is decided with eta <= 0 or gamma = 0
   ``read_after_write``          a sweep reads the current pair or one of the three pairs
                                 whose update is not yet written
   ``load_while_idle``           a load bus write reaches a busy lane
   ``gates_open_in_reset``       ``rst_n`` is low while ``clock_test_enable`` is low, so that a
                                 gated bank could miss its synchronous reset
   ``request_positive``          a divider request has a denominator that is not normalized
   ``exponents_in_range``        a divider request has an exponent outside -128 to 127
   ============================  ==============================================================

2.1.13 Limits of the fixed-point solve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loader's residual must fit 14 bits. A tile whose residual saturates, as with strong texture
and a flow error of several pixels, solves a slightly different system and ends farther from the
exact solution. The scale may fall to -2 to hold a residual that grows in the first iterations, at
the cost of a coarser residual in those iterations. Once the scale rises again, the flow converges
to within a few flow LSBs of the exact solution of the loaded system, because the residual keeps
about 12 significant bits at every scale and the flow LSB of 1/256 px sets the floor.
