"""Bit-exact reference model of xcq_engine, from input beats to output packets."""

from collections import namedtuple

from fp32 import POS_ZERO, add
from basis import cartesian, radial
from core import chains, chi, dphi, v_products
from kernel import DENSITY_BANDS_RESET, GRADIENT_BANDS_RESET, kernel

THRESHOLD_RESET = 0x28000000
CAPABILITY_CLAMP_FLAGS = 0x100
DENSITY_BEATS = 128
BATCH_BEATS = 8
POTENTIAL_BEATS = 128

TYPE_DENSITY = 1
TYPE_SHELLS = 2
TYPE_BATCH = 3
TYPE_END = 4

Shell = namedtuple("Shell", "kind centre primitives")


def capability(lanes):
    """CAPABILITY as read over the bus: the lane count, and bit 8 for the clamp flags of the energy packet."""
    return lanes | CAPABILITY_CLAMP_FLAGS


class EngineError(Exception):
    pass


class KernelTable(list):
    """256 rows of (c0, c1, c2, c3); a row that was never written cannot be read."""

    def __init__(self):
        super().__init__([None] * 256)
        self.rows_read = set()

    def __getitem__(self, row):
        coefficients = super().__getitem__(row)
        if coefficients is None:
            raise EngineError(f"kernel table row {row} read before it was written")
        self.rows_read.add(row)
        return coefficients


def words_of(beat):
    return [(beat >> (32 * k)) & 0xFFFFFFFF for k in range(8)]


def beat_of(words):
    beat = 0
    for k, word in enumerate(words):
        beat |= (word & 0xFFFFFFFF) << (32 * k)
    return beat


def decode_shells(beats, count):
    shells = []
    for s in range(count):
        first = words_of(beats[2 * s])
        second = words_of(beats[2 * s + 1])
        shape = first[3]
        kind = shape & 3
        if kind == 3:
            kind = 0
        primitive_count = min((shape >> 2) & 7, 6)
        pairs = first[4:8] + second
        primitives = [(pairs[2 * j], pairs[2 * j + 1]) for j in range(primitive_count)]
        shells.append(Shell(kind, tuple(first[0:3]), primitives))
    return shells


def decode_batch(beats):
    points = []
    for j in range(BATCH_BEATS):
        words = words_of(beats[j])
        for h in range(2):
            points.append(tuple(words[4 * h:4 * h + 4]))
    return points


class Engine:
    """The engine's results for a stretch of traffic after a compute reset.

    The kernel table survives a compute reset, everything else starts afresh.
    """

    def __init__(self, table=None, threshold=THRESHOLD_RESET, trace=False,
                 density_bands=DENSITY_BANDS_RESET, gradient_bands=GRADIENT_BANDS_RESET):
        self.table = KernelTable()
        if table is not None:
            for row, coefficients in enumerate(table):
                if coefficients is not None:
                    self.table[row] = tuple(coefficients)
        self.trace = trace
        self.reset()
        self.threshold = threshold
        self.density_bands = density_bands
        self.gradient_bands = gradient_bands

    def reset(self):
        self.threshold = THRESHOLD_RESET
        self.density_bands = DENSITY_BANDS_RESET
        self.gradient_bands = GRADIENT_BANDS_RESET
        self.batch_number = 0
        self.block_number = 0
        self.density = None
        self.shells = []
        self.potential = [POS_ZERO] * 1024
        self.header = None
        self.body = []
        self.body_length = 0
        self.energy_beats = []
        self.potential_beats = []
        self.points = []

    # input stream
    def push(self, beat):
        """Takes one input beat and returns the output packets it completes."""
        if self.header is None:
            header = words_of(beat)
            kind = header[0] & 0xF
            if kind == TYPE_DENSITY:
                self.body_length = DENSITY_BEATS
            elif kind == TYPE_SHELLS:
                count = min((header[0] >> 8) & 0x3F, 32)
                self.body_length = 2 * count
            elif kind == TYPE_BATCH:
                self.body_length = BATCH_BEATS
            elif kind == TYPE_END:
                self.body_length = 0
            else:
                return []
            self.header = header
            self.body = []
        else:
            self.body.append(beat)
        if len(self.body) < self.body_length:
            return []
        header = self.header
        self.header = None
        return self.packet(header, self.body)

    def run(self, beats):
        packets = []
        for beat in beats:
            packets.extend(self.push(beat))
        return packets

    def packet(self, header, body):
        kind = header[0] & 0xF
        if kind == TYPE_DENSITY:
            self.density = []
            for beat in body:
                self.density.extend(words_of(beat))
            return []
        if kind == TYPE_SHELLS:
            self.shells = decode_shells(body, len(body) // 2)
            return []
        if kind == TYPE_BATCH:
            return [self.batch(decode_batch(body))]
        return [self.end_of_block()]

    # work per point
    def batch(self, points):
        energy = POS_ZERO
        flags = 0
        for point in points:
            result = self.point(point)
            energy = add(energy, result["e"])
            flags |= result["flags"]
        packet = [beat_of([1, self.batch_number & 0xFFFF, energy, flags])]
        self.batch_number += 1
        self.energy_beats.extend(packet)
        return packet

    def evaluate(self, point):
        """Steps 1 to 6 for one point, leaving the potential store alone."""
        records = radial(point, self.shells)
        functions = cartesian(records)
        n = len(functions)
        if n and self.density is None:
            raise EngineError("a point arrived before any density block")
        density_sums = dphi(self.density, functions, n) if n else []
        result = kernel(chains(functions, density_sums, n), point[3], self.threshold, self.table,
                        self.density_bands, self.gradient_bands)
        chi_values = chi([result["a"]] + result["b"], functions, n)
        return functions, result, chi_values

    def point(self, point):
        functions, result, chi_values = self.evaluate(point)
        for index, product in v_products(functions, chi_values, len(functions)):
            self.potential[index] = add(self.potential[index], product)
        if self.trace:
            self.points.append({"point": point, "functions": functions, "kernel": result,
                                "chi": chi_values, "block": self.block_number})
        return result

    def end_of_block(self):
        packet = [beat_of([2, self.block_number & 0xFFFF, 0])]
        for j in range(POTENTIAL_BEATS):
            packet.append(beat_of(self.potential[8 * j:8 * j + 8]))
        self.potential = [POS_ZERO] * 1024
        self.block_number += 1
        self.potential_beats.extend(packet)
        return packet
