"""exp2 and invpow43, each a fixed table and a quadratic on the engine's fma."""

from fp32 import QNAN, POS_ZERO, fma, flush, is_nan, is_inf, is_zero, scale
from tables import EXP2, INVPOW43

POS_INF = 0x7F800000


def fixed_point(y):
    """round(y * 2**23) as a signed integer, ties to even, for |y| < 128."""
    y = flush(y)
    if is_zero(y):
        return 0
    negative = y >> 31
    significand = (y & 0x7FFFFF) | 0x800000
    shift = ((y >> 23) & 0xFF) - 127
    if shift >= 0:
        magnitude = significand << shift
    else:
        kept = significand >> (-shift)
        rest = significand & ((1 << (-shift)) - 1)
        half = 1 << (-shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        magnitude = kept
    return -magnitude if negative else magnitude


def reduce_exp2(y):
    """Returns (n, i, d bits) of the argument reduction."""
    whole = fixed_point(y)
    n = whole >> 23
    fraction = whole - (n << 23)
    index = fraction >> 17
    low = fraction & 0x1FFFF
    d = scale_integer(low, -23)
    return n, index, d


def scale_integer(value, power):
    """An integer below 2**24 times 2**power, exactly, as binary32 bits."""
    if value == 0:
        return POS_ZERO
    width = value.bit_length()
    exponent = width - 1 + power
    significand = value << (24 - width)
    return ((exponent + 127) << 23) | (significand & 0x7FFFFF)


def exp2(y):
    y = flush(y)
    if is_nan(y):
        return QNAN
    negative = y >> 31
    magnitude = y & 0x7FFFFFFF
    if not negative and magnitude >= 0x43000000:
        return POS_INF
    if negative and magnitude > 0x42FC0000:
        return POS_ZERO
    n, index, d = reduce_exp2(y)
    k0, k1, k2 = EXP2[index]
    p = fma(fma(k2, d, k1), d, k0)
    return scale(p, n)


def invpow43(rho):
    rho = flush(rho)
    if is_nan(rho):
        return QNAN
    if is_zero(rho):
        return POS_INF
    if rho >> 31:
        return QNAN
    if is_inf(rho):
        return POS_ZERO
    exponent = ((rho >> 23) & 0xFF) - 127
    octaves = exponent // 3
    phase = exponent - 3 * octaves
    index = (rho >> 17) & 0x3F
    d = scale_integer(rho & 0x1FFFF, -23)
    c0, c1, c2 = INVPOW43[64 * phase + index]
    p = fma(fma(c2, d, c1), d, c0)
    return scale(p, -4 * octaves)
