#!/usr/bin/env python3
"""Write the soft-cap unit's vectors, with expected pairs from the numerics model."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from kab_model import numerics, tables  # noqa: E402

FIELDS = ("s", "dp", "l", "d", "c", "k", "scale", "query", "key", "causal", "p", "ds")
WIDTHS = (32, 32, 32, 32, 32, 32, 32, 16, 16, 4, 16, 16)
VECTOR_BITS = sum(WIDTHS)
POSITIVE_INF = 0x7F800000
NEGATIVE_INF = 0xFF800000
NAN = 0x7FC00000

f32 = numerics.float_to_fp32


def score(s, dp, l, d, c, scale, query=0, key=0, causal=False, k=None):
    """One vector as a tuple of fields, with k from the divider unless given."""
    if k is None:
        k = numerics.fp32_div_rne(scale, c)
    p, ds = numerics.softcap(s, dp, l, d, c, k, scale, query, key, causal)
    return (s, dp, l, d, c, k, scale, query, key, int(causal), p, ds)


def realistic(rng):
    """A score in the normal range: u up to 10, x from -90 to 90."""
    c = f32(math.exp(rng.uniform(math.log(0.5), math.log(4000.0))))
    scale = f32(2.0 ** rng.uniform(-6, 0))
    k = numerics.fp32_div_rne(scale, c)
    s = f32(rng.uniform(-10.0, 10.0) / numerics.fp32_to_float(k))
    t = math.tanh(numerics.fp32_to_float(k) * numerics.fp32_to_float(s))
    l = f32(numerics.fp32_to_float(c) * t - rng.uniform(-90.0, 90.0))
    dp = f32(rng.choice((-1, 1)) * 2.0 ** rng.uniform(-20, 20))
    if rng.random() < 0.3:
        d = f32(numerics.fp32_to_float(dp) * (1 + rng.choice((-1, 1)) * 2.0 ** rng.uniform(-24, -1)))
    else:
        d = f32(rng.choice((-1, 1)) * 2.0 ** rng.uniform(-20, 20))
    query = rng.randrange(1 << 16)
    key = (query + rng.randrange(-2, 3)) & 0xFFFF if rng.random() < 0.3 else rng.randrange(1 << 16)
    return score(s, dp, l, d, c, scale, query, key, rng.random() < 0.5, k)


def raw(rng):
    """Random bit patterns on every input, k included."""
    words = [rng.getrandbits(32) for _ in range(7)]
    # A cap that is not positive and normal never reaches the unit, so the sign bit is cleared.
    words[4] &= 0x7FFFFFFF
    return score(*words[:4], words[4], words[6], rng.getrandbits(16), rng.getrandbits(16),
                 rng.random() < 0.5, k=words[5])


def edge_cases():
    """Zero, subnormal, saturating, underflow, overflow, mask and diagonal cases."""
    cases = []
    one, half, two = f32(1.0), f32(0.5), f32(2.0)
    c, scale = f32(30.0), f32(0.125)

    # zero and subnormal scores and factors
    for s in (0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000):
        cases.append(score(s, f32(1.5), two, half, c, scale))
    cases.append(score(one, f32(1.5), two, half, c, 0x00000000))
    cases.append(score(one, f32(1.5), two, half, c, 0x00400000))
    cases.append(score(one, f32(1.5), two, half, c, scale, k=0x00000010))

    # saturating tanh and region boundaries of |u|
    k = numerics.fp32_div_rne(scale, c)
    k_value = numerics.fp32_to_float(k)
    for u in (2.0 ** -20, 0.25, 1.0, 2.0, 4.0, 8.0, 15.999, 16.0, 17.0, 1e3, 1e30):
        for sign in (1, -1):
            cases.append(score(f32(sign * u / k_value), f32(1.5), f32(29.0), half, c, scale))
    for s in (POSITIVE_INF, NEGATIVE_INF, NAN, 0x7F7FFFFF):
        cases.append(score(s, f32(1.5), f32(29.0), half, c, scale))
    cases.append(score(one, f32(1.5), two, half, c, scale, k=POSITIVE_INF))

    # exp underflow and overflow, near the smallest and largest BF16
    for x in (-300.0, -100.0, -87.5, -87.34, -87.33, -87.0, 0.0, 88.0, 88.72, 88.73, 89.0, 200.0):
        cases.append(score(0x00000000, f32(3.0), f32(-x), one, c, scale))
    for l in (POSITIVE_INF, NEGATIVE_INF, f32(8191.0), f32(8192.0), f32(-8192.0), f32(1e30), f32(-1e30)):
        cases.append(score(one, f32(1.5), l, half, c, scale))

    # caps at the limits of the fixed point
    for cap in (f32(4095.0), f32(4096.0), f32(1e20), f32(2.0 ** -21), f32(2.0 ** -19), 0x7F000000):
        cases.append(score(f32(100.0), f32(1.5), f32(1.0), half, cap, scale))

    # dP - D cancellation, far exponents, zeros and infinities
    for dp, d in ((half, half), (f32(1.0), f32(1.0 + 2.0 ** -23)), (f32(1.0), f32(2.0 ** -40)),
                  (f32(2.0 ** -40), f32(1.0)), (0x00000000, half), (half, 0x80000000),
                  (0x00000000, 0x80000000), (0x00000005, 0x00000007), (POSITIVE_INF, half),
                  (half, NEGATIVE_INF), (f32(3e38), f32(-3e38)), (f32(-1.0), f32(1.0)),
                  (f32(1.0), f32(1.0 - 2.0 ** -24))):
        cases.append(score(one, dp, two, d, c, scale))

    # dS overflow and underflow
    cases.append(score(one, f32(3e38), f32(-80.0), f32(-3e38), c, f32(0.9)))
    cases.append(score(one, f32(2.0 ** -100), f32(60.0), 0x00000000, c, f32(2.0 ** -30)))

    # causal mask and the diagonal
    for query, key, causal in ((10, 10, True), (10, 11, True), (11, 10, True), (10, 11, False),
                               (0xFFFF, 0, True), (0, 0xFFFF, True), (0xFFFF, 0xFFFF, True)):
        cases.append(score(one, f32(1.5), two, half, c, scale, query, key, causal))
    return cases


def segment_cases():
    """Both ends and the middle of every tanh segment and every 2^f segment."""
    cases = []
    c, scale = f32(30.0), f32(0.125)
    half = f32(0.5)
    # With k = 1 the score is u itself, exact in FP32 at these points.
    k = f32(1.0)
    for first, start, width, segments in tables.TANH_REGIONS:
        for i in range(segments):
            low = start + i * width
            for u in (low, low + width / 2, low + width * (1 - 2.0 ** -18)):
                for sign in (1, -1):
                    cases.append(score(f32(sign * u), f32(1.5), f32(20.0), half, c, scale, k=k))
    # With S = 0, x = -L and y = -L * log2(e).
    for i in range(tables.EXP_SEGMENTS):
        for fraction in (0.0, 0.5, 1 - 2.0 ** -12):
            y = -3.0 + (i + fraction) / tables.EXP_SEGMENTS
            cases.append(score(0x00000000, f32(1.5), f32(-y / math.log2(math.e)), half, c, scale))
    return cases


def write(path, vectors, command):
    with open(path, "w") as handle:
        handle.write(f"// Generated by tests/unit/softcap/make_cases.py ({command}), do not edit\n")
        handle.write(f"// fields {' '.join(FIELDS)}, widths {' '.join(map(str, WIDTHS))}\n")
        handle.write(f"{len(vectors):0{VECTOR_BITS // 4}X}\n")
        for vector in vectors:
            word = 0
            for value, width in zip(vector, WIDTHS):
                word = (word << width) | (value & ((1 << width) - 1))
            handle.write(f"{word:0{VECTOR_BITS // 4}X}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "..", "cases", "softcap"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    command = "python3 tests/unit/softcap/make_cases.py"
    rng = random.Random(7)
    write(os.path.join(args.out, "edge.hex"), edge_cases(), command)
    write(os.path.join(args.out, "segments.hex"), segment_cases(), command)
    vectors = [realistic(rng) for _ in range(3000)] + [raw(rng) for _ in range(1000)]
    write(os.path.join(args.out, "random.hex"), vectors, command)


if __name__ == "__main__":
    main()
