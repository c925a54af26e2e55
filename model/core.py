"""Steps 3, 4, 6 and 7 of the specification: the work of the contraction lanes for one point.

A function is a sequence of its four components (phi, d/dx phi, d/dy phi, d/dz phi), and phi is the
list of the point's N functions. The density block D is the list of 1024 elements, element 32 nu + mu
holding D[mu][nu]. Each function takes an optional trace list, to which it appends (chain, value)
after every fma, in the order of the specification's loops.
"""

from fp32 import POS_ZERO, fma, mul


def dphi(D, phi, N, trace=None):
    """Step 3: (D phi)[mu] for mu < N, each chain summed over nu in ascending order."""
    result = [POS_ZERO] * N
    for nu in range(N):
        for mu in range(N):
            result[mu] = fma(D[32 * nu + mu], phi[nu][0], result[mu])
            if trace is not None:
                trace.append((mu, result[mu]))
    return result


def chains(phi, dphi, N, trace=None):
    """Step 4: chain[q][j] for q = rho, x, y, z and j = 0..7; a chain with no term stays +0.

    The trace names chain (q, j) as 8 q + j.
    """
    chain = [[POS_ZERO] * 8 for _ in range(4)]
    for b in range(4):
        for q in range(4):
            for j in range(8):
                mu = 8 * b + j
                if mu >= N:
                    continue
                chain[q][j] = fma(phi[mu][q], dphi[mu], chain[q][j])
                if trace is not None:
                    trace.append((8 * q + j, chain[q][j]))
    return chain


def chi(coefs, phi, N, trace=None):
    """Step 6: chi[nu] for nu < N from the kernel's coefficients (a, bx, by, bz)."""
    result = [POS_ZERO] * N
    for q in range(4):
        for nu in range(N):
            result[nu] = fma(coefs[q], phi[nu][q], result[nu])
            if trace is not None:
                trace.append((nu, result[nu]))
    return result


def v_products(phi, chi, N):
    """Step 7: the lanes' products as (32 mu + nu, mul(phi[mu], chi[nu])), mu outer and nu inner."""
    return [(32 * mu + nu, mul(phi[mu][0], chi[nu])) for mu in range(N) for nu in range(N)]
