import argparse
import math
import random
import sys

import btu_model as bm
import btu_term as bt

# BOUNDS (arithmetic specification, error bounds)
COORD_BOUND = {bt.KIND_ANGLE: 3.5e-3, bt.KIND_DIHEDRAL: 1.0e-3}     # table coordinate, intervals
ENERGY_BOUND = 4                                                   # LSB at the model's coordinate
SLOPE_BOUND = 5                                                    # dV/dt LSB at the model's coordinate
FORCE_BOUND_REL = 6.0e-4                                           # of the term's force scale
FORCE_BOUND_ABS = 3

BOX = 1 << bt.COORD_W


def signed_difference(p, q):
    return [bt.wrap(p[c] - q[c], bt.COORD_W) for c in range(3)]


def fdot(a, b):
    return sum(x * y for x, y in zip(a, b))


def fcross(a, b):
    return [a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0]]


def fnorm(a):
    return math.sqrt(fdot(a, a))


def hermite_float(coeff, t):
    v0, m0, v1, m1 = coeff
    h00 = 2 * t ** 3 - 3 * t ** 2 + 1
    h10 = t ** 3 - 2 * t ** 2 + t
    h01 = -2 * t ** 3 + 3 * t ** 2
    h11 = t ** 3 - t ** 2
    value = h00 * v0 + h10 * m0 + h01 * v1 + h11 * m1
    slope = (6 * t ** 2 - 6 * t) * (v0 - v1) + (3 * t ** 2 - 4 * t + 1) * m0 + (3 * t ** 2 - 2 * t) * m1
    return value, slope


def table_float(table, type_, u):
    interval = max(0, min(63, int(u)))
    return hermite_float(table[(type_ << 6) | interval], u - interval)


def reference(kind, type_, positions, table, u_eval=None, slope_eval=None):
    """Float energy, slope, forces (output units) and table coordinate u in intervals.

    The potential and its slope are taken at u_eval when given, else at the exact coordinate.
    Forces use slope_eval when given."""
    if kind == bt.KIND_ANGLE:
        a = signed_difference(positions[0], positions[1])
        b = signed_difference(positions[2], positions[1])
        la, lb = fnorm(a), fnorm(b)
        cosine = fdot(a, b) / (la * lb)
        u = 32 * (cosine + 1)
        value, slope = table_float(table, type_, u if u_eval is None else u_eval)
        dvdx = 32 * (slope if slope_eval is None else slope_eval)
        fi = [-dvdx * (b[c] / lb - cosine * a[c] / la) / la for c in range(3)]
        fk = [-dvdx * (a[c] / la - cosine * b[c] / lb) / lb for c in range(3)]
        fj = [-(fi[c] + fk[c]) for c in range(3)]
        forces = [fi, fj, fk, [0.0] * 3]
        full_scale = abs(dvdx) / min(la, lb)
        partial = max(abs(x) for f in forces for x in f)
    else:
        b1 = signed_difference(positions[1], positions[0])
        b2 = signed_difference(positions[2], positions[1])
        b3 = signed_difference(positions[3], positions[2])
        m = fcross(b1, b2)
        n = fcross(b2, b3)
        l2 = fnorm(b2)
        phi = math.atan2(l2 * fdot(b1, n), fdot(m, n))
        u = 32 * (phi / math.pi + 1)
        value, slope = table_float(table, type_, u if u_eval is None else u_eval)
        dvdphi = (slope if slope_eval is None else slope_eval) * 32 / math.pi
        g1 = [-l2 / fdot(m, m) * x for x in m]
        g4 = [l2 / fdot(n, n) * x for x in n]
        p = fdot(b1, b2) / fdot(b2, b2)
        q = fdot(b3, b2) / fdot(b2, b2)
        g2 = [-(1 + p) * g1[c] + q * g4[c] for c in range(3)]
        g3 = [-(1 + q) * g4[c] + p * g1[c] for c in range(3)]
        forces = [[-dvdphi * g[c] for c in range(3)] for g in (g1, g2, g3, g4)]
        partial = abs(dvdphi) * max(abs(x) for x in g1 + g4 + [p * y for y in g1] + [q * y for y in g4])
        full_scale = partial
    scale = 2.0 ** bt.FORCE_SCALE
    return value, slope, [[scale * x for x in f] for f in forces], u, scale * full_scale, scale * partial


def random_bond(rng, low, high):
    length = 2.0 ** rng.uniform(low, high)
    while True:
        v = [rng.gauss(0, 1) for _ in range(3)]
        size = fnorm(v)
        if size > 1e-3:
            return [round(length * x / size) for x in v]


def bend_ok(a, b, low):
    cosine = fdot(a, b) / (fnorm(a) * fnorm(b))
    return abs(cosine) < math.cos(math.radians(low))


def random_geometry(rng, kind, low=11, high=16):
    """Bonded chain with bond lengths 2^low to 2^high coordinate LSBs, anywhere in the box."""
    count = 3 if kind == bt.KIND_ANGLE else 4
    while True:
        bonds = [random_bond(rng, low, high) for _ in range(count - 1)]
        if kind == bt.KIND_DIHEDRAL:
            if not (bend_ok(bonds[0], bonds[1], 20) and bend_ok(bonds[1], bonds[2], 20)):
                continue
        start = [rng.randrange(BOX) for _ in range(3)]
        positions = [tuple(start)]
        if kind == bt.KIND_ANGLE:
            vertex = start
            positions = [tuple((vertex[c] + bonds[0][c]) % BOX for c in range(3)), tuple(vertex),
                         tuple((vertex[c] + bonds[1][c]) % BOX for c in range(3))]
        else:
            for bond in bonds:
                positions.append(tuple((positions[-1][c] + bond[c]) % BOX for c in range(3)))
        return positions


def check_term(kind, type_, positions, table, worst):
    d = bt.term_detail(kind, type_, positions, table)
    u_model = d['interval'] + d['fraction'] / 2.0 ** bt.T_W
    value, slope, forces, u, scale, partial = reference(kind, type_, positions, table, u_model,
                                                        d['slope'])
    peak = max(abs(x) for f in forces for x in f)
    if max(partial, peak) > 0.9 * 2 ** (bt.FORCE_W - 1):
        return 'saturated'
    du = abs(u_model - u)
    if kind == bt.KIND_DIHEDRAL:
        du = min(du, 64 - du)
    energy_err = abs(d['energy'] - value)
    slope_err = abs(d['slope'] - slope)
    force_err = max(abs(d['forces'][b][c] - forces[b][c]) for b in range(4) for c in range(3))
    slack = force_err - FORCE_BOUND_ABS
    results = dict(coord=du, energy=energy_err, slope=slope_err,
                   force=max(0.0, slack) / max(scale, 1))
    fails = []
    if du > COORD_BOUND[kind]:
        fails.append('coordinate %.3g' % du)
    if energy_err > ENERGY_BOUND:
        fails.append('energy %.3g' % energy_err)
    if slope_err > SLOPE_BOUND:
        fails.append('slope %.3g' % slope_err)
    if force_err > FORCE_BOUND_REL * scale + FORCE_BOUND_ABS:
        fails.append('force %.3g of %.3g' % (force_err, scale))
    for key, value in results.items():
        worst[key] = max(worst.get(key, 0.0), value)
    return fails


def check_degenerate(table):
    """Repeated beads and collinear chains give zero forces and the energy at coordinate zero."""
    fails = 0
    p = (1000, 2000, 3000)
    q = (1500, 2100, 2900)
    r = (2000, 2200, 2800)
    cases = [(bt.KIND_ANGLE, [p, p, q]), (bt.KIND_ANGLE, [p, q, q]), (bt.KIND_ANGLE, [q, q, q]),
             (bt.KIND_DIHEDRAL, [p, q, q, r]), (bt.KIND_DIHEDRAL, [p, p, q, r]),
             (bt.KIND_DIHEDRAL, [p, q, r, (2500, 2300, 2700)])]
    for kind, positions in cases:
        forces, energy = bt.term_result(kind, 5, positions, table)
        expected = table[(5 << 6) | 32][0] & 0xFFFFFFFF
        if any(any(f) for f in forces) or energy != expected:
            print('FAIL degenerate', kind, positions, forces, energy)
            fails += 1
    return fails


def long_bond(rng, multiple, step):
    """A bond on a grid of step with a component of 2^17 or more, and the index of that component."""
    limit = ((1 << 20) - 2) // multiple // step
    vector = [step * rng.randrange(-limit, limit + 1) for _ in range(3)]
    dominant = rng.randrange(3)
    vector[dominant] = rng.choice((-1, 1)) * step * rng.randrange((1 << 17) // step, limit + 1)
    return vector, dominant


def check_collinear(table):
    """Exact lines with long bonds are degenerate, and the same lines one LSB off are not."""
    rng = random.Random(11)

    def move(point, vector):
        return tuple((p + v) % BOX for p, v in zip(point, vector))

    def times(vector, factor):
        return [factor * v for v in vector]

    def minor(dominant, value):
        vector = [0, 0, 0]
        vector[(dominant + 1) % 3] = value
        return vector

    # Lines from any long bond, and lines one LSB short in a minor component from a bond on a grid of 8. The
    # normalization drops at most three bits, so it keeps every bit of such a bond, and the missing LSB then
    # always survives in the normalized vectors and in their cross product.
    lines = []
    near = []
    for step, off, cases in ((1, 0, lines), (8, -1, near)):
        for _ in range(6):
            for multiple in (3, 4, 5):
                first, dominant = long_bond(rng, multiple, step)
                i = tuple(rng.randrange(BOX) for _ in range(3))
                j = move(i, first)
                k = move(move(j, times(first, multiple)), minor(dominant, off))
                cases.append([i, j, k, move(k, random_bond(rng, 11, 16))])

            middle, dominant = long_bond(rng, 3, step)
            j = tuple(rng.randrange(BOX) for _ in range(3))
            k = move(j, middle)
            cases.append([move(j, random_bond(rng, 11, 16)), j, k,
                          move(move(k, times(middle, 3)), minor(dominant, off))])

            first, dominant = long_bond(rng, 1, step)
            i = tuple(rng.randrange(BOX) for _ in range(3))
            cases.append([i, move(i, first), move(i, minor(dominant, off)), move(i, random_bond(rng, 11, 16))])

    # A long line with a short last bond
    i = (1000000, 1000000, 1000000)
    first = [-270493, 25844, 48176]
    j = move(i, first)
    k = move(j, times(first, 3))
    lines.append([i, j, k, move(k, (1000, 2000, -500))])

    fails = 0
    for number, positions in enumerate(lines):
        type_ = number % 16
        forces, energy = bt.term_result(bt.KIND_DIHEDRAL, type_, positions, table)
        expected = table[(type_ << 6) | 32][0] & 0xFFFFFFFF
        if any(any(f) for f in forces) or energy != expected:
            print('FAIL collinear', type_, positions, forces, energy, expected)
            fails += 1
    for number, positions in enumerate(near):
        type_ = number % 16
        d = bt.term_detail(bt.KIND_DIHEDRAL, type_, positions, table)
        if d['degenerate'] or not any(any(f) for f in d['forces']):
            print('FAIL near collinear', type_, positions, d['forces'], d['energy'])
            fails += 1
    print('collinear: %d lines, %d one LSB off, %d failed' % (len(lines), len(near), fails))
    return fails


def check_gradients():
    """Reference forces against central differences of the reference energy."""
    rng = random.Random(7)
    table = bt.make_table(3)
    worst = 0.0
    for kind in (bt.KIND_ANGLE, bt.KIND_DIHEDRAL):
        for _ in range(40):
            positions = random_geometry(rng, kind, 14, 16)
            _, _, forces, _, _, _ = reference(kind, 2, positions, table)
            for b in range(len(positions)):
                for c in range(3):
                    plus = [list(p) for p in positions]
                    minus = [list(p) for p in positions]
                    plus[b][c] += 1
                    minus[b][c] -= 1
                    e_plus = reference(kind, 2, plus, table)[0]
                    e_minus = reference(kind, 2, minus, table)[0]
                    numeric = -(e_plus - e_minus) / 2 * 2.0 ** bt.FORCE_SCALE
                    peak = max(abs(x) for f in forces for x in f)
                    worst = max(worst, abs(numeric - forces[b][c]) / peak)
    return worst


def check_dispatch():
    """The dispatch rule on a small case, then a closing partition that reopens over a term sequence."""
    fails = 0
    angle, dihedral = bm.ANGLE, bm.DIHEDRAL
    d = bm.Dispatch()
    d.credit = [bm.INPUT_SLOTS] * bm.PARTS
    d.outstanding = [3, 2, 2, 5]

    # A dihedral ahead of angles with no dihedral partition closes the emptiest partition, the lowest on a tie.
    d.clock([dihedral, angle])
    fails += d.closing != [False, True, False, False]
    d.clock([dihedral, angle], retired=[1])
    fails += d.closing != [False, True, False, False] or d.kind != [angle] * 4

    # Partition 0 empties while only dihedrals wait and takes their kind. Partition 1 still owes a result, so
    # it keeps its kind and reopens one edge later.
    d.clock([dihedral], retired=[0, 0, 0])
    d.clock([dihedral])
    fails += d.kind != [dihedral, angle, angle, angle] or not d.closing[1]
    d.clock([dihedral])
    fails += d.closing != [False] * 4 or d.kind[1] != angle or d.outstanding[1] != 1
    if fails:
        print('FAIL dispatch rule on the small case')

    # The sequence of the top bench's dispatch run
    timing = bm.StreamTiming()
    timing.offer([angle])
    timing.run()
    timing.offer([angle] * 24 + [dihedral] * 4 + [angle] * 40)
    timing.run()
    reopened = timing.reopened()
    print('dispatch: %d terms issued, partitions that reopened in their old kind: %s'
          % (len(timing.issues), reopened or 'none'))
    if not reopened:
        print('FAIL dispatch: no closing partition reopened')
        fails += 1
    return fails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--terms', type=int, default=4000)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--perturb', choices=['none', 'kpi', 'cordic', 'dispatch'], default='none')
    args = parser.parse_args()

    if args.perturb == 'kpi':
        bt.KPI += bt.KPI // 100
    elif args.perturb == 'cordic':
        bt.CORDIC_ATAN[5] += 50
    elif args.perturb == 'dispatch':
        # A closing partition that stays closed while the oldest term's kind differs from its own
        kind_changes = bm.Dispatch.kind_changes

        def sticky(self, waiting):
            flips, closing = kind_changes(self, waiting)
            head = waiting[0] if waiting else None
            for part in range(bm.PARTS):
                if self.closing[part] and self.kind[part] != head:
                    flips[part] = self.outstanding[part] == 0
                    closing[part] = not flips[part]
            return flips, closing

        bm.Dispatch.kind_changes = sticky

    gradient = check_gradients()
    print('reference gradient check: worst relative %.2e' % gradient)
    failures = int(gradient > 1e-3)
    failures += check_dispatch()

    rng = random.Random(args.seed)
    table = bt.make_table(args.seed)
    failures += check_degenerate(table)
    failures += check_collinear(table)
    runs = ((bt.KIND_ANGLE, 'angle', 11, 16), (bt.KIND_DIHEDRAL, 'dihedral', 11, 16),
            (bt.KIND_ANGLE, 'angle, bonds 2^6 to 2^19.9', 6, 19.9),
            (bt.KIND_DIHEDRAL, 'dihedral, bonds 2^6 to 2^19.9', 6, 19.9))
    for kind, name, low, high in runs:
        worst = {}
        saturated = 0
        for _ in range(args.terms):
            positions = random_geometry(rng, kind, low, high)
            type_ = rng.randrange(16)
            fails = check_term(kind, type_, positions, table, worst)
            if fails == 'saturated':
                saturated += 1
            elif fails:
                failures += 1
                if failures <= 10:
                    print('FAIL', name, type_, positions, ', '.join(fails))
        print('%s: %d terms, %d skipped as saturated, worst coordinate %.2e intervals, '
              'energy %.2f LSB, slope %.2f LSB, force %.2e of scale beyond %d LSB'
              % (name, args.terms, saturated, worst['coord'], worst['energy'], worst['slope'], worst['force'], FORCE_BOUND_ABS))
    print('FAILURES %d' % failures)
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
