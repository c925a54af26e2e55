Whydah-XCQ engine specification
===============================

Whydah-XCQ integrates the exchange-correlation energy and potential of a
density-functional calculation over grid points, for one 32 x 32 block of
basis functions at a time. For each point it evaluates the basis functions and
their gradients, contracts them with the density matrix to get the density and
its gradient, looks up the functional in a firmware-loaded table, and adds the
point's contribution to the potential block. The engine is one flat ASAP7 hard
macro, ``xcq_engine``. Releases 2.0 and 2.1 run its compute clock at 1.0 GHz
at the slow corner, and releases 1.0 and 1.1 ran it at 850 MHz (section "Clocks,
resets and modes").

The port-level behaviour (packets, registers, resets) is in the interface
description. This document fixes the arithmetic, the order of every sum, the
pipeline, the units and the floorplan. The reference model in ``model/``
follows it operation by operation, and the RTL is bit-exact against the model
at every lane count.

Arithmetic
----------

All values are IEEE binary32. Every arithmetic step of the engine is one fused
multiply-add, fma(a, b, c), which rounds the exact value of a·b + c once:

* Inputs with a zero exponent field (subnormals) are read as zeros of their
  sign.
* The exact result is rounded to 24 significant bits, to nearest with ties to
  even, as if the exponent range were unbounded.
* A rounded magnitude below 2^-126 gives a zero with the sign of the exact
  result. One of 2^128 or more gives an infinity.
* An exact zero sum is +0, unless both the product and c are -0.
* A NaN input, 0·∞, or ∞ - ∞ gives the quiet NaN 0x7FC00000.

We write mul(a, b) for fma(a, b, +0) and add(a, b) for fma(a, 1.0, b).
Note that mul(a, b) returns +0, not -0, for a product of -0. Changing the sign
of a value (neg) and scaling by a power of two inside the normal range are exact
and are not counted as operations.

Every sum below starts from +0 and adds its terms one at a time, in the order
given. A chain is one such sum.

Work per point
--------------

A block has N functions (0 to 32) from S shells. A block of no shells (N = 0)
has no lane items, and its points give zero contributions. For each point (x, y, z, w) the
engine runs the steps below. Steps 1 and 2 are the basis units, steps 3 to 6
run on the contraction lanes and the kernel, and step 7 in the scatter unit.

**1. Radial factor**, for each shell in order, with centre (cx, cy, cz) and
primitives (βj, cj):

.. code-block:: text

   dx = add(x, neg(cx))      dy = add(y, neg(cy))      dz = add(z, neg(cz))
   r2 = fma(dz, dz, fma(dy, dy, mul(dx, dx)))
   R = +0, S = +0
   for j = 0 .. np-1:
       e = exp2(mul(βj, neg(r2)))
       t = mul(cj, e)
       R = add(R, t)
       S = fma(βj, t, S)
   R' = mul(S, -2 ln 2)

The constant -2 ln 2 is 0xBFB17218. R' is (1/r) dR/dr, because
dR/dr = Σ -2 α c r e^(-α r²) and α = β ln 2.

**2. Cartesian factors**, for each shell, with (dx, dy, dz, R, R'):

.. list-table::
   :header-rows: 1

   * - Shell
     - φ
     - ∂k φ
   * - s
     - R
     - mul(dk, R')
   * - p, function i
     - mul(di, R)
     - h = mul(di, R'), then fma(dk, h, R) for k = i and mul(dk, h) otherwise
   * - d, function ij
     - P = mul(di, dj), then mul(P, R)
     - h = mul(P, R'), then fma(dk, h, Qk) where Qk is nonzero, mul(dk, h) otherwise

For a d function with i ≠ j, Qi = mul(dj, R) and Qj = mul(di, R). For i = j,
Qi = mul(add(di, di), R). The other Qk are zero. Functions are numbered in shell
order, p as x, y, z and d as xx, xy, xz, yy, yz, zz.

**3. Dφ.** For ν = 0 .. N-1, for μ = 0 .. N-1:
(Dφ)μ = fma(Dμν, φν, (Dφ)μ). There are N chains, one per μ, each summed over ν
in ascending order.

**4. ρ and ∇ρ.** Quantity q is ρ (q = 0) or a gradient sum (q = 1, 2, 3 for x,
y, z), and component q of a function is φ for q = 0 and ∂x, ∂y, ∂z φ for
q = 1 .. 3. Each quantity is kept as 8 chains, chain j summing the functions
with μ mod 8 = j:

.. code-block:: text

   for b = 0 .. 3, for q = 0 .. 3, for j = 0 .. 7, with μ = 8b + j < N:
       chain[q][j] = fma(component q of φμ, (Dφ)μ, chain[q][j])

**5. Kernel.** The kernel adds each quantity's chains in a fixed order, and
doubles the gradient sums, because the density matrix is symmetric:

.. code-block:: text

   sum_q = add(...add(add(chain[q][0], chain[q][1]), chain[q][2]) ..., chain[q][7])
   ρ = sum_0
   gk = mul(sum_k, 2.0)                               for k = x, y, z
   σ = fma(gz, gz, fma(gy, gy, mul(gx, gx)))

If ρ ≥ θ (the ``THRESHOLD`` register; false when either is a NaN, and a
subnormal θ counts as zero):

.. code-block:: text

   r = invpow43(ρ)                                    ρ^(-4/3)
   t = mul(σ, mul(r, r))                              reduced-gradient variable
   x = mul(ρ, r)                                      ρ^(-1/3)
   m = mul(mul(ρ, x), x)                              ρ^(1/3)
   (jt, ut) = band of t in KERNEL_GRADIENT_BANDS
   (jρ, uρ) = band of ρ, sign cleared, in KERNEL_DENSITY_BANDS
   for f = 0, 1, 2 (ε, vρ, vσ), with scale s0 = s1 = m and s2 = r:
       Gf = cubic(row 80f + jt, ut)
       Hf = cubic(row 80f + 48 + jρ, uρ)
       Pf = fma(sf, Gf, Hf)

where cubic(row, u) = fma(fma(fma(c3, u, c2), u, c1), u, c0) with the row's
coefficients. Otherwise P0 = P1 = P2 = +0. The kernel then returns

.. code-block:: text

   a = mul(mul(w, P1), 0.5)                          w vρ / 2
   v = mul(mul(w, P2), 2.0)
   bk = mul(v, gk)                                    for k = x, y, z
   e = mul(mul(w, ρ), P0)
   E = add(E, e)                                      batch energy, points in order

t is σ ρ^(-8/3), the square of the reduced gradient s up to a constant:
t = 4 (3π²)^(2/3) s² = 38.28 s².

**Bands.** Both band registers have the same fields: a base B (a biased
exponent), a shift S and a count N. The kernel reads a base of 254 or 255 as
253, a shift of 3 as 2, a count of 0 as 1, and a count above the part's own rows
(48 for the gradient part, 32 for the density part) as that number of rows. For
a value v (t, or ρ with its sign bit cleared) with exponent field Ev, the
quarter-octave key is 4 Ev plus mantissa bits 22:21, and d = key - 4B:

* d < 0 gives band 0, with u = mul(v, 2^(127-B)). The constant is the word
  with exponent field 254 - B and a zero mantissa.
* Otherwise j = d >> S. If Ev = 255 (v infinite or NaN) or j ≥ N - 1, the band
  is N - 1 and u = 1.0, the end of the last band, whose value is held for any
  larger v.
* Otherwise the band is j + 1, and u = add(1.f', -1.0), where f' is the
  mantissa shifted left by 2 - S bits, modulo 2^23. This add is exact.

So band 0 is linear in v from 0 up to 2^(B-127), and bands 1 to N - 1 each
cover a quarter, half or whole octave (S = 0, 1, 2), with u running from 0 to
just below 1 across each. The selection itself is integer logic on the
exponent and mantissa fields. Only u takes an FMA step, the mul of band 0 or
the exact add of the others. For example, with the reset value of
``KERNEL_GRADIENT_BANDS`` (B = 125, S = 1), t = 3 has key 514 and d = 14, so
it falls in band 8, which covers [3, 4), at u = 0.

**Why the scale.** A GGA's outputs scale with density as the uniform gas does.
For exchange this is exact:

.. code-block:: text

   ε = ρ^(1/3) G0(t)      vρ = ρ^(1/3) G1(t)      vσ = ρ^(-4/3) G2(t)

with G1 = (4/3) G0 - (8/3) t G0'(t) and G2 = G0'(t). The kernel applies
ρ^(1/3) and ρ^(-4/3) itself, so the gradient rows only have to follow a
dimensionless function of t, and exchange needs no density rows at all. The
density rows take what depends on ρ alone, such as the correlation of the
uniform gas. A term that depends on ρ and t together in any other way can only
be approximated. This is the layout's limit: for PBE correlation, whose
gradient correction is such a term, the table's firmware fits that correction
into the gradient rows at one density.

**The reset cut.** ``KERNEL_GRADIENT_BANDS`` resets to 0x0025017D (B = 125,
S = 1, N = 37) and ``KERNEL_DENSITY_BANDS`` to 0x001F026B (B = 107, S = 2,
N = 31). They were chosen as follows:

* Band 0 of t ends at 1/4 (s = 0.081). Below it a GGA goes as 1 + μ s², which
  is linear in t, so a cubic there is almost exact.
* Half-octave bands 1 to 36 run from 1/4 to 2^16 (s = 0.081 to 41). A cubic's
  error falls by roughly ten with each halving of the band. In double precision,
  PBE exchange fitted on octave bands is off by up to 8.3·10^-3 in vσ, on half
  octaves by 1.0·10^-3, and on quarter octaves by 9.5·10^-5 (model test
  ``test_band_width_choice``). Quarter octaves would take 73 rows, more than
  the 48 of the gradient part.
* Density band 0 ends at 2^-20 (9.5·10^-7), and octave bands 1 to 30 run from
  there to 2^10. This covers ρ from about 10^-6 up to the density at the
  nucleus of every first- and second-row atom (about 2Z³/π, which is near 140
  for carbon and 640 for neon), with one octave to spare.

This uses 37 + 31 = 68 of each function's 80 rows.

**Threshold.** The reset value of θ is 2^-47 (0x28000000). At and above it,
r, x, m and mul(r, r) stay finite. A lower θ lets the scale overflow: below
2^-48 mul(r, r) is infinite, so t is infinite (or a NaN where σ = 0), and at
2^-96 and below r itself is infinite, so x, m and the outputs are infinite or
NaN. A point beyond every shell's reach gives ρ = +0 and falls below any
positive θ, so it contributes exact zeros.

**Clamp flags.** Beyond the end of its last band a value reads the end value,
so a point whose ρ or t lies past it gets a clamped functional. The engine
reports this in two flags of each batch energy packet (interface description,
"Output packets"). A point counts for the flags when it passed the threshold
test (ρ ≥ θ as above) and its weight is not zero once flushed. A padding point
(w = 0, -0 or subnormal) never sets a flag, even at a heavy nucleus, and adds
exactly nothing while ρ, ∇ρ and its P values are finite. For a counted point,
with the band registers that it ran with:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Flag
     - Set when the point has
   * - 0
     - ρ, sign cleared, past the end of the last density band
   * - 1
     - t past the end of the last gradient band, with the exponent field of ρ at least Bρ as the kernel reads it (254 and 255 as 253), where density band 1 starts

The end of the last band is the value whose quarter-octave key is
4B + ((N - 1) << S), with mantissa bits 20:0 zero. It is the smallest value
that the selection above takes to band N - 1 at u = 1.0. A value is past the
end when it is greater, or when it is infinite or NaN. A value exactly at the
end is computed without a clamp and sets no flag. A key of 1024 or more lies
beyond every finite value, and then only an infinite or NaN value is past it.
At the reset cut the ends are 2^10 for ρ and 2^16 for t.

Flag 1 leaves out points in density band 0 (below 2^-20 at the reset cut). In
an exponential tail t grows as ρ^(-2/3) and passes 2^16 below about 5·10^-7,
so these points would set the flag in nearly every batch of a molecular grid,
while their energy is negligible. With a density count of 1, where band 0 is
also the last band, the same rule on ρ applies.

Some examples at the reset cut, all with w = 1 unless given:

.. list-table::
   :header-rows: 1

   * - Point
     - Flags
   * - ρ = 1024 exactly (0x44800000)
     - none
   * - ρ = 1024 plus one ulp (0x44800001)
     - 0
   * - ρ near 1750, as at a silicon nucleus
     - 0
   * - the same point with w = 0, -0 or a subnormal w
     - none
   * - ρ infinite, t = 0
     - 0
   * - ρ = 1.0·10^-4, t = 1.5·10^5
     - 1
   * - ρ = 6.2·10^-8 (density band 0), t = 3.7·10^7
     - none
   * - t = 2^16 exactly
     - none
   * - ρ below θ, whatever its t
     - none

The flags of a batch are the OR over its 16 points. A point's band settings
cannot change while it is in flight, but they can change between batches, and
each point uses its own. The flags belong to the batch whose energy word
carries them, however long that word waits at the output. A compute reset
clears them with the rest of the batch's state, and ``hresetn`` leaves them
alone.

Release 1.0, which came before the flags, holds the same end values, sends
header word 3 of an energy packet as 0 and reads 0 in ``CAPABILITY`` bit 8,
where releases 1.1 and 2.0 read 1.

**Accuracy.** The model test fits PBE exchange (Perdew, Burke and Ernzerhof,
Phys. Rev. Lett. 77, 3865 (1996), κ = 0.804, μ = 0.2195149727645171) on the
reset cut in double precision, rounds the coefficients to binary32, and runs
the bit-exact kernel over 61 densities from 10^-6 to 640 and over 201 values
of s from 0.1 to 5 (61 from 5 to 30), all log spaced. The largest relative
errors against PBE exchange of the same binary32 ρ and σ are these (model test
``test_exchange_fit_accuracy``):

.. list-table::
   :header-rows: 1

   * - Output
     - s from 0.1 to 5
     - s from 5 to 30
     - Test limit (s to 5, s to 30)
   * - ε
     - 2.0·10^-5
     - 1.8·10^-5
     - 2.5·10^-5, 2.5·10^-5
   * - vρ
     - 2.4·10^-5
     - 2.6·10^-5
     - 3.0·10^-5, 3.0·10^-5
   * - vσ
     - 4.7·10^-4
     - 9.8·10^-4
     - 5.0·10^-4, 1.1·10^-3

invpow43's error of about 7·10^-6 enters m twice, so ε and vρ carry about
1.4·10^-5 from the scale and the rest from the fit. vσ follows G0', which falls
as t^-2 at large t, and its error is that of the cubic over the upper half
octaves.

The layout before the bands took the table's cubic over ρ's mantissa with
fixed exponent intervals of ρ and t and no scale. Fitted the same way, its
relative error on the same grid reaches 2.4 in ε and vρ and far more in vσ,
because every s above 0.32 read the same rows and ρ of 2 and above read the
rows of ρ in [1, 2). The model test keeps that table and checks that the
accuracy test rejects it (``test_fit_check_rejects_interval_layout``):

.. list-table::
   :header-rows: 1

   * - Output
     - Exponent intervals
     - Bands and scale
   * - ε
     - 2.4
     - 2.0·10^-5
   * - vρ
     - 2.3
     - 2.4·10^-5
   * - vσ
     - 2.0·10^5
     - 4.7·10^-4

With PW92 correlation (Perdew and Wang, Phys. Rev. B 45, 13244 (1992)) in the
density rows and the PBE gradient correction fitted into the gradient rows at
ρ = 0.1, the layout's limit shows. Taken relative to the sum of the exchange
and correlation magnitudes, because the two parts of vσ can cancel, the largest
errors for s from 0.1 to 5 are these (model test
``test_exchange_correlation_fit_limit``, which only checks them against 0.3,
0.3 and 0.6):

.. list-table::
   :header-rows: 1

   * - ρ
     - ε
     - vρ
     - vσ
   * - 10^-6 to 10^-3
     - 0.28
     - 0.29
     - 0.47
   * - 10^-3 to 0.1
     - 0.11
     - 0.11
     - 0.26
   * - 0.1 to 640
     - 0.088
     - 0.085
     - 0.57

A firmware that needs a full exchange-correlation functional to better than
this must split its correlation differently or treat the gradient correction
outside the engine.

**6. χ.** For q = 0 .. 3, for ν = 0 .. N-1:
χν = fma(coefficient q, component q of φν, χν), with the coefficients
(a, bx, by, bz) in that order. There are N chains of four terms.

**7. V'.** For μ = 0 .. N-1, for ν = 0 .. N-1: the lane forms
mul(φμ, χν), and the scatter unit adds it to element 32μ + ν of V' with add.
Each element receives one term per point, in point order.

With these steps, V' + V'ᵀ = Σ w [vρ φμ φν + 2 vσ ∇ρ·(φμ ∇φν + φν ∇φμ)], the
GGA potential matrix. Halving a is what makes the vρ term appear once after the
transpose is added.

The evaluators
--------------

Both evaluators use a fixed table and a quadratic, and both run on an FMA.

**exp2(y)** returns 2^y:

* A NaN gives the quiet NaN. y ≥ 128 gives +∞, and y < -126 gives +0.
* Otherwise Y = y·2^23 is rounded to an integer (ties to even), n = floor(Y / 2^23),
  F = Y - n·2^23, i = floor(F / 2^17) and d = (F mod 2^17)·2^-23.
* p = fma(fma(K2[i], d, K1[i]), d, K0[i]), and the result is p·2^n, with the
  range rules of fma.

K0[i], K1[i] and K2[i] are 2^(i/64), 2^(i/64) ln 2 and 2^(i/64) (ln 2)²/2,
each rounded to binary32. This is the Taylor expansion at the start of each of
64 intervals, whose truncation error is (d ln 2)³/6 < 2^-22 at d = 1/64. With the
rounding of y to 2^-23 and of the coefficients and the two fmas, the largest
relative error seen is about 1.4·2^-22 (3.4·10^-7).

**invpow43(ρ)** returns ρ^(-4/3):

* A NaN or a negative ρ gives the quiet NaN, ±0 gives +∞ and +∞ gives +0.
* Otherwise ρ = 2^E (1 + f) with E = Eρ - 127. With q = floor(E / 3) and
  k = E - 3q (0, 1 or 2), ρ^(-4/3) = 2^(-4q) (2^k (1 + f))^(-4/3).
* i is the top 6 bits of the mantissa and d the low 17 bits times 2^-23.
* p = fma(fma(C2[64k + i], d, C1[64k + i]), d, C0[64k + i]), and the result
  is p·2^(-4q), with the range rules of fma.

With x0 = 2^k (1 + i/64), the coefficients are x0^(-4/3), -(4/3) 2^k x0^(-7/3)
and (14/9) 2^(2k) x0^(-10/3), rounded to binary32. The largest relative error
is about 7·10^-6 (the cubic term, (140/81) (1/64)³). The table has 192 rows on
an 8-bit index. Since k is at most 2, rows 192 to 255 are never read, and the
generated table gives zero coefficients for them.

``model/tables.py`` computes both tables. It also writes ``rtl/xcq_exp2_table.sv``
and ``rtl/xcq_invpow43_table.sv``, which say that they are generated.

The kernel table
----------------

The kernel table holds 256 rows of four coefficients (c0 in bits 31:0 up to c3
in bits 127:96). Each function f (0 ε, 1 vρ, 2 vσ) owns rows 80f to 80f + 79.
Its first 48 rows are the gradient rows (row 80f + jt for gradient band jt), and
the next 32 are the density rows (row 80f + 48 + jρ). Rows 240 to 255 are
never read. Since the kernel limits both counts to their parts' rows, every
row it forms lies inside its function's own range, whatever the band
registers hold.

The firmware fits each row's cubic by relative error over its band, with the
band registers that it will use. The table and the two registers together fix
which functional the engine computes. ``model/functional_fit.py`` is the
reference fit, for PBE exchange alone and for PBE exchange and correlation, and
the testbench cases use the latter.

Slots and the lane walk
-----------------------

Steps 3, 4, 6 and 7 are items of work for the contraction lanes, one fma each.
A point has N² Dφ items, 4N ρ∇ρ items, 4N χ items and N² V items (2304 at
N = 32). The sequencer interleaves two points in every slot. Slot s holds, in
this order:

.. code-block:: text

   Dφ(s)   χ(s-1)   ρ∇ρ(s)   V(s-1)

Points are numbered from 0 after the compute reset, across batches and blocks.
The first slot has no χ or V items, and a slot whose point s does not exist yet
(the host has sent no more points) has only χ(s-1) and V(s-1). Within a phase,
the items follow the loop order of the work above. N is that of each item's own
point, so a slot at a block boundary can mix two block sizes.

The lanes take the slot's items in this order, L at a time (L = ``LANES``),
from one continuous walk that runs across phase boundaries and across slots. A
cycle can therefore hold items of two phases. With the lanes never waiting, a
point costs (2N² + 8N) / L cycles. The engine has two lanes (``LANES`` = 2),
so a point of a full block takes 1152 cycles, or 2304 lane-cycles. The RTL
also runs at three and four lanes (768 and 576 cycles a point) with the same
results, and the lane count was set by the trial synthesis (section Size). At
three and four lanes the basis units are built twice, as two basis pipes that
take alternate points, so that they keep up with the lanes for every legal
shell table (section Units).

Within a phase, consecutive items belong to different chains. At N = 32 a Dφ
chain comes round every 32 items, a ρ∇ρ chain every 32 items, a χ chain every
32 items, and the V items of one point touch each element once. Since the
lanes take at most 4 items a cycle, no chain is touched again within the
4-cycle latency of the FMA.

The kernel of point p runs after ρ∇ρ(p) in slot p and must finish before χ(p)
in slot p + 1. That leaves it the rest of slot p (V(p-1), 1024 items) and the
Dφ(p+1) phase, about 1020 cycles at N = 32 with two lanes. The kernel takes at
most 133 cycles, and 96 for a point below θ (kernel unit testbench, 256 points
with random and extreme band words).

The scoreboard
--------------

The sequencer issues items in walk order and holds an item, and all items
behind it, until:

* the previous term of its chain has left the FMA and been written back (Dφ, χ
  and ρ∇ρ chains);
* its operands exist: the density stream has its Dμν, the basis window has its
  row, (Dφ)μ is final for ρ∇ρ, the kernel has finished the point for χ, and χν is
  final for V;
* for ρ∇ρ, the kernel has taken the previous point's chains;
* for V, the scatter unit has room for L more updates in every bank queue, and
  no potential readout or clearing is pending for the item's block.

Items issue in order, so a cycle issues the first items that are ready, up to
L, and stops at the first that is not.

At N = 32 nothing waits, at every lane count and with every legal shell table.
For small blocks the latencies set the rate, because a slot has only 2N² + 8N
items but the radial unit's shell frames, the kernel, the χ chains and the FMA
latency still take their time. The table gives the
testbench's figures at two lanes: the small-block run sends one batch a block,
and a point's figure is the time from the batch header to its energy word,
divided by 16. It therefore includes the filling of the pipeline.

.. list-table:: Cycles per point by block size (L = 2)
   :header-rows: 1

   * - N
     - Items per slot
     - Ideal
     - Measured
   * - 32
     - 2304
     - 1152
     - 1152 (workload run, steady state)
   * - 1
     - 10
     - 5
     - 256
   * - 2
     - 24
     - 12
     - 278
   * - 3
     - 42
     - 21
     - 301
   * - 4
     - 64
     - 32
     - 280
   * - 5
     - 90
     - 45
     - 302
   * - 11
     - 330
     - 165
     - 314
   * - 12
     - 384
     - 192
     - 372
   * - 13
     - 442
     - 221
     - 357

Block boundaries
----------------

The density block, the shell table, the basis ring and the potential store each
exist once, so the engine holds a new input until the old one is no longer
needed:

* a density header waits until Dφ has ended for every point accepted before it;
* a shell header waits until the Cartesian unit has written the last basis row
  of every point accepted before it;
* a batch header waits until the kernel has finished every point of the batch
  two before it, since the point store holds two batches;
* the V items of points after an end marker wait until the potential readout
  that the marker started has cleared the store.

End markers that wait for their readout are queued in the sequencer, and
markers with the same point count share one entry and a 16-bit repeat count.
An end marker header therefore waits while 65,535 markers with no batch between
them are waiting, until the readout of one of them has started.

The readout starts when every V item of the points before the marker has been
issued and the scatter unit is empty. It reads one word of each bank a cycle,
sends the eight values as one beat and writes zeros back.

After every compute reset the egress writes zeros into all 128 words of the four
banks, and V items wait for it, because the register files keep their contents
through a reset (and power up with random contents).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Macro
     - Instances
     - Organization
   * - Density block
     - ``fakeram_256x64``
     - ``u_density_0``, ``u_density_1``
     - element 4a and 4a+1 at address a of ``_0``, 4a+2 and 4a+3 at address a of ``_1`` (lower element in bits 31:0)
   * - Potential block V'
     - ``fakeregfile_128x64``
     - ``u_potential_0`` to ``_3``
     - element i in bank i mod 4, word i / 8, half (i / 4) mod 2, written with the mask
   * - Basis ring
     - ``fakeram7_256x256``
     - ``u_basis``
     - row 16 (p mod 16) + 4q + g holds component q of functions 8g to 8g+7 of point p
   * - Point batches
     - ``fakeregfile_64x64``
     - ``u_points``
     - point p at words 32 ((p / 16) mod 2) + 2 (p mod 16) (x, y) and that plus 1 (z, w)
   * - Kernel coefficients
     - ``fakeram_256x128``
     - ``u_kernel_table``
     - one row a word

Every memory runs on ``clk``. Each sits behind a wrapper (``xcq_sram_256x64``,
``xcq_regfile_128x64``, ``xcq_sram_256x256``, ``xcq_regfile_64x64``,
``xcq_sram_256x128``) that registers the read data before any logic, because the
macros' clock-to-output is 218 ps typical (240 ps with the 10% derate of a
typical-only view). An address presented in cycle c gives data in a register
at the end of cycle c + 1, usable in cycle c + 2. A read and a write of one
address in one cycle read the old contents.

Single-port memories are shared as follows. The sequencer reads the density
block and the ingress writes it, never in the same phase of a block, with the
write taking the port. The sequencer's row prefetch reads the basis ring and
the Cartesian units write it, one row a cycle, in the cycles that the prefetch
leaves free. With two basis pipes the write goes to the pipe that holds the
oldest unfinished point whenever that pipe asks, and otherwise to the other
pipe. The kernel reads the kernel table and the register bridge reads and
writes it, the bridge only while no point is in flight. The point store's read
port is shared in alternate cycles by the radial units (even) and the kernel
(odd). With two basis pipes the even cycles alternate between the two radial
units, so each one has the port every fourth cycle and issues the two reads of
a point's coordinates four cycles apart.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Function
   * - Ingress
     - ``xcq_ingress``
     - skid buffer, packet decoder, writes density block, shell table and point store, end markers, holds
   * - Shell table
     - ``xcq_shell_table``
     - 32 shells in a rotating register ring, 192 primitives in addressed entries read through a multiplexer, one in each basis pipe
   * - Radial unit
     - ``xcq_radial``, ``xcq_exp2``, ``xcq_exp2_table``
     - step 1, with two FMAs, one in each basis pipe
   * - Cartesian unit
     - ``xcq_cartesian``
     - step 2, with one FMA, writes the basis ring, one in each basis pipe
   * - Sequencer and lanes
     - ``xcq_sequencer``, ``xcq_lane``, ``xcq_fma``
     - slot walk, scoreboard, density stream, basis window, Dφ, χ and ρ∇ρ chains, L lanes
   * - Functional kernel
     - ``xcq_kernel``, ``xcq_invpow43_table``
     - step 5, with one FMA
   * - Scatter-accumulate
     - ``xcq_scatter``, ``xcq_fadd``
     - bank queues, read-add-write with forwarding, readout port
   * - Egress
     - ``xcq_egress``
     - energy words, potential readout with clear, store clearing after reset, skid buffer
   * - Register file
     - ``xcq_ahb_regs``, ``xcq_cdc_bridge``
     - AHB-Lite slave, one-transfer handshake to ``clk``, threshold and status
   * - Common
     - ``xcq_reset``, ``xcq_sync``, ``xcq_clock_gate``, memory wrappers
     - reset synchronizing and stretching, synchronizers, clock gates

The shell table keeps its 32 shells in a ring of registers that rotates by one
entry each time the radial unit takes one, and its 192 primitives in addressed
entries. The ingress writes each primitive once, into the entry that the
primitive position names, through that entry's own clock gate. The radial unit
reads the head through a 192-way multiplexer, a binary tree on the position's
bits, and each primitive taken steps the position by one. After a point both
positions step on past the unused entries, so that shell 0 and primitive 0 are
at the head again.

Release 2.0 kept the primitives in a second ring, which needs no multiplexer
but shifts all 12,288 of its registers for every primitive taken, 192 times in
the 1152 cycles of a point. In release 2.0's workload the ring and its four
clock branches drew 5.6 mW of the chip's 46.8 mW (integration notes, Power).
The store clocks an entry only when the ingress writes it. Its multiplexer
costs about 8,200 cells, and its path from the position register had 135 ps of
slack at SS after placement. An AND-OR of a one-hot copy of the position was
tried against the tree (run record "Primitive store trial"), and the tree was
kept for its lower power.

The store matches the ring cycle for cycle at its ports. ``table_ready``,
``table_shell_count``, ``function_count`` and ``head_shell`` are the same in
every cycle, and ``head_primitive`` in every cycle in which the radial unit
takes it (``primitive_advance`` high). Between takes the ring can show stale
entries of an earlier table where the store shows others. Nothing outside
the shell table sees the change, so the 2304 lane-cycles a point, the radial
unit's 22-cycle frame and the 8-cycle hazard window stay exactly as they were.

The radial unit needs 6 operations a primitive and 7 a shell. It runs a fixed
frame of 22 cycles a shell on its two FMAs, because each of a primitive's
operations waits 5 cycles for the one it depends on. The largest table (32
shells of 6 primitives) takes 704 cycles a point, and the workload's 20
shells take 550. A table with primitives missing from most shells can take up
to about 900. All of these are inside the 1152 cycles of a slot at two lanes.
The Cartesian unit takes 3, 9 and 17 cycles for an s, p and d function, at
most 597 cycles for 32 functions of d shells, and the kernel at most 133.

At three and four lanes a slot is only 768 or 576 cycles. A table of 32 s
shells with one primitive each, for example, takes 704 cycles of frames and
then 160 steps of the table, about 880 cycles a point. The engine therefore
has one basis pipe for every two lanes, (L + 1) / 2 of them, and each pipe is
a shell table, a radial unit and a Cartesian unit of its own. Pipe k builds
the basis rows of the points p with p mod 2 = k, so it has two slots for each
of its points, 1536 cycles at three lanes and 1152 at four. That is at least
the 1152 cycles in which the single pipe of the two-lane engine finishes every
legal table, so two pipes keep up with the lanes for every table. The ingress
writes both shell tables together, and each one is read, stepped and rewound
by its own radial unit only. The first pipe has the instances
``u_shell_table``, ``u_radial`` and ``u_cartesian``, and the second stands in
the generate block ``basis_pipe_1``. At two lanes that block is empty, and
synthesis gives the netlist of a one-pipe engine (108,716 cells and 36,263
registers at SS).

The two pipes share the point store's read port and the basis ring's write
port (section Memories), and they finish points in point order. A Cartesian
unit that has finished its point holds it until every earlier point is
finished. The pipe that holds the oldest unfinished point reports it to the
sequencer, and that pipe's count of finished points is the one that the
sequencer and the ingress see, so the function counts, the basis rows and the
shell hold follow point order as they do with one pipe. The same pipe has the
first claim on the ring's write port. The other pipe either waits in its done
state without a request or writes while the oldest pipe does not ask, so the
oldest point never waits for the younger one and the pipes cannot hold each
other up.

The second pipe adds 20,971 registers and about 46,500 cells, and raises the
cell area of a four-lane engine by 30% (synthesis of the four-lane RTL at SS:
185,762 cells and 39,231 um² with two pipes, against 139,289 cells and
30,075 um² with one). Its shell table alone holds 15,555 of those registers.

The rate test (``tests/unit/rate``) sends one block of each table below, six
batches at full rate with ``out_ready`` held high, and divides the time from
the third batch's energy word to the fifth's by 32. Every run also matches the
reference model bit for bit.

.. list-table:: Cycles per point of the rate test
   :header-rows: 1

   * - Shell table (N = 32)
     - L = 2
     - L = 3
     - L = 4
   * - 32 s shells of one primitive
     - 1152
     - 768
     - 576
   * - 32 s shells of six primitives
     - 1152
     - 768
     - 576
   * - 20 s and 4 p shells of six primitives
     - 1152
     - 768
     - 576
   * - 32 d shells of six primitives, the first six giving the 32 functions
     - 1152
     - 768
     - 576
   * - 31 s shells without primitives, then one s shell of one primitive
     - 1150.8
     - 766.8
     - 574.8

The last table is the slowest for a single pipe (about 900 cycles a point),
because the table steps past 191 unused primitive entries after the last
shell's frame. Its figures lie 37 cycles (over 32 points) below the others
because the kernel finishes a point below θ 37 cycles sooner (96 against 133),
and the fifth batch's last point lies below θ while the third batch's does not.

The kernel forms a point's clamp flags at its finish step, from the registers
that hold ρ, t and w and from the band settings taken at the point's start, and
ORs them into the batch's flags. At the batch's last point it copies the result
beside the energy value and clears the batch's flags. The copy is needed
because the next point can start, and clear its batch state, while the energy
word still waits for the egress. The egress places the copy in bits 97:96 of
the energy beat.

The sequencer fetches basis rows from the ring in walk order into a window of
four rows. Each lane selects its basis operand from any word of the window, so
a cycle that spans two rows, or two points at a phase boundary, needs no extra
cycle. At N = 32 a slot reads 40 rows in 1152 cycles. The density stream reads
four elements a cycle from the two density memories and the lanes take up to L.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.000 ns (1.0 GHz), or 1.176 ns (850 MHz) in the 850 MHz grade
     - compute clock, streams, every memory
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - AHB-Lite, asynchronous to ``clk``

In the ``func`` mode both clocks run at these rates. In the ``shift`` mode the
tester drives both clock ports at 10 ns, ``scan_en`` is 1 and the 16 chains
shift. The constraints are ``constraints/func.sdc`` and
``constraints/shift.sdc``.

The engine has two speed grades. They differ only in the period of ``clk`` and
in the two figures that follow from it:

.. list-table::
   :header-rows: 1

   * - Grade
     - Releases
     - ``clk`` period
     - ``clk`` setup uncertainty
     - Longest ``set_max_delay``
   * - 850 MHz
     - 1.0 and 1.1
     - 1.176 ns
     - 35.3 ps
     - 1.176 ns
   * - 1.0 GHz
     - 2.0
     - 1.000 ns
     - 30.0 ps
     - 1.000 ns

Everything else is the same in both grades: the hold uncertainty of 8 ps,
``hclk`` and the scan shift clock, every port budget, and the limits on cells,
static drop, layers, memory power, throughput and outline.

Release 2.0 is release 1.1's engine, built to the 1.0 GHz grade as a drop-in
part. It keeps the outline, the pins and their order, the memories and their
places, the M7 reservation, the M8 and M9 grid, the scan chains and the bit
slices, and the mean ``clk`` latency at the stream registers stays within
10 ps of release 1.1's (section "Budgets"). A top that holds release 1.1's
abstract therefore keeps its floorplan and its clock tree and takes new timing
views only. Since the budgets are the same
and the 850 MHz period is longer, a layout that meets the 1.0 GHz grade should
also meet the 850 MHz one. Release 2.0's layout is therefore also timed
against the 850 MHz limits, so that a chip can use it in either part.

Both constraint files take the grade from ``CLK_PERIOD``, the ``clk`` period
in ps, which is 1000 unless it is set and 1176 for the 850 MHz grade. The
setup uncertainty of ``clk`` is 3% of the period rounded up to 0.1 ps, and the
bounds that stand for one compute-clock period (the two clock crossings and
``rst_n`` in ``func``, and ``rst_n`` in ``shift``) equal the period. Release
2.0's sign-off (``signoff/xcq_engine_1ghz.toml``) runs with the default. The
timing run of the same layout in the 850 MHz part (``signoff/xcq_engine.toml``,
``make signoff-850``) sets ``CLK_PERIOD`` to 1176 in both modes and holds the
result to the 850 MHz limits.

``xcq_reset`` synchronizes ``rst_n`` into ``clk``, stretches it to 8 cycles and
registers it, and every compute-domain register resets synchronously from that
register, except the registers that drive ``in_ready`` and ``out_valid``, which
take that register's input and so fall one edge earlier. ``hresetn`` is used
directly as the synchronous reset of the ``hclk`` domain. Each domain's reset
reaches the other through ``xcq_sync``.

Every register group with a load enable of 16 bits or more is clock-gated
through ``xcq_clock_gate``, whose test enable is ``scan_en``.

The tree builder starts each gated branch at its clock gate and balances the
whole tree to its slowest branch, so a gate whose registers lie far apart sets
the insertion delay of every register. The primitive store has a gate for
each entry of 64 registers, and the placer spreads those over about 90 um,
because it keeps the multiplexer of each bit together. Before the trees are
built, the layout therefore cuts the registers of every gate that spread over
more than 20 um (half the perimeter of their box) or number more than 16 into
parts that fit, and gives each part a copy of the gate, with the same clock,
enable and test inputs, at the centroid of its registers. Each copy then
drives its registers as a leaf buffer would. The run record "Clock tree and
scan chains of release 2.1" gives the trials.

Scan chains
-----------

The 16 chains are stitched by place after the first global placement. The
flops are cut into 16 strips of equal count from west to east, and each chain
runs north through the west half of its strip and back south through the east
half, its ``hclk`` flops first, then a lockup latch on ``hclk``, then its
``clk`` flops. No chain ends on a synchronizer's first stage or leaves
``hclk`` from one.

Once the clock trees stand, each chain is ordered again inside its strip, with
the same flops, pins and lockup latch. In the ``shift`` mode at FF, a link from
one flop to the next needs delay when its capture clock arrives later than its
launch clock by more than the flop's clock-to-output, less the 8 ps hold
uncertainty and the 10 ps repair margin. Note that the 5% derate applies to
the branches that the two flops do not share, so two flops on different leaves
can fail even with equal mean arrivals. The new order visits the flops of one
clock leaf together, nearest first, and takes the next leaf from a 60 um window
of the strip's serpentine. There a leaf costs its distance plus 2 um for each
ps by which its clock would arrive more than 4 ps after the current leaf's,
counted with the derate of the unshared branches. Release 2.0 put 17,236 hold
buffers on scan links, and the target of release 2.1 is at most 4,300.

The repair margin stays at 10 ps. Of these, 6 ps are kept for the hold that
flat timing at a top can take from a path inside the block, and 4 ps cover the
gap between the flow's timing and the sign-off's, whose largest recorded value
is 2.8 ps. The sign-off must therefore show at least 6 ps of hold slack at FF
in both modes.

CI's flow ends at placement, so it checks and simulates the chains of the
stitch (``reports/7_scan_chains.txt``). The chains that ship are those of the
order (``reports/8_cts_scan_chains.txt``), which the floorplan check traces and
the scan shift simulation shifts through in ``make check-final``.

Size
----

The trial synthesis at the SS corner gave 106,317 cells at three lanes and
95,740 at two, with about 35,000 registers either way. Two lanes come nearest
the requirements' estimate of 50,000 cells, so the engine has two. The estimate
itself is corrected here to about 100,000 cells, because storage that does not
depend on the lane count dominates: the shell table holds 15,555
registers, the three chain files about 3,000 each, and every FMA (seven in the
engine at two lanes) is about 3,600 cells. The run records of the trial
synthesis give the breakdown. Release 2.1's read multiplexer of the primitive
store adds about 8,200 cells, and with the port-side batch count and the
wider batch number synthesis gives 108,716. At three and four lanes the
second basis pipe comes on top (section Units). No logic was added or removed
to meet a size.

Floorplan
---------

The outline and the memory positions were worked out from the synthesized
netlist of the RTL freeze (commit ``d58eea3``, the two-lane netlist and the
last change to the RTL) and then frozen. From the freeze on they are settings
of the floorplan, so a later netlist change moves neither the outline, nor a
memory, nor the die area that the sign-off configuration holds as the goal on
``die_area_um2``. A later RTL change needs a reason from a report, a review or
a failing test. The derivation below stays because it is where the frozen
figures came from.

The core area is the area of cells and memories divided by the starting
utilization of 54%. The core height is a multiple of 2.16 um, the step at
which rows and the memories' M4 pins both fall on their grids, and the width a
multiple of 1.728 um, the step of whole sites and groups of three M7 tracks.
The candidates are the height just below and just above the square root of the area
over 1.6, and for each the width just below and just above the area over that
height. Of these four outlines the one with the least sum of its relative
misses from 54% and from 1.6:1 is used. At the freeze, 17,396 um² of cells and
6,960 um² of memories gave a core of 267.840 x 168.480 um (1.59:1, 54.0%).
The die edge sits 1.728 um from the core in x (nine groups of three M7 tracks)
and 2.16 um in y (eight rows), so that the reserved M7 tracks and the
placement sites line up with the die's origin. The die is 271.296 x
172.800 um, that is 46,880 um².

The memory positions were derived as follows:

* The density memories, the kernel table and the point store stand in two
  columns. The first starts 14 um (the ingress strip) east of the core's west
  edge, the second 8 um east of the first. The upper memory of each column
  stands on the highest 2.16 um step that keeps it inside the core, the
  lower one on the core's south edge.
* The basis ring stands where the free core west of it holds the cell area of
  the units that feed it (ingress, shell table, radial and Cartesian units)
  at the core's mean cell density. Cells carry no unit name after synthesis,
  so their area was taken as their share of the registers, 21,607 of 36,250,
  which gave 22,749 um² of free core. It is centred in y on a 2.16 um step.
* The four potential banks stand as two columns of two. The east column
  touches the core's east edge and the west column stands 10 um further west.
  The two rows stand either side of the core's middle on 2.16 um steps, at
  least 4.32 um apart (5.28 um as placed).
* Each memory then moved east or west by the least number of 2 nm steps that
  puts its pin edge on an M5 track at least 2.5 um from the nearest M5 strap,
  so that the router reaches every pin.

Data moves west to east:

.. code-block:: text

   north: clk, rst_n, hclk, hresetn, AHB-Lite (M5)
   +--------------------------------------------------------------------------+
   |in  [dens 0] [table ]  shell table, radial,  [basis ]  lane 0 ->  scatter  [pot 0] [pot 1]|out
   |    [      ] [      ]  Cartesian, kernel,    [ ring ]  lane 1 ->           [     ] [     ]|
   |in  [dens 1] [points]  ingress, sequencer    [      ]                      [pot 2] [pot 3]|out
   +--------------------------------------------------------------------------+
   south: scan_en, scan_in, scan_out (M5)

.. list-table:: Memory placement (frozen settings of the floorplan, die coordinates of the lower-left and upper-right corners, um)
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left
     - Upper right
   * - ``u_density_0``
     - MY
     - 15.116, 127.440
     - 31.836, 169.440
   * - ``u_density_1``
     - MY
     - 15.116, 2.160
     - 31.836, 44.160
   * - ``u_kernel_table``
     - MY
     - 40.460, 86.400
     - 57.180, 170.400
   * - ``u_points``
     - MY
     - 39.700, 2.160
     - 48.060, 30.160
   * - ``u_basis``
     - MY
     - 173.930, 43.200
     - 207.180, 127.200
   * - ``u_potential_0``
     - R0
     - 242.844, 88.560
     - 251.204, 122.160
   * - ``u_potential_1``
     - R0
     - 261.180, 88.560
     - 269.540, 122.160
   * - ``u_potential_2``
     - R0
     - 242.844, 49.680
     - 251.204, 83.280
   * - ``u_potential_3``
     - R0
     - 261.180, 49.680
     - 269.540, 83.280

No memory is rotated, so each one's M4 supply stripes run east-west under the
M5 straps. The memories in the west columns are mirrored so that their pins
face east, and so is the basis ring, whose pins face the lanes. The potential
banks stand in R0 with their pins facing west. Every memory has a halo of
2.16 um in x and 1.08 um in y. The floorplan check fails when the built die
or core, or a memory's lower-left corner or orientation, differs from these
settings by a single database unit (1 nm).

The lanes are horizontal bands with their pipeline stages ordered west to
east. The slice script places every lane register in its lane's band and every
scatter pipeline register in its bank's band, one row per bit with bit 0 at
the south end, and folds a wide register into adjacent columns.

Signals route on M2 to M7, and the router is given only two of every
three M7 tracks. Tracks are 0.064 um apart from x = 0.016 um, and the third of
each group (x = 0.144 + 0.192 k) stays empty for the fabric's crossing.

The grid has M1 and M2 rails, M5 straps of 0.12 um every 5.4 um (they cross
every memory and reach its M4 supply pins), M6 straps of 0.288 um in VDD and
VSS pairs every 5.4 um, M7 straps of the minimum width 0.032 um on free tracks
only, M8 straps of 1.2 um over the M6 straps of the same net, and M9 straps of
1.6 um every 21.6 um. The supplies' block pins are on M9.

Pins
~~~~

Every pin has a fixed place, because the tile fabric wires all 64 engines to
the same pin positions. The pin plan finds the ports by name and places each
group on its edge from the frozen outline and grid settings alone, so a
netlist change moves no pin. A bus runs in bit order with bit 0 at its south
or west end.

West and east pins are on M6, north and south pins on M5. A pin may stand on
every second track of its layer counted from the die's origin, that is at
y = 0.016 + 0.128 k um on M6 and x = 0.012 + 0.096 k um on M5, so neighbouring
pins are two tracks apart. A place is skipped when the pin would come within
0.072 um (the kit's spacing to a wide wire on M5 and M6) of a supply strap of
its own layer. For the 0.288 um M6 straps, which stand every 2.7 um from
y = 3.160 um, that closes the places within 0.232 um of a strap's centre. For
the 0.12 um M5 straps, in pairs 0.192 um apart every 5.4 um from x = 2.028 um,
it closes the places within 0.144 um of a strap's centre. A run of pins
therefore steps over an M6 strap in a gap of 0.512 or 0.640 um and over an M5
pair in a gap of 0.576 um. Each 0.192 um group of M7 tracks spans four M5
tracks, and the two that can take a pin (x = 0.012 and 0.108 um within the
group) both lie clear of the reserved M7 track at 0.144 um.

Each group stands where its logic is:

* The input stream faces the ingress strip and the output stream faces the
  egress, which drives its pins over the potential banks on M6. Both are
  centred on the core's middle (y = 86.4 um), with valid and ready below
  bit 0.
* The AHB-Lite pins are centred on x = 66 um, just east of the kernel-table
  column, above the register file and bridge. The order is ``hwdata``,
  ``haddr``, ``htrans``, ``hsize``, ``hwrite``, ``hsel``, ``hready``, ``hclk``,
  ``hresetn``, ``hreadyout``, ``hresp`` and ``hrdata``, so inputs lie west,
  outputs east and ``hclk`` near the middle of its registers.
* ``clk`` roots the largest tree (about 36,000 registers), so it and ``rst_n``
  stand at the middle of the north edge.
* The scan stitch cuts the flops into 16 strips of equal count from west to
  east, and each chain starts and ends at the south edge in its strip. Once
  the clock trees stand, each chain is ordered again within its strip by
  clock leaf (section "Scan chains"). The
  pair ``scan_in[c]``, ``scan_out[c]`` therefore stands at the middle of the
  c-th sixteenth of the core's width, x = 1.728 + 16.74 (c + 0.5) um, and
  ``scan_en``, which roots a buffer tree over the whole core, at the middle of
  the south edge.

.. list-table:: Pin plan (die coordinates of the pin centres along the edge, um)
   :header-rows: 1

   * - Group
     - Edge
     - Layer
     - First
     - Last
     - Pitch
   * - ``in_valid``, ``in_ready``, ``in_data[0]`` to ``[255]``
     - west
     - M6
     - 66.576
     - 106.128
     - 0.128, with 15 gaps at straps
   * - ``out_valid``, ``out_ready``, ``out_data[0]`` to ``[255]``
     - east
     - M6
     - 66.576
     - 106.128
     - 0.128, with 15 gaps at straps
   * - ``hwdata[0]`` to ``[31]``
     - north
     - M5
     - 61.164
     - 64.620
     - 0.096, with one gap at a strap pair
   * - ``haddr[0]`` to ``[15]``
     - north
     - M5
     - 64.716
     - 66.156
     - 0.096
   * - ``htrans[0]`` to ``hresp``
     - north
     - M5
     - 66.252
     - 67.788
     - 0.096, with one gap at a strap pair
   * - ``hrdata[0]`` to ``[31]``
     - north
     - M5
     - 67.884
     - 70.860
     - 0.096
   * - ``rst_n``, ``clk``
     - north
     - M5
     - 135.564
     - 135.660
     - 0.096
   * - ``scan_in[c]``, ``scan_out[c]``, c = 0 to 15
     - south
     - M5
     - 10.092
     - 261.612
     - pairs about 16.74 apart, 0.096 within a pair (0.576 for c = 5 and 15)
   * - ``scan_en``
     - south
     - M5
     - 135.660
     - 135.660
     -

The floorplan check fails when a port is not at its planned place to the
nanometre, when a signal pin comes within 0.072 um of an M5 or M6 strap, or
when two neighbouring pins on an edge are less than two tracks apart.

Budgets
-------

**Timing.** The table derives the time that one pipeline stage has for logic
and wire at SS in each grade.

.. list-table:: One stage at SS (ps)
   :header-rows: 1

   * - Part of the period
     - 850 MHz
     - 1.0 GHz
   * - ``clk`` period
     - 1176
     - 1000
   * - Setup uncertainty (3% of the period)
     - 35
     - 30
   * - 5% derate of a full path, about
     - 50
     - 45
   * - Flop clock-to-output and setup, about
     - 90
     - 90
   * - Left for logic and wire, about
     - 1000
     - 835

A stage that starts at a memory begins at 240 ps in either grade (218 ps
typical plus the 10% derate of a typical-only view), so every memory's read
data goes straight into a register in its wrapper. Release 1.1's worst path (a
lane FMA, stage 0 to stage 1) takes about 1095 ps of its 1176 ps, and at
1.0 GHz 970 ps are left after the uncertainty, 125 ps less.

That time comes from the cells and not from the clock tree. An SLVT cell is
about 15 to 20% faster than its LVT twin at SS and leaks about ten times as
much. SLVT therefore goes only on the paths that need it, on at most about 20%
of the cells, so that hold repair and later ECOs keep room under the
specification's limit of 25%. Hold buffers are LVT, as are the flops and the
clock tree. Where a pipeline is rebalanced (the FMA, exp2 and scatter
pipelines), logic may move between its stages, but no unit gains or loses a
cycle, so the 2304 lane-cycles a point and the 8-cycle hazard window stay as
they are and the results stay bit-exact.

Hold is signed off at FF with 8 ps of uncertainty, and the layout repairs it
to a margin of 10 ps: 6 ps for the hold slack that flat timing at a top can take
from a path inside the block, and 4 ps for the gap between the flow's timing
and the sign-off's.

**Clock tree.** The ``clk`` tree keeps the targets of the 850 MHz grade at SS
and FF: insertion delay at most 352.8 ps and skew at most 35.3 ps over all
registers. The skew bound is 3% of 1176 ps, and the insertion bound ten times
that, because two registers whose clock paths part at the root lose a tenth of
the insertion delay to the 5% early and late derates. The mean ``clk`` latency
of the input stream registers, and that of the output stream registers, must
also stay within 10 ps of release 1.1's, so that a top balanced for release
1.1 keeps its own tree. The input stream registers are those that
``in_valid``, ``in_data`` and ``out_ready`` reach, and the output stream
registers those that drive ``in_ready``, ``out_valid`` and ``out_data``. A
register's latency is taken midway between its early and late arrival, as the
port budgets count it. Release 1.1's figures were measured on its final
database:

.. list-table:: Mean ``clk`` latency of release 1.1 (ps)
   :header-rows: 1

   * - Corner
     - Input stream registers
     - Output stream registers
     - All registers
   * - SS
     - 305.3
     - 302.8
     - 302.2
   * - FF
     - 181.3
     - 177.2
     - 177.6

The tree gives no setup time, so it is not made faster. The port
budgets count from the mean clock arrival and the crossings ignore latency, so
a shorter insertion delay cancels out on both. On a path between registers it
counts only through the 5% derate of the branches that the launching and
capturing clocks do not share, and 21 ps less insertion gains about 2 ps.
Useful skew would break the skew bound and move the hold checks of the scan
inputs, which already have the least hold slack (+6.9 ps at FF in release
1.1), so it is not used either.

**Ports.** The port budgets are given in time, and the fabric's wires do not
get faster with ``clk``, so they are the same in both grades. The stream ports
have 530 ps of input delay and 590 ps of output delay on ``clk``, the AHB-Lite
ports 1.0 ns each way on ``hclk``, and the scan ports 3.0 ns each way in the
``shift`` mode. From the mean clock arrival and after the setup uncertainty,
a stream path inside the macro has:

.. list-table:: Stream paths inside the macro (ps)
   :header-rows: 1

   * - Path
     - 850 MHz
     - 1.0 GHz
   * - Input pin to register
     - 611
     - 440
   * - Register to output pin
     - 551
     - 380

Every stream input therefore goes straight to a register, and every stream
output (``in_ready``, ``out_valid``, ``out_data``) comes straight from a
register of its own, with no logic behind it but the inverter after the scan
flop's QN output and the port buffer. The east pins lie over the potential
banks, so the output registers stand at the east edge north and south of the
bank columns, up to about 70 um from their pins (run7). Release 1.1's
``out_valid``, which passed a gate behind its register, took about 371 ps of
those 380 ps at 10 fF in its SS timing view. The bounds of the clock
crossings and of ``rst_n`` equal the ``clk`` period, 1.0 ns at 1.0 GHz.

**Power and drop.** The memories add 3.0, 2.0, 1.2 (twice), 1.0 (four times)
and 0.5 mW, 11.9 mW in all. The static drop on each rail must stay under 2%
(14 mV at 0.7 V), fed at the M9 block pins, at the power that the workload run
gives. The drop is measured by sign-off on the routed design; the grid above
was sized before that figure existed, and its drop is reported in the run
records.
