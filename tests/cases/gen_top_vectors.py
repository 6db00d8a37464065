#!/usr/bin/env python3
import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import btu_model  # noqa: E402
import btu_term  # noqa: E402

# RECORD LAYOUT
# One hex word per line, tag in bits 3:0, so short records stay short:
#   1 position  {data[63:0], bead[11:0], set[3:0], tag}
#   2 table     {entry[127:0], index[11:0], version[3:0], tag}
#   3 term      {entry[15:0], forces[255:0], energy[31:0], descriptor[63:0], group[3:0], tag}
#   4 alternate {16'b0, forces[255:0], energy[31:0], 64'b0, 4'b0, tag}, the result of the term before it with other table contents
#   5 parameter {value[63:0], id[3:0], tag}
#   15 end
TAG_POSITION = 1
TAG_TABLE = 2
TAG_TERM = 3
TAG_ALTERNATE = 4
TAG_PARAMETER = 5
TAG_END = 15

BEADS = 1024
COORD = 1 << 21
MASK21 = COORD - 1
MASK32 = (1 << 32) - 1
SIZE_LIMIT = 1 << 20


# GEOMETRY
def wrap(point):
    return tuple(int(round(value)) & MASK21 for value in point)


def place(a, b, c, length, angle, torsion):
    """Fourth point of a chain from three, a bond length, a bond angle and a dihedral (radians)."""
    bc = [c[k] - b[k] for k in range(3)]
    norm = math.sqrt(sum(v * v for v in bc))
    bc = [v / norm for v in bc]
    ab = [b[k] - a[k] for k in range(3)]
    n = [ab[1] * bc[2] - ab[2] * bc[1], ab[2] * bc[0] - ab[0] * bc[2], ab[0] * bc[1] - ab[1] * bc[0]]
    nn = math.sqrt(sum(v * v for v in n)) or 1.0
    n = [v / nn for v in n]
    m = [n[1] * bc[2] - n[2] * bc[1], n[2] * bc[0] - n[0] * bc[2], n[0] * bc[1] - n[1] * bc[0]]
    d2 = [-length * math.cos(angle), length * math.sin(angle) * math.cos(torsion), length * math.sin(angle) * math.sin(torsion)]
    return [c[k] + d2[0] * bc[k] + d2[1] * m[k] + d2[2] * n[k] for k in range(3)]


def chain(rng, count, angles=(1.9,), torsions=(math.pi, 1.05, -1.05), spread=0.05, length=(1 << 14), start=None):
    """A chain of real-valued points with bond angles and dihedrals drawn near the given values."""
    origin = start if start is not None else [rng.randrange(COORD) for _ in range(3)]
    points = [origin, [origin[0] + length, origin[1], origin[2]]]
    first = rng.choice(angles) + rng.uniform(-spread, spread)
    points.append([points[1][0] - length * math.cos(first), points[1][1] + length * math.sin(first), origin[2]])
    while len(points) < count:
        bond = length * rng.uniform(0.8, 1.25)
        angle = rng.choice(angles) + rng.uniform(-spread, spread)
        torsion = rng.choice(torsions) + rng.uniform(-spread, spread)
        points.append(place(points[-3], points[-2], points[-1], bond, angle, torsion))
    return [wrap(point) for point in points[:count]]


def cloud(rng, count, centre, radius):
    return [wrap([centre[k] + rng.uniform(-radius, radius) for k in range(3)]) for _ in range(count)]


def long_bond(rng, multiple=1, grid=1):
    """A bond on a grid with one component of 2^17 or more, and the index of that component.

    The limit keeps multiple times the bond, one LSB added, inside the minimum image."""
    limit = ((1 << 20) - 2) // multiple // grid
    vector = [grid * rng.randrange(-limit, limit + 1) for _ in range(3)]
    dominant = rng.randrange(3)
    vector[dominant] = grid * rng.choice((-1, 1)) * rng.randrange(((1 << 17) + grid - 1) // grid, limit + 1)
    return vector, dominant


def short_bond(rng):
    return [rng.choice((-1, 1)) * rng.randrange(1 << 11, 1 << 16) for _ in range(3)]


def shifted(point, vector, factor=1):
    return [p + factor * v for p, v in zip(point, vector)]


def collinear_points(rng, shape, multiple=1, off=False):
    """Points i, j, k and l of a dihedral with long bonds on one line, or one LSB short of the line when off.

    line: k = j + multiple b1. tail: l = k + multiple b2. back: k on i, so b2 = -b1."""
    bond, dominant = long_bond(rng, multiple, 8 if off else 1)
    miss = [0, 0, 0]
    miss[(dominant + 1) % 3] = -1 if off else 0
    start = [rng.randrange(COORD) for _ in range(3)]
    if shape == "line":
        j = shifted(start, bond)
        k = shifted(shifted(j, bond, multiple), miss)
        return [start, j, k, shifted(k, short_bond(rng))]
    if shape == "tail":
        k = shifted(start, bond)
        return [shifted(start, short_bond(rng)), start, k, shifted(shifted(k, bond, multiple), miss)]
    return [start, shifted(start, bond), shifted(start, miss), shifted(start, short_bond(rng))]


# FILE
class Vectors:
    """Records of one run, with a unit model that follows the positions and table it loads."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.base = btu_term.make_table(seed)
        self.unit = btu_model.Unit()
        self.lines = []
        self.loaded = set()

    def parameter(self, ident, value):
        self.lines.append(f"{value:016x}{ident:x}{TAG_PARAMETER:x}")

    def positions(self, points, beads=None, set_=0, apply=True):
        beads = range(len(points)) if beads is None else beads
        for bead, point in zip(beads, points):
            word = btu_model.pack_coords(*point)
            self.lines.append(f"{word:016x}{bead:03x}{set_:x}{TAG_POSITION:x}")
            if apply:
                self.unit.load_position(bead, word)

    def entry(self, index, fields, version=0, apply=True):
        word = btu_term.pack_entry(*fields)
        self.lines.append(f"{word:032x}{index:03x}{version:x}{TAG_TABLE:x}")
        if apply:
            self.unit.commit(index, word)
        return word

    def need(self, descriptors):
        """Initial table records for every entry that the terms read, from the base table."""
        for word in descriptors:
            index = self.unit.lookup(word)
            if index not in self.loaded and index not in self.unit.table:
                self.loaded.add(index)
                self.entry(index, self.base[index])

    @staticmethod
    def result_text(forces, energy):
        packed = 0
        for number, force in enumerate(list(forces) + [(0, 0, 0)] * (4 - len(forces))):
            packed |= btu_model.pack_coords(*force) << (64 * number)
        return f"{packed:064x}{energy & MASK32:08x}"

    def term(self, word, group, alternate=None):
        """A term record with its result under the model's present table, and optionally under another."""
        _, forces, energy = self.unit.result(word)
        index = self.unit.lookup(word)
        self.lines.append(f"{index:04x}{self.result_text(forces, energy)}{word:016x}{group:x}{TAG_TERM:x}")
        if alternate is not None:
            saved = self.unit.table
            self.unit.table = {**saved, **alternate}
            _, forces, energy = self.unit.result(word)
            self.unit.table = saved
            self.lines.append(f"{self.result_text(forces, energy)}{0:016x}0{TAG_ALTERNATE:x}")

    def terms(self, words, group, alternate=None):
        self.need(words)
        for word in words:
            self.term(word, group, alternate)

    def write(self, folder):
        text = "\n".join([f"// Generated by tests/cases/gen_top_vectors.py ({self.name}), do not edit."]
                         + self.lines + [f"{TAG_END:x}"]) + "\n"
        (folder / f"{self.name}.hex").write_text(text)
        return len(text)


def angle(type_, i, j, k):
    return btu_model.make_descriptor(0, type_, [i, j, k])


def dihedral(type_, i, j, k, l):
    return btu_model.make_descriptor(1, type_, [i, j, k, l])


def chain_angles(type_, first, count):
    return [angle(type_, b, b + 1, b + 2) for b in range(first, first + count)]


def chain_dihedrals(type_, first, count):
    return [dihedral(type_, b, b + 1, b + 2, b + 3) for b in range(first, first + count)]


def entry_terms(vectors, type_, beads, wanted, kind=0):
    """Terms on fresh beads whose lookups hit distinct entries of one type, one term per entry."""
    found, words, points = set(), [], []
    bead = beads
    while len(words) < wanted:
        shape = chain(vectors.rng, 3 + kind, angles=(vectors.rng.uniform(0.4, 3.0),),
                      torsions=(vectors.rng.uniform(-3.1, 3.1),), spread=0.0)
        ids = list(range(bead, bead + 3 + kind))
        word = (dihedral if kind else angle)(type_, *ids)
        for number, point in zip(ids, shape):
            vectors.unit.load_position(number, btu_model.pack_coords(*point))
        index = vectors.unit.lookup(word)
        if index in found:
            continue
        found.add(index)
        words.append(word)
        points += list(zip(ids, shape))
        bead += 3 + kind
    vectors.positions([point for _, point in points], [number for number, _ in points])
    return words, bead


def other_fields(vectors, index):
    """Other contents for an entry, taken from a distant entry of the same smooth table."""
    return tuple(vectors.base[(index + vectors.rng.randrange(200, 824)) % 1024])


# RUNS
def workload(v):
    # Beads 384 to 643 reach both macros of every accumulator bank.
    v.positions(chain(v.rng, 260), range(384, 644))
    angles = chain_angles(0, 384, 256)
    dihedrals = chain_dihedrals(1, 384, 256)
    v.terms(angles, 0)
    v.terms(dihedrals, 1)

    # The whole run through the unit model, so the testbench can check its own sums before the drain.
    for word in angles * 5 + dihedrals * 5:
        v.unit.term(word)
    weighted = sum((bead + 1) * data for bead, data, _ in v.unit.drain()) & ((1 << 64) - 1)
    v.parameter(2, weighted)
    v.parameter(3, v.unit.energies[0])
    v.parameter(4, v.unit.energies[1])


def random_mix(v, count=700):
    # Beads spread over all indices, in four clouds of growing size (the first across the box corner, so
    # that differences wrap), and lines of four beads that are straight, nearly straight or folded back.
    indices = v.rng.sample(range(BEADS), 160)
    clouds = []
    for number in range(4):
        centre = [0, 0, 0] if number == 0 else [v.rng.randrange(COORD) for _ in range(3)]
        members = indices[32 * number:32 * number + 32]
        v.positions(cloud(v.rng, 32, centre, 1 << (12 + 2 * number)), members)
        clouds.append(members)
    lines = []
    for number in range(8):
        members = indices[128 + 4 * number:132 + 4 * number]
        start = [v.rng.randrange(COORD) for _ in range(3)]
        step = [v.rng.choice((-1, 1)) * v.rng.randrange(1 << 12, 1 << 16) for _ in range(3)]
        bend = v.rng.choice((0, 1, 5, 60))
        turn = -1 if number % 2 else 1
        points = [start, [start[k] + step[k] for k in range(3)]]
        points.append([points[1][k] + turn * step[k] + (bend if k == 1 else 0) for k in range(3)])
        points.append([points[2][k] + step[k] - (bend if k == 2 else 0) for k in range(3)])
        v.positions([wrap(point) for point in points], members)
        lines.append(members)

    types = v.rng.sample(range(16), 4)
    words = []
    for _ in range(count):
        kind = int(v.rng.random() < 0.4)
        shape = v.rng.random()
        group = v.rng.choice(clouds)
        if shape < 0.1:
            beads = v.rng.choice(lines)[:3 + kind]
        elif shape < 0.25:
            beads = [v.rng.choice(group) for _ in range(3 + kind)]
            beads[v.rng.randrange(1, len(beads))] = beads[0]
        elif shape < 0.4:
            bank = v.rng.randrange(4)
            same = [bead for bead in indices[:128] if bead % 4 == bank]
            beads = [v.rng.choice(same) for _ in range(3 + kind)]
        else:
            beads = [v.rng.choice(group) for _ in range(3 + kind)]
        words.append(btu_model.make_descriptor(kind, v.rng.choice(types), beads))
    third = count // 3
    v.terms(words[:third], 0)
    v.terms(words[third:2 * third], 1)
    v.terms(words[2 * third:], 2)


def mixed(v):
    v.positions(chain(v.rng, 500), range(400, 900))
    words = []
    for molecule in range(100):
        b = 400 + 5 * molecule
        words += [angle(2, b, b + 1, b + 2), angle(2, b + 1, b + 2, b + 3), angle(2, b + 2, b + 3, b + 4),
                  dihedral(3, b, b + 1, b + 2, b + 3), dihedral(3, b + 1, b + 2, b + 3, b + 4)]
    v.terms(words, 0)


def energy(v):
    # One angle repeated, whose entry has a large flat potential, so the type-6 sum crosses 2^32 every few terms.
    v.positions(chain(v.rng, 3))
    repeated = angle(6, 0, 1, 2)
    index = v.unit.lookup(repeated)
    v.loaded.add(index)
    v.entry(index, (0x5A5A5A5B, 0, 0x5A5A5A5B, 0))
    _, _, each = v.unit.result(repeated)
    assert 1 << 30 <= each < 1 << 31, f"repeated energy {each:#x} is not large and positive"
    v.parameter(0, each)
    v.terms([repeated], 0)

    # Chain terms of other types that run beside it.
    v.positions(chain(v.rng, 130), range(8, 138))
    v.terms(chain_angles(4, 8, 64) + chain_dihedrals(5, 8, 64), 1)

    # Terms that run only after an entry is committed in mid-traffic.
    words, _ = entry_terms(v, 7, 200, 1)
    index = v.unit.lookup(words[0])
    v.need(words)
    fields = other_fields(v, index)
    v.entry(index, fields, version=1)
    v.parameter(1, index)
    v.terms(words * 8, 2)


def midtraffic(v):
    v.positions(chain(v.rng, 200), range(600, 800))
    words = chain_angles(8, 600, 120) + chain_dihedrals(9, 600, 120)
    v.rng.shuffle(words)
    v.terms(words, 0)

    # Commits in mid-traffic, each swapping one entry between two contents that the terms read.
    probe, _ = entry_terms(v, 10, 900, 1)
    index = v.unit.lookup(probe[0])
    v.need(probe)
    first = v.unit.table[index]
    second = other_fields(v, index)
    v.parameter(0, index)
    v.entry(index, second, version=1, apply=False)
    stream = chain_angles(8, 600, 160) + probe * 40
    v.rng.shuffle(stream)
    for group, (old, new) in enumerate([(first, second), (second, first), (first, second)], start=1):
        v.unit.commit(index, btu_term.pack_entry(*old))
        v.terms(stream, group, alternate={index: new})
    v.unit.commit(index, btu_term.pack_entry(*first))


def repeats(v):
    # Bank k holds beads 4r+k. Each pattern hits one bead from terms g apart (g = 1 to 4), the terms between
    # fill the same bank with other rows, and the pattern is played in every bank.
    v.positions(cloud(v.rng, BEADS, [v.rng.randrange(COORD) for _ in range(3)], 1 << 15))
    words = []
    for bank in range(4):
        for gap in range(1, 5):
            for round_ in range(3):
                hit = 4 * v.rng.randrange(256) + bank
                others = [4 * v.rng.randrange(256) + (bank + k) % 4 for k in range(1, 4)]
                pattern = []
                for step in range(gap + 1):
                    if step in (0, gap):
                        beads = [hit, others[0], others[1]]
                    else:
                        beads = [4 * v.rng.randrange(256) + bank, others[1], others[2]]
                    v.rng.shuffle(beads)
                    pattern.append(angle(11, *beads))
                if round_ == 2:
                    pattern.append(dihedral(12, hit, others[0], others[1], others[2]))
                words += pattern
    # The same bead twice in one term.
    for bank in range(4):
        b = 4 * v.rng.randrange(256) + bank
        c = 4 * v.rng.randrange(256) + (bank + 1) % 4
        words += [angle(11, b, b, c), angle(11, c, b, b), angle(11, b, c, b), dihedral(12, b, c, b, b)]
    v.terms(words, 0)


def credits(v):
    # Bank-0 beads take bursts of one kind; the chain for the last group lies on beads 800 to 999.
    v.positions(cloud(v.rng, BEADS, [v.rng.randrange(COORD) for _ in range(3)], 1 << 15))
    bank0 = [4 * r for r in range(256) if not 800 <= 4 * r < 1000]
    angles = [angle(13, *v.rng.sample(bank0, 3)) for _ in range(150)]
    dihedrals = [dihedral(14, *v.rng.sample(bank0, 4)) for _ in range(150)]
    v.terms(angles, 0)
    v.terms(dihedrals, 1)
    v.positions(chain(v.rng, 200), range(800, 1000))
    v.terms(chain_angles(13, 800, 196), 2)


def resets(v):
    points = chain(v.rng, 200)
    v.positions(points)
    v.terms(chain_angles(15, 0, 150) + chain_dihedrals(0, 0, 100), 0)
    # A second position set for beads 900 to 963, loaded while the unit is reset.
    moved = chain(v.rng, 64)
    v.positions(moved, range(900, 964), set_=1)
    v.terms(chain_angles(15, 900, 62), 1)
    # Two more sets for the same beads, each loaded from the first cycle after a reset, core then register.
    for set_ in (2, 3):
        v.positions(chain(v.rng, 64), range(900, 964), set_=set_)
        v.terms(chain_angles(15, 900, 62), set_)


def sweep(v):
    # One term per entry: core-reset trials must leave the new contents, the others old or new.
    bead = 500
    for group, type_ in enumerate((8, 9, 10), start=0):
        words, bead = entry_terms(v, type_, bead, 40)
        v.need(words)
        new = {}
        for number, word in enumerate(words):
            index = v.unit.lookup(word)
            fields = other_fields(v, index)
            v.entry(index, fields, version=1, apply=False)
            new[index] = fields
        v.terms(words, group, alternate={i: f for i, f in new.items()})
    v.parameter(0, 40)


def directed(v):
    # Angles on every partition, then a dihedral ahead of angles.
    v.positions(chain(v.rng, 40))
    v.terms(chain_angles(1, 0, 16), 0)
    v.terms([dihedral(2, 20, 21, 22, 23)] + chain_angles(1, 24, 6), 1)

    # A batch split by a pause, with new positions offered during it.
    v.positions(chain(v.rng, 70), range(40, 110))
    first, second = chain_angles(3, 40, 30), chain_angles(3, 70, 38)
    v.terms(first, 2)
    v.terms(second, 3)
    # Bead 40 comes last, since the testbench offers it on the edge that takes the first term after the drain.
    moved = chain(v.rng, 70)
    v.positions(moved[1:] + moved[:1], list(range(41, 110)) + [40], set_=1)
    v.terms(chain_angles(3, 40, 60), 4)

    # A commit behind a stalled drain, cancelled by a register reset.
    words, bead = entry_terms(v, 4, 950, 1)
    index = v.unit.lookup(words[0])
    v.need(words)
    v.parameter(0, index)
    v.entry(index, other_fields(v, index), version=1, apply=False)
    v.terms(chain_angles(3, 40, 10), 5)
    v.terms(words * 4, 6)

    # A core reset between the words of an entry.
    words, bead = entry_terms(v, 5, bead, 1)
    index = v.unit.lookup(words[0])
    v.parameter(1, index)
    v.entry(index, other_fields(v, index), version=2)
    v.terms(words * 4, 7)

    # A commit with sixteen copies of a probe waiting behind it, one for each input slot of the four
    # partitions, so every partition must hold the new entry when term_ready rises. A second commit is
    # followed at once by a core reset, which must not undo the write that the acknowledge reported.
    words, bead = entry_terms(v, 6, bead, 1)
    index = v.unit.lookup(words[0])
    v.need(words)
    v.parameter(2, index)
    results = [v.unit.result(words[0])]
    v.entry(index, other_fields(v, index), version=3)
    results.append(v.unit.result(words[0]))
    v.terms(words * 16, 8)
    v.entry(index, other_fields(v, index), version=4)
    results.append(v.unit.result(words[0]))
    v.terms(words * 16, 9)
    assert len({str(result) for result in results}) == 3, "the probe reads the same result from two contents"

    # Dihedrals on exact lines through long bonds, which the normalization floors, so that only the exact test on
    # the differences finds them degenerate, and controls one LSB short of a line on a grid of 8. They go out
    # behind the last probes, nine shapes in turn, so that round robin gives every partition each shape.
    shapes = [("line", 3), ("tail", 3), ("line", 4), ("back", 1), ("tail", 3), ("line", 5), ("tail", 3)]
    controls = [("line", 4), ("tail", 3), ("back", 1)]

    # Every entry of the type, so that a line taken for a proper dihedral reads a real slope wherever its angle falls.
    for index in range(7 << 6, 8 << 6):
        if index not in v.loaded and index not in v.unit.table:
            v.loaded.add(index)
            v.entry(index, v.base[index])

    words, offs = [], []
    bead = 120
    for round_ in range(7):
        for number, (shape, multiple) in enumerate(shapes + [controls[(2 * round_ + k) % 3] for k in range(2)]):
            off = number >= len(shapes)
            points = collinear_points(v.rng, shape, multiple, off)
            ids = [bead, bead + 1, bead if shape == "back" and not off else bead + 2, bead + 3]
            placed = dict(zip(ids, points))
            v.positions([wrap(point) for point in placed.values()], list(placed))
            words.append(dihedral(7, *ids))
            offs.append(off)
            bead += 4
    v.terms(words, 9)

    # The model must agree: zero forces and v_lo of interval 32 on a line, forces off it.
    flat = v.unit.table[(7 << 6) | 32][0] & MASK32
    for word, off in zip(words, offs):
        _, forces, energy = v.unit.result(word)
        if off:
            assert any(any(force) for force in forces), f"control {word:#x} has no force"
        else:
            assert not any(any(force) for force in forces) and energy == flat, f"line {word:#x} is not degenerate"


def dispatch(v):
    # One angle first, so that round robin gives partition 0 the last angle of the block. When the dihedrals reach
    # the head of the window, partition 0 closes on a tie, but another partition empties first and takes their kind.
    v.positions(chain(v.rng, 90))
    v.terms(chain_angles(1, 0, 1), 0)
    v.terms(chain_angles(1, 0, 24), 1)
    v.terms(chain_dihedrals(2, 30, 4), 2)
    v.terms(chain_angles(1, 40, 40), 3)

    # The dispatch model must see the closing partition reopen in its old kind.
    timing = btu_model.StreamTiming()
    timing.offer([btu_model.ANGLE])
    timing.run()
    timing.offer([btu_model.ANGLE] * 24 + [btu_model.DIHEDRAL] * 4 + [btu_model.ANGLE] * 40)
    timing.run()
    assert timing.reopened(), "the dispatch model shows no closing partition that reopens"


RUNS = {
    "workload": (workload, 11),
    "random1": (random_mix, 21),
    "random2": (random_mix, 22),
    "mixed": (mixed, 31),
    "energy": (energy, 41),
    "midtraffic": (midtraffic, 51),
    "repeats": (repeats, 61),
    "credits": (credits, 71),
    "resets": (resets, 81),
    "sweep": (sweep, 91),
    "directed": (directed, 101),
    "dispatch": (dispatch, 111),
}


def main():
    parser = argparse.ArgumentParser(description="Write the vector files of the top-level testbench.")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "top"))
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    args = parser.parse_args()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    total = 0
    for name in args.runs:
        build, seed = RUNS[name]
        vectors = Vectors(name, seed)
        build(vectors)
        size = vectors.write(folder)
        total += size
        print(f"{name}: {len(vectors.lines)} records, {size} bytes, {len(vectors.unit.table)} entries")
    assert total < SIZE_LIMIT, f"vectors take {total} bytes"


if __name__ == "__main__":
    main()
