"""Kernel tables fitted to PBE exchange and correlation, in double precision with binary32 coefficients."""

import math

from fp32 import add, fma, from_float
from kernel import (DENSITY_BANDS_RESET, DENSITY_ROWS, GRADIENT_BANDS_RESET, GRADIENT_ROWS, band_fields,
                    density_row, gradient_row)

# PBE exchange (Perdew, Burke and Ernzerhof, Phys. Rev. Lett. 77, 3865 (1996))
PBE_KAPPA = 0.804
PBE_MU = 0.2195149727645171
LDA_EXCHANGE = -0.75 * (3.0 / math.pi) ** (1.0 / 3.0)
REDUCED_GRADIENT_SCALE = 4.0 * (3.0 * math.pi ** 2) ** (2.0 / 3.0)

FIT_NODES = 49
LAWSON_ROUNDS = 40


def pbe_exchange(rho, t):
    """epsilon, v_rho and v_sigma of spin-unpolarized PBE exchange at density rho and t = sigma rho^(-8/3)."""
    scaled = pbe_exchange_scaled(t)
    cube_root = rho ** (1.0 / 3.0)
    return scaled[0] * cube_root, scaled[1] * cube_root, scaled[2] / rho ** (4.0 / 3.0)


def pbe_exchange_scaled(t):
    """The functions G of t that the table holds: epsilon / rho^(1/3), v_rho / rho^(1/3), v_sigma rho^(4/3)."""
    x = t / REDUCED_GRADIENT_SCALE
    denominator = 1.0 + PBE_MU * x / PBE_KAPPA
    enhancement = 1.0 + PBE_KAPPA - PBE_KAPPA / denominator
    slope = PBE_MU / denominator ** 2
    return (LDA_EXCHANGE * enhancement,
            LDA_EXCHANGE * (4.0 / 3.0 * enhancement - 8.0 / 3.0 * x * slope),
            LDA_EXCHANGE * slope / REDUCED_GRADIENT_SCALE)


# PW92 correlation of the uniform gas (Perdew and Wang, Phys. Rev. B 45, 13244 (1992)) and the PBE
# gradient correction, spin-unpolarized
PW92_A = 0.0310907
PW92_ALPHA1 = 0.21370
PW92_BETA = (7.5957, 3.5876, 1.6382, 0.49294)
PBE_GAMMA = (1.0 - math.log(2.0)) / math.pi ** 2
PBE_BETA = 0.06672455060314922

# gradient correction of correlation is fitted into the gradient rows at this density
REFERENCE_DENSITY = 0.1


def pw92_energy(rho):
    """Correlation energy per particle of the uniform gas."""
    if rho <= 0.0:
        return 0.0
    rs = (3.0 / (4.0 * math.pi * rho)) ** (1.0 / 3.0)
    b1, b2, b3, b4 = PW92_BETA
    denominator = 2.0 * PW92_A * (b1 * rs ** 0.5 + b2 * rs + b3 * rs ** 1.5 + b4 * rs * rs)
    return -2.0 * PW92_A * (1.0 + PW92_ALPHA1 * rs) * math.log1p(1.0 / denominator)


def pbe_correlation_energy(rho, sigma):
    """rho times the PBE correlation energy per particle."""
    uniform = pw92_energy(rho)
    fermi = (3.0 * math.pi ** 2 * rho) ** (1.0 / 3.0)
    screening_squared = 4.0 * fermi / math.pi
    t2 = sigma / (4.0 * screening_squared * rho * rho)
    a = PBE_BETA / PBE_GAMMA / math.expm1(-uniform / PBE_GAMMA)
    ratio = (1.0 + a * t2) / (1.0 + a * t2 + a * a * t2 * t2)
    return rho * (uniform + PBE_GAMMA * math.log1p(PBE_BETA / PBE_GAMMA * t2 * ratio))


def derivative(function, x, step):
    return (function(x + step) - function(x - step)) / (2.0 * step)


def pw92(rho):
    """epsilon and v_rho of the uniform-gas correlation; its v_sigma is 0."""
    if rho <= 0.0:
        return 0.0, 0.0, 0.0
    return pw92_energy(rho), derivative(lambda x: x * pw92_energy(x), rho, 1e-4 * rho), 0.0


def pbe_correlation(rho, t):
    """epsilon, v_rho and v_sigma of PBE correlation at rho and t = sigma rho^(-8/3)."""
    sigma = t * rho ** (8.0 / 3.0)
    energy = pbe_correlation_energy(rho, sigma)
    v_rho = derivative(lambda x: pbe_correlation_energy(x, sigma), rho, 1e-4 * rho)
    v_sigma = derivative(lambda x: pbe_correlation_energy(rho, x), sigma, 1e-4 * sigma + 1e-30 * rho ** (8.0 / 3.0))
    return energy / rho, v_rho, v_sigma


def pbe(rho, t):
    """epsilon, v_rho and v_sigma of PBE exchange and correlation."""
    return tuple(x + c for x, c in zip(pbe_exchange(rho, t), pbe_correlation(rho, t)))


def scales(rho):
    return rho ** (1.0 / 3.0), rho ** (1.0 / 3.0), rho ** (-4.0 / 3.0)


def gradient_correction_scaled(t, rho=REFERENCE_DENSITY):
    """PBE correlation less its uniform-gas part at the reference density, over the kernel's scale."""
    full = pbe_correlation(rho, t)
    uniform = pw92(rho)
    return tuple((c - u) / scale for c, u, scale in zip(full, uniform, scales(rho)))


# bands
def band_span(index, word, rows):
    """(start, width) of band index, so that x = start + u width for u in [0, 1]."""
    base, shift, _ = band_fields(word, rows)
    if index == 0:
        return 0.0, 2.0 ** (base - 127)
    key = 4 * base + (index - 1) * (1 << shift)
    exponent = (key >> 2) - 127
    start = 2.0 ** exponent * (1.0 + (key & 3) / 4.0)
    return start, 2.0 ** (exponent - (2 - shift))


def solve(normal):
    """Gauss-Jordan elimination of a 4 x 5 augmented system, with partial pivoting."""
    for column in range(4):
        pivot = max(range(column, 4), key=lambda row: abs(normal[row][column]))
        normal[column], normal[pivot] = normal[pivot], normal[column]
        for row in range(4):
            if row != column:
                factor = normal[row][column] / normal[column][column]
                for k in range(column, 5):
                    normal[row][k] -= factor * normal[column][k]
    return [normal[i][4] / normal[i][i] for i in range(4)]


def fit_cubic(function, nodes=FIT_NODES, rounds=LAWSON_ROUNDS):
    """Cubic in u on [0, 1] with close to the least largest relative error, in double.

    We start from least squares of the relative error at Chebyshev-Lobatto nodes, then reweight
    each node by its own error (Lawson's iteration), which moves the fit towards the minimax one.
    """
    points = [0.5 - 0.5 * math.cos(math.pi * k / (nodes - 1)) for k in range(nodes)]
    values = [function(u) for u in points]
    if not any(values):
        return [0.0, 0.0, 0.0, 0.0]

    # a function that vanishes at an end (correlation at rho = 0) is fitted by absolute error there
    floor = 1e-3 * max(abs(value) for value in values)
    sizes = [max(abs(value), floor) for value in values]
    weights = [1.0] * nodes
    coefficients = None
    for _ in range(rounds + 1):
        normal = [[0.0] * 5 for _ in range(4)]
        for u, value, size, weight in zip(points, values, sizes, weights):
            scaled = weight / (size * size)
            powers = [1.0, u, u * u, u * u * u]
            for i in range(4):
                for j in range(4):
                    normal[i][j] += scaled * powers[i] * powers[j]
                normal[i][4] += scaled * powers[i] * value
        coefficients = solve(normal)
        errors = [abs(cubic(coefficients, u) - value) / size for u, value, size in zip(points, values, sizes)]
        total = sum(weight * error for weight, error in zip(weights, errors))
        if total == 0.0:
            break
        weights = [weight * error / total for weight, error in zip(weights, errors)]
    return coefficients


def cubic(coefficients, u):
    c0, c1, c2, c3 = coefficients
    return ((c3 * u + c2) * u + c1) * u + c0


def filler(row):
    """Coefficients of a row that no fit writes, so that every row can be loaded and read back."""
    return tuple((0x01010101 << (row % 8)) ^ (0x5A000000 >> word) for word in range(4))


def fitted_table(gradient_function, density_function, density_word, gradient_word):
    """256 rows (c0, c1, c2, c3) as binary32 bits: gradient rows of G(t), density rows of H(rho)."""
    rows = [None] * 256
    gradient_count = band_fields(gradient_word, GRADIENT_ROWS)[2]
    density_count = band_fields(density_word, DENSITY_ROWS)[2]
    for function in range(3):
        for index in range(gradient_count):
            start, width = band_span(index, gradient_word, GRADIENT_ROWS)
            coefficients = fit_cubic(lambda u: gradient_function(start + u * width)[function])
            rows[gradient_row(function, index)] = tuple(from_float(c) for c in coefficients)
        for index in range(density_count):
            start, width = band_span(index, density_word, DENSITY_ROWS)
            coefficients = fit_cubic(lambda u: density_function(start + u * width)[function])
            rows[density_row(function, index)] = tuple(from_float(c) for c in coefficients)
    return [rows[row] if rows[row] is not None else filler(row) for row in range(256)]


def exchange_table(density_word=DENSITY_BANDS_RESET, gradient_word=GRADIENT_BANDS_RESET):
    """PBE exchange: wholly in the gradient rows, with zero density rows."""
    return fitted_table(pbe_exchange_scaled, lambda rho: (0.0, 0.0, 0.0), density_word, gradient_word)


def exchange_correlation_table(density_word=DENSITY_BANDS_RESET, gradient_word=GRADIENT_BANDS_RESET):
    """PBE exchange and correlation: the uniform-gas correlation in the density rows, and exchange with the
    gradient correction of correlation at the reference density in the gradient rows."""
    def gradient_function(t):
        return tuple(x + c for x, c in zip(pbe_exchange_scaled(t), gradient_correction_scaled(t)))
    return fitted_table(gradient_function, pw92, density_word, gradient_word)


# the layout before the bands: exponent intervals of rho and t, a cubic over rho's mantissa, no scale
INTERVAL_T = (0.25, 0.75, 1.5, 3.0, 16.0)


def interval_table():
    """The old layout's table: like its own generator, one t for each interval of t and a least-squares fit of
    the relative error over each interval of rho."""
    rows = [None] * 256
    for f in range(3):
        for ts in range(5):
            for rs in range(16):
                def target(u, rs=rs, ts=ts, f=f):
                    return pbe_exchange(2.0 ** (rs - 15) * (1.0 + u), INTERVAL_T[ts])[f]
                rows[80 * f + 16 * ts + rs] = tuple(from_float(c) for c in fit_cubic(target, 33, rounds=0))
    return [rows[row] if rows[row] is not None else filler(row) for row in range(256)]


def interval_kernel(rho, t, table):
    """epsilon, v_rho and v_sigma words of the old layout for rho and t words above the threshold."""
    rs = min(max(((rho >> 23) & 0xFF) - 112, 0), 15)
    ts = min(max(((t >> 23) & 0xFF) - 125, 0), 4)
    u = add(0x3F800000 | (rho & 0x7FFFFF), 0xBF800000)
    values = []
    for f in range(3):
        c0, c1, c2, c3 = table[80 * f + 16 * ts + rs]
        values.append(fma(fma(fma(c3, u, c2), u, c1), u, c0))
    return values
