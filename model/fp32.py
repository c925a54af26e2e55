"""Binary32 arithmetic of the engine, on raw 32-bit patterns.

Every operation of the engine is one fused multiply-add: the exact value of
a*b + c is rounded once to nearest even, subnormal inputs are read as zeros and
a result below the normal range becomes a zero of the exact result's sign.
"""

QNAN = 0x7FC00000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
ONE = 0x3F800000
EXP_BIAS = 127


def is_nan(x):
    return (x >> 23) & 0xFF == 0xFF and (x & 0x7FFFFF) != 0


def is_inf(x):
    return (x & 0x7FFFFFFF) == 0x7F800000


def flush(x):
    """Reads a subnormal input as a zero of its sign."""
    if (x >> 23) & 0xFF == 0:
        return x & 0x80000000
    return x


def is_zero(x):
    return (flush(x) & 0x7FFFFFFF) == 0


def sign(x):
    return x >> 31


def decode(x):
    """Returns (sign, integer significand, exponent) of a normal number, value = m * 2**e."""
    biased = (x >> 23) & 0xFF
    return x >> 31, (x & 0x7FFFFF) | 0x800000, biased - EXP_BIAS - 23


def encode(negative, magnitude_num, magnitude_exp):
    """Rounds magnitude_num * 2**magnitude_exp (an exact positive value) to binary32.

    Rounding is to nearest even at 24 significant bits with an unbounded exponent;
    the range is applied afterwards.
    """
    width = magnitude_num.bit_length()
    shift = width - 24
    if shift > 0:
        kept = magnitude_num >> shift
        rest = magnitude_num & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        exponent = magnitude_exp + shift
    else:
        kept = magnitude_num << (-shift)
        exponent = magnitude_exp + shift
    value_exp = exponent + 23
    sign_bit = 0x80000000 if negative else 0
    if value_exp < -126:
        return sign_bit
    if value_exp > 127:
        return sign_bit | 0x7F800000
    return sign_bit | ((value_exp + EXP_BIAS) << 23) | (kept & 0x7FFFFF)


def fma(a, b, c):
    """round(a*b + c), the engine's only arithmetic operation."""
    a = flush(a)
    b = flush(b)
    c = flush(c)
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN
    product_negative = (a ^ b) >> 31
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return QNAN
        if is_inf(c) and sign(c) != product_negative:
            return QNAN
        return (product_negative << 31) | 0x7F800000
    if is_inf(c):
        return c
    if is_zero(a) or is_zero(b):
        if is_zero(c):
            if product_negative and sign(c):
                return NEG_ZERO
            return POS_ZERO
        return c
    _, ma, ea = decode(a)
    product_num = ma * decode(b)[1]
    product_exp = ea + decode(b)[2]
    product_value = -product_num if product_negative else product_num
    if is_zero(c):
        total = product_value
        total_exp = product_exp
    else:
        sc, mc, ec = decode(c)
        c_value = -mc if sc else mc
        total_exp = min(product_exp, ec)
        total = (product_value << (product_exp - total_exp)) + (c_value << (ec - total_exp))
    if total == 0:
        return POS_ZERO
    return encode(total < 0, abs(total), total_exp)


def mul(a, b):
    return fma(a, b, POS_ZERO)


def add(a, b):
    return fma(a, ONE, b)


def neg(a):
    return a ^ 0x80000000


def from_float(value):
    import struct
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(bits):
    import struct
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def scale(x, n):
    """x * 2**n for a normal or zero x, with the range rules of fma."""
    x = flush(x)
    if is_nan(x) or is_inf(x) or is_zero(x):
        return x
    s, m, e = decode(x)
    return encode(bool(s), m, e + n)


def less_than(a, b):
    """Ordered a < b on flushed values; false when either is a NaN."""
    a = flush(a)
    b = flush(b)
    if is_nan(a) or is_nan(b):
        return False
    return to_float(a) < to_float(b)
