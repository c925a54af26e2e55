"""Step 5 of the specification: the functional kernel of one point."""

from fp32 import POS_ZERO, ONE, add, fma, mul, less_than, is_nan, from_float
from evaluators import invpow43

TWO = 0x40000000
HALF = 0x3F000000
MINUS_ONE = 0xBF800000


def density_segment(rho):
    exponent = (rho >> 23) & 0xFF
    return min(max(exponent - 112, 0), 15)


def gradient_segment(t):
    exponent = (t >> 23) & 0xFF
    return min(max(exponent - 125, 0), 4)


def table_row(function, t, rho):
    return 80 * function + 16 * gradient_segment(t) + density_segment(rho)


def kernel(chains, w, threshold, table):
    """chains[q][j] for q = rho, gx, gy, gz and j = 0..7; table[row] = (c0, c1, c2, c3).

    Returns a dict with rho, g, sigma, p (epsilon, v_rho, v_sigma), a, b and e.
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
    if active:
        r = invpow43(rho)
        t = mul(sigma, mul(r, r))
        u = add(0x3F800000 | (rho & 0x7FFFFF), MINUS_ONE)
        polynomials = []
        rows = []
        for function in range(3):
            row = table_row(function, t, rho)
            rows.append(row)
            c0, c1, c2, c3 = table[row]
            polynomials.append(fma(fma(fma(c3, u, c2), u, c1), u, c0))
    else:
        polynomials = [POS_ZERO, POS_ZERO, POS_ZERO]

    a = mul(mul(w, polynomials[1]), HALF)
    v = mul(mul(w, polynomials[2]), TWO)
    b = [mul(v, g) for g in gradient]
    e = mul(mul(w, rho), polynomials[0])
    return {"rho": rho, "gradient": gradient, "sigma": sigma, "active": active, "rows": rows,
            "p": polynomials, "a": a, "b": b, "e": e}


def batch_energy(point_energies):
    total = POS_ZERO
    for energy in point_energies:
        total = add(total, energy)
    return total
