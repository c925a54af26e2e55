"""Writes the stimulus and expected results of the core unit bench, one folder a case.

usage: make_core_cases.py OUTPUT_FOLDER
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from fp32 import POS_ZERO, NEG_ZERO, QNAN  # noqa: E402
from core import dphi, chains, chi, v_products  # noqa: E402

# Block sizes and points per block; a third entry of 1 keeps the previous density block, as a host may send
# an end marker between batches of one block
CASES = {
    "full": [(32, 24)],
    "small": [(1, 6), (2, 6), (3, 6), (4, 6), (5, 6), (11, 6), (12, 6), (13, 6)],
    "mixed": [(7, 5), (32, 6), (20, 4), (1, 3), (32, 5), (13, 7), (8, 4), (25, 3)],
    "empty": [(3, 4), (0, 3), (5, 4), (0, 2)],
    "markers": [(2, 16), (2, 16, 1), (2, 0, 1), (2, 0, 1), (3, 16), (3, 16, 1), (3, 16, 1), (0, 16), (5, 16),
                (5, 0, 1), (5, 16, 1)],
}
SEED = 20261222


def value(rng):
    """A binary32 pattern of moderate size, with some zeros and subnormals (which read as zeros)."""
    pick = rng.random()
    if pick < 0.03:
        return POS_ZERO
    if pick < 0.05:
        return NEG_ZERO
    if pick < 0.07:
        return rng.getrandbits(1) << 31 | rng.getrandbits(23)
    return rng.getrandbits(1) << 31 | rng.randint(124, 130) << 23 | rng.getrandbits(23)


def write_words(path, comment, words, digits=8):
    with open(path, "w") as out:
        out.write(f"// {comment}\n")
        for word in words:
            out.write(f"{word:0{digits}x}\n")


def make_case(folder, blocks, rng):
    os.makedirs(folder, exist_ok=True)
    block_words = []
    density_words = []
    point_words = []
    expect = {"dphi": [], "chi": [], "rho": [], "v": [], "chains": []}
    point = 0

    for functions, count, *keep in blocks:
        block_words += [functions, count, 1 if keep else 0]

        # Elements outside the block are never read, so they hold NaNs and noise
        if not keep:
            density = [rng.choice([QNAN, 0x7F800000, rng.getrandbits(32)]) for _ in range(1024)]
            for nu in range(functions):
                for mu in range(functions):
                    density[32 * nu + mu] = value(rng)
        density_words += density

        for _ in range(count):
            phi = [[value(rng) for _ in range(4)] for _ in range(functions)]
            coefs = [value(rng) for _ in range(4)]
            point_words += coefs
            for q in range(4):
                point_words += [phi[mu][q] if mu < functions else POS_ZERO for mu in range(32)]

            trace = []
            dphi_values = dphi(density, phi, functions, trace)
            expect["dphi"] += [(point, chain, data) for chain, data in trace]
            trace = []
            chain_values = chains(phi, dphi_values, functions, trace)
            expect["rho"] += [(point, chain, data) for chain, data in trace]
            expect["chains"] += [chain_values[q][j] for q in range(4) for j in range(8)]
            trace = []
            chi_values = chi(coefs, phi, functions, trace)
            expect["chi"] += [(point, chain, data) for chain, data in trace]
            expect["v"] += [(point, index, data) for index, data in v_products(phi, chi_values, functions)]
            point += 1

    write_words(os.path.join(folder, "blocks.hex"), "N, point count and density kept, of each block", block_words)
    write_words(os.path.join(folder, "density.hex"), "1024 density elements a block", density_words)
    write_words(os.path.join(folder, "points.hex"), "a, bx, by, bz, then component q of function mu at 32 q + mu",
                point_words)
    for name in ("dphi", "chi", "rho", "v"):
        write_words(os.path.join(folder, f"expect_{name}.hex"), f"{name} results in walk order: point, index, value",
                    [p << 48 | i << 32 | d for p, i, d in expect[name]], 16)
    write_words(os.path.join(folder, "expect_chains.hex"), "the 32 rho chains of each point, 8 q + j",
                expect["chains"])
    sizes = [len(blocks), point] + [len(expect[name]) for name in ("dphi", "chi", "rho", "v")]
    write_words(os.path.join(folder, "sizes.hex"), "blocks, points, dphi, chi, rho and V entries", sizes)


def main():
    output = sys.argv[1]
    for name, blocks in CASES.items():
        make_case(os.path.join(output, name), blocks, random.Random(f"{SEED}-{name}"))


if __name__ == "__main__":
    main()
