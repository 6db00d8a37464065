#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))
import btu_term  # noqa: E402

MUL_LATENCY = 4          # operand register to product register
SHIFT_LATENCY = 3        # force product to rounded force component
SHIFT_UNITS = 2
HERMITE_ISSUE = {'h1': 2, 'h2': 7, 'h4': 9, 'h3': 12}   # as in btu_core_hermite, after the coefficients
HERMITE_SLOPE = 15       # normalized dV/dt after the coefficients arrive
HERMITE_ENERGY = 18
FRONT_DEPTH = 3          # input register, differences, normalizer
AUX_UNITS = 2
SUPPORTED_LANES = (4, 6)
TRIALS = 300


# GRAPHS
# ('name', 'logic', inputs, latency), ('name', 'mul', inputs, None),
# ('name', 'shift', inputs, None)
def vector(prefix, inputs, count=3):
    return [('%s%d' % (prefix, c), 'mul', inputs, None) for c in range(count)]


def shifts(products):
    return [('x' + name, 'shift', [name, 'shifts'], None) for name in products]


def names(prefix, count=3):
    return ['%s%d' % (prefix, c) for c in range(count)]


def hermite():
    """The shared Hermite unit runs at fixed offsets from the coefficients (see HERMITE_ISSUE)."""
    return [
        ('lookup', 'logic', ['coord'], 4),
        ('wnorm', 'logic', ['lookup'], HERMITE_SLOPE),
        ('energy', 'logic', ['lookup'], HERMITE_ENERGY),
    ]


def reciprocal_root(tag, source):
    return [
        ('ms' + tag, 'logic', source, 2),
        ('seed' + tag, 'logic', ['ms' + tag], 1),
        ('yy' + tag, 'mul', ['seed' + tag, 'seed' + tag], None),
        ('e' + tag, 'mul', ['ms' + tag, 'yy' + tag], None),
        ('step' + tag, 'logic', ['e' + tag], 1),
        ('r' + tag, 'mul', ['seed' + tag, 'step' + tag], None),
    ]


def reciprocal(tag, source, result):
    return [
        ('ms' + tag, 'logic', source, 2),
        ('seed' + tag, 'logic', ['ms' + tag], 1),
        ('e' + tag, 'mul', ['ms' + tag, 'seed' + tag], None),
        ('step' + tag, 'logic', ['e' + tag], 1),
        (result, 'mul', ['seed' + tag, 'step' + tag], None),
    ]


ANGLE = (
    vector('sqa', ['front']) + vector('sqb', ['front'])
    + reciprocal_root('a', names('sqa')) + reciprocal_root('b', names('sqb'))
    + vector('ua', ['front', 'ra']) + vector('ub', ['front', 'rb'])
    + [('unita', 'logic', names('ua') + ['msa'], 0),
       ('unitb', 'logic', names('ub') + ['msb'], 0)]
    + vector('cc', ['unita', 'unitb'])
    + [('coord', 'logic', names('cc'), 2)]
    + vector('ga', ['coord', 'unita']) + vector('gb', ['coord', 'unitb'])
    + [('gvec', 'logic', names('ga') + names('gb') + ['unita', 'unitb'], 1)]
    + hermite()
    + [('shifts', 'logic', ['wnorm', 'msa', 'msb', 'front'], 1),
       ('si', 'mul', ['wnorm', 'ra'], None),
       ('sk', 'mul', ['wnorm', 'rb'], None),
       ('scale', 'logic', ['si', 'sk'], 0)]
    + vector('fi', ['scale', 'gvec']) + vector('fk', ['scale', 'gvec'])
    + shifts(names('fi') + names('fk'))
    + [('result', 'logic', ['x' + n for n in names('fi') + names('fk')] + ['energy'], 1)]
)

DIHEDRAL = (
    vector('mx', ['front'], 6) + vector('nx', ['front'], 6)
    + [('cross', 'logic', names('mx', 6) + names('nx', 6), 1),
       ('mnorm', 'logic', ['cross'], 1)]
    + vector('dbb', ['front']) + vector('dab', ['front']) + vector('dcb', ['front'])
    + reciprocal_root('2', names('dbb'))
    + [('dots', 'logic', names('dab') + names('dcb'), 2),
       ('n12', 'logic', ['dots'], 1)]
    + vector('dmm', ['mnorm']) + vector('dnn', ['mnorm']) + vector('dmn', ['mnorm'])
    + vector('d1n', ['front', 'mnorm'])
    + reciprocal('m', names('dmm'), 'im') + reciprocal('n', names('dnn'), 'in')
    + [('xsum', 'logic', names('dmn'), 2),
       ('xnorm', 'logic', ['xsum'], 1),
       ('px', 'mul', ['xnorm', 'r2'], None),
       ('ysum', 'logic', names('d1n'), 2),
       ('align', 'logic', ['px', 'ysum', 'xnorm', 'ms2', 'mnorm'], 2),
       ('pair', 'logic', ['align'], 1),
       ('coord', 'logic', ['pair', 'mnorm'], 3 + btu_term.CORDIC_STEPS)]
    + hermite()
    + [('lb', 'mul', ['ms2', 'r2'], None),
       ('wk', 'mul', ['wnorm'], None),
       ('g', 'mul', ['wk', 'lb'], None),
       ('gp', 'mul', ['wk', 'r2'], None),
       ('s1', 'mul', ['g', 'im'], None),
       ('s4', 'mul', ['g', 'in'], None),
       ('gp12', 'mul', ['gp', 'n12'], None),
       ('gp32', 'mul', ['gp', 'n12'], None),
       ('sp', 'mul', ['gp12', 'im'], None),
       ('sq', 'mul', ['gp32', 'in'], None),
       ('scale', 'logic', ['s1', 's4', 'sp', 'sq'], 0),
       ('shifts', 'logic', ['wnorm', 'ms2', 'msm', 'msn', 'mnorm', 'front', 'n12'], 1)]
    + vector('o1', ['scale', 'mnorm']) + vector('o4', ['scale', 'mnorm'])
    + vector('op', ['scale', 'mnorm']) + vector('oq', ['scale', 'mnorm'])
    + shifts(names('o1') + names('o4') + names('op') + names('oq'))
    + [('result', 'logic', ['x' + n for n in names('o1') + names('o4') + names('op') + names('oq')]
        + ['energy', 'mnorm'], 1)]
)


# SCHEDULER
class Schedule:
    """List schedule in graph order; a multiply takes the first unit slot free modulo II."""

    def __init__(self, graph, ii, lanes, narrow_units):
        self.ii = ii
        self.lanes = lanes
        self.units = lanes + AUX_UNITS
        self.busy = set()
        self.ready = {'front': FRONT_DEPTH}
        self.start = {}
        self.ops = []
        self.shifts = []
        shift_busy = set()
        for name, kind, inputs, extra in graph:
            earliest = max(self.ready[i] for i in inputs)
            if kind == 'logic':
                self.start[name] = earliest
                self.ready[name] = earliest + extra
                continue
            if kind == 'shift':
                depth = earliest
                while all((u, depth % ii) in shift_busy for u in range(SHIFT_UNITS)):
                    depth += 1
                unit = min(u for u in range(SHIFT_UNITS) if (u, depth % ii) not in shift_busy)
                shift_busy.add((unit, depth % ii))
                self.shifts.append((name, unit, depth))
                self.ready[name] = depth + SHIFT_LATENCY
                continue
            candidates = list(range(narrow_units))
            depth = earliest
            while True:
                free = [u for u in candidates if (u, depth % ii) not in self.busy]
                if free:
                    break
                depth += 1
            unit = free[0]
            self.busy.add((unit, depth % ii))
            self.ops.append((name, unit, depth))
            self.ready[name] = depth + MUL_LATENCY
        self.end = self.ready['result']


def unit_name(schedule, unit):
    if unit < schedule.lanes:
        return 'lane %d' % unit
    return 'aux %d' % (unit - schedule.lanes)


def orders(graph, count, seed):
    """The graph order, then random topological orders; each one gives the list scheduler a priority."""
    yield graph
    rng = random.Random(seed)
    for _ in range(count):
        done = {'front'}
        pending = list(graph)
        order = []
        while pending:
            ready = [node for node in pending if all(i in done for i in node[2])]
            node = rng.choice(ready)
            pending.remove(node)
            order.append(node)
            done.add(node[0])
        yield order


def best(graph, ii, lanes, narrow_units):
    """Shortest schedule over a fixed set of priority orders, so that the holds stay short."""
    schedule = min((Schedule(order, ii, lanes, narrow_units) for order in orders(graph, TRIALS, ii)),
                   key=lambda candidate: candidate.end)
    position = {node[0]: index for index, node in enumerate(graph)}
    schedule.ops.sort(key=lambda op: position[op[0]])
    schedule.shifts.sort(key=lambda op: position[op[0]])
    return schedule


def build(lanes):
    if lanes not in SUPPORTED_LANES:
        raise SystemExit('LANES = %d has no schedule (supported: %s)' % (lanes, SUPPORTED_LANES))
    for ii in (36 // lanes, 48 // lanes):
        if len({offset % ii for offset in HERMITE_ISSUE.values()}) != len(HERMITE_ISSUE):
            raise SystemExit('Hermite products collide at an initiation interval of %d' % ii)
    angle = best(ANGLE, 36 // lanes, lanes, lanes)
    dihedral = best(DIHEDRAL, 48 // lanes, lanes, lanes + AUX_UNITS)
    return angle, dihedral


# PACKAGE
def sv_function(name, values, kind='int', width=None):
    """A table as a function of its index, which every simulator and synthesis tool reads."""
    lines = ['  function automatic %s %s(int index);' % (kind, name),
             '    case (index)']
    for index, value in enumerate(values):
        literal = "%d'd%d" % (width, value) if width else str(value)
        lines.append('      %d: return %s;' % (index, literal))
    lines += ['      default: return 0;',
              '    endcase',
              '  endfunction',
              '']
    return lines


def write_package(path, lanes, angle, dihedral):
    lines = ['// Generated by scripts/gen_schedule.py from the term graph; do not edit.',
             'package btu_core_schedule_pkg;',
             '',
             '  // UNITS',
             '  localparam int SCHEDULE_LANES = %d;' % lanes,
             '  localparam int AUX_UNITS = %d;' % AUX_UNITS,
             '  localparam int UNITS = %d;' % angle.units,
             '  localparam int MUL_LATENCY = %d;' % MUL_LATENCY,
             '  localparam int SHIFT_UNITS = %d;' % SHIFT_UNITS,
             '  localparam int SHIFT_LATENCY = %d;' % SHIFT_LATENCY,
             '  localparam int FRONT_DEPTH = %d;' % FRONT_DEPTH,
             '  localparam int DEPTH = %d;' % max(angle.end, dihedral.end)]
    for prefix, schedule in (('A', angle), ('D', dihedral)):
        lines += ['',
                  '  // %s' % ('ANGLE' if prefix == 'A' else 'DIHEDRAL'),
                  '  localparam int %s_II = %d;' % (prefix, schedule.ii),
                  '  localparam int %s_OPS = %d;' % (prefix, len(schedule.ops)),
                  '  localparam int %s_END = %d;' % (prefix, schedule.end)]
        for index, (name, unit, depth) in enumerate(schedule.ops):
            lines.append('  localparam int %s_OP_%s = %d;' % (prefix, name.upper(), index))
        lines += sv_function(prefix.lower() + '_unit', [u for _, u, _ in schedule.ops])
        lines += sv_function(prefix.lower() + '_issue', [d for _, _, d in schedule.ops])
        lines.append('  localparam int %s_SHIFT_OPS = %d;' % (prefix, len(schedule.shifts)))
        lines += sv_function(prefix.lower() + '_shift_unit', [u for _, u, _ in schedule.shifts])
        lines += sv_function(prefix.lower() + '_shift_issue', [d for _, _, d in schedule.shifts])
        for name, depth in schedule.ready.items():
            lines.append('  localparam int %s_D_%s = %d;' % (prefix, name.upper(), depth))
        for name, depth in schedule.start.items():
            lines.append('  localparam int %s_S_%s = %d;' % (prefix, name.upper(), depth))
    lines += ['',
              '  // HOLD CHAINS',
              '  function automatic int hold_stages(int from, int to, int ii);',
              '    return (to - from + ii - 1) / ii;',
              '  endfunction',
              '',
              '  function automatic int latest(int a, int b, int c = 0);',
              '    return (a > b ? a : b) > c ? (a > b ? a : b) : c;',
              '  endfunction',
              '',
              '  function automatic int pick(int index, int first, int second, int third = 0, int fourth = 0,',
              '                             int fifth = 0, int sixth = 0);',
              '    case (index)',
              '      0: return first;',
              '      1: return second;',
              '      2: return third;',
              '      3: return fourth;',
              '      4: return fifth;',
              '      default: return sixth;',
              '    endcase',
              '  endfunction',
              '',
              '  // SEED TABLES AND ARCTANGENT STEPS']
    lines += sv_function('rsqrt_seed', btu_term.RSQRT_SEED, 'logic [16:0]', 17)
    lines += sv_function('recip_seed', btu_term.RECIP_SEED, 'logic [16:0]', 17)
    lines += sv_function('cordic_atan', btu_term.CORDIC_ATAN, 'logic [19:0]', 20)
    lines += ['endpackage', '']
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))


# DOCUMENT
def write_doc(path, schedules):
    lines = ['.. Generated by scripts/gen_schedule.py from the term graph; do not edit.',
             '',
             'Bonded-term unit: multiply schedule',
             '===================================',
             '',
             'Every multiply of a term has a fixed unit and a fixed issue cycle, counted from',
             'the cycle in which the engine takes the term (cycle 0). Its operands are',
             'registered at the end of the issue cycle and its product is registered four',
             'cycles after the issue cycle. A unit runs the multiply whose issue cycle equals',
             'the current phase modulo the initiation interval, so a new term can start at',
             'every phase 0. Lanes and the two auxiliary units are 18 x 18 bits.',
             '',
             'The four Hermite products run on a dedicated 18 x 38 bit multiplier at fixed',
             'offsets from the cycle in which the table coefficients arrive: %s. The offsets'
             % ', '.join('``%s`` at %d' % item for item in HERMITE_ISSUE.items()),
             'are distinct modulo every initiation interval below. The force products go to',
             'two output shift units, listed after the multiplies.',
             '']
    for lanes, (angle, dihedral) in schedules:
        lines += ['LANES = %d' % lanes, '-' * len('LANES = %d' % lanes), '']
        for title, schedule in (('Angle', angle), ('Dihedral', dihedral)):
            counts = {}
            for _, unit, _ in schedule.ops:
                key = unit_name(schedule, unit).split()[0]
                counts[key] = counts.get(key, 0) + 1
            lines += ['%s: initiation interval %d cycles, result registered in cycle %d. The lanes'
                      % (title, schedule.ii, schedule.end),
                      'carry %d multiplies and the auxiliary units %d.'
                      % (counts.get('lane', 0), counts.get('aux', 0)),
                      '',
                      '.. list-table::',
                      '   :header-rows: 1',
                      '',
                      '   * - Operation',
                      '     - Unit',
                      '     - Issue cycle',
                      '     - Phase']
            for name, unit, depth in schedule.ops:
                lines += ['   * - ``%s``' % name,
                          '     - %s' % unit_name(schedule, unit),
                          '     - %d' % depth,
                          '     - %d' % (depth % schedule.ii)]
            for name, unit, depth in schedule.shifts:
                lines += ['   * - ``%s``' % name,
                          '     - shift %d' % unit,
                          '     - %d' % depth,
                          '     - %d' % (depth % schedule.ii)]
            lines.append('')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lanes', type=int, help='default: LANES of rtl/btu_pkg.sv')
    parser.add_argument('--package', default=os.path.join(ROOT, 'rtl', 'btu_core_schedule_pkg.sv'))
    args = parser.parse_args()
    lanes = args.lanes
    if lanes is None:
        with open(os.path.join(ROOT, 'rtl', 'btu_pkg.sv')) as handle:
            lanes = int(re.search(r'parameter int LANES = (\d+)', handle.read()).group(1))
    angle, dihedral = build(lanes)
    write_package(args.package, lanes, angle, dihedral)
    write_doc(os.path.join(ROOT, 'doc', 'schedule.rst'),
              [(n, build(n)) for n in SUPPORTED_LANES])
    print('LANES %d: angle II %d end %d, dihedral II %d end %d'
          % (lanes, angle.ii, angle.end, dihedral.ii, dihedral.end))


if __name__ == '__main__':
    main()
