"""Step 5 of the specification: the functional kernel of one point."""

from fp32 import POS_ZERO, ONE, add, fma, mul, less_than, is_nan
from evaluators import invpow43

TWO = 0x40000000
HALF = 0x3F000000
MINUS_ONE = 0xBF800000

DENSITY_BANDS_RESET = 0x001F026B
GRADIENT_BANDS_RESET = 0x0025017D
GRADIENT_ROWS = 48
DENSITY_ROWS = 32


def band_fields(word, rows):
    """(base, shift, count) of a band register as the kernel reads it.

    A base of 254 or 255 reads as 253, a shift of 3 as 2, and a count of 0 as 1. A count above
    the part's own rows reads as that number of rows.
    """
    return min(word & 0xFF, 253), min((word >> 8) & 0x3, 2), min(max((word >> 16) & 0x7F, 1), rows)


def exponent_field(x):
    return (x >> 23) & 0xFF


def quarter_octave(x):
    return 4 * exponent_field(x) + ((x >> 21) & 3)


def band_zero_scale(base):
    """2^(127 - base): the word with exponent field 254 - base and a zero mantissa."""
    return (254 - base) << 23


def band(x, word, rows):
    """Returns (band, u) of a magnitude x: its band and its position within that band."""
    base, shift, count = band_fields(word, rows)
    d = quarter_octave(x) - 4 * base
    if d < 0:
        return 0, mul(x, band_zero_scale(base))
    j = d >> shift
    if exponent_field(x) == 255 or j >= count - 1:
        return count - 1, ONE

    # u is the mantissa left over below the band's leading bits, as 1.f' - 1.0 (an exact add)
    kept = 2 - shift
    fraction = ((x & 0x7FFFFF) << kept) & 0x7FFFFF
    return j + 1, add(0x3F800000 | fraction, MINUS_ONE)


def past_last_band(x, word, rows):
    """True when |x| is greater than the end of the last band, or not finite.

    The end is the value at key 4 B + ((N - 1) << S) with the lower mantissa bits zero, where u reaches 1.0.
    A key of 1024 or more lies beyond every finite value.
    """
    base, shift, count = band_fields(word, rows)
    magnitude = x & 0x7FFFFFFF
    if exponent_field(magnitude) == 255:
        return True
    return magnitude > (4 * base + ((count - 1) << shift)) << 21


def clamp_flags(rho, t, w, density_word, gradient_word):
    """Bits 0 and 1 of an active point: rho past the last density band, t past the last gradient band.

    A weight that flushes to zero counts for nothing, and t only counts with rho at or above the density base.
    """
    if exponent_field(w) == 0:
        return 0
    density_past = past_last_band(rho, density_word, DENSITY_ROWS)
    above_first = exponent_field(rho & 0x7FFFFFFF) >= band_fields(density_word, DENSITY_ROWS)[0]
    gradient_past = above_first and past_last_band(t, gradient_word, GRADIENT_ROWS)
    return int(density_past) | int(gradient_past) << 1


def gradient_band(t, word):
    return band(t & 0x7FFFFFFF, word, GRADIENT_ROWS)


def density_band(rho, word):
    return band(rho & 0x7FFFFFFF, word, DENSITY_ROWS)


def gradient_row(function, index):
    return 80 * function + index


def density_row(function, index):
    return 80 * function + GRADIENT_ROWS + index


def cubic(coefficients, u):
    c0, c1, c2, c3 = coefficients
    return fma(fma(fma(c3, u, c2), u, c1), u, c0)


def kernel(chains, w, threshold, table, density_word=DENSITY_BANDS_RESET, gradient_word=GRADIENT_BANDS_RESET):
    """chains[q][j] for q = rho, gx, gy, gz and j = 0..7; table[row] = (c0, c1, c2, c3).

    Returns a dict with rho, g, sigma, p (epsilon, v_rho, v_sigma), a, b and e, and for an active point
    its t, the positions u of t and rho in their bands and the rows read (gradient, density for each function),
    and the point's clamp flags.
    """
    sums = []
    for quantity in range(4):
        total = chains[quantity][0]
        for index in range(1, 8):
            total = add(total, chains[quantity][index])
        sums.append(total)
    rho = sums[0]
    gradient = [mul(sums[k], TWO) for k in (1, 2, 3)]
    sigma = fma(gradient[2], gradient[2], fma(gradient[1], gradient[1], mul(gradient[0], gradient[0])))

    active = not is_nan(rho) and not is_nan(threshold) and not less_than(rho, threshold)
    rows = None
    t = None
    u = None
    flags = 0
    if active:
        r = invpow43(rho)
        t = mul(sigma, mul(r, r))

        # uniform-gas scale: x = rho^(-1/3), m = rho^(1/3)
        x = mul(rho, r)
        m = mul(mul(rho, x), x)

        gradient_index, gradient_u = gradient_band(t, gradient_word)
        density_index, density_u = density_band(rho, density_word)
        u = (gradient_u, density_u)
        rows = []
        polynomials = []
        for function, scale in enumerate((m, m, r)):
            rows += [gradient_row(function, gradient_index), density_row(function, density_index)]
            gradient_part = cubic(table[rows[-2]], gradient_u)
            density_part = cubic(table[rows[-1]], density_u)
            polynomials.append(fma(scale, gradient_part, density_part))
        flags = clamp_flags(rho, t, w, density_word, gradient_word)
    else:
        polynomials = [POS_ZERO, POS_ZERO, POS_ZERO]

    a = mul(mul(w, polynomials[1]), HALF)
    v = mul(mul(w, polynomials[2]), TWO)
    b = [mul(v, g) for g in gradient]
    e = mul(mul(w, rho), polynomials[0])
    return {"rho": rho, "gradient": gradient, "sigma": sigma, "active": active, "rows": rows, "t": t, "u": u,
            "p": polynomials, "a": a, "b": b, "e": e, "flags": flags}


def batch_energy(point_energies):
    total = POS_ZERO
    for energy in point_energies:
        total = add(total, energy)
    return total
