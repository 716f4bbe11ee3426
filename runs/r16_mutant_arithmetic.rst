Run r16: mutant survivor 18 from the arithmetic
===============================================

Survivor 18 of the sign-off command's mutant check holds bit 18 of lane 0's ``lower_beta_product``
at 0 where ``ofe_lane_step`` compares the product with 0 under a beta overflow. The mutant report
gives it as follows::

   survivor 18 (all): rtl/ofe_lane_step.sv:54: g_lane[0].u_lane.u_datapath.u_lower_step.product[18]
   stuck at 0 in 'product == '0', in the logic of g_lane[0].u_lane.u_datapath.u_lower_step.result

This record takes the case from the arithmetic of the solver lane (specification, sections 2.1.5
to 2.1.8) instead of from random tiles. No tile was found, and no file of the testbench or of
tests/cases/ was changed. The bench and mutant checks were therefore not run again.

1. Condition at the lane
------------------------

The product is p~ x m with m the 16-bit beta mantissa, which is normalized (0x8000 to 0xFFFF)
whenever beta is not zero. Only the product +2^18 reads as zero with bit 18 held low, so the mutant
acts only for m = 0x8000 and p~ = +8. The product -2^18 has bits 29 to 18 set and is not changed.
The overflow flag is set when 15 - e <= 0, that is for a beta of 2^15 or more in loader units.
The mutated lane then takes r~ for p' of the lower item instead of 8191, the Laplacian of the pixel
above changes by 8191 - r~, and its s changes by lambda times that. The upper pixel's r' changes
unless its update saturates to the same value both ways, and the flow changes only in a later
sweep. The case therefore needs at least one more iteration after the overflow sweep, and a lambda
above 0.

2. Arithmetic of a beta of 2^15
-------------------------------

Beta is gamma_k x (1/gamma_k-1), so a beta of 2^15 needs gamma to grow by 2^15 in one sweep. In
every case that the model reached, this came after a step alpha far too large, because eta =
delta - q had cancelled almost exactly. The tiles that reach it do so by a stalled sweep: every
update of the residual either rounds to zero (soft pixels, a11 = a22 = 1) or flips the sign exactly
(stiff pixels), so gamma and delta repeat, beta is 1, q equals the previous eta to the last mantissa
bit, and eta is left with the truncation residue. The next sweep then saturates the residual around
the soft pixels, and the turn after it gives the large beta.

Three bounds follow from the formats of section 2.1.5 and the scale rule of section 2.1.6. N is the
number of residual items that saturate in the large step (at most 968), and G the stored gamma of
the stalled sweep.

- If the stalled sweep's width is set by the residual and the scale rises by less than 4, then
  beta < 16 N, which is below 2^14. A beta of 2^15 needs the full rise of 4 places or a scale
  pinned at 15.
- After a rise of 4 places, beta = N x 2^18 / G at most. The turn after the large step decides an
  iteration only if alpha x (delta / gamma) of the new residual exceeds beta. Otherwise eta is not
  positive and CG restarts, which sets beta to 0 and removes the case.
- After a rise of 4 places, every stored r~ and p~ is a multiple of 16, so p' = 16 (r + p) with
  beta = 1. An item with p~ = 8 in the overflow sweep needs r + p = 1 in the stalled sweep. The
  stalled items have r + p = 2r or 0, and the spot's own item reaches 1 only when G is at least
  about 2^12, which caps beta at N x 2^6.

A mantissa of 0x8000 needs G to be a power of two and the new gamma to lie within 2^-15 above a
power of two. With the saturated items counted as 2^26 (at -8192) or 2^26 - 16383 (at 8191), the
unsaturated items must make up 16383 for each item saturated at 8191, for example one item of 128
for each. That happens for a stall residual of exactly 8, which gives beta = 2^13 and no more.

In the single-spot form, the stall residual is round(lambda x R / sigma) with R the spot's stored
residual (at least 2^11, because the spot sets the scale) and sigma at most 2 x 8065 + 4 lambda.
At the LAMBDA of 64 that every existing case uses, the stall residual is at least 8, so beta stays
below 2^14 whatever the tile. A tile for this mutant would need a job of its own at a lambda of
about 20 or less.

3. Search
---------

The engine model (``model/lane.py``) was run with a recording hook on the sweep, in scripts written
for this run and not kept in the repository, over tile families
built for the stall: one saturated spot in the previous frame on a current frame whose gradient
depends only on x + y, so that u and v are equal and the coefficient blocks around the spot can be
chosen per anti-diagonal. The family was sampled over its seven free profile values, the spot value
and lambda from 1 to 64, with 8 iterations, because the large step comes in sweep 3. Earlier
families (flat tiles, singular blocks, sparse spots on stripes) were run for comparison. The counts
are listed below.

.. table:: Overflow sweeps found by the engine model

   ============================================  ========  ==========  =============  ==========
   Family                                        Tiles     Overflows   Iteration      Mantissa
                                                                       decided        0x8000
   ============================================  ========  ==========  =============  ==========
   Flat tiles, lambda 64 to 4095, 255 iter.      411       0           0              0
   Flat tiles, lambda 1 to 8, 255 iter.          480       0           0              0
   Singular (1, -1) blocks, 255 iter.            310       0           0              0
   Spots on stripes, 255 iter.                   4,807     394         0              0
   Spots on a flat frame, 255 iter.              7,690     61          0              0
   Spots on stripes, 8 iter.                     48,064    --          1              0
   Spot on an x + y profile, 8 iter.             288,536   --          1,177          0
   ============================================  ========  ==========  =============  ==========

The profile family reaches an overflow with an iteration decided in about one tile in 250, against
one in 48,000 on stripes. Its betas cluster at mantissas 0xFFF4 and 0xFFFC with exponents 16 and 18,
that is at new gammas just below 2^30, short by 16383 for each of the six items saturated at 8191
(for example gamma 1,073,549,324 = 2^30 - 192,500 against an old gamma of 32). None has a mantissa
of 0x8000, and none can have p~ = 8 in its overflow sweep, by the third bound above.

4. Result
---------

No tile was found, and the case was not shown to be impossible. The bounds above rule it out at the
default LAMBDA of 64 in the single-spot form, which is the only form that reached a beta of 2^15
with an iteration decided. They do not rule out other forms (several spots, a residual pinned at
scale 15, or a large step that does not come from a stall), where overflows were seen but every one
ended in a restart. The mutant stays a survivor of the testbench, and signoff/pending keeps it.

Not checked: forms with more than one spot, skipped rows or restarts before the large step, and any
tile at a lambda of 64. The mutant check was not run again, because the bench did not change. The
mutant text above comes from the last mutant run of the repository's build folder.
