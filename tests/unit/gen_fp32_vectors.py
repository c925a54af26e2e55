#!/usr/bin/env python3
"""Writes the unit-test vectors of xcq_fma and xcq_fadd from the binary32 model."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fp32  # noqa: E402

SEED = 20261222
MAX_NORMAL = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
INF = 0x7F800000
SIGN = 0x80000000


def pattern(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | (fraction & 0x7FFFFF)


def exponent_of(x):
    return (x >> 23) & 0xFF


def clamp_exponent(e):
    return min(max(e, 1), 254)


class Source:
    def __init__(self, seed):
        self.rng = random.Random(seed)

    def sign(self):
        return self.rng.getrandbits(1)

    def fraction(self):
        # Mostly random, with the edges of the significand now and then
        pick = self.rng.random()
        if pick < 0.05:
            return 0
        if pick < 0.10:
            return 0x7FFFFF
        if pick < 0.13:
            return 1
        if pick < 0.16:
            return 0x400000
        return self.rng.getrandbits(23)

    def normal(self, low=1, high=254, sign=None):
        s = self.sign() if sign is None else sign
        return pattern(s, self.rng.randint(clamp_exponent(low), clamp_exponent(high)), self.fraction())

    def subnormal(self):
        return pattern(self.sign(), 0, self.rng.randint(1, 0x7FFFFF))

    def nan(self):
        quiet = self.rng.getrandbits(1) << 22
        rest = self.rng.getrandbits(22)
        if quiet == 0 and rest == 0:
            rest = 1
        return pattern(self.sign(), 0xFF, quiet | rest)

    def raw(self):
        return self.rng.getrandbits(32)

    def special(self):
        return self.rng.choice(special_values(self))


def special_values(source):
    values = [
        0x00000000, 0x80000000,
        0x00000001, 0x807FFFFF, 0x00400000,
        MIN_NORMAL, MIN_NORMAL | SIGN, 0x00800001, 0x00FFFFFF,
        fp32.ONE, fp32.ONE | SIGN, 0x3F800001, 0x3FFFFFFF, 0x40000000,
        MAX_NORMAL, MAX_NORMAL | SIGN, 0x7F000000,
        INF, INF | SIGN,
        0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF,
        0x1F800000, 0x5F800000,
    ]
    return values


# Cases for the fused multiply-add

def fma_matrix(source):
    values = special_values(source)
    for a in values:
        for b in values:
            for c in values:
                yield "matrix", a, b, c


def fma_random(source, count):
    for _ in range(count):
        yield "wide", source.normal(), source.normal(), source.normal()
    for _ in range(count // 6):
        yield "raw", source.raw(), source.raw(), source.raw()


def fma_overlap(source, count, spread):
    # The addend sits within a few bits of the product, so every alignment and carry position comes up
    for _ in range(count):
        ea = source.rng.randint(1, 254)
        eb = source.rng.randint(max(1, 127 - ea - 100), min(254, 254 + 127 - ea - 30))
        product_exponent = ea + eb - 127
        ec = product_exponent + source.rng.randint(-spread, spread)
        yield "overlap", source.normal(ea, ea), source.normal(eb, eb), source.normal(ec, ec)


def fma_narrow(source, count):
    for _ in range(count):
        a = source.normal(124, 130)
        b = source.normal(124, 130)
        ec = exponent_of(a) + exponent_of(b) - 127 + source.rng.randint(-2, 2)
        yield "narrow", a, b, source.normal(ec, ec)


def fma_cancel(source, count):
    for _ in range(count):
        a = source.normal(60, 194)
        b = source.normal(60, 194)
        product = fp32.mul(a, b)
        if exponent_of(product) in (0, 0xFF):
            continue
        # Near cancellation: the rounded product minus a few units in the last place
        c = fp32.neg(product)
        c = (c & SIGN) | ((c & 0x7FFFFFFF) + source.rng.randint(-3, 3))
        yield "cancel", a, b, c

        # Exact cancellation: a short multiplier keeps the product exact
        bits = source.rng.randint(0, 10)
        short = pattern(source.sign(), source.rng.randint(100, 154), source.rng.getrandbits(bits) << (23 - bits))
        a_trimmed = a & ~((1 << bits) - 1)
        exact = fp32.mul(a_trimmed, short)
        if exponent_of(exact) in (0, 0xFF):
            continue
        yield "exact_zero", a_trimmed, short, fp32.neg(exact)


def fma_partial_cancel(source, count):
    # The addend matches the product's leading bits and differs below, so every depth of cancellation comes up
    for _ in range(count):
        a = source.normal(60, 194)
        b = source.normal(60, 194)
        product = fp32.mul(a, b)
        if exponent_of(product) in (0, 0xFF):
            continue
        kept = source.rng.randint(0, 23)
        low = (1 << (23 - kept)) - 1
        c = fp32.neg(product) & ~low | (source.rng.getrandbits(23 - kept) if kept < 23 else 0)
        yield "partial_cancel", a, b, c


def fma_zeros(source, count):
    zeros = [0x00000000, 0x80000000]
    for _ in range(count):
        a = source.rng.choice(zeros + [source.subnormal(), source.normal()])
        b = source.rng.choice(zeros + [source.subnormal()])
        if source.rng.getrandbits(1):
            a, b = b, a
        c = source.rng.choice(zeros + [source.subnormal(), source.normal()])
        yield "zero_product", a, b, c


def fma_subnormal_inputs(source, count):
    for _ in range(count):
        operands = [source.normal(), source.normal(), source.normal()]
        for index in source.rng.sample(range(3), source.rng.randint(1, 3)):
            operands[index] = source.subnormal()
        yield "subnormal_in", *operands


def fma_underflow(source, count):
    # Results around 2^-126, which flush to zero below it and may round up onto it
    for _ in range(count):
        ea = source.rng.randint(1, 126)
        product_exponent = source.rng.randint(-4, 4)
        eb = clamp_exponent(product_exponent - ea + 127)
        a = source.normal(ea, ea)
        b = source.normal(eb, eb)
        pick = source.rng.random()
        if pick < 0.3:
            c = source.rng.choice([0, SIGN])
        elif pick < 0.6:
            c = source.normal(1, 3)
        else:
            product = fp32.mul(a, b)
            c = fp32.neg(product) if product else source.normal(1, 2)
            c = (c & SIGN) | max(MIN_NORMAL, (c & 0x7FFFFFFF) + source.rng.randint(-8, 8))
        yield "underflow", a, b, c


def fma_ties(source, count):
    for _ in range(count):
        pick = source.rng.random()
        if pick < 0.5:
            # c plus an odd number of half units in its last place
            c = source.normal(40, 240)
            odd = 2 * source.rng.randint(0, 8) + 1
            a = pattern(source.sign(), 127 + odd.bit_length() - 1, (odd << (24 - odd.bit_length())) & 0x7FFFFF)
            b = pattern(source.sign(), exponent_of(c) - source.rng.choice([24, 24, 25]), 0)
            if source.rng.getrandbits(1):
                c = pattern(c >> 31, exponent_of(c), 0)
            yield "tie_addend", a, b, c
        else:
            # A product of 25 significant bits that ends in one, alone or with a zero addend
            significand = source.rng.randrange(1 << 23, (1 << 25) // 3) | 1
            a = pattern(source.sign(), source.rng.randint(40, 200), significand)
            b = pattern(source.sign(), source.rng.randint(60, 180), 0x400000)
            c = source.rng.choice([0, SIGN])
            yield "tie_product", a, b, c


def fma_overflow(source, count):
    for _ in range(count):
        pick = source.rng.random()
        if pick < 0.4:
            ea = source.rng.randint(127, 254)
            eb = clamp_exponent(254 - ea + 127 + source.rng.randint(-2, 2))
            yield "overflow", source.normal(ea, ea), source.normal(eb, eb), source.normal(200, 254)
        elif pick < 0.7:
            c = MAX_NORMAL | (source.sign() << 31)
            ea = source.rng.randint(110, 140)
            eb = 254 - 24 - ea + 127 + source.rng.randint(-2, 1)
            yield "overflow", pattern(source.sign(), ea, 0), pattern(source.sign(), eb, source.rng.choice([0, 0x400000, 0x7FFFFF])), c
        else:
            ea = source.rng.randint(190, 254)
            eb = source.rng.randint(190, 254)
            yield "overflow", source.normal(ea, ea), source.normal(eb, eb), source.rng.choice([0, source.normal(), MAX_NORMAL])


def fma_specials(source, count):
    for _ in range(count):
        operands = [source.normal(), source.normal(), source.normal()]
        for index in source.rng.sample(range(3), source.rng.randint(1, 3)):
            operands[index] = source.rng.choice([INF, INF | SIGN, source.nan(), 0, SIGN, source.subnormal()])
        yield "inf_nan", *operands


def fma_cases(count, seed):
    source = Source(seed)
    scale = count / 200000
    generators = [
        fma_matrix(source),
        fma_random(source, int(48000 * scale)),
        fma_overlap(source, int(36000 * scale), 30),
        fma_narrow(source, int(24000 * scale)),
        fma_cancel(source, int(12000 * scale)),
        fma_zeros(source, int(3000 * scale)),
        fma_subnormal_inputs(source, int(8000 * scale)),
        fma_underflow(source, int(16000 * scale)),
        fma_ties(source, int(12000 * scale)),
        fma_overflow(source, int(8000 * scale)),
        fma_specials(source, int(6000 * scale)),
        fma_partial_cancel(source, int(10000 * scale)),
    ]
    for generator in generators:
        for kind, a, b, c in generator:
            yield kind, (a, b, c), fp32.fma(a, b, c)


# Cases for the adder

def fadd_matrix(source):
    values = special_values(source)
    for a in values:
        for b in values:
            yield "matrix", a, b


def fadd_random(source, count):
    for _ in range(count):
        yield "wide", source.normal(), source.normal()
    for _ in range(count // 4):
        yield "raw", source.raw(), source.raw()


def fadd_close(source, count, spread):
    for _ in range(count):
        a = source.normal()
        eb = exponent_of(a) + source.rng.randint(-spread, spread)
        yield "close", a, source.normal(eb, eb)


def fadd_cancel(source, count):
    for _ in range(count):
        a = source.normal()
        b = fp32.neg(a)
        yield "exact_zero", a, b
        b = (b & SIGN) | max(MIN_NORMAL, min(MAX_NORMAL, (b & 0x7FFFFFFF) + source.rng.randint(-4, 4)))
        yield "cancel", a, b


def fadd_partial_cancel(source, count):
    for _ in range(count):
        a = source.normal()
        kept = source.rng.randint(0, 23)
        low = (1 << (23 - kept)) - 1
        b = fp32.neg(a) & ~low | (source.rng.getrandbits(23 - kept) if kept < 23 else 0)
        if source.rng.getrandbits(1):
            b = pattern(b >> 31, max(1, exponent_of(b) - 1), b)
        yield "partial_cancel", a, b


def fadd_zeros(source, count):
    zeros = [0x00000000, 0x80000000]
    for _ in range(count):
        a = source.rng.choice(zeros + [source.subnormal()])
        b = source.rng.choice(zeros + [source.subnormal(), source.normal()])
        if source.rng.getrandbits(1):
            a, b = b, a
        yield "zero", a, b


def fadd_subnormal_inputs(source, count):
    for _ in range(count):
        a = source.subnormal()
        b = source.rng.choice([source.subnormal(), source.normal(), source.normal(1, 3)])
        if source.rng.getrandbits(1):
            a, b = b, a
        yield "subnormal_in", a, b


def fadd_underflow(source, count):
    for _ in range(count):
        a = source.normal(1, 4)
        b = pattern((a >> 31) ^ 1, source.rng.randint(1, 4), source.fraction())
        yield "underflow", a, b


def fadd_ties(source, count):
    for _ in range(count):
        # b is an odd number of half units in the last place of a, now and then a quarter or a whole one
        a = source.normal(30, 254)
        odd = 2 * source.rng.randint(0, 7) + 1
        width = odd.bit_length()
        eb = exponent_of(a) - 24 + (width - 1) + source.rng.choice([0, 0, 0, -1, 1])
        b = pattern(source.sign(), eb, (odd << (24 - width)) & 0x7FFFFF)
        if source.rng.getrandbits(1):
            a = pattern(a >> 31, exponent_of(a), source.rng.choice([0, 0x7FFFFF, a & 0x7FFFFF]))
        yield "tie", a, b


def fadd_overflow(source, count):
    for _ in range(count):
        a = source.normal(251, 254)
        b = source.normal(251, 254, sign=(a >> 31) ^ (source.rng.random() < 0.2))
        if source.rng.random() < 0.4:
            # Around half a unit in the last place of the largest normal
            a = MAX_NORMAL | (source.sign() << 31)
            b = pattern(a >> 31, source.rng.randint(228, 231), source.fraction())
        yield "overflow", a, b


def fadd_specials(source, count):
    for _ in range(count):
        a = source.rng.choice([INF, INF | SIGN, source.nan()])
        b = source.rng.choice([INF, INF | SIGN, source.nan(), source.normal(), 0, SIGN, source.subnormal()])
        if source.rng.getrandbits(1):
            a, b = b, a
        yield "inf_nan", a, b


def fadd_cases(count, seed):
    source = Source(seed + 1)
    scale = count / 200000
    generators = [
        fadd_matrix(source),
        fadd_random(source, int(48000 * scale)),
        fadd_close(source, int(44000 * scale), 3),
        fadd_close(source, int(20000 * scale), 30),
        fadd_cancel(source, int(10000 * scale)),
        fadd_zeros(source, int(3000 * scale)),
        fadd_subnormal_inputs(source, int(8000 * scale)),
        fadd_underflow(source, int(16000 * scale)),
        fadd_ties(source, int(20000 * scale)),
        fadd_overflow(source, int(8000 * scale)),
        fadd_specials(source, int(4000 * scale)),
        fadd_partial_cancel(source, int(10000 * scale)),
    ]
    for generator in generators:
        for kind, a, b in generator:
            yield kind, (a, b), fp32.add(a, b)


# Coverage figures

def exact_class(operands, expected, fused):
    """Names what the exact result does at rounding, from the model's own rules."""
    if fused:
        a, b, c = (fp32.flush(x) for x in operands)
    else:
        a, b, c = fp32.flush(operands[0]), fp32.ONE, fp32.flush(operands[1])
    if any(fp32.is_nan(x) or fp32.is_inf(x) for x in (a, b, c)):
        return "nan" if fp32.is_nan(expected) else "inf"
    terms = []
    if not (fp32.is_zero(a) or fp32.is_zero(b)):
        sa, ma, ea = fp32.decode(a)
        sb, mb, eb = fp32.decode(b)
        terms.append((-1 if sa ^ sb else 1, ma * mb, ea + eb))
    if not fp32.is_zero(c):
        sc, mc, ec = fp32.decode(c)
        terms.append((-1 if sc else 1, mc, ec))
    if not terms:
        return "zero"
    low = min(t[2] for t in terms)
    total = sum(s * m << (e - low) for s, m, e in terms)
    if total == 0:
        return "zero"
    magnitude = abs(total)
    while magnitude % 2 == 0:
        magnitude //= 2
    if fp32.is_zero(expected):
        return "flushed"
    if expected & 0x7FFFFFFF == INF:
        return "overflow"
    largest = max(m.bit_length() + e for _, m, e in terms)
    if abs(total).bit_length() + low < largest - 24:
        return "tie_cancelled" if magnitude.bit_length() == 25 else "cancelled"
    if magnitude.bit_length() == 25:
        return "tie"
    return "rounded" if magnitude.bit_length() > 25 else "exact"


def write_vectors(path, name, cases, fused):
    lines = []
    kinds = {}
    classes = {}
    for kind, operands, expected in cases:
        kinds[kind] = kinds.get(kind, 0) + 1
        cls = exact_class(operands, expected, fused)
        classes[cls] = classes.get(cls, 0) + 1
        if any(fp32.flush(x) != x for x in operands) and not fp32.is_nan(expected):
            classes["subnormal_input"] = classes.get("subnormal_input", 0) + 1
        lines.append(" ".join("%08x" % x for x in (*operands, expected)))
    with open(path, "w") as out:
        out.write("// Generated by tests/unit/gen_fp32_vectors.py from model/fp32.py (%s): count, then operands and expected result\n" % name)
        out.write("%08x\n" % len(lines))
        out.write("\n".join(lines))
        out.write("\n")
    print("%s: %d vectors" % (path, len(lines)))
    print("  by source: " + ", ".join("%s %d" % item for item in sorted(kinds.items())))
    print("  by result: " + ", ".join("%s %d" % item for item in sorted(classes.items())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--count", type=int, default=200000, help="random cases of each unit, roughly")
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args()
    write_vectors(os.path.join(args.out, "fp32_fma.hex"), "fma(a, b, c)", fma_cases(args.count, args.seed), True)
    write_vectors(os.path.join(args.out, "fp32_fadd.hex"), "add(a, b)", fadd_cases(args.count, args.seed), False)


if __name__ == "__main__":
    main()
