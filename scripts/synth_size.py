#!/usr/bin/env python3
"""Cell counts of the synthesized levels, as the plan's size tables give them.

Reads the partition's flat synthesis report and netlist and the top's hierarchical synthesis report, and
prints the cells of each level by kind, the partition's flops by unit (from their names) and the top's cells
by unit (from the report's modules). Every cell kind and every unit must be matched by a rule below: a cell
or module that no rule takes stops the script, so that a renamed unit is never counted as zero.

Usage: synth_size.py PART_STAT PART_NETLIST TOP_STAT
"""
import re
import sys

FLOP = "DFFHQNx1_ASAP7_75t_L"


def fail(message):
    print(f"synth_size: {message}", file=sys.stderr)
    sys.exit(1)


def read_stat(path):
    """Modules of a Yosys stat report: {module: {cell: count}}, cells of other modules included by name."""
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            head = re.match(r"^=== (\S+) ===", line)
            if head:
                current = head.group(1)
                modules[current] = {}
                continue
            if current is None:
                continue
            if re.match(r"^=== design hierarchy ===", line):
                current = None
                continue
            cell = re.match(r"^\s+(\d+)\s+(?:[0-9.E+-]+\s+)?(\S+)\s*$", line)
            if cell and not cell.group(2).endswith(("cells", "wires", "bits", "ports", "memories", "submodules")):
                modules[current][cell.group(2)] = int(cell.group(1))
    if not modules:
        fail(f"no module in {path}")
    return modules


def kind(cell):
    if cell.startswith("DFFHQNx1_"):
        return "flops (DFFHQNx1)"
    if cell.startswith("INV"):
        return "inverters"
    if cell.startswith("BUF"):
        return "buffers"
    if cell.startswith("ICG"):
        return "clock gates"
    return "other cells"


KINDS = ["flops (DFFHQNx1)", "inverters", "buffers", "clock gates", "other cells"]


def flatten(modules, name):
    """Leaf cells of module name with its submodules expanded, the partitions left out."""
    total = {}
    for cell, count in modules[name].items():
        if base_name(cell) == "btu_part":
            continue
        if cell in modules:
            for leaf, n in flatten(modules, cell).items():
                total[leaf] = total.get(leaf, 0) + count * n
        else:
            total[cell] = total.get(cell, 0) + count
    return total


def by_kind(cells, macros):
    counts = dict.fromkeys(KINDS, 0)
    for cell, count in cells.items():
        if cell in macros:
            continue
        if "_ASAP7_" not in cell:
            fail(f"cell {cell} is neither a library cell nor a module of the report")
        counts[kind(cell)] += count
    return counts


# Partition flops by unit: first matching prefix of the flop's hierarchical name.
PART_UNITS = [
    ("dihedral", r"u_core\.u_dihedral\."),
    ("angle", r"u_core\.u_angle\."),
    ("lanes", r"u_core\.u_lanes\."),
    ("output buffer", r"u_outbuf\."),
    ("Hermite unit", r"u_core\.u_hermite\."),
    ("input buffer", r"u_inbuf\."),
    ("front end, output stage, table, control and shell", r""),
]


def part_flops(netlist):
    counts = {unit: 0 for unit, _ in PART_UNITS}
    cordic = 0
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"^\s*" + FLOP + r"\s+\\?(\S+)", line)
            if not match:
                continue
            name = match.group(1)
            for unit, prefix in PART_UNITS:
                if re.match(prefix, name):
                    counts[unit] += 1
                    break
            if name.startswith("u_core.u_dihedral.u_cordic."):
                cordic += 1
    return counts, cordic


# Top cells by unit: a module's own cells go to the first row whose module list names it, or else to the row
# of the nearest enclosing module that has one.
TOP_UNITS = [
    ("result buffers (four)", ["btu_results"]),
    ("accumulator banks (four, macros left out)", ["btu_accum_bank"]),
    ("dispatch records (four)", ["btu_records"]),
    ("scatter", ["btu_scatter"]),
    ("energy sums", ["btu_host_energy"]),
    ("gather", ["btu_stream_gather"]),
    ("skid buffer, issue window, dispatch and position cache logic",
     ["btu_stream", "btu_stream_skid", "btu_stream_window", "btu_stream_dispatch", "btu_stream_poscache"]),
    ("register port and host", ["btu_regif", "btu_host"]),
    ("drain", ["btu_drain"]),
    ("ring", ["btu_ring"]),
    ("partition links (four)", ["btu_link"]),
    ("control, reset synchronizers and the rest", ["btu", "btu_ctrl", "btu_sync"]),
]


def base_name(module):
    """The RTL name of a report module: btu_records of btu_records$btu.g_part[0].u_records."""
    match = re.match(r"^(?:\$paramod(?:\$[0-9a-f]+)?\\)?\\?([A-Za-z0-9_]+)", module)
    return match.group(1) if match else module


def top_units(modules, top, macros):
    units = {unit: 0 for unit, _ in TOP_UNITS}

    def walk(module, multiple, inherited):
        own = base_name(module)
        unit = next((name for name, members in TOP_UNITS if own in members), inherited)
        if unit is None:
            fail(f"module {module} of the top's report is in no row")
        for cell, count in modules[module].items():
            if cell.startswith("fake") or base_name(cell) == "btu_part":
                continue
            if cell in modules:
                walk(cell, multiple * count, unit)
            elif "_ASAP7_" in cell:
                units[unit] += multiple * count
            else:
                fail(f"cell {cell} of module {module} is neither a library cell nor a module of the report")

    walk(top, 1, None)
    return units


def main():
    if len(sys.argv) != 4:
        fail(__doc__.strip().splitlines()[-1])
    part_stat, part_netlist, top_stat = sys.argv[1:]

    part_modules = read_stat(part_stat)
    if len(part_modules) != 1:
        fail(f"the partition's report has {len(part_modules)} modules; it is synthesized flat")
    part_cells = next(iter(part_modules.values()))
    part_macros = {cell for cell in part_cells if cell.startswith("fake")}
    part_kinds = by_kind(part_cells, part_macros)

    top_modules = read_stat(top_stat)
    top_name = "btu" if "btu" in top_modules else None
    if top_name is None:
        fail("the top's report has no module btu")
    top_macros = {cell for module in top_modules.values() for cell in module if cell.startswith("fake")}
    top_kinds = by_kind(flatten(top_modules, top_name), top_macros)

    print("Cells by kind (macros and, at the top, the partitions left out)")
    print(f"{'kind':<22}{'partition':>12}{'top':>12}")
    for name in KINDS:
        print(f"{name:<22}{part_kinds[name]:>12,}{top_kinds[name]:>12,}")
    print(f"{'total':<22}{sum(part_kinds.values()):>12,}{sum(top_kinds.values()):>12,}")

    flops, cordic = part_flops(part_netlist)
    if sum(flops.values()) != part_kinds["flops (DFFHQNx1)"]:
        fail(f"{sum(flops.values())} flops named in the netlist, {part_kinds['flops (DFFHQNx1)']} in the report")
    print("\nPartition flops by unit")
    for unit, _ in PART_UNITS:
        note = f" ({cordic:,} in the arctangent)" if unit == "dihedral" else ""
        print(f"{unit + note:<60}{flops[unit]:>8,}")

    print("\nTop cells by unit")
    units = top_units(top_modules, top_name, top_macros)
    if sum(units.values()) != sum(top_kinds.values()):
        fail(f"units add to {sum(units.values())}, the top has {sum(top_kinds.values())}")
    for unit, _ in TOP_UNITS:
        print(f"{unit:<60}{units[unit]:>8,}")


if __name__ == "__main__":
    main()
