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
