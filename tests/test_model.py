"""Checks of the reference model: physics in double precision, evaluator and fit accuracy, lane-count independence."""

import filecmp
import math
import os
import random
import sys
import tempfile
import traceback
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import functional_fit  # noqa: E402
import make_cases  # noqa: E402
from evaluators import exp2, invpow43  # noqa: E402
from fp32 import QNAN, add, fma, from_float, is_inf, is_nan, mul, to_float  # noqa: E402
from kernel import (DENSITY_BANDS_RESET, DENSITY_ROWS, GRADIENT_BANDS_RESET, GRADIENT_ROWS, band_fields,  # noqa: E402
                    density_band, density_row, gradient_band, gradient_row, kernel)
from xcq_model import THRESHOLD_RESET, Engine, words_of  # noqa: E402

UNIT_ROUNDOFF = 2.0 ** -24
TABLE = functional_fit.exchange_correlation_table()
EXCHANGE_TABLE = functional_fit.exchange_table()

# largest relative errors of epsilon, v_rho and v_sigma for PBE exchange on the reset bands, for s up to 5 and
# for s from 5 to 30
FIT_BOUNDS = (2.5e-5, 3.0e-5, 5.0e-4)
FIT_BOUNDS_LARGE_S = (2.5e-5, 3.0e-5, 1.1e-3)
XC_LIMITS = (0.3, 0.3, 0.6)


# random blocks
def random_shells(generator, functions_wanted):
    shells = []
    total = 0
    while total < functions_wanted:
        kind = generator.choice((0, 0, 1, 1, 2))
        if total + (1, 3, 6)[kind] > functions_wanted + 2:
            kind = 0
        centre = tuple(generator.uniform(-1.5, 1.5) for _ in range(3))
        count = generator.randint(1, 3)
        exponents = sorted((generator.uniform(0.15, 4.0) for _ in range(count)), reverse=True)
        coefficients = [generator.uniform(0.2, 0.8) for _ in range(count)]
        shells.append(make_cases.contracted(kind, centre, exponents, coefficients))
        total += (1, 3, 6)[kind]
    return shells


def random_points(generator, shells, count):
    centres = make_cases.atom_centres(shells)
    points = []
    for _ in range(count):
        centre = generator.choice(centres)
        offset = [generator.gauss(0.0, 0.9) for _ in range(3)]
        points.append(tuple(c + d for c, d in zip(centre, offset)) + (generator.uniform(0.01, 1.0),))
    return make_cases.to_bits(points)


def run_block(shells, matrix, points, threshold=THRESHOLD_RESET):
    """Runs one block through the packet interface and returns the engine, V' (bits) and the energies."""
    engine = Engine(TABLE, threshold, trace=True)
    packets = make_cases.block(shells, matrix, points)
    for packet in packets:
        engine.run(packet)
    potential = []
    for beat in engine.potential_beats[1:129]:
        potential.extend(words_of(beat))
    energies = [words_of(beat)[2] for beat in engine.energy_beats]
    return engine, potential, energies


def random_block(seed, n=None, points=16):
    generator = random.Random(seed)
    n = n or generator.randint(1, 12)
    shells = random_shells(generator, n)
    matrix = make_cases.density_matrix(shells, seed=seed + 1, perturbation=0.5)
    return shells, matrix, random_points(generator, shells, points)


# direct GGA formula
def gga_potential(trace):
    """V = sum w [v_rho phi phi + 2 v_sigma grad rho . (phi grad phi + phi grad phi)] in double, and its scale."""
    potential = [[0.0] * 32 for _ in range(32)]
    scale = [[0.0] * 32 for _ in range(32)]
    for record in trace:
        functions = [[to_float(c) for c in function] for function in record["functions"]]
        result = record["kernel"]
        w = to_float(record["point"][3])
        v_rho = to_float(result["p"][1])
        v_sigma = to_float(result["p"][2])
        gradient = [to_float(g) for g in result["gradient"]]
        for mu, phi_mu in enumerate(functions):
            for nu, phi_nu in enumerate(functions):
                terms = [v_rho * phi_mu[0] * phi_nu[0]]
                for k in range(3):
                    terms.append(2.0 * v_sigma * gradient[k] * phi_mu[0] * phi_nu[k + 1])
                    terms.append(2.0 * v_sigma * gradient[k] * phi_nu[0] * phi_mu[k + 1])
                potential[mu][nu] += w * sum(terms)
                scale[mu][nu] += abs(w) * sum(abs(term) for term in terms)
    return potential, scale


def potential_error(half_potential, trace, transpose=True):
    """Largest |V' + V'^T - V| over its bound; above 1 means a mismatch.

    A term of V' passes through at most 8 roundings (w v / 2, 2 w v_sigma g, the 4-term chi
    chain, the product) and each point's add rounds the partial sum once, so the error is
    below (8 + points) u times the sum of the absolute terms. We allow 12 + points.
    """
    direct, scale = gga_potential(trace)
    bound_factor = (12 + len(trace)) * UNIT_ROUNDOFF
    worst = 0.0
    for mu in range(32):
        for nu in range(32):
            upper = to_float(half_potential[32 * mu + nu])
            lower = to_float(half_potential[32 * nu + mu]) if transpose else upper
            difference = abs(upper + lower - direct[mu][nu])
            bound = bound_factor * scale[mu][nu] + 2.0 ** -120
            worst = max(worst, difference / bound)
    return worst


# tests: R1 and the energy
def test_potential_matches_gga_formula():
    for seed in range(12):
        shells, matrix, points = random_block(1000 + 7 * seed)
        engine, potential, _ = run_block(shells, matrix, points)
        ratio = potential_error(potential, engine.points)
        assert ratio <= 1.0, f"seed {seed}: error {ratio:.2f} of the bound"


def test_check_rejects_missing_transpose():
    """Test of the test: V' + V' in place of V' + V'^T must fail the same comparison."""
    rejected = 0
    for seed in range(6):
        shells, matrix, points = random_block(2000 + 7 * seed, n=3 + seed)
        engine, potential, _ = run_block(shells, matrix, points)
        if potential_error(potential, engine.points, transpose=False) > 1.0:
            rejected += 1
    assert rejected == 6, f"only {rejected} of 6 wrong transposes were caught"


def test_energy_matches_direct_sum():
    """E against sum w rho epsilon in double: 2 roundings per term and 16 adds, so (2 + 16) u of the absolute sum."""
    for seed in range(12):
        shells, matrix, points = random_block(3000 + 7 * seed)
        engine, _, energies = run_block(shells, matrix, points)
        direct = 0.0
        scale = 0.0
        for record in engine.points:
            result = record["kernel"]
            term = to_float(record["point"][3]) * to_float(result["rho"]) * to_float(result["p"][0])
            direct += term
            scale += abs(term)
        bound = 18 * UNIT_ROUNDOFF * scale + 2.0 ** -120
        assert abs(to_float(energies[0]) - direct) <= bound, f"seed {seed}"


def test_basis_and_density_match_double():
    """phi, grad phi and rho against the contracted Gaussians of the same binary32 inputs, in double.

    exp2 is within 4e-7. The exponent -beta r^2 carries about 6 roundings, which cost
    6 u beta r^2 ln 2 relative, and the rest fewer than 20 roundings, so each primitive is
    allowed 3e-6 (about 50 u) of |c 2^(-beta r^2)| (1 + beta r^2).
    """
    for seed in range(8):
        shells, matrix, points = random_block(4000 + 7 * seed)
        engine, _, _ = run_block(shells, matrix, points)
        for record in engine.points:
            point = [to_float(c) for c in record["point"][:3]]
            functions, scales = double_basis(engine.shells, point)
            for model, direct, size in zip(record["functions"], functions, scales):
                for component in range(4):
                    difference = abs(to_float(model[component]) - direct[component])
                    assert difference <= 3e-6 * size[component] + 2.0 ** -120, f"seed {seed}"
            n = len(functions)
            density = [[to_float(engine.density[32 * nu + mu]) for nu in range(n)] for mu in range(n)]
            rho = sum(density[mu][nu] * functions[mu][0] * functions[nu][0] for mu in range(n) for nu in range(n))
            rho_scale = sum(abs(density[mu][nu]) * scales[mu][0] * scales[nu][0] for mu in range(n) for nu in range(n))
            assert abs(to_float(record["kernel"]["rho"]) - rho) <= 8e-6 * rho_scale + 2.0 ** -120, f"seed {seed}"


def double_basis(shells, point):
    """Values and gradients of the shells' functions in double, with the scales of their error bounds."""
    functions = []
    scales = []
    for shell in shells:
        d = [p - to_float(c) for p, c in zip(point, shell.centre)]
        r2 = sum(x * x for x in d)
        terms = [(to_float(beta), to_float(c) * 2.0 ** (-to_float(beta) * r2)) for beta, c in shell.primitives]
        radial = sum(term for _, term in terms)
        slope = sum(-2.0 * math.log(2.0) * beta * term for beta, term in terms)
        size = sum(abs(term) * (1.0 + beta * r2) for beta, term in terms)
        slope_size = sum(2.0 * math.log(2.0) * beta * abs(term) * (1.0 + beta * r2) for beta, term in terms)
        powers_list = {0: [(0, 0, 0)], 1: [(1, 0, 0), (0, 1, 0), (0, 0, 1)],
                       2: [(2, 0, 0), (1, 1, 0), (1, 0, 1), (0, 2, 0), (0, 1, 1), (0, 0, 2)]}[shell.kind]
        for powers in powers_list:
            angular = math.prod(x ** n for x, n in zip(d, powers))
            value = [angular * radial]
            scale = [abs(angular) * size]
            for k in range(3):
                lowered = list(powers)
                derivative = 0.0
                derivative_size = 0.0
                if powers[k]:
                    lowered[k] -= 1
                    factor = powers[k] * math.prod(x ** n for x, n in zip(d, lowered))
                    derivative = factor * radial
                    derivative_size = abs(factor) * size
                value.append(derivative + angular * d[k] * slope)
                scale.append(derivative_size + abs(angular * d[k]) * slope_size)
            functions.append(value)
            scales.append(scale)
    return functions[:32], scales[:32]


# tests: R3, the lane walk
def lane_walk(points_data, density, lanes, kernel_cycles=143, latency=4, scoreboard=True):
    """Issues the slot items of the specification L at a time through a scoreboard and FMAs of the given latency.

    points_data holds each point's functions, weight and N. A result is written back latency
    cycles after issue, and an item reads its chain when it issues, so a missed hazard changes
    the values. The kernel takes 143 cycles, the longest that its unit test measured. Returns the
    rho chains, the V' store and the number of cycles that waited on a chain or on an operand.
    """
    count = len(points_data)
    items = []
    last_rho = {}
    for s in range(count + 1):
        if s < count:
            n = points_data[s]["n"]
            items += [("dphi", s, mu, nu) for nu in range(n) for mu in range(n)]
        if s >= 1:
            n = points_data[s - 1]["n"]
            items += [("chi", s - 1, q, nu) for q in range(4) for nu in range(n)]
        if s < count:
            n = points_data[s]["n"]
            items += [("rho", s, q, j, 8 * b + j) for b in range(4) for q in range(4) for j in range(8) if 8 * b + j < n]
            last_rho[s] = len(items) - 1
        if s >= 1:
            n = points_data[s - 1]["n"]
            items += [("v", s - 1, mu, nu) for mu in range(n) for nu in range(n)]

    registers = {}
    ready = {}
    pending = []
    potential = [0] * 1024
    coefficients = {}
    kernel_done = {}
    rho_written = {}
    waits = {"chain": 0, "operand": 0}
    cycle = 0
    position = 0
    while position < len(items) or pending:
        for entry in [entry for entry in pending if entry[0] <= cycle]:
            registers[entry[1]] = entry[2]
            pending.remove(entry)

        # kernel of a point once its last chain term is written back
        for s in range(count):
            if s not in kernel_done and position > last_rho[s] and rho_written[s] <= cycle:
                chains = [[registers.get(("rho", s, q, j), 0) for j in range(8)] for q in range(4)]
                result = kernel(chains, points_data[s]["w"], THRESHOLD_RESET, TABLE)
                coefficients[s] = [result["a"]] + result["b"]
                kernel_done[s] = cycle + kernel_cycles

        issued = 0
        while issued < lanes and position < len(items):
            item = items[position]
            kind, s = item[0], item[1]
            functions = points_data[s]["functions"]
            chain = None
            if kind == "dphi":
                chain = ("dphi", s, item[2])
                operand_ready = True
            elif kind == "rho":
                chain = ("rho", s, item[2], item[3])
                operand_ready = ready[("dphi", s, item[4])] <= cycle
            elif kind == "chi":
                chain = ("chi", s, item[3])
                operand_ready = kernel_done.get(s, cycle + 1) <= cycle
            else:
                operand_ready = ready[("chi", s, item[3])] <= cycle
            if not operand_ready:
                waits["operand"] += 1
                break
            if scoreboard and chain is not None and ready.get(chain, 0) > cycle:
                waits["chain"] += 1
                break

            if kind == "dphi":
                mu, nu = item[2], item[3]
                value = fma(density[32 * nu + mu], functions[nu][0], registers.get(chain, 0))
            elif kind == "rho":
                q, mu = item[2], item[4]
                value = fma(functions[mu][q], registers[("dphi", s, mu)], registers.get(chain, 0))
                rho_written[s] = cycle + latency
            elif kind == "chi":
                q, nu = item[2], item[3]
                value = fma(coefficients[s][q], functions[nu][q], registers.get(chain, 0))
            else:
                mu, nu = item[2], item[3]
                index = 32 * mu + nu
                potential[index] = add(potential[index], mul(functions[mu][0], registers[("chi", s, nu)]))
            if chain is not None:
                pending.append((cycle + latency, chain, value))
                ready[chain] = cycle + latency
            issued += 1
            position += 1
        cycle += 1
    chains = {key: value for key, value in registers.items() if key[0] == "rho"}
    return chains, potential, waits


def walk_inputs(seed, n, count):
    shells, matrix, points = random_block(seed, n=n, points=count)
    engine, potential, _ = run_block(shells, matrix, points)
    data = [{"functions": record["functions"], "w": record["point"][3], "n": len(record["functions"])}
            for record in engine.points[:count]]
    return engine, potential, data


def test_results_independent_of_lane_count():
    for n in (3, 9, 32):
        engine, potential, data = walk_inputs(5000 + n, n, 16)
        reference = None
        for lanes in (2, 3, 4):
            chains, walked, _ = lane_walk(data, engine.density, lanes)
            assert walked == potential, f"N = {n}, L = {lanes}: V' differs from the model"
            if reference is None:
                reference = chains
            assert chains == reference, f"N = {n}, L = {lanes}: chains differ from L = 2"


def test_nothing_waits_at_full_block():
    engine, _, data = walk_inputs(5100, 32, 3)
    for lanes in (2, 3, 4):
        _, _, waits = lane_walk(data, engine.density, lanes)
        assert waits == {"chain": 0, "operand": 0}, f"L = {lanes} at N = 32 waits: {waits}"


def test_walk_check_rejects_missing_scoreboard():
    """Test of the test: without the chain hazard check, a small block reads stale chains."""
    engine, potential, data = walk_inputs(5200, 3, 4)
    chains, walked, _ = lane_walk(data, engine.density, 4, scoreboard=False)
    reference, _, _ = lane_walk(data, engine.density, 4)
    assert chains != reference or walked != potential, "the walk gave the model's values without a scoreboard"


# tests: R7 and the threshold
def threshold_block():
    case = make_cases.threshold_case()
    engine = Engine(make_cases.layout_table(*make_cases.case_bands(case)), case["threshold"], trace=True)
    for packet in case["stream"]:
        engine.run(packet)
    return case, engine


def test_far_point_contributes_nothing():
    case, engine = threshold_block()
    far = [record for record in engine.points
           if min(math.dist([to_float(c) for c in record["point"][:3]], (x, 0.0, 0.0)) for x in (-12.0, 12.0)) > 35.0]
    assert len(far) == 3, "the threshold case should hold three points beyond every shell"
    for record in far:
        result = record["kernel"]
        assert all(function == (0, 0, 0, 0) for function in record["functions"])
        assert result["rho"] == 0 and not result["active"]
        assert result["e"] == 0 and result["a"] == 0 and result["b"] == [0, 0, 0]
        assert all(value == 0 for value in record["chi"])
    for beat in engine.energy_beats + engine.potential_beats:
        assert not any(is_nan(word) or is_inf(word) for word in words_of(beat))


def test_zero_threshold_lets_scale_overflow():
    """With a zero threshold a point of rho = 0 reaches the table with r = +inf, so its outputs are NaN."""
    chains = [[0] * 8, [0] * 8, [0] * 8, [0] * 8]
    result = kernel(chains, from_float(1.0), 0, TABLE)
    assert result["active"] and all(is_nan(value) for value in result["p"][:2])


def test_scale_finite_from_reset_threshold():
    """At rho = 2^-47 and a large gradient r, r r, x, m and t stay finite, and so do the outputs."""
    chains = [[THRESHOLD_RESET] + [0] * 7, [from_float(1e-6)] + [0] * 7, [0] * 8, [0] * 8]
    result = kernel(chains, from_float(1.0), THRESHOLD_RESET, TABLE)
    assert result["active"] and not is_inf(result["t"])
    assert not any(is_nan(value) or is_inf(value) for value in result["p"] + result["b"] + [result["a"], result["e"]])


def test_threshold_straddle():
    case, engine = threshold_block()
    theta = to_float(case["threshold"])
    near = [record["kernel"] for record in engine.points
            if abs(to_float(record["kernel"]["rho"]) / theta - 1.0) < 1e-4]
    at = [result for result in near if result["rho"] == case["threshold"]]
    below = [result for result in near if to_float(result["rho"]) < theta]
    above = [result for result in near if to_float(result["rho"]) > theta]
    assert len(at) == len(below) == len(above) == 1, "the case needs one point at, below and above theta"
    assert at[0]["active"] and above[0]["active"]
    assert not below[0]["active"] and below[0]["p"] == [0, 0, 0] and below[0]["e"] == 0


def test_threshold_nan_compares_false():
    """The specification reads rho >= theta as false for a NaN, so a NaN theta keeps every point out."""
    chains = [[from_float(0.25)] + [0] * 7] + [[from_float(0.01)] + [0] * 7 for _ in range(3)]
    result = kernel(chains, from_float(1.0), QNAN, TABLE)
    assert not result["active"], "a NaN threshold let the point through"


# tests: evaluators
def test_exp2_accuracy():
    """The expansion's error is (ln 2 / 64)^3 / 6 < 2^-22. Rounding y to 2^-23 adds up to
    ln 2 * 2^-24 and K0 and the last fma up to 2^-24 each, so we allow 2^-22 + 2.8 * 2^-24.
    """
    generator = random.Random(6000)
    bound = (math.log(2.0) / 64.0) ** 3 / 6.0 + 2.8 * UNIT_ROUNDOFF
    worst = 0.0
    for k in range(40000):
        y = generator.uniform(-126.0, 127.9) if k % 2 else generator.uniform(-2.0, 2.0)
        bits = from_float(y)
        y = to_float(bits)
        exact = 2.0 ** y
        worst = max(worst, abs(to_float(exp2(bits)) - exact) / exact)
    assert worst <= bound, f"worst relative error {worst:.3e}, bound {bound:.3e}"
    assert exp2(from_float(128.0)) == 0x7F800000
    assert exp2(from_float(-126.5)) == 0
    assert exp2(from_float(-126.0)) == 0x00800000
    assert exp2(QNAN) == QNAN
    assert exp2(0) == from_float(1.0)


def test_invpow43_accuracy():
    """The cubic term gives (140/81) (1/64)^3 = 6.6e-6, and three roundings add 3 * 2^-24."""
    generator = random.Random(6100)
    bound = 140.0 / 81.0 / 64.0 ** 3 + 3 * UNIT_ROUNDOFF
    worst = 0.0
    for _ in range(40000):
        bits = from_float(2.0 ** generator.uniform(-95.0, 94.0))
        rho = to_float(bits)
        exact = rho ** (-4.0 / 3.0)
        worst = max(worst, abs(to_float(invpow43(bits)) - exact) / exact)
    assert worst <= bound, f"worst relative error {worst:.3e}, bound {bound:.3e}"
    assert invpow43(0) == 0x7F800000
    assert invpow43(0x7F800000) == 0
    assert invpow43(from_float(-1.0)) == QNAN
    assert invpow43(from_float(1.0)) == from_float(1.0)


# tests: the fma against exact rational arithmetic
def exact_fma(a, b, c):
    """fma from the specification's rules, with Fraction arithmetic."""
    values = []
    for x in (a, b, c):
        if (x >> 23) & 0xFF == 0:
            x &= 0x80000000
        values.append(x)
    a, b, c = values
    if any(is_nan(x) for x in values):
        return QNAN
    floats = [to_float(x) for x in values]
    product_infinite = is_inf(a) or is_inf(b)
    if product_infinite and (floats[0] == 0 or floats[1] == 0):
        return QNAN
    if product_infinite or is_inf(c):
        product = floats[0] * floats[1] if product_infinite else 0.0
        if product_infinite and is_inf(c) and (product > 0) != (floats[2] > 0):
            return QNAN
        return from_float(product if product_infinite else floats[2])
    exact = Fraction(floats[0]) * Fraction(floats[1]) + Fraction(floats[2])
    if exact == 0:
        product_negative = (a ^ b) >> 31 and (floats[0] == 0 or floats[1] == 0)
        return 0x80000000 if product_negative and c >> 31 and floats[2] == 0 else 0
    negative = exact < 0
    magnitude = abs(exact)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2):
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        exponent += 1
    sign = 0x80000000 if negative else 0
    if exponent < -126:
        return sign
    if exponent > 127:
        return sign | 0x7F800000
    return sign | ((exponent + 127) << 23) | (whole & 0x7FFFFF)


def test_fma_against_exact_arithmetic():
    generator = random.Random(6200)
    specials = [0, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x7F7FFFFF, 0xFF7FFFFF,
                0x7F800000, 0xFF800000, QNAN, 0x3F800000, 0xBF800000, 0x33800000]
    for k in range(30000):
        operands = []
        for _ in range(3):
            choice = generator.random()
            if choice < 0.1:
                operands.append(generator.choice(specials))
            elif choice < 0.4:
                operands.append(generator.getrandbits(32))
            else:
                operands.append(from_float(generator.uniform(-4.0, 4.0) * 2.0 ** generator.randint(-70, 70)))
        if k % 3 == 0:
            product = mul(operands[0], operands[1])
            if not is_nan(product) and not is_inf(product):
                operands[2] = product ^ 0x80000000 ^ (generator.getrandbits(3))
        a, b, c = operands
        assert fma(a, b, c) == exact_fma(a, b, c), f"fma({a:08X}, {b:08X}, {c:08X})"


# tests: packets
def test_packet_numbering_and_layout():
    shells = make_cases.methane()
    matrix = make_cases.density_matrix(shells, seed=7000)
    points = make_cases.to_bits(make_cases.grid_points(shells, 32, seed=7001))
    engine = Engine(TABLE, trace=True)
    for _ in range(2):
        for packet in make_cases.block(shells, matrix, points):
            engine.run(packet)
    assert [words_of(beat)[:2] for beat in engine.energy_beats] == [[1, k] for k in range(4)]
    assert all(words_of(beat)[3:] == [0] * 5 for beat in engine.energy_beats)
    assert len(engine.potential_beats) == 2 * 129
    for block_number in range(2):
        packet = engine.potential_beats[129 * block_number:129 * (block_number + 1)]
        assert words_of(packet[0]) == [2, block_number, 0, 0, 0, 0, 0, 0]
        elements = [word for beat in packet[1:] for word in words_of(beat)]
        assert all(elements[32 * mu + nu] == 0 for mu in range(32) for nu in range(32) if mu >= 9 or nu >= 9)
        assert any(elements[32 * mu + nu] != 0 for mu in range(9) for nu in range(9))
    first = engine.potential_beats[1:129]
    second = engine.potential_beats[130:258]
    assert first == second, "the second block did not start from a cleared store"


def test_reset_clears_numbers_and_store():
    shells = make_cases.methane()
    matrix = make_cases.density_matrix(shells, seed=7100)
    points = make_cases.to_bits(make_cases.grid_points(shells, 16, seed=7101))
    packets = make_cases.block(shells, matrix, points)
    engine = Engine(TABLE)
    for packet in packets[:-1]:
        engine.run(packet)
    engine.reset()
    for packet in packets:
        engine.run(packet)
    fresh = Engine(TABLE)
    for packet in packets:
        fresh.run(packet)
    assert engine.energy_beats[-1:] == fresh.energy_beats
    assert engine.potential_beats == fresh.potential_beats


def test_cases_are_current():
    """The committed cases are exactly what the generator writes now."""
    with tempfile.TemporaryDirectory() as folder:
        for name, make in make_cases.CASES.items():
            make_cases.write_case(folder, name, make())
        make_cases.write_bad_inputs(folder)
        committed = os.path.join(ROOT, "tests", "cases")
        files = [(name, file_name) for name in make_cases.CASES
                 for file_name in ("sizes.hex", "stream.hex", "energy.hex", "potential.hex", "table.hex")]
        files.append(("fit_intervals", "table.hex"))
        for name, file_name in files:
            generated = os.path.join(folder, name, file_name)
            assert filecmp.cmp(generated, os.path.join(committed, name, file_name), shallow=False), \
                f"tests/cases/{name}/{file_name} differs from the generator"


# tests: band selection
def test_gradient_bands_at_reset():
    """Band 0 is linear below 1/4, half octaves follow up to 2^16, and the value at 2^16 is held beyond."""
    cases = [(0.0, 0, 0.0), (0.125, 0, 0.5), (0.25, 1, 0.0), (0.3125, 1, 0.5), (0.375, 2, 0.0), (1.0, 5, 0.0),
             (1.5, 6, 0.0), (49151.0, 35, 0.99993896484375), (49152.0, 36, 0.0), (65536.0, 36, 1.0),
             (3.0e38, 36, 1.0)]
    for t, band, u in cases:
        assert gradient_band(from_float(t), GRADIENT_BANDS_RESET) == (band, from_float(u)), f"t = {t}"
    for word in (0x7F800000, 0x7FC00000):
        assert gradient_band(word, GRADIENT_BANDS_RESET) == (36, from_float(1.0)), f"t word {word:08X}"


def test_density_bands_at_reset():
    """Band 0 is linear below 2^-20, octaves follow up to 2^10, and the sign of rho is ignored."""
    cases = [(0.0, 0, 0.0), (2.0 ** -21, 0, 0.5), (2.0 ** -20, 1, 0.0), (3.0 * 2.0 ** -20, 2, 0.5), (100.0, 27, 0.5625),
             (640.0, 30, 0.25), (1024.0, 30, 1.0), (-100.0, 27, 0.5625)]
    for rho, band, u in cases:
        assert density_band(from_float(rho), DENSITY_BANDS_RESET) == (band, from_float(u)), f"rho = {rho}"


def test_band_fields_at_their_limits():
    # a shift of 3 reads as 2, a count of 0 as 1, and a count above the rows as the rows
    three = from_float(3.0)
    assert gradient_band(three, 0x00280376) == gradient_band(three, 0x00280276) == (11, from_float(0.5))
    assert gradient_band(from_float(3.0), 0x0000007D) == (0, from_float(1.0))
    assert gradient_band(from_float(0.125), 0x0000007D) == (0, from_float(0.5))
    assert gradient_band(from_float(2.0 ** 60), 0x007F017D) == (47, from_float(1.0))
    assert density_band(from_float(2.0 ** 60), 0x007F026B) == (31, from_float(1.0))

    # bases of 254 and 255 read as 253, whose band 0 scale word is 2^-126
    for word in (0x000101FE, 0x000101FF, 0x000101FD):
        assert gradient_band(from_float(5.0), word) == (0, from_float(5.0 * 2.0 ** -126))
        assert gradient_band(from_float(0.5), word) == (0, 0)

    # base 1, band 0 scale word 2^126
    assert gradient_band(0, 0x007F0201) == (0, 0)
    assert gradient_band(from_float(2.0 ** -100), 0x007F0201) == (27, 0)

    # quarter-octave bands
    assert density_band(from_float(0.078125), 0x0008007B) == (2, 0)
    assert density_band(from_float(0.0625 * 0.999), 0x0008007B)[0] == 0


def test_rows_stay_in_their_function():
    gradient_rows = {gradient_row(f, j) for f in range(3) for j in range(GRADIENT_ROWS)}
    density_rows = {density_row(f, i) for f in range(3) for i in range(DENSITY_ROWS)}
    assert not gradient_rows & density_rows
    assert gradient_rows | density_rows == set(range(240))


def test_band_cases_reach_the_edges():
    """Every band case holds t exactly on a band's start, the clamp, and both ends of the density bands."""
    for name in ("bands_0", "bands_1", "bands_2", "bands_4"):
        case = make_cases.CASES[name]()
        density_word, gradient_word = make_cases.case_bands(case)
        engine = Engine(make_cases.layout_table(density_word, gradient_word), case["threshold"], trace=True,
                        density_bands=density_word, gradient_bands=gradient_word)
        for packet in case["stream"]:
            engine.run(packet)
        gradient_count = band_fields(gradient_word, GRADIENT_ROWS)[2]
        density_count = band_fields(density_word, DENSITY_ROWS)[2]
        seen = set()
        for record in engine.points:
            result = record["kernel"]
            if not result["active"]:
                continue
            gradient_index, gradient_u = gradient_band(result["t"], gradient_word)
            density_index = density_band(result["rho"], density_word)[0]
            if gradient_index > 0 and gradient_u == 0:
                seen.add("t on a band start")
            if gradient_index == gradient_count - 1 and gradient_u == from_float(1.0) and not is_nan(result["t"]):
                seen.add("t clamped")
            if result["t"] == 0:
                seen.add("t zero")
            seen.add(("rho band", density_index))
        assert {"t on a band start", "t clamped", "t zero", ("rho band", 0), ("rho band", density_count - 1)} <= seen, \
            f"{name} reaches only {sorted(map(str, seen))}"


# tests: the fit of PBE exchange
def fit_grid(s_low, s_high, count, rho_low=1e-6, rho_high=640.0):
    """(rho, half gradient) words over rho in [rho_low, rho_high] and s in [s_low, s_high], both log spaced."""
    grid = []
    for i in range(61):
        rho = rho_low * (rho_high / rho_low) ** (i / 60)
        for k in range(count):
            s = s_low * (s_high / s_low) ** (k / (count - 1))
            sigma = functional_fit.REDUCED_GRADIENT_SCALE * s * s * rho ** (8.0 / 3.0)
            grid.append((from_float(rho), from_float(math.sqrt(sigma) / 2.0)))
    return grid


def fit_errors(table, grid, layout="bands", correlation=False):
    """Largest relative errors of epsilon, v_rho and v_sigma against PBE of the same binary32 rho and sigma.

    With correlation, an error is taken relative to the sum of the exchange and correlation magnitudes,
    because v_sigma of the two parts can cancel.
    """
    worst = [0.0, 0.0, 0.0]
    for rho, half_gradient in grid:
        chains = [[rho] + [0] * 7, [half_gradient] + [0] * 7, [0] * 8, [0] * 8]
        result = kernel(chains, from_float(1.0), THRESHOLD_RESET, table)
        if layout == "intervals":
            values = functional_fit.interval_kernel(result["rho"], result["t"], table)
        else:
            values = result["p"]
        rho_value = to_float(result["rho"])
        t = to_float(result["sigma"]) * rho_value ** (-8.0 / 3.0)
        exchange = functional_fit.pbe_exchange(rho_value, t)
        if correlation:
            part = functional_fit.pbe_correlation(rho_value, t)
            exact = [x + c for x, c in zip(exchange, part)]
            sizes = [abs(x) + abs(c) for x, c in zip(exchange, part)]
        else:
            exact = exchange
            sizes = [abs(x) for x in exchange]
        for f in range(3):
            worst[f] = max(worst[f], abs(to_float(values[f]) - exact[f]) / sizes[f])
    return worst


def within(worst, bounds):
    return all(error <= bound for error, bound in zip(worst, bounds))


def report_errors(label, worst):
    print(f"     {label}: epsilon {worst[0]:.3e}, v_rho {worst[1]:.3e}, v_sigma {worst[2]:.3e}")


def test_exchange_fit_accuracy():
    worst = fit_errors(EXCHANGE_TABLE, fit_grid(0.1, 5.0, 201))
    report_errors("exchange, s 0.1 to 5", worst)
    assert within(worst, FIT_BOUNDS), f"errors {worst} above {FIT_BOUNDS}"
    worst = fit_errors(EXCHANGE_TABLE, fit_grid(5.0, 30.0, 61))
    report_errors("exchange, s 5 to 30", worst)
    assert within(worst, FIT_BOUNDS_LARGE_S), f"errors {worst} above {FIT_BOUNDS_LARGE_S}"


def test_exchange_correlation_fit_limit():
    """Correlation's gradient correction is fitted at one density, so this error is a limit of the layout."""
    for low, high in ((1e-6, 1e-3), (1e-3, 0.1), (0.1, 640.0)):
        worst = fit_errors(TABLE, fit_grid(0.1, 5.0, 41, low, high), correlation=True)
        report_errors(f"exchange and correlation, rho {low:g} to {high:g}, s 0.1 to 5", worst)
        assert within(worst, XC_LIMITS), f"errors {worst} above {XC_LIMITS}"


def band_width_error(gradient_word):
    """Largest relative error in double of PBE exchange's G fitted on the bands of gradient_word up to t = 2^16."""
    count = band_fields(gradient_word, 1 << 7)[2]
    worst = [0.0, 0.0, 0.0]
    for index in range(count):
        start, width = functional_fit.band_span(index, gradient_word, 1 << 7)
        for f in range(3):
            def target(u):
                return functional_fit.pbe_exchange_scaled(start + u * width)[f]
            coefficients = functional_fit.fit_cubic(target)
            for k in range(101):
                worst[f] = max(worst[f], abs(functional_fit.cubic(coefficients, k / 100) / target(k / 100) - 1.0))
    return worst


def test_band_width_choice():
    """Half octaves are the narrowest bands from 1/4 to 2^16 that fit in 48 rows; octaves are far worse."""
    errors = {}
    for label, word in (("octave", 0x0013027D), ("half octave", 0x0025017D), ("quarter octave", 0x0049007D)):
        errors[label] = band_width_error(word)
        report_errors(f"exchange in double, {label} bands", errors[label])
    assert errors["half octave"][2] < 2e-3 < errors["octave"][2]
    assert band_fields(0x0049007D, 1 << 7)[2] > GRADIENT_ROWS >= band_fields(0x0025017D, 1 << 7)[2]


def read_table(path):
    table = [None] * 256
    with open(path) as handle:
        for line in handle:
            if line.startswith("//"):
                continue
            row = int(line[0:2], 16)
            words = [int(line[2 + 8 * k:10 + 8 * k], 16) for k in range(4)]
            table[row] = tuple(reversed(words))
    return table


def test_fit_check_rejects_interval_layout():
    """Test of the test: the exponent-interval layout that preceded the bands must fail the accuracy check."""
    table = read_table(os.path.join(ROOT, "tests", "cases", "fit_intervals", "table.hex"))
    worst = fit_errors(table, fit_grid(0.1, 5.0, 201), layout="intervals")
    report_errors("intervals, s 0.1 to 5", worst)
    assert not within(worst, FIT_BOUNDS), "the interval layout passed the accuracy check"


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    selected = [(name, test) for name, test in tests if len(sys.argv) < 2 or any(word in name for word in sys.argv[1:])]
    passed = 0
    failed = 0
    for name, test in selected:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=2)
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
