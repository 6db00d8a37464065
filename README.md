# Bonded-term unit (BTU)

The BTU is the angle and dihedral force engine of a coarse-grained molecular-dynamics
accelerator. A term streamer gathers bead positions from a four-bank position cache,
four identical hardened partitions (`btu_part`) compute each term's energy and bead
forces from tabulated cubic Hermite potentials, and the top accumulates forces per bead
and energies per type. A 288-bit ring segment passes through on its own clock. The block
targets ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with OpenROAD-flow-scripts and our own Tcl
hooks, with 44 SRAM macros.

![placed partition](doc/figures/btu_part_place.png)

The design is **not signed off**. It has reached global placement of the partition.
The figures below come from commit `FIGURE_COMMIT` unless a row names another.

| Target | Limit | Measured | Run |
|---|---|---|---|
FIGURE_TABLE

## What is closed and what is open

STATUS_TEXT

## Building

The project needs the machine's EDA tools on `PATH`: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus, KLayout, and the sign-off
command `signoff`, which is the project's sign-off. Nothing else is fetched.

| Command | What it does |
|---|---|
| `make test` | the CI run: model check, both levels' benches, mutants, the lookup unit bench, the partition through global placement, the top's synthesis, the memory-shape check, `signoff run --early` on each level, and the floorplan and scan check |
| `make part-place`, `make top-place` | one level through placement, each stage redone when its inputs' content changes |
| `python3 tests/cases/gen_top_vectors.py` | regenerates the top bench's vectors from the model |

`build/` holds every result and is never committed.

## Documents

- `doc/plan.rst`: the specification (levels, clocks, data flow, memories, floorplan, timing)
- `doc/interface.rst`: ports, registers, formats and resets, as seen from outside
- `doc/arithmetic.rst` and `doc/schedule.rst`: one term's arithmetic and the multiply schedule
- `doc/constraints.rst`: constraints by mode and the derived budgets and floorplan
- `doc/design_review.rst`: the plan's review, with the test or run for each finding
- `doc/integration.rst`: notes for chip integration
- `runs/`: the runs table and a record of each run that decided something
