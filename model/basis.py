"""Steps 1 and 2 of the specification: radial factors per shell, then basis values and gradients."""

from collections import namedtuple

from fp32 import POS_ZERO, add, fma, mul, neg
from evaluators import exp2

MINUS_TWO_LN2 = 0xBFB17218
MAX_FUNCTIONS = 32

# Functions of each shell type, as pairs of Cartesian indices; type 3 is read as s
SHELL_FUNCTIONS = {0: [()], 1: [(0,), (1,), (2,)], 2: [(0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2)]}

Record = namedtuple("Record", "kind first delta r r_prime")


def shell_kind(kind):
    return 0 if kind == 3 else kind


def radial(point, shells):
    """One record per shell: type, first function (at most 32), (dx, dy, dz), R and R'.

    point is (x, y, z, w) and each shell is (kind, (cx, cy, cz), [(beta, c), ...]), all binary32 bits.
    """
    x, y, z = point[0], point[1], point[2]
    records = []
    first = 0
    for kind, centre, primitives in shells:
        kind = shell_kind(kind)
        dx = add(x, neg(centre[0]))
        dy = add(y, neg(centre[1]))
        dz = add(z, neg(centre[2]))
        r2 = fma(dz, dz, fma(dy, dy, mul(dx, dx)))
        r = POS_ZERO
        s = POS_ZERO
        for beta, c in primitives:
            e = exp2(mul(beta, neg(r2)))
            t = mul(c, e)
            r = add(r, t)
            s = fma(beta, t, s)
        records.append(Record(kind, first, (dx, dy, dz), r, mul(s, MINUS_TWO_LN2)))
        first = min(MAX_FUNCTIONS, first + len(SHELL_FUNCTIONS[kind]))
    return records


def function_count(records):
    if not records:
        return 0
    last = records[-1]
    return min(MAX_FUNCTIONS, last.first + len(SHELL_FUNCTIONS[last.kind]))


def cartesian_function(record, indices):
    """(phi, d/dx phi, d/dy phi, d/dz phi) of one function of a shell."""
    d = record.delta
    r = record.r
    r_prime = record.r_prime
    if not indices:
        return (r, mul(d[0], r_prime), mul(d[1], r_prime), mul(d[2], r_prime))
    if len(indices) == 1:
        i = indices[0]
        h = mul(d[i], r_prime)
        gradient = [fma(d[k], h, r) if k == i else mul(d[k], h) for k in range(3)]
        return (mul(d[i], r), *gradient)
    i, j = indices
    p = mul(d[i], d[j])
    h = mul(p, r_prime)
    if i == j:
        q = {i: mul(add(d[i], d[i]), r)}
    else:
        q = {i: mul(d[j], r), j: mul(d[i], r)}
    gradient = [fma(d[k], h, q[k]) if k in q else mul(d[k], h) for k in range(3)]
    return (mul(p, r), *gradient)


def cartesian(records):
    """Basis values of the point, functions[mu] = (phi, d/dx, d/dy, d/dz) for mu < N."""
    functions = []
    for record in records:
        for indices in SHELL_FUNCTIONS[record.kind]:
            if len(functions) == MAX_FUNCTIONS:
                return functions
            functions.append(cartesian_function(record, indices))
    return functions
