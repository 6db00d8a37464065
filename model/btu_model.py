import btu_term

BEADS = 1024
TYPES = 16
COORD_BITS = 21
COORD_MASK = (1 << COORD_BITS) - 1
SUM_MASK = (1 << 48) - 1
WORD_MASK = (1 << 32) - 1


def signed32(value):
    value &= WORD_MASK
    return value - (1 << 32) if value >> 31 else value


def pack_coords(x, y, z):
    return ((z & COORD_MASK) << 42) | ((y & COORD_MASK) << 21) | (x & COORD_MASK)


def unpack_coords(word):
    return (word & COORD_MASK, (word >> 21) & COORD_MASK, (word >> 42) & COORD_MASK)


def unpack_entry(entry):
    """The 128-bit entry as (v_lo, d_lo, v_hi, d_hi), word k at bits 32k+31 to 32k."""
    return tuple(signed32(entry >> (32 * k)) for k in range(4))


def make_descriptor(kind, type_, beads):
    beads = list(beads) + [0] * (4 - len(beads))
    word = (kind << 44) | (type_ << 40)
    for k, bead in enumerate(beads):
        word |= (bead & 0x3FF) << (10 * k)
    return word


def split_descriptor(word):
    kind = (word >> 44) & 1
    type_ = (word >> 40) & 0xF
    beads = [(word >> (10 * k)) & 0x3FF for k in range(4 if kind else 3)]
    return kind, type_, beads


class Unit:
    """Position cache, tables, force accumulators and energy sums of one unit.

    Reset clears neither the positions nor the tables, so both start unknown here and a term
    that reads an unloaded bead or entry raises KeyError.
    """

    def __init__(self):
        self.positions = {}
        self.table = {}
        self.forces = [[0, 0, 0] for _ in range(BEADS)]
        self.energies = [0] * TYPES
        self.snapshot = 0

    # RESETS

    def core_reset(self):
        self.forces = [[0, 0, 0] for _ in range(BEADS)]
        self.energies = [0] * TYPES

    # LOADS

    def load_position(self, bead, word):
        self.positions[bead] = unpack_coords(word)

    def commit(self, index, entry):
        self.table[index] = unpack_entry(entry)

    # TERMS

    def result(self, word):
        """(beads, forces, energy) of one term, without accumulating it."""
        kind, type_, beads = split_descriptor(word)
        positions = [self.positions[bead] for bead in beads]
        forces, energy = btu_term.term_result(kind, type_, positions, self.table)
        return beads, [tuple(c & COORD_MASK for c in force) for force in forces], energy & WORD_MASK

    def lookup(self, word):
        kind, type_, beads = split_descriptor(word)
        return btu_term.lookup_index(kind, type_, [self.positions[bead] for bead in beads])

    def accumulate(self, word, forces, energy):
        kind, type_, beads = split_descriptor(word)
        for bead, force in zip(beads, forces):
            for axis in range(3):
                self.forces[bead][axis] = (self.forces[bead][axis] + force[axis]) & COORD_MASK
        self.energies[type_] = (self.energies[type_] + signed32(energy)) & SUM_MASK

    def term(self, word):
        beads, forces, energy = self.result(word)
        self.accumulate(word, forces, energy)
        return forces, energy

    # DRAIN AND ENERGIES

    def drain(self):
        """Beads 0 to 1023 in order as (bead, frc_data, frc_last), clearing each sum."""
        out = [(bead, pack_coords(*self.forces[bead]), bead == BEADS - 1) for bead in range(BEADS)]
        self.forces = [[0, 0, 0] for _ in range(BEADS)]
        return out

    def clear_energies(self):
        self.energies = [0] * TYPES

    def read_energy_lo(self, type_):
        self.snapshot = self.energies[type_]
        return self.snapshot & WORD_MASK

    def read_energy_hi(self):
        high = (self.snapshot >> 32) & 0xFFFF
        return high | (0xFFFF0000 if high >> 15 else 0)
