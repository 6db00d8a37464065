#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
THREADS = 4
PARTS = 4  # u_part0 to u_part3, each on four top ports in order
CLOCKS = ("clk_core", "clk_ring", "clk_reg")  # testbench domain order
MARGIN = 256  # cycles shifted past the longest chain of a clock
WINDOW = 64  # fewest compared cycles for a measured length
SEEDS = (11, 23)  # random initial states of the two runs

HEADER = re.compile(r"^chain (\d+) clock (\S+) length (\d+) inverting ([01])$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run(command, log, env=None):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env, cwd=ROOT)
    if result.returncode != 0:
        lines = Path(log).read_text(errors="replace").splitlines()
        print("\n".join(lines[-30:]))
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = HEADER.match(line)
        if match:
            port, clock, length, inverting = match.groups()
            current = {"clock": clock, "length": int(length), "inverting": int(inverting), "flops": []}
            if int(port) in chains:
                fail(f"{path}:{number}: chain {port} listed twice")
            chains[int(port)] = current
        elif line.startswith("  ") and current is not None:
            current["flops"].append(line.strip())
        else:
            fail(f"{path}:{number}: cannot parse '{line}'")
    if not chains:
        fail(f"{path}: no chains")
    for port, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {port} says length {chain['length']} and lists {len(chain['flops'])} flops")
    return chains


def write_netlist(odb, name, out):
    netlist = out / f"{name}.v"
    ports = out / f"{name}.ports"
    env = dict(os.environ, SHIFT_ODB=str(odb), SHIFT_NETLIST=str(netlist), SHIFT_PORTS=str(ports))
    run(["openroad", "-exit", "-no_splash", "-threads", "1", str(ROOT / "scripts/scan_shift_netlist.tcl")],
        out / f"{name}_netlist.log", env)
    return netlist, ports


def pins_of(ports, module):
    pins = set()
    for line in Path(ports).read_text().splitlines():
        owner, pin, direction = line.split()
        if owner == module:
            pins.add((pin, direction))
    return pins


def write_cell_models(out):
    script = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            found = [path for path in found if path.name.endswith((".lib", ".lib.gz"))]
            if len(found) != 1:
                fail(f"expected one {group} {vt} TT Liberty file in {LIBERTY_DIR}, found {len(found)}")
            script.append(f"read_liberty -ignore_miss_func {found[0]}")
    models = out / "cells.v"
    script.append(f"write_verilog -noattr {models}")
    (out / "cells.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", str(out / "cells.ys")], out / "cells.log")
    return models


def chain_bits(log, chains_total, chain, clock):
    bits_in = []
    bits_out = []
    for line in log:
        fields = line.split()
        if fields[0] != clock:
            continue
        bits_in.append(fields[2][chains_total - 1 - chain])
        bits_out.append(fields[3][chains_total - 1 - chain])
    return "".join(bits_in), "".join(bits_out)


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def measure(bits_in, bits_out):
    found = []
    inverted = invert(bits_in)
    for delay in range(0, len(bits_in) - WINDOW + 1):
        tail = bits_out[delay:]
        if tail == bits_in[:len(bits_in) - delay]:
            found.append((delay, 0))
        elif tail == inverted[:len(bits_in) - delay]:
            found.append((delay, 1))
    return found


def read_log(path):
    lines = Path(path).read_text().splitlines()
    if len(lines) < 2 or not lines[0].startswith("chains ") or lines[-1] != "end":
        fail(f"{path} is incomplete")
    return int(lines[0].split()[1]), lines[1:-1]


def main():
    parser = argparse.ArgumentParser(description="Shift a pseudo-random pattern through every scan chain of a "
                                     "placed or routed database and compare each scan_out with its chain file.")
    parser.add_argument("level", choices=("btu_part", "btu"))
    parser.add_argument("odb")
    parser.add_argument("chains")
    parser.add_argument("--part-odb", help="partition database, needed at the top")
    parser.add_argument("--part-chains", help="partition chain file, needed at the top")
    parser.add_argument("--out", default=str(ROOT / "build/scan_shift"), help="build folder")
    args = parser.parse_args()

    top = args.level == "btu"
    if top and not (args.part_odb and args.part_chains):
        fail("the top needs --part-odb and --part-chains")
    for path in [args.odb, args.chains] + ([args.part_odb, args.part_chains] if top else []):
        if not Path(path).is_file():
            fail(f"no file {path}")
    out = Path(args.out).resolve() / args.level
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # NETLISTS
    netlist, ports = write_netlist(Path(args.odb).resolve(), args.level, out)
    sources = [netlist]
    if top:
        part_netlist, part_ports = write_netlist(Path(args.part_odb).resolve(), "btu_part", out)
        sources.append(part_netlist)
        abstract = pins_of(ports, "btu_part")
        actual = pins_of(part_ports, "btu_part")
        if abstract != actual:
            for pin, direction in sorted(abstract - actual):
                print(f"  top database only: btu_part {pin} {direction}")
            for pin, direction in sorted(actual - abstract):
                print(f"  partition database only: btu_part {pin} {direction}")
            fail("the partition's pins in the top database differ from the partition database's ports")
    print(f"netlists written ({time.time() - started:.0f} s)")

    # CHAINS BY PORT
    total = sum(1 for pin, _ in pins_of(ports, args.level) if pin.startswith("scan_in["))
    chains = read_chains(args.chains)
    if top:
        part_chains = read_chains(args.part_chains)
        for part in range(PARTS):
            for port, chain in part_chains.items():
                if part * len(part_chains) + port in chains:
                    fail(f"top chain {part * len(part_chains) + port} is also a partition chain")
                chains[part * len(part_chains) + port] = dict(chain, part=part)
    if sorted(chains) != list(range(total)):
        fail(f"chains {sorted(chains)} do not cover scan_in[0] to scan_in[{total - 1}]")
    clocks = CLOCKS if top else CLOCKS[:1]
    for port, chain in chains.items():
        if chain["clock"] not in clocks:
            fail(f"chain {port} runs on {chain['clock']}, which the testbench does not drive at {args.level}")

    # SIMULATION MODEL
    models = write_cell_models(out)
    # The Liberty clock gate is a state table, which Yosys leaves out, so the project's models stand in, one
    # for each threshold-voltage flavour: repair after the tree swaps a gate's flavour (the routed top has
    # ICGx2_ASAP7_75t_SL).
    sources += [models, *sorted((ROOT / "tb/models").glob("ICGx2_ASAP7_75t_*.v")),
                ROOT / "tb/macros/fakeram_256x64.sv", ROOT / "tb/macros/fakeregfile_128x64.sv",
                ROOT / "tb/scan_shift_tb.sv"]
    # The netlist needs no C++ optimization to shift a few thousand cycles, and -O0 saves most of the build.
    build = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--x-assign", "unique", "--x-initial",
             "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb", "--Mdir",
             str(out / "obj"), "-o", "sim", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    if top:
        build += ["+define+SHIFT_TOP", "--hierarchical", str(ROOT / "tb/scan_shift.vlt")]
    run(build + [str(source) for source in sources], out / "build.log")
    print(f"simulation model built ({time.time() - started:.0f} s)")

    # SHIFT
    # Verilator has two states, so an unknown shows as a dependence on the random initial state: two runs from
    # different initial states must give the same scan_out once a chain is full.
    plusargs = ["+seed=1"]
    cycles = {}
    for clock, name in zip(CLOCKS, ("core", "ring", "reg")):
        members = [port for port, chain in chains.items() if chain["clock"] == clock]
        cycles[clock] = max(chains[port]["length"] for port in members) + MARGIN if members else 0
        plusargs += [f"+{name}_chains={sum(1 << port for port in members):x}", f"+{name}_cycles={cycles[clock]}"]
    logs = []
    for seed in SEEDS:
        log = out / f"shift_{seed}.log"
        log.unlink(missing_ok=True)
        run([str(out / "obj/sim"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}", f"+log={log}"] + plusargs,
            out / f"sim_{seed}.log")
        width, lines = read_log(log)
        if width != total:
            fail(f"{log} has {width} chains, expected {total}")
        logs.append(lines)
    print(f"shifted ({time.time() - started:.0f} s)")

    # COMPARE
    rows = []
    passed = 0
    for port in range(total):
        chain = chains[port]
        length, inverting = chain["length"], chain["inverting"]
        runs = [chain_bits(lines, total, port, chain["clock"]) for lines in logs]
        if any(len(bits_in) != cycles[chain["clock"]] for bits_in, _ in runs):
            fail(f"chain {port} was not shifted for {cycles[chain['clock']]} cycles")
        if runs[0][0] != runs[1][0]:
            fail(f"chain {port} got different patterns in the two runs")
        # An unknown is a scan_out bit after the fill that is not 0 or 1, or that differs between the runs.
        pattern = runs[0][0]
        expected = pattern[:len(pattern) - length]
        if inverting:
            expected = invert(expected)
        mismatches = 0
        unknown = 0
        for _, bits_out in runs:
            received = bits_out[length:]
            unknown += sum(1 for bit in received if bit not in "01")
            mismatches += sum(1 for want, got in zip(expected, received) if want != got)
        unknown += sum(1 for first, second in zip(runs[0][1][length:], runs[1][1][length:]) if first != second)
        measured = measure(*runs[0])
        if measure(*runs[1]) != measured:
            measured = []
        if len(measured) == 1:
            measured_length, measured_inverting = (str(value) for value in measured[0])
        else:
            measured_length = measured_inverting = "none" if not measured else "many"
        good = (len(pattern) >= length + WINDOW and mismatches == 0 and unknown == 0
                and measured == [(length, inverting)])
        passed += good
        where = f"u_part{chain['part']}" if "part" in chain else args.level
        rows.append((str(port), where, chain["clock"], str(length), measured_length, str(inverting),
                     measured_inverting, str(len(pattern)), str(mismatches), str(unknown), "pass" if good else "FAIL"))

    titles = ("chain", "block", "clock", "length", "measured", "inverting", "measured", "cycles", "mismatches",
              "unknown", "result")
    widths = [max(len(row[column]) for row in rows + [titles]) for column in range(len(titles))]
    report = [f"scan shift of {args.level} from {args.odb}"]
    report += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [titles] + rows]
    report.append(f"run time {time.time() - started:.0f} s")
    report.append(f"shift: {passed} passed, {total - passed} failed")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(0 if passed == total else 1)


if __name__ == "__main__":
    main()
