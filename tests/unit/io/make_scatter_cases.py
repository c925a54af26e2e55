"""Writes the scatter unit's update streams and the potential block that each one must leave.

Usage: make_scatter_cases.py LANES FOLDER
"""

import os
import random
import sys

ROOT = os.path.join(os.path.dirname(__file__), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

from fp32 import POS_ZERO, NEG_ZERO, QNAN, add, from_float

ELEMENTS = 1024
SPECIALS = [POS_ZERO, NEG_ZERO, 0x7F800000, 0xFF800000, QNAN, 0x7FA00001, 0x00000001, 0x807FFFFF,
            0x00800000, 0x80800001, 0x7F7FFFFF, 0xFF7FFFFE]


def random_value(generator):
    """Mostly moderate values of both signs, so sums cancel and round, with a few extremes and specials."""
    choice = generator.random()
    if choice < 0.03:
        return generator.choice(SPECIALS)
    if choice < 0.08:
        magnitude = 2.0 ** generator.uniform(120, 127.9)
    elif choice < 0.13:
        magnitude = 2.0 ** generator.uniform(-126, -120)
    else:
        magnitude = 2.0 ** generator.uniform(-12, 12)
    value = from_float(magnitude)
    if generator.random() < 0.5:
        value |= 0x80000000
    return value


class Stream:
    def __init__(self, lanes, generator):
        self.lanes = lanes
        self.generator = generator
        self.cycles = []

    def cycle(self, indices):
        """One cycle of the lanes' output: a list of up to LANES element indices, None for an idle lane."""
        assert len(indices) <= self.lanes
        self.cycles.append([(index, random_value(self.generator)) if index is not None else None
                            for index in indices])

    def gap(self, length):
        for _ in range(length):
            self.cycles.append([])

    def expected(self):
        potential = [POS_ZERO] * ELEMENTS
        for updates in self.cycles:
            for update in updates:
                if update is not None:
                    index, value = update
                    potential[index] = add(value, potential[index])
        return potential

    def write(self, folder, name):
        with open(os.path.join(folder, name + ".stream"), "w") as handle:
            for updates in self.cycles:
                valid = 0
                indices = 0
                values = 0
                for lane, update in enumerate(updates):
                    if update is not None:
                        valid |= 1 << lane
                        indices |= update[0] << (10 * lane)
                        values |= update[1] << (32 * lane)
                handle.write(f"{(valid << 168) | (indices << 128) | values:044X}\n")
            handle.write(f"{1 << 175:044X}\n")
        potential = self.expected()
        with open(os.path.join(folder, name + ".expected"), "w") as handle:
            for beat in range(ELEMENTS // 8):
                word = 0
                for k in range(8):
                    word |= potential[8 * beat + k] << (32 * k)
                handle.write(f"{word:064X}\n")


def uniform(stream, cycles):
    """Any element from any lane, idle lanes and gaps."""
    generator = stream.generator
    for _ in range(cycles):
        if generator.random() < 0.1:
            stream.gap(generator.randint(1, 6))
        stream.cycle([generator.randrange(ELEMENTS) if generator.random() < 0.8 else None
                      for _ in range(stream.lanes)])


def hot(stream, cycles):
    """A handful of elements, mostly in one bank, so updates of one element meet at every spacing."""
    generator = stream.generator
    elements = [4 * generator.randrange(256) + 1 for _ in range(4)] + [generator.randrange(ELEMENTS)
                                                                        for _ in range(3)]
    for _ in range(cycles):
        if generator.random() < 0.15:
            stream.gap(generator.randint(1, 9))
        stream.cycle([generator.choice(elements) if generator.random() < 0.7 else None
                      for _ in range(stream.lanes)])


def distances(stream, repeats):
    """One element updated every d cycles for d = 1 to 8, by changing lanes, beside other traffic."""
    generator = stream.generator
    for distance in range(1, 9):
        for _ in range(repeats):
            target = generator.randrange(ELEMENTS)
            others = [index for index in range(ELEMENTS) if index != target]
            length = generator.randint(3, 6)
            for step in range(length * distance):
                lanes = [generator.choice(others) if generator.random() < 0.5 else None
                         for _ in range(stream.lanes)]
                if step % distance == 0:
                    lanes[generator.randrange(stream.lanes)] = target
                stream.cycle(lanes)
            stream.gap(generator.randint(0, 10))


def same_cycle(stream, rounds):
    """Every lane updates the same element in one cycle, with gaps of 0 to 8 cycles between rounds."""
    generator = stream.generator
    for _ in range(rounds):
        target = generator.randrange(ELEMENTS)
        for _ in range(generator.randint(1, 4)):
            stream.cycle([target] * stream.lanes)
        stream.gap(generator.randint(0, 8))


def walk(stream, passes):
    """The V phase at N = 32: consecutive elements, LANES a cycle, so no bank meets another."""
    order = list(range(ELEMENTS)) * passes
    for start in range(0, len(order), stream.lanes):
        stream.cycle(order[start:start + stream.lanes])


def one_bank(stream, cycles):
    """All lanes on one bank for runs of cycles, which fills its queue until the lanes are held."""
    generator = stream.generator
    bank = 0
    for cycle in range(cycles):
        if cycle % 50 == 0:
            bank = generator.randrange(4)
        stream.cycle([4 * generator.randrange(256) + bank for _ in range(stream.lanes)])


CASES = [
    ("uniform", uniform, 1500),
    ("hot", hot, 1500),
    ("distances", distances, 12),
    ("same_cycle", same_cycle, 150),
    ("walk", walk, 3),
    ("one_bank", one_bank, 600),
]


def main():
    lanes = int(sys.argv[1])
    folder = sys.argv[2]
    os.makedirs(folder, exist_ok=True)
    names = []
    for number, (name, build, size) in enumerate(CASES):
        stream = Stream(lanes, random.Random(1000 * lanes + number))
        build(stream, size)
        stream.write(folder, name)
        names.append(name)
    with open(os.path.join(folder, "cases.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")


if __name__ == "__main__":
    main()
