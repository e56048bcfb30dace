Kamsack-ABE numerics
====================

Every value that leaves the block is defined here bit by bit, and the
reference model (``model/``) computes exactly this. A value named FP32 or
BF16 is the IEEE 754 format of that width. Subnormal inputs are read as
zero of the same sign, and a result that would be subnormal is written as
zero.

Dot products
------------

S = Q·K and dP = dO·V are formed alike, from 64 BF16 elements on each side,
W of them a cycle.

Inputs
~~~~~~

A BF16 element with sign ``s``, exponent field ``e`` and fraction ``f`` is
zero when ``e = 0``. Otherwise it stands for ``(−1)^s · (128 + f) · 2^(e − 134)``.
The exponent field 255 is read as an ordinary exponent, so the dot products
have no infinities or NaNs of their own.

Products
~~~~~~~~

The product of two nonzero elements is exact: its magnitude is the 16-bit
integer ``m = (128 + fq)(128 + fk)``, its exponent sum is ``t = eq + ek``
(2 to 510), and its sign is ``sq xor sk``. A product with a zero factor is
zero and takes no part in the slice below.

Slice sum
~~~~~~~~~

For the W products of one slice, ``tmax`` is the largest ``t`` among the
nonzero ones. A slice with no nonzero product is empty and leaves the
accumulator as it is. Each nonzero product is placed in a 32-bit window
below ``tmax`` and its low bits are dropped:

    ``a_j = floor(m_j · 2^16 / 2^(tmax − t_j))``, and 0 when ``tmax − t_j ≥ 32``.

The slice sum is ``σ = Σ ±a_j`` with each product's sign, an exact integer
with ``|σ| < 2^35`` at W = 8, and the slice stands for ``σ · 2^(tmax − 284)``.

Accumulator
~~~~~~~~~~~

The accumulator holds a 40-bit two's complement integer ``a`` and an
exponent ``ea``, standing for ``a · 2^(ea − 284)``, and is empty at the start
of every key. The first nonzero slice loads it with ``a = σ``, ``ea = tmax``.
Each later nonzero slice aligns both to the larger exponent
``E = max(ea, tmax)`` and adds:

    ``a ← (a >> (E − ea)) + (σ >> (E − tmax))``, ``ea ← E``

where ``>>`` is an arithmetic shift right (a floor division by a power of
two), and a shift of 40 or more gives 0 for a positive operand and −1 for a
negative one. The sum is not normalized between slices. With at most 8
slices a key and ``|σ| < 2^35`` the sum always fits in 40 bits.

Rounding S to FP32
~~~~~~~~~~~~~~~~~~

After a key's last slice, the value ``a · 2^(ea − 284)`` is rounded once to
FP32, to nearest with ties to even. An empty accumulator or ``a = 0`` gives
+0. A result whose magnitude after rounding is below 2^−126 is written as
zero with the sign of ``a``, and one at or above 2^128 as infinity with that
sign.

For example, with Q = K = 1.0 (0x3F80) in all 64 elements, every product
has ``m = 16384`` and ``t = 254``, every slice sums to ``8 · 2^30 = 2^33``, and
eight slices give ``a = 2^36`` at ``ea = 254``, which is ``2^36 · 2^−30 = 64.0``.

Job constant k
--------------

The soft-cap chain never divides by ``c``. Once a job, the configuration
unit forms ``k = scale / c`` rounded once to FP32, nearest even, and every
score of the job uses that ``k``. The CONFIG checks guarantee a positive
normal ``c`` and a ``scale`` with an exponent field below 255. A subnormal
``scale`` is read as zero and gives a ``k`` of zero with the sign of
``scale``. A quotient below 2^−126 after rounding is written as zero with
that sign, and one at or above 2^128 as infinity with that sign, which the
chain below reads as a large finite number. For example, ``scale = 0.125``
and ``c = 30`` give ``k = 0x3B888889``, the FP32 value nearest 1/240.

Soft-cap chain
--------------

For each score the chain forms

    ``t = tanh(k·S)``, ``P = exp(c·t − L)``, ``dS = P·(dP − D)·(1 − t²)·scale``

and writes P and dS as BF16. Only the last step rounds to a floating-point
format. Between S and the BF16 results every value is an integer in a fixed
format, shifted and truncated as stated, so that no step needs a
normalization or a rounding of its own. Here ``>>`` is a shift right that
rounds toward minus infinity, ``min`` and ``max`` clamp, and
``clamp(v, a, b)`` is ``min(max(v, a), b)``.

Every FP32 input (S, dP, L, D, c, k and scale) is decoded into a sign ``s``,
an exponent field ``e`` and a significand ``m = 2^23 + f``, standing for
``(−1)^s · m · 2^(e − 150)``. An exponent field of 0 gives ``m = 0``, so a
zero or subnormal input is zero. The exponent field 255 is read as an
ordinary exponent, so an infinity or NaN is a large finite number to the
chain, and no infinity or NaN leaves it.

Formats
~~~~~~~

==========  =============  ============  ============================================
value       integer        unit          range
==========  =============  ============  ============================================
``|u|``     ``U``          2^−26         0 to 2^30 − 1 (saturates at 16)
``|t|``     ``T``          2^−24         0 to 2^24 − 1, with the sign of u
``c``       ``C``          2^−20         0 to 2^32 − 1 (saturates at 2^12)
``L``       ``Lf``         2^−24         two's complement, magnitude at most 2^37 − 1
``x``       ``X``          2^−24         two's complement, 34 bits (clamped)
``y``       ``Y``          2^−20         two's complement, 31 bits
``2^f``     ``E``          2^−18         2^18 to 2^19 − 1
``1 − t²``  ``G``          2^−48         2^25 − 1 to 2^48
==========  =============  ============  ============================================

Scaled argument u
~~~~~~~~~~~~~~~~~

The product of the significands is exact, and its magnitude is placed in
the u format with the bits below 2^−26 dropped:

    ``U = min(floor(mk · ms · 2^(ek + es − 274)), 2^30 − 1)``

with ``U = 0`` when k or S is zero. The sign of u is ``sk xor ss``. The
saturation at 16 loses nothing, since tanh(16) differs from 1 by less than
2^−45.

Hyperbolic tangent
~~~~~~~~~~~~~~~~~~

The range 0 ≤ \|u\| < 16 is split into 228 segments, narrow where tanh bends
and wide where it is flat. The top bits of U select the region, then the
segment and a 20-bit offset ``d`` within it:

============  ===========  =======================  ===================
region        segments     index                    ``d``
============  ===========  =======================  ===================
0 ≤ u < 2     128 of 2^−6  ``U[26:20]``             ``U[19:0]``
2 ≤ u < 4     64 of 2^−5   ``128 + U[26:21]``       ``U[20:1]``
4 ≤ u < 8     32 of 1/8    ``192 + U[27:23]``       ``U[22:3]``
8 ≤ u < 16    4 of 2       ``224 + U[28:27]``       ``U[26:7]``
============  ===========  =======================  ===================

Each segment has coefficients ``c0`` (28 bits, signed), ``c1`` (21 bits,
unsigned) and ``c2`` (14 bits, signed) in units of 2^−26. The three terms
are added exactly, in units of 2^−46, and truncated once:

    ``q = d·d >> 26``
    ``T = clamp((c0·2^20 + c1·d + c2·q·2^6) >> 22, 0, 2^24 − 1)``

and ``t`` is ``T · 2^−24`` with the sign of u.

The coefficients are part of this definition. They come from
``model/kab_model/tables.py``, which fits the quadratic through three
Chebyshev nodes of each segment, rounds each coefficient to the unit, and
adds 2 to ``c0`` so that the final shift rounds to nearest. The same
generator writes the table modules of the RTL.

Exponent argument
~~~~~~~~~~~~~~~~~

The cap and L are placed in fixed point with the bits below their unit
dropped:

    ``C = min(floor(mc · 2^(ec − 130)), 2^32 − 1)``
    ``Lf = ±min(floor(ml · 2^(el − 126)), 2^37 − 1)``, with the sign of L

The sign bit of c is ignored. Then c·t − L is formed in one step from the
exact product, dropping its low bits only once, and clamped to
−512 ≤ x < 512:

    ``X = clamp((C · (±T) − Lf · 2^20) >> 20, −2^33, 2^33 − 1)``

The clamp changes no result. Below −512, P and dS are zero whatever the
other inputs, and at 512 or above P saturates and dS saturates unless it is
zero. The conversion to base 2 uses ``LOG2E = 0x5C551D9``, log2 e rounded
to 26 fraction bits:

    ``Y = X · LOG2E >> 30``, ``n = Y >> 20``, ``F = Y mod 2^20``

so that x·log2 e is ``n + F · 2^−20`` with an integer ``n`` and a fraction
``0 ≤ F · 2^−20 < 1``.

Power of two
~~~~~~~~~~~~

2^f on 0 ≤ f < 1 uses 32 equal segments. The index is ``F[19:15]`` and the
offset is ``d = F[14:0]``. The coefficients ``c0`` (24 bits), ``c1`` (18
bits) and ``c2`` (12 bits) are unsigned, in units of 2^−22, fitted as for
tanh with 8 added to ``c0``, and the terms are added exactly in units of
2^−37:

    ``q = d·d >> 18``
    ``E = clamp((c0·2^15 + c1·d + c2·q·2^3) >> 19, 2^18, 2^19 − 1)``

Probability P
~~~~~~~~~~~~~

P is ``E · 2^(n − 18)`` rounded to BF16, nearest even. A result below
2^−126 after rounding is +0, and a result above the largest finite BF16 is
0x7F7F. P is never negative.

Gradient dS
~~~~~~~~~~~

dS is built from three factors beside the P path, each a significand with
an exponent.

``dP − D``. Both are placed in a 32-bit window below the larger exponent
field ``e_top`` of the nonzero ones, and their difference is exact from
there on:

    ``a = (mp · 2^8) >> (e_top − ep)``, ``b = (md · 2^8) >> (e_top − ed)``
    ``σ = (±a) − (±b)``, each with its own sign

with 0 for a zero operand. ``σ`` stands for ``σ · 2^(e_top − 158)``. If it
is not zero, with its leading one at bit ``j``, ``Dn = |σ| · 2^23 >> j`` is
a 24-bit significand and ``e_diff = e_top − 158 + j``.

``1 − t²``. ``G = 2^48 − T²`` is exact. With ``g`` = 48 minus the position
of its leading one (0 to 24), ``Gn = G · 2^g >> 33``, a 16-bit significand
with ``1 − t² ≈ Gn · 2^(−15 − g)``.

``scale``. Its significand ``ms`` and exponent field ``esc``.

The products keep their top bits at fixed places:

    ``R = Dn · ms >> 30`` (18 bits), ``Wt = R · Gn >> 15`` (19 bits),
    ``Q = E · Wt`` (38 bits)

and dS is ``Q · 2^(n + e_diff − g + esc − 127 − 34)`` with the sign of σ
xor the sign of scale, rounded to BF16, nearest even. A result below
2^−126 after rounding is zero with that sign, and one above the largest
finite BF16 is 0x7F7F with that sign. dS is +0 when ``σ = 0`` or scale is
zero.

Mask
~~~~

A masked score gives P = dS = +0. Positions are unsigned 16-bit numbers,
and a score is masked in either of two cases:

* the causal flag is set and the key position is above the query position;
* ``window`` is not zero and key position + ``window`` ≤ query position
  (since release 1.2).

The sum is formed in 17 bits, so it never wraps. It is at most
65535 + 32767 = 98,302. A window of zero masks nothing, and the results
are then exactly those of release 1.1. The diagonal, where the two
positions are equal, is never masked, and is computed as any other score.

With the causal flag set, a window of 1 keeps only the diagonal, and a
window of 4096 keeps the keys at the 4096 positions up to and including
the diagonal.
A row at position 65535 with window 32767 keeps keys 32,769 to 65,535.
A stream written for release 1.1 with CONFIG bits 174:160 at 0x7FFF has a
window of 32767 in release 1.2, which zeroes every key at or below 7,233
for a row at position 40,000.

Worked example
~~~~~~~~~~~~~~

With ``c = 30``, ``scale = 0.125`` (so ``k = 0x3B888889``), S = 1.0,
L = 2.0, dP = 1.5 and D = 0.5, the chain gives ``U = 279620``,
``T = 69905`` (t ≈ 0.0041667), ``X = −31457282`` (x ≈ −1.875),
``n = −3`` and ``E = 321608``, so P = 0x3E1D (0.1533). For dS,
``Dn = 2^23`` with ``e_diff = 0``, ``Gn = 65534`` with ``g = 1``,
``R = 65536``, ``Wt = 131068`` and ``Q = 42152517344``, so dS = 0x3C9D
(0.01917).

Inputs outside the normal range
-------------------------------

==============================  ==============================================
input                           outcome
==============================  ==============================================
S or k zero or subnormal        u = 0, t = 0, P = BF16(exp(−L))
\|k·S\| ≥ 16, S or k infinite   t = ±(1 − 2^−24), as for a large finite value
c ≥ 2^12, c infinite or NaN     c is taken as 2^12 − 2^−20
L ≥ 2^13, or L = +infinity      P = +0, dS = ±0
L ≤ −2^13, or L = −infinity     P = 0x7F7F, dS = ±0x7F7F (+0 if dP = D or
                                scale is zero)
dP or D infinite or NaN         read as ``m · 2^105``, a finite value of at least 2^128
scale infinite or NaN           read as ``m · 2^105`` in dS, and k is used as given
P below 2^−126 after rounding   P = +0, dS as computed (usually ±0)
P above the largest BF16        P = 0x7F7F, dS as computed
==============================  ==============================================

In the last two rows dS is still formed from ``E`` and ``n``, so a large
``dP − D`` can give a finite dS beside a P that was flushed or saturated.

Accuracy
--------

``python3 tests/unit/softcap/accuracy.py`` draws 20,000 random scores in
each band below (seed 1), with ``scale`` from 2^−6 to 1, x from −85 to 85,
dP and D from 2^−8 to 2^8 in magnitude (a quarter of them close to each
other), and compares the model with ``math.tanh`` and ``math.exp`` on the
same FP32 inputs and the same ``k``. The error is in units in the last
place of the exact result, counted only where the exact result is a normal
BF16 number. The script fails when an error exceeds 2 units in any band
but the third, which shows the limit of the format, or in the cases below.

=========================  =======  ======  ========  =======
band                       P worst  P mean  dS worst  dS mean
=========================  =======  ======  ========  =======
1 ≤ c < 64, \|u\| < 4      0.500    0.250   0.509     0.250
1 ≤ c < 64, \|u\| < 6      0.500    0.251   0.927     0.253
1 ≤ c < 64, \|u\| < 8      0.500    0.250   32.6      0.935
64 ≤ c < 4096, \|u\| < 4   0.528    0.252   0.524     0.250
1/16 ≤ c < 1, \|u\| < 4    0.500    0.249   0.507     0.249
=========================  =======  ======  ========  =======

The same run checks the 1,385 edge and segment cases of the unit bench
whose inputs lie in the normal range (\|u\| < 6, c below 2^12): the largest
errors there are 0.499 units for P and 0.572 for dS. It also finds the
largest error of T at 1.366 units of 2^−24 (near
u = 4.03, in the first segments of width 1/8) and the largest relative
error of 2^f at 2^−18.89. So P is within 0.53 units of its exact value in
every band, and dS within 0.93 units for \|u\| < 6. Beyond that,
1 − t² falls below 2^−15, and the absolute error of T, about 2^−23, becomes
a large part of it, so dS loses relative precision. Such a dS is less than
2^−15 of P·(dP − D)·scale.

Soft-cap pipeline
-----------------

The soft-cap unit (``kab_softcap``) takes one score a cycle and gives its
pair exactly ``SOFTCAP_LATENCY`` = 15 cycles later, with no stall. Every
operand of a score (L, D, c, k and scale) enters with it and is carried
beside it, so a new row set or job never reaches a score that is already
inside. The positions, the causal flag and the window are not carried.
Stage 1 forms the causal compare and the window test from the tile's key
register in the cycle that reads it, and only their one mask bit travels
on to stage 15. The key register is reloaded every eight cycles, so the
window must never be read from it in a later stage. The window test is a
single three-operand test, ``window`` not zero and
query − key − ``window`` ≥ 0 (an 18-bit difference whose sign bit is
clear). The stages are:

=====  ====================================================  ==========================
stage  main path                                             beside it
=====  ====================================================  ==========================
1      k·S significand product in two halves                 C and Lf, dP − D aligned, mask bit
2      halves added, shifted to U, saturated                 σ
3      tanh segment lookup, d²                               \|σ\| and its leading one
4      linear term in two halves, quadratic term             Dn and e_diff
5      T                                                     Dn · ms in two halves
6      C·\|T\| in two halves                                 R, T² in two halves
7      X = ±C·T − Lf, clamped                                G
8      Y = X · LOG2E (carry-save rows)                       g
9      2^f segment lookup, d²                                Gn
10     linear term in two halves, quadratic term             R · Gn in two halves
11     E                                                     Wt
12     P rounded to BF16                                     E · Wt in two halves
13                                                           Q
14                                                           dS rounded to BF16
15     mask and zeros applied, output register
=====  ====================================================  ==========================

Every product of FP32 width is split into two halves over two stages, so
that no stage holds more than a 16 by 24 bit product or the 20-bit square
of the tanh offset. The 61-bit product by log2 e is one carry-save
reduction of eleven rows followed by one add. Only the valid bits have a reset, and every
register bank has its own clock gate, enabled by the valid bit of the score
that enters it.

A trial synthesis of the unit alone at SS (0.63 V, 100 C) with RVT and
LVT cells and 5% derates gave the figures below. They come from the
synthesis estimate of the layout, before placement.

==========================  ===================  ===================
figure                      at 0.9009 ns         at 0.856 ns (−5%)
==========================  ===================  ===================
cells                       19,531               20,092
registers                   2,143                2,143
area                        2,589 um2            2,639 um2
estimated setup slack       met                  met
==========================  ===================  ===================

The largest parts are the tanh stages (4,000 cells with their table), the
exp stages (3,150) and the c·t − L stages (2,660), and 60% of the cells are
RVT. With RVT cells alone the unit misses 0.9009 ns by 97 ps in the
estimate, on the tanh terms of stage 4, so its multiplier stages rely on
LVT cells.
