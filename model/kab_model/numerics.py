"""Bit-exact reference model of the Kamsack-ABE numerics.

Every value is an integer bit pattern, as it appears on the block's wires.
The functions follow *Kamsack-ABE numerics* step by step, and the RTL must
match them bit for bit.

Format helpers
    ``bf16_to_float(bits)``, ``fp32_to_float(bits)``
        Decode to a Python float, subnormals read as zero of the same sign.
    ``float_to_bf16(x)``, ``float_to_fp32(x)``
        Round a Python float to nearest even, subnormal results flushed to
        signed zero, overflow to signed infinity.
    ``ftz_bf16(bits)``, ``ftz_fp32(bits)``
        Replace a subnormal pattern by the zero of the same sign.

Dot products
    ``dot(a_bits, b_bits, width=W)``
        S = Q·K or dP = dO·V for 64 BF16 elements a side, ``width`` of them
        a cycle. Returns the FP32 bits of the rounded result.
    ``slice_sum(a_slice, b_slice)``
        ``(sigma, tmax)`` of one slice, or ``None`` for an empty slice.
    ``accumulate(acc, part)``
        One accumulator step. ``acc`` and ``part`` are ``(a, ea)`` tuples or
        ``None``, and the result is a tuple or ``None``.
    ``round_accumulator(acc)``
        FP32 bits of an accumulator state.

Job constants
    ``fp32_div_rne(scale_bits, c_bits)``
        k = scale/c as FP32 bits, rounded to nearest even.

Soft-cap chain
    ``softcap(s, dp, l, d, c, k, scale, query_pos, key_pos, causal)``
        ``(p_bits, ds_bits)``, both BF16.
    ``softcap_trace(...)``
        The same, returning a dictionary of the intermediate values.
"""

import struct

from kab_model import tables

W = 8
HEAD_DIM = 64

# accumulator
ACC_BITS = 40
WINDOW_BITS = 32
PRODUCT_OFFSET = 284

FP32_MIN_EXP = -126
FP32_MAX_EXP = 127
BF16_MAX_FINITE = 0x7F7F


# format helpers

def _fields(bits, exp_bits, frac_bits):
    sign = (bits >> (exp_bits + frac_bits)) & 1
    exponent = (bits >> frac_bits) & ((1 << exp_bits) - 1)
    fraction = bits & ((1 << frac_bits) - 1)
    return sign, exponent, fraction


def ftz_fp32(bits):
    """Return ``bits`` with a subnormal FP32 pattern replaced by signed zero."""
    bits &= 0xFFFFFFFF
    if (bits >> 23) & 0xFF == 0:
        return bits & 0x80000000
    return bits


def ftz_bf16(bits):
    """Return ``bits`` with a subnormal BF16 pattern replaced by signed zero."""
    bits &= 0xFFFF
    if (bits >> 7) & 0xFF == 0:
        return bits & 0x8000
    return bits


def fp32_to_float(bits):
    """Decode FP32 bits, a subnormal read as zero of the same sign."""
    return struct.unpack("<f", struct.pack("<I", ftz_fp32(bits)))[0]


def bf16_to_float(bits):
    """Decode BF16 bits, a subnormal read as zero of the same sign."""
    return fp32_to_float(ftz_bf16(bits) << 16)


def round_rne(sign, magnitude, exponent, precision, min_exp, max_exp):
    """Round ``(-1)^sign * magnitude * 2^exponent`` to ``precision`` bits.

    ``magnitude`` is a non-negative integer, exact or with a sticky bit in
    its lowest place. Returns ``(sign, biased_exponent, fraction)`` for a
    format with ``precision - 1`` fraction bits and bias ``-min_exp + 1``.
    A magnitude that after rounding lies below ``2^min_exp`` gives a zero
    (biased exponent 0, fraction 0), and one at or above ``2^(max_exp + 1)``
    gives biased exponent ``max_exp - min_exp + 2`` with fraction 0, the
    format's infinity. Zero gives zero with the sign given.
    """
    if magnitude == 0:
        return sign, 0, 0
    length = magnitude.bit_length()
    shift = length - precision
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> precision:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << -shift
    value_exp = exponent + shift + precision - 1
    bias = 1 - min_exp
    if value_exp < min_exp:
        return sign, 0, 0
    if value_exp > max_exp:
        return sign, max_exp + bias + 1, 0
    return sign, value_exp + bias, kept - (1 << (precision - 1))


def _pack(sign, exponent, fraction, exp_bits, frac_bits):
    return (sign << (exp_bits + frac_bits)) | (exponent << frac_bits) | fraction


def _float_parts(x):
    """Exact ``(sign, magnitude, exponent)`` of a finite Python float."""
    sign = 1 if (x < 0 or (x == 0 and struct.pack("<d", x)[7] & 0x80)) else 0
    numerator, denominator = abs(x).as_integer_ratio()
    return sign, numerator, -(denominator.bit_length() - 1)


def float_to_fp32(x):
    """Round a finite Python float to FP32 bits (nearest even, FTZ)."""
    sign, magnitude, exponent = _float_parts(x)
    return _pack(*round_rne(sign, magnitude, exponent, 24, -126, 127), 8, 23)


def float_to_bf16(x):
    """Round a finite Python float to BF16 bits (nearest even, FTZ)."""
    sign, magnitude, exponent = _float_parts(x)
    return _pack(*round_rne(sign, magnitude, exponent, 8, -126, 127), 8, 7)


# dot products

def _product(a, b):
    """Exact product of two BF16 elements as ``(sign, m, t)`` or ``None``."""
    sa, ea, fa = _fields(a & 0xFFFF, 8, 7)
    sb, eb, fb = _fields(b & 0xFFFF, 8, 7)
    if ea == 0 or eb == 0:
        return None
    return sa ^ sb, (128 + fa) * (128 + fb), ea + eb


def slice_sum(a_slice, b_slice):
    """Aligned sum of one slice as ``(sigma, tmax)``, ``None`` when empty."""
    products = [p for p in map(_product, a_slice, b_slice) if p is not None]
    if not products:
        return None
    tmax = max(t for _, _, t in products)
    sigma = 0
    for sign, m, t in products:
        distance = tmax - t
        aligned = 0 if distance >= WINDOW_BITS else (m << 16) >> distance
        sigma += -aligned if sign else aligned
    return sigma, tmax


def accumulate(acc, part):
    """Add a slice ``part`` into the accumulator ``acc``.

    Both are ``(value, exponent)`` tuples or ``None`` (empty). Only an empty
    slice leaves the accumulator as it is. A slice whose products cancel to
    sigma = 0 is not empty, so it still loads or aligns the accumulator.
    """
    if part is None:
        return acc
    if acc is None:
        return part
    a, ea = acc
    sigma, tmax = part
    top = max(ea, tmax)
    total = (a >> (top - ea)) + (sigma >> (top - tmax))
    assert -(1 << (ACC_BITS - 1)) <= total < (1 << (ACC_BITS - 1))
    return total, top


def round_accumulator(acc):
    """FP32 bits of the accumulator value, rounded once to nearest even."""
    if acc is None or acc[0] == 0:
        return 0
    a, ea = acc
    sign = 1 if a < 0 else 0
    fields = round_rne(sign, abs(a), ea - PRODUCT_OFFSET, 24, -126, 127)
    return _pack(*fields, 8, 23)


def dot(a_bits, b_bits, width=W):
    """FP32 bits of the dot product of two rows of BF16 bit patterns."""
    assert len(a_bits) == len(b_bits) == HEAD_DIM
    assert HEAD_DIM % width == 0
    acc = None
    for start in range(0, HEAD_DIM, width):
        part = slice_sum(a_bits[start:start + width], b_bits[start:start + width])
        acc = accumulate(acc, part)
    return round_accumulator(acc)


# job constants

def fp32_div_rne(scale_bits, c_bits):
    """k = scale/c as FP32 bits, rounded to nearest even.

    ``c`` must be a positive normal FP32 number and ``scale`` must not have
    exponent field 255, since the block rejects such CONFIG packets; other
    values raise ``ValueError``. A subnormal ``scale`` is read as zero. A
    quotient below 2^-126 after rounding gives zero with the sign of
    ``scale``, and one at or above 2^128 gives infinity with that sign.
    """
    ss, es, fs = _fields(scale_bits & 0xFFFFFFFF, 8, 23)
    sc, ec, fc = _fields(c_bits & 0xFFFFFFFF, 8, 23)
    if sc or ec == 0 or ec == 255:
        raise ValueError("c must be a positive normal FP32 number")
    if es == 255:
        raise ValueError("scale must be finite")
    if es == 0:
        return ss << 31
    numerator = (0x800000 | fs) << 60
    denominator = 0x800000 | fc
    quotient, remainder = divmod(numerator, denominator)
    magnitude = (quotient << 1) | (remainder != 0)
    fields = round_rne(ss, magnitude, es - ec - 61, 24, -126, 127)
    return _pack(*fields, 8, 23)


# soft-cap chain

U_FRACTION = 26
U_MAX = (1 << 30) - 1
T_FRACTION = 24
T_MAX = (1 << 24) - 1
C_FRACTION = 20
C_MAX = (1 << 32) - 1
X_FRACTION = 24
L_MAX = (1 << 37) - 1
X_LIMIT = 1 << 33
LOG2E = 0x5C551D9
LOG2E_FRACTION = 26
Y_FRACTION = 20
E_FRACTION = 18
E_MIN = 1 << E_FRACTION
E_MAX = (1 << (E_FRACTION + 1)) - 1
BF16_SIGN = 0x8000


def _decode(bits):
    """``(sign, field, significand)`` of FP32 bits, exponent field 255 taken as ordinary.

    A zero exponent field (zero or subnormal) gives significand 0.
    """
    sign, exponent, fraction = _fields(bits & 0xFFFFFFFF, 8, 23)
    if exponent == 0:
        return sign, 0, 0
    return sign, exponent, (1 << 23) | fraction


def _shift(value, amount):
    """``value * 2^amount`` truncated toward zero, for a non-negative ``value``."""
    return value << amount if amount >= 0 else value >> -amount


def _quadratic(table, index, delta, delta_bits, square_bits, round_bits):
    """Segment value, summed exactly in units of the linear term and truncated once."""
    c0, c1, c2 = table[index]
    square = (delta * delta) >> (2 * delta_bits - square_bits)
    total = (c0 << delta_bits) + c1 * delta + ((c2 * square) << (delta_bits - square_bits))
    return total >> (delta_bits + round_bits)


def _tanh_magnitude(u):
    """T = tanh(u) in units of 2^-24, for u = U * 2^-26 with 0 <= U < 2^30."""
    if u >> 29:
        index, delta = 224 + ((u >> 27) & 3), (u >> 7) & 0xFFFFF
    elif u >> 28:
        index, delta = 192 + ((u >> 23) & 31), (u >> 3) & 0xFFFFF
    elif u >> 27:
        index, delta = 128 + ((u >> 21) & 63), (u >> 1) & 0xFFFFF
    else:
        index, delta = u >> 20, u & 0xFFFFF
    value = _quadratic(tables.TANH_TABLE, index, delta, tables.TANH_DELTA_BITS,
                       tables.TANH_SQUARE_BITS, tables.TANH_ROUND_BITS)
    return min(max(value, 0), T_MAX)


def _exp2_significand(f):
    """E = 2^f in units of 2^-18, for f = F * 2^-20 with 0 <= F < 2^20."""
    value = _quadratic(tables.EXP_TABLE, f >> 15, f & 0x7FFF, tables.EXP_DELTA_BITS,
                       tables.EXP_SQUARE_BITS, tables.EXP_ROUND_BITS)
    return min(max(value, E_MIN), E_MAX)


def _round_bf16(sign, magnitude, exponent):
    """BF16 bits of ``(-1)^sign * magnitude * 2^exponent``, saturated at 0x7F7F."""
    sign, field, fraction = round_rne(sign, magnitude, exponent, 8, -126, 127)
    if field == 255:
        return (sign << 15) | BF16_MAX_FINITE
    return _pack(sign, field, fraction, 8, 7)


def softcap_trace(s, dp, l, d, c, k, scale, query_pos, key_pos, causal):
    """Every intermediate value of the soft-cap chain, as a dictionary."""
    trace = {}

    # u = k * S, magnitude in units of 2^-26
    sk, ek, mk = _decode(k)
    ss, es, ms = _decode(s)
    u_sign = sk ^ ss
    if mk == 0 or ms == 0:
        u = 0
    else:
        u = min(_shift(mk * ms, ek + es - 274), U_MAX)
    trace.update(u_sign=u_sign, u=u)

    # t = tanh(u), magnitude in units of 2^-24
    t = _tanh_magnitude(u)
    t_signed = -t if u_sign else t
    trace.update(t=t)

    # x = c * t - L in units of 2^-24
    _, ec, mc = _decode(c)
    c_fixed = min(_shift(mc, ec - 130), C_MAX)
    sl, el, ml = _decode(l)
    l_fixed = min(_shift(ml, el - 126), L_MAX)
    if sl:
        l_fixed = -l_fixed
    x = (c_fixed * t_signed - (l_fixed << C_FRACTION)) >> C_FRACTION
    x = min(max(x, -X_LIMIT), X_LIMIT - 1)
    trace.update(c_fixed=c_fixed, l_fixed=l_fixed, x=x)

    # P = 2^n * E with y = x * log2(e) in units of 2^-20
    y = (x * LOG2E) >> (X_FRACTION + LOG2E_FRACTION - Y_FRACTION)
    n = y >> Y_FRACTION
    e = _exp2_significand(y & ((1 << Y_FRACTION) - 1))
    trace.update(y=y, n=n, e=e)

    # G = 1 - t^2, normalized to 16 bits
    g = (1 << 48) - t * t
    g_lead = 48 - (g.bit_length() - 1)
    g_norm = (g << g_lead) >> 33
    trace.update(g=g, g_lead=g_lead, g_norm=g_norm)

    # dP - D in a window below the larger exponent, normalized to 24 bits
    sp, ep, mp = _decode(dp)
    sd, ed, md = _decode(d)
    top = max(ep if mp else 0, ed if md else 0)
    a = (mp << 8) >> (top - ep) if mp else 0
    b = (md << 8) >> (top - ed) if md else 0
    sigma = (-a if sp else a) - (-b if sd else b)
    diff_sign = 1 if sigma < 0 else 0
    magnitude = abs(sigma)
    if magnitude:
        lead = magnitude.bit_length() - 1
        diff_norm = (magnitude << 23) >> lead
        diff_exp = top - 158 + lead
    else:
        diff_norm = diff_exp = 0
    trace.update(sigma=sigma, diff_norm=diff_norm, diff_exp=diff_exp)

    # dS = P * (dP - D) * (1 - t^2) * scale, as 2^ds_exp * q * 2^-34
    sc, esc, msc = _decode(scale)
    r = (diff_norm * msc) >> 30
    w = (r * g_norm) >> 15
    q = e * w
    ds_exp = n + diff_exp - g_lead + esc - 127
    trace.update(r=r, w=w, q=q, ds_exp=ds_exp)

    # BF16 results and the mask
    masked = bool(causal) and (key_pos & 0xFFFF) > (query_pos & 0xFFFF)
    if masked:
        p_bits = ds_bits = 0
    else:
        p_bits = _round_bf16(0, e, n - E_FRACTION)
        if magnitude == 0 or msc == 0:
            ds_bits = 0
        else:
            ds_bits = _round_bf16(diff_sign ^ sc, q, ds_exp - 34)
    trace.update(masked=masked, p=p_bits, ds=ds_bits)
    return trace


def softcap(s, dp, l, d, c, k, scale, query_pos, key_pos, causal):
    """``(p_bits, ds_bits)`` of one score, both BF16."""
    trace = softcap_trace(s, dp, l, d, c, k, scale, query_pos, key_pos, causal)
    return trace["p"], trace["ds"]


# self-test

def _self_test():
    ones = [0x3F80] * HEAD_DIM
    assert slice_sum(ones[:W], ones[:W]) == (1 << 33, 254)
    assert dot(ones, ones) == 0x42800000
    assert fp32_to_float(dot(ones, ones)) == 64.0
    assert dot([0] * HEAD_DIM, ones) == 0
    assert fp32_div_rne(0x3F800000, 0x40400000) == float_to_fp32(1.0 / 3.0)
    assert fp32_div_rne(0x00000001, 0x3F800000) == 0
    assert fp32_div_rne(0x7F7FFFFF, 0x00800000) == 0x7F800000


if __name__ == "__main__":
    _self_test()
    print("numerics self-test passed")
