#!/usr/bin/env python3
"""Write the dot-engine vectors for the tile unit tests from the numerics model."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from kab_model import numerics  # noqa: E402

HEAD_DIM = numerics.HEAD_DIM
ACC_BITS = numerics.ACC_BITS


def bf16(sign, exponent, fraction):
    return (sign << 15) | (exponent << 7) | fraction


def random_element(rng, low=1, high=254):
    return bf16(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(7))


def random_row(rng, low=1, high=254):
    return [random_element(rng, low, high) for _ in range(HEAD_DIM)]


def near_one_row(rng, spread):
    return [random_element(rng, 127 - spread, 127 + spread) for _ in range(HEAD_DIM)]


def subnormal(rng):
    return bf16(rng.getrandbits(1), 0, rng.randint(1, 127))


def accumulator_state(a_row, b_row):
    """Final (live, a, ea) of the accumulator after the key's last slice."""
    acc = None
    for start in range(0, HEAD_DIM, numerics.W):
        part = numerics.slice_sum(a_row[start:start + numerics.W], b_row[start:start + numerics.W])
        acc = numerics.accumulate(acc, part)
    if acc is None:
        return 0, 0, 0
    return 1, acc[0], acc[1]


def cases(rng, count):
    yield "ones", [0x3F80] * HEAD_DIM, [0x3F80] * HEAD_DIM
    yield "zero rows", [0] * HEAD_DIM, [0] * HEAD_DIM
    yield "zero times ones", [0] * HEAD_DIM, [0x3F80] * HEAD_DIM
    yield "negative zeros", [0x8000] * HEAD_DIM, [0x3F80] * HEAD_DIM

    # negative powers of two, down to an accumulator of -1 after a shift
    # of 50 places
    yield "negative ones", [0xBF80] * HEAD_DIM, [0x3F80] * HEAD_DIM
    for j in range(0, HEAD_DIM, 7):
        a_row = [0] * HEAD_DIM
        a_row[j] = bf16(1, rng.randint(60, 190), 0)
        yield "one negative power of two", a_row, [0x3F80] * HEAD_DIM
    a_row = [0] * HEAD_DIM
    b_row = [0x3F80] * HEAD_DIM
    a_row[0] = 0xBF80
    a_row[numerics.W] = bf16(0, 177, 0)
    a_row[numerics.W + 1] = bf16(1, 177, 0)
    yield "minus one after a long shift", a_row, b_row

    # first slices empty, then one live slice
    for live_slice in range(HEAD_DIM // numerics.W):
        a_row = [0] * HEAD_DIM
        b_row = random_row(rng, 100, 150)
        for j in range(live_slice * numerics.W, (live_slice + 1) * numerics.W):
            a_row[j] = random_element(rng, 100, 150)
        yield f"only slice {live_slice} live", a_row, b_row

    # subnormal elements read as zero
    for _ in range(count // 10):
        a_row = near_one_row(rng, 20)
        b_row = near_one_row(rng, 20)
        for j in rng.sample(range(HEAD_DIM), rng.randint(1, HEAD_DIM)):
            if rng.getrandbits(1):
                a_row[j] = subnormal(rng)
            else:
                b_row[j] = subnormal(rng)
        yield "subnormal", a_row, b_row
    yield "all subnormal", [subnormal(rng) for _ in range(HEAD_DIM)], random_row(rng)

    # exponent field 255 is an ordinary exponent and overflows the result
    for _ in range(count // 10):
        a_row = near_one_row(rng, 10)
        b_row = near_one_row(rng, 10)
        for j in rng.sample(range(HEAD_DIM), rng.randint(1, 4)):
            a_row[j] = bf16(rng.getrandbits(1), 255, rng.getrandbits(7))
            b_row[j] = random_element(rng, 1, 255)
        yield "exponent 255", a_row, b_row
    yield "exponent 255 everywhere", [bf16(0, 255, 127)] * HEAD_DIM, [bf16(1, 255, 127)] * HEAD_DIM

    # products that cancel within a slice, across slices, or leave a residue
    for _ in range(count // 10):
        a_row = near_one_row(rng, 30)
        b_row = near_one_row(rng, 30)
        for j in range(0, HEAD_DIM, 2):
            a_row[j + 1] = a_row[j] ^ 0x8000
            b_row[j + 1] = b_row[j]
        if rng.getrandbits(1):
            a_row[rng.randrange(HEAD_DIM)] = random_element(rng, 90, 140)
        yield "cancel in pairs", a_row, b_row
    for _ in range(count // 10):
        half = HEAD_DIM // 2
        a_row = near_one_row(rng, 30)
        b_row = near_one_row(rng, 30)
        a_row[half:] = [x ^ 0x8000 for x in a_row[:half]]
        b_row[half:] = b_row[:half]
        target = rng.randrange(HEAD_DIM)
        if rng.getrandbits(1):
            a_row[target] = random_element(rng, 60, 110)
        yield "cancel across slices", a_row, b_row

    # one large product against small ones, beyond the 32-bit window and
    # beyond a 40-bit accumulator shift
    for _ in range(count // 10):
        a_row = random_row(rng, 30, 80)
        b_row = random_row(rng, 30, 80)
        j = rng.randrange(HEAD_DIM)
        a_row[j] = random_element(rng, 130, 180)
        b_row[j] = random_element(rng, 130, 180)
        yield "large against small", a_row, b_row
    for _ in range(count // 10):
        a_row = [random_element(rng, 127 - 8 * (j // 8), 127 - 8 * (j // 8)) for j in range(HEAD_DIM)]
        b_row = near_one_row(rng, 2)
        if rng.getrandbits(1):
            a_row.reverse()
        yield "falling exponents", a_row, b_row

    # results below 2^-126 and near the top of the range
    for _ in range(count // 20):
        yield "underflow", random_row(rng, 1, 40), random_row(rng, 1, 40)
    for _ in range(count // 20):
        yield "near the smallest normal", random_row(rng, 50, 64), random_row(rng, 50, 64)
    for _ in range(count // 20):
        yield "near the largest finite", random_row(rng, 184, 190), random_row(rng, 184, 190)
    for _ in range(count // 20):
        yield "overflow", random_row(rng, 200, 255), random_row(rng, 150, 200)

    # random rows
    for _ in range(count // 4):
        yield "random near one", near_one_row(rng, 12), near_one_row(rng, 12)
    for _ in range(count // 4):
        yield "random", random_row(rng, 64, 190), random_row(rng, 64, 190)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=20)
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "dot_vectors.hex"))
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = []
    for name, a_row, b_row in cases(rng, args.count):
        live, value, exponent = accumulator_state(a_row, b_row)
        result = numerics.dot(a_row, b_row)
        # Element 0 goes at the low end of each row field, as on the slice buses.
        a_field = "".join(f"{x:04x}" for x in reversed(a_row))
        b_field = "".join(f"{x:04x}" for x in reversed(b_row))
        # Flag bit 3 marks a vector, so the bench finds the end of the list.
        flags = 0x8 | live
        state = f"{flags:01x}{exponent:03x}{value & ((1 << ACC_BITS) - 1):010x}"
        lines.append(f"{a_field}{b_field}{state}{result:08x} // {name}")

    with open(args.out, "w") as out:
        out.write(f"// generated by tests/cases/tile_unit/make_dot_vectors.py --seed {args.seed} --count {args.count}\n")
        out.write("// a row, b row, flags (8 + live), exponent, accumulator, S\n")
        out.write("\n".join(lines) + "\n")
    print(f"{len(lines)} vectors in {args.out}")


if __name__ == "__main__":
    main()
