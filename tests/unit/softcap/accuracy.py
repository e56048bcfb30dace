#!/usr/bin/env python3
"""Error of the soft-cap model against math.tanh and math.exp, in BF16 units in the last place."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from kab_model import numerics  # noqa: E402

import make_cases  # noqa: E402

BF16_MIN = 2.0 ** -126
BF16_MAX = numerics.bf16_to_float(numerics.BF16_MAX_FINITE)
LIMIT = 2.0


def ulp_error(bits, exact):
    """Distance of a BF16 result from the exact value, in units of the exact value's last place."""
    if not BF16_MIN <= abs(exact) <= BF16_MAX:
        return None
    unit = 2.0 ** (math.floor(math.log2(abs(exact))) - 7)
    return abs(numerics.bf16_to_float(bits) - exact) / unit


def sample(rng, c_range, u_range):
    """One random score in the normal range, and its exact P and dS."""
    c = numerics.float_to_fp32(math.exp(rng.uniform(*map(math.log, c_range))))
    scale = numerics.float_to_fp32(2.0 ** rng.uniform(-6, 0))
    k = numerics.fp32_div_rne(scale, c)
    k_value = numerics.fp32_to_float(k)
    s = numerics.float_to_fp32(rng.uniform(-u_range, u_range) / k_value)
    u = k_value * numerics.fp32_to_float(s)
    c_value = numerics.fp32_to_float(c)
    t = math.tanh(u)
    l = numerics.float_to_fp32(c_value * t - rng.uniform(-85.0, 85.0))
    dp = numerics.float_to_fp32(rng.choice((-1, 1)) * 2.0 ** rng.uniform(-8, 8))
    if rng.random() < 0.25:
        d = numerics.float_to_fp32(numerics.fp32_to_float(dp) * (1 + rng.choice((-1, 1)) * 2.0 ** rng.uniform(-20, -1)))
    else:
        d = numerics.float_to_fp32(rng.choice((-1, 1)) * 2.0 ** rng.uniform(-8, 8))
    x = c_value * t - numerics.fp32_to_float(l)
    p_exact = math.exp(x)
    difference = numerics.fp32_to_float(dp) - numerics.fp32_to_float(d)
    ds_exact = p_exact * difference * numerics.fp32_to_float(scale) / math.cosh(u) ** 2
    p, ds = numerics.softcap(s, dp, l, d, c, k, scale, 0, 0, False)
    return ulp_error(p, p_exact), ulp_error(ds, ds_exact)


def measure(rng, count, c_range, u_range):
    p_worst = ds_worst = 0.0
    p_sum = ds_sum = 0.0
    p_count = ds_count = 0
    for _ in range(count):
        p_error, ds_error = sample(rng, c_range, u_range)
        if p_error is not None:
            p_worst = max(p_worst, p_error)
            p_sum += p_error
            p_count += 1
        if ds_error is not None:
            ds_worst = max(ds_worst, ds_error)
            ds_sum += ds_error
            ds_count += 1
    if p_count == 0 or ds_count == 0:
        raise SystemExit("accuracy: no sample fell in the normal range")
    return p_worst, p_sum / p_count, ds_worst, ds_sum / ds_count


def exact_pair(vector):
    """Exact P and dS of a case vector, or None where an input lies outside the normal range."""
    s, dp, l, d, c, k, scale, query, key, causal = vector[:10]
    values = [numerics.fp32_to_float(bits) for bits in (s, dp, l, d, c, k, scale)]
    if not all(math.isfinite(value) for value in values) or values[4] >= 4096.0:
        return None
    if causal and key > query:
        return None
    s_value, dp_value, l_value, d_value, c_value, k_value, scale_value = values
    u = k_value * s_value
    if abs(u) >= 6.0:
        return None
    x = c_value * math.tanh(u) - l_value
    if abs(x) > 700.0:
        return None
    p = math.exp(x)
    return p, p * (dp_value - d_value) * scale_value / math.cosh(u) ** 2


def case_errors():
    """Largest P and dS errors over the unit bench's edge and segment cases."""
    p_worst = ds_worst = 0.0
    counted = 0
    for vector in make_cases.edge_cases() + make_cases.segment_cases():
        exact = exact_pair(vector)
        if exact is None:
            continue
        p_error = ulp_error(vector[10], exact[0])
        ds_error = ulp_error(vector[11], exact[1])
        if p_error is not None:
            p_worst = max(p_worst, p_error)
            counted += 1
        if ds_error is not None:
            ds_worst = max(ds_worst, ds_error)
    if counted == 0:
        raise SystemExit("accuracy: no case fell in the normal range")
    return counted, p_worst, ds_worst


def table_errors(rng, count):
    """Largest error of t in units of 2^-24, and of 2^f relative, over random table inputs."""
    t_worst = t_at = e_worst = 0.0
    for i in range(count):
        u = rng.randrange(1 << 30) if i % 2 else rng.randrange(1 << 27)
        error = abs(numerics._tanh_magnitude(u) - math.tanh(u / 2.0 ** 26) * 2.0 ** 24)
        if error > t_worst:
            t_worst, t_at = error, u / 2.0 ** 26
        f = rng.randrange(1 << 20)
        exact = 2.0 ** (f / 2.0 ** 20)
        e_worst = max(e_worst, abs(numerics._exp2_significand(f) / 2.0 ** 18 - exact) / exact)
    return t_worst, t_at, e_worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    # The last field is the largest error allowed, None where the band only informs.
    bands = (
        ("1 <= c < 64, |u| < 4", (1.0, 64.0), 4.0, LIMIT),
        ("1 <= c < 64, |u| < 6", (1.0, 64.0), 6.0, LIMIT),
        ("1 <= c < 64, |u| < 8", (1.0, 64.0), 8.0, None),
        ("64 <= c < 4096, |u| < 4", (64.0, 4095.0), 4.0, LIMIT),
        ("1/16 <= c < 1, |u| < 4", (1.0 / 16, 1.0), 4.0, LIMIT),
    )
    t_worst, t_at, e_worst = table_errors(rng, 10 * args.count)
    print(f"t: largest error {t_worst:.3f} units of 2^-24, at u = {t_at:.4f}")
    print(f"2^f: largest relative error 2^{math.log2(e_worst):.2f}")
    failures = []
    counted, p_case, ds_case = case_errors()
    print(f"edge and segment cases: {counted} in range, P worst {p_case:.3f}, dS worst {ds_case:.3f}")
    print(f"{'band':28s} {'P worst':>8s} {'P mean':>8s} {'dS worst':>9s} {'dS mean':>8s}")
    if max(p_case, ds_case) > LIMIT:
        failures.append("edge and segment cases")
    for name, c_range, u_range, limit in bands:
        p_worst, p_mean, ds_worst, ds_mean = measure(rng, args.count, c_range, u_range)
        print(f"{name:28s} {p_worst:8.3f} {p_mean:8.3f} {ds_worst:9.3f} {ds_mean:8.3f}")
        if limit is not None and max(p_worst, ds_worst) > limit:
            failures.append(name)
    if failures:
        print(f"accuracy: over {LIMIT} units in the last place in: {', '.join(failures)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
