#!/usr/bin/env python3
import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import btu_term  # noqa: E402

# RECORD LAYOUT
# {op[3:0], kind[3:0], type[3:0], index[11:0], a[255:0], b[31:0], c[255:0]}, 568 bits.
# A term carries its positions in a, its energy in b and its forces in c. A table
# write carries the entry index in index and the 128-bit entry in c. A reset carries
# its length in index and the cycles to wait before it in b.
OP_TABLE = 1
OP_TERM = 2
OP_RESET = 3
OP_HALF = 4
RECORD_DIGITS = 142

COORD = 1 << 21
MASK21 = COORD - 1
MASK32 = (1 << 32) - 1


class UsedEntries(dict):
    """The table as the model sees it, keeping the indices that it reads."""

    def __init__(self, table):
        super().__init__(table)
        self.used = []

    def _note(self, key):
        if key not in self.used:
            self.used.append(key)

    def __getitem__(self, key):
        self._note(key)
        return super().__getitem__(key)

    def get(self, key, default=None):
        self._note(key)
        return super().get(key, default)


# GEOMETRY
def wrap(point):
    return tuple(value & MASK21 for value in point)


def add(point, vector):
    return wrap(tuple(p + v for p, v in zip(point, vector)))


def random_point(rng):
    return tuple(rng.randrange(COORD) for _ in range(3))


def near_edge_point(rng):
    # Beads close to the box corner make the differences wrap (minimum image).
    return wrap(tuple(rng.choice((-1, 1)) * rng.randrange(1 << 12) for _ in range(3)))


def bond(rng, shortest=1 << 11, longest=1 << 17):
    length = math.exp(rng.uniform(math.log(shortest), math.log(longest)))
    while True:
        direction = [rng.gauss(0.0, 1.0) for _ in range(3)]
        norm = math.sqrt(sum(value * value for value in direction))
        if norm > 1e-6:
            return tuple(round(length * value / norm) for value in direction)


def random_term(rng, kind, shortest=1 << 11, longest=1 << 17):
    start = near_edge_point(rng) if rng.random() < 0.25 else random_point(rng)
    beads = [start]
    for _ in range(2 + kind):
        beads.append(add(beads[-1], bond(rng, shortest, longest)))
    return beads


def wide_term(rng, kind):
    # Bonds from one coordinate LSB to half the box cover every operand shift.
    return random_term(rng, kind, 1, 1 << 20)


def chain(rng, count):
    beads = [random_point(rng)]
    for _ in range(count - 1):
        beads.append(add(beads[-1], bond(rng)))
    return beads


def leading_bit_terms(rng, kind):
    # Every vector of a term has one dominant component with its leading one at bit
    # p, and each vector, component and p occurs once over the sweep.
    terms = []
    for bit in range(20):
        for turn in range(3):
            vectors = []
            for number in range(2 + kind):
                dominant = (turn + number) % 3
                vector = [rng.randrange(-(1 << bit) + 1, 1 << bit) if bit else 0 for _ in range(3)]
                vector[dominant] = rng.choice((-1, 1)) * ((1 << bit) + rng.randrange(1 << bit))
                vectors.append(tuple(vector))
            start = random_point(rng)
            if kind:
                beads = [start]
                for vector in vectors:
                    beads.append(add(beads[-1], vector))
            else:
                beads = [add(start, vectors[0]), start, add(start, vectors[1])]
            terms.append(beads)
    return terms


def near_planar_terms(rng, count):
    # Dihedrals a few LSB out of plane, close to 0 and 180 degrees.
    terms = []
    for number in range(count):
        j = random_point(rng)
        middle = bond(rng)
        k = add(j, middle)
        side = bond(rng)
        lift = tuple(rng.randrange(-(1 << (number % 9)), (1 << (number % 9)) + 1) for _ in range(3))
        other = tuple(v if number % 2 else -v for v in side)
        terms.append([add(j, side), j, k, add(add(k, other), lift)])
    return terms


def right_angle_terms(rng, count):
    # Dihedrals of exactly 90 degrees on the axes. The two plane normals are
    # orthogonal, so the cosine operand of the arctangent is zero.
    terms = []
    for _ in range(count):
        scale = [rng.choice((-1, 1)) * rng.randrange(1, 1 << rng.randrange(1, 21)) for _ in range(5)]
        axes = rng.sample(range(3), 3)
        vectors = [(scale[0], scale[1], 0), (scale[2], 0, 0), (scale[3], 0, scale[4])]
        vectors = [tuple(vector[axes[c]] for c in range(3)) for vector in vectors]
        beads = [random_point(rng)]
        for vector in vectors:
            beads.append(add(beads[-1], vector))
        terms.append(beads)
    return terms


def square_bend_terms(rng, count):
    # Dihedrals with a short middle bond and a long first bond nearly perpendicular to it. b1.b2 is then
    # small, while p = b1.b2 / |b2|^2 stays large enough for the low bits of b1.b2 to reach the middle-bead
    # forces.
    terms = []
    for _ in range(count):
        j = random_point(rng)
        middle = bond(rng, 1, 1 << 6)
        side = bond(rng, 1 << 15, 1 << 19)
        square = sum(v * v for v in middle)
        along = sum(a * b for a, b in zip(side, middle))
        side = tuple(round(a - along * b / square) for a, b in zip(side, middle))
        k = add(j, middle)
        terms.append([add(j, tuple(-v for v in side)), j, k, add(k, bond(rng, 1 << 15, 1 << 19))])
    return terms


def degenerate_terms(rng):
    terms = []
    for _ in range(2):
        a, b, c, d = random_term(rng, 1)
        # same bead twice
        terms += [(0, [a, a, c]), (0, [a, b, b]), (0, [a, b, a]), (0, [a, a, a])]
        terms += [(1, [a, a, c, d]), (1, [a, b, b, d]), (1, [a, b, c, c]), (1, [a, b, c, a]),
                  (1, [a, b, a, d]), (1, [a, a, a, a])]
        # collinear beads
        step = bond(rng)
        other = bond(rng)
        line = [add(a, tuple(k * v for v in step)) for k in range(4)]
        terms += [(0, [line[0], line[1], line[2]]), (0, [line[0], line[2], line[1]]),
                  (0, [line[2], line[1], line[0]])]
        terms += [(1, line), (1, [line[0], line[1], line[2], add(line[2], other)]),
                  (1, [add(line[1], other), line[1], line[2], line[3]])]
        # planar dihedrals at 0 and 180 degrees
        up = (0, 0, rng.randrange(1 << 14, 1 << 16))
        side = (rng.randrange(1 << 14, 1 << 16), 0, 0)
        j = random_point(rng)
        k = add(j, side)
        terms += [(1, [add(j, up), j, k, add(k, up)]),
                  (1, [add(j, up), j, k, add(k, tuple(-v for v in up))])]
        # axis-aligned right angle
        terms += [(0, [add(j, up), j, k])]

    # Bonds of one LSB, and bonds at the edge of the minimum image.
    j = random_point(rng)
    half = 1 << 20
    terms += [(0, [add(j, (1, 0, 0)), j, add(j, (0, 1, 0))]),
              (0, [add(j, (-1, -1, -1)), j, add(j, (1, 1, 1))]),
              (0, [add(j, (half, 0, 0)), j, add(j, (0, half - 1, 0))]),
              (0, [add(j, (half - 1, half - 1, half - 1)), j, add(j, (half, half, half))]),
              (1, [j, add(j, (1, 0, 0)), add(j, (1, 1, 0)), add(j, (1, 1, 1))]),
              (1, [j, add(j, (half, 0, 0)), add(j, (half, half - 1, 0)), add(j, (half, half - 1, half))])]
    return terms


def long_bond(rng, multiple=1):
    # One component of 2^17 or more, so normalization shifts the bond right and drops its low bits. The
    # limit keeps multiple times the bond, one LSB added, inside the minimum image.
    limit = ((1 << 20) - 2) // multiple
    vector = [rng.randrange(-limit, limit + 1) for _ in range(3)]
    vector[rng.randrange(3)] = rng.choice((-1, 1)) * rng.randrange(1 << 17, limit + 1)
    return tuple(vector)


def scale(vector, factor):
    return tuple(factor * value for value in vector)


def one_lsb(rng):
    step = [0, 0, 0]
    step[rng.randrange(3)] = rng.choice((-1, 1))
    return tuple(step)


def collinear_terms(rng, count):
    terms = []
    for number in range(count):
        # Odd rounds move each line one LSB off. Most such terms are proper dihedrals, but a zero normalized
        # cross product, usual for b2 = 4 b1, keeps the term degenerate.
        off = one_lsb(rng) if number % 2 else (0, 0, 0)

        # i, j and k on a line
        for multiple in (3, 4, 5):
            first = long_bond(rng, multiple)
            i = near_edge_point(rng) if rng.random() < 0.25 else random_point(rng)
            j = add(i, first)
            k = add(add(j, scale(first, multiple)), off)
            terms.append([i, j, k, add(k, bond(rng))])

        # j, k and l on a line
        middle = long_bond(rng, 3)
        j = random_point(rng)
        k = add(j, middle)
        terms.append([add(j, bond(rng)), j, k, add(add(k, scale(middle, 3)), off)])

        # k back on i
        i = random_point(rng)
        j = add(i, long_bond(rng))
        terms.append([i, j, add(i, off), add(i, bond(rng))])

    # A long line with a short last bond, exact and one LSB off
    i = (1000000, 1000000, 1000000)
    first = (-270493, 25844, 48176)
    j = add(i, first)
    for off in ((0, 0, 0), (0, 0, 1)):
        k = add(add(j, scale(first, 3)), off)
        terms.append([i, j, k, add(k, (1000, 2000, -500))])
    return terms


# RECORDS
def record(op, kind=0, type_=0, index=0, a=0, b=0, c=0):
    value = (op << 564) | (kind << 560) | (type_ << 556) | (index << 544) | (a << 288) | (b << 256) | c
    return f"{value:0{RECORD_DIGITS}x}"


def pack_positions(beads):
    value = 0
    for number, (x, y, z) in enumerate(beads):
        value |= ((z << 42) | (y << 21) | x) << (64 * number)
    return value


def pack_forces(forces):
    value = 0
    for number, force in enumerate(list(forces) + [(0, 0, 0)] * (4 - len(forces))):
        fx, fy, fz = (component & MASK21 for component in force)
        value |= ((fz << 42) | (fy << 21) | fx) << (64 * number)
    return value


class Stream:
    """Table writes, terms and resets in the order in which the bench plays them."""

    def __init__(self):
        self.lines = []
        self.loaded = {}
        self.terms = 0

    def write_entry(self, index, entry):
        packed = btu_term.pack_entry(*entry)
        self.lines.append(record(OP_TABLE, index=index, c=packed))
        self.loaded[index] = entry

    def write_half(self, index, entry):
        self.lines.append(record(OP_HALF, index=index, c=btu_term.pack_entry(*entry)))

    def reset(self, delay, cycles=16):
        self.lines.append(record(OP_RESET, index=cycles, b=delay))

    def section(self, table, terms):
        """Loads every entry that the terms read, then plays the terms."""
        results = []
        for kind, type_, beads in terms:
            view = UsedEntries(table)
            forces, energy = btu_term.term_result(kind, type_, [tuple(b) for b in beads], view)
            results.append((kind, type_, beads, forces, energy))
            for index in view.used:
                if self.loaded.get(index) != tuple(table[index]):
                    self.write_entry(index, tuple(table[index]))
        for kind, type_, beads, forces, energy in results:
            padded = list(beads) + [(0, 0, 0)] * (4 - len(beads))
            self.lines.append(record(OP_TERM, kind, type_, a=pack_positions(padded),
                                     b=energy & MASK32, c=pack_forces(forces)))
        self.terms += len(terms)

    def text(self, name):
        header = [f"// Generated by tests/cases/gen_part_vectors.py: {name}, do not edit.",
                  f"{len(self.lines):0{RECORD_DIGITS}x}"]
        return "\n".join(header + self.lines) + "\n"


# TESTS
def test_table(rng, table):
    stream = Stream()
    terms = [(kind, type_, random_term(rng, kind)) for kind in (0, 1) for type_ in range(16)]
    angles = [term for term in terms if term[0] == 0]
    dihedrals = [term for term in terms if term[0] == 1]
    stream.section(table, angles)
    stream.section(table, dihedrals)

    # Rewrite the same entries with values over the whole 32-bit range, extremes
    # included, and play the terms again.
    extremes = (-(1 << 31), (1 << 31) - 1, 0, -1)
    other = {index: tuple(rng.choice(extremes) if rng.random() < 0.2 else rng.randrange(-(1 << 31), 1 << 31)
                          for _ in range(4)) for index in range(1024)}
    for number, (kind, type_, beads) in enumerate(terms[::4]):
        other[btu_term.lookup_index(kind, type_, beads)] = (extremes[number % 2],) * 4
    stream.section(other, dihedrals)
    stream.section(other, angles)

    # Full-range derivatives make the middle-bead forces of near-square bends large enough to show the low
    # bits of b1.b2.
    stream.section(other, [(1, rng.randrange(16), beads) for beads in square_bend_terms(rng, 16)])
    return stream


def test_kind(rng, table, kind, count):
    stream = Stream()
    terms = [(kind, rng.randrange(16), random_term(rng, kind)) for _ in range(count // 3)]
    terms += [(kind, rng.randrange(16), wide_term(rng, kind)) for _ in range(count - count // 3)]
    terms += [(kind, rng.randrange(16), beads) for beads in leading_bit_terms(rng, kind)]
    if kind:
        terms += [(kind, rng.randrange(16), beads) for beads in near_planar_terms(rng, 36)]
        terms += [(kind, rng.randrange(16), beads) for beads in right_angle_terms(rng, 36)]
    rng.shuffle(terms)
    stream.section(table, terms)
    return stream


def test_workload(rng, table):
    stream = Stream()
    beads = chain(rng, 52)
    type_ = rng.randrange(16)
    stream.section(table, [(0, type_, beads[n:n + 3]) for n in range(48)])
    beads = chain(rng, 52)
    type_ = rng.randrange(16)
    stream.section(table, [(1, type_, beads[n:n + 4]) for n in range(48)])
    return stream


def test_credits(rng, table):
    stream = Stream()
    for kind in (0, 1, 0):
        stream.section(table, [(kind, rng.randrange(16), random_term(rng, kind)) for _ in range(32)])
    return stream


def test_kinds(rng, table):
    stream = Stream()
    kind = 0
    for size in (1, 1, 2, 5, 3, 1, 4, 2, 6, 1, 3, 1):
        stream.section(table, [(kind, rng.randrange(16), random_term(rng, kind)) for _ in range(size)])
        kind ^= 1
    return stream


def test_reset(rng, table):
    stream = Stream()
    first = [(0, rng.randrange(16), random_term(rng, 0)) for _ in range(12)]
    stream.section(table, first)
    stream.reset(delay=60)

    # The first terms again read entries written before the reset, which must survive it.
    stream.section(table, first[:3] + [(0, rng.randrange(16), random_term(rng, 0)) for _ in range(6)])
    stream.section(table, [(1, rng.randrange(16), random_term(rng, 1)) for _ in range(10)])
    stream.reset(delay=80)

    # A reset between the two halves of a table write, after which the write is sent again whole.
    kind, type_, beads = 1, rng.randrange(16), random_term(rng, 1)
    view = UsedEntries(table)
    btu_term.term_result(kind, type_, [tuple(b) for b in beads], view)
    other = btu_term.make_table(rng.randrange(1 << 30))
    index = view.used[0]
    stream.write_half(index, tuple(other[index]))
    stream.reset(delay=0)
    replaced = dict(table)
    replaced[index] = other[index]
    stream.section(replaced, [(kind, type_, beads)])
    stream.section(replaced, [(1, rng.randrange(16), random_term(rng, 1)) for _ in range(6)])
    return stream


def test_degenerate(rng, table):
    stream = Stream()
    terms = [(kind, rng.randrange(16), beads) for kind, beads in degenerate_terms(rng)]
    for kind in (0, 1):
        stream.section(table, [term for term in terms if term[0] == kind])
    return stream


def test_collinear(rng, table):
    stream = Stream()
    stream.section(table, [(1, rng.randrange(16), beads) for beads in collinear_terms(rng, 16)])
    return stream


TESTS = {
    "table": test_table,
    "angle": lambda rng, table: test_kind(rng, table, 0, 144),
    "dihedral": lambda rng, table: test_kind(rng, table, 1, 240),
    "workload": test_workload,
    "credits": test_credits,
    "kinds": test_kinds,
    "reset": test_reset,
    "degenerate": test_degenerate,
    "collinear": test_collinear,
}


def main():
    parser = argparse.ArgumentParser(description="Writes the partition bench's vectors from the term model.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases" / "part")
    parser.add_argument("--seed", type=int, default=2026)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    table = btu_term.make_table(args.seed)
    for number, (name, build) in enumerate(TESTS.items()):
        stream = build(random.Random(args.seed * 100 + number), table)
        (args.out / f"{name}.hex").write_text(stream.text(name))
        print(f"{name}: {len(stream.lines)} records, {stream.terms} terms")


if __name__ == "__main__":
    main()
