# Bonded-term unit (BTU)

The BTU is the angle and dihedral force engine of a coarse-grained molecular-dynamics
accelerator. A term streamer gathers bead positions from a four-bank position cache,
four identical hardened partitions (`btu_part`) compute each term's energy and bead
forces from tabulated cubic Hermite potentials, and the top accumulates forces per bead
and energies per type. A 288-bit ring segment passes through on its own clock. The block
targets ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with OpenROAD-flow-scripts and our own Tcl
hooks, with 44 SRAM macros.

![placed top: four hardened partitions and the spine](doc/figures/btu_place.png)

The picture is the placed top (`make figures`, from the flow's placement picture).

The design is **not signed off**. Both levels are placed on their designed floorplans,
with no clock tree, routing or sign-off run yet. The figures below were measured on the
build of commit `ba74da2`; each names the record in `runs/` or the bench that gave it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Function, top bench (11 runs) | all pass | all pass | `signoff run --only design,bench`, top |
| Function, partition bench (8 runs) | all pass | all pass | the same, partition |
| Lanes | 4 to 8 | 4 | top bench `workload` |
| Angle rate | angles/kcycle x 9 / lanes >= 990 | 444.4/kcycle, 1000 | top bench `workload` |
| Dihedral rate | dihedrals/kcycle x 12 / lanes >= 990 | 333.3/kcycle, 1000 | top bench `workload` |
| Mixed batch (A A A D D) | reported | 208.3/kcycle | top bench `mixed` |
| Ring latency | exactly 2 cycles | 2 | top bench, every run |
| Table lookup | at most 3 cycles | 3 | lookup unit bench |
| Coverage, lines and branches | 90% | top 99.6% and 98.9%, partition 100% and 100% | `signoff run --only coverage` |
| Mutants, all and control | 26 of 30, 14 of 20 | top 28 and 19, partition 27 and 18 | `signoff run --only mutants` |
| Memory shapes of the release | every instance | 8 per partition, 12 at the top, all listed shapes | `scripts/check_memories.py` |
| Partition cells | estimate 28,000 | 71,414 synthesized, 70,789 placed | run "Partition long paths" |
| Top cells of its own | estimate 18,000 | 45,879 synthesized, 48,454 placed | run "Top placement on the flat 4-lane partition" |
| Placed cells, whole block | about 130,000 | 331,610 (4 x 70,789 + 48,454) | the two above |
| Partition utilization | 52% | 50.8% | run "Partition long paths" |
| Channels between partitions | at most 12 um | 6.48 um | run "Top placement on the flat 4-lane partition" |
| SLVT share | at most 35% | partition 5.7%, top 17.2% (placed) | `scripts/check_vt_share.tcl` |
| Placed setup slack, slow corner | no worse than -50 ps at placement | partition -17.5 ps, top +43.2 ps | run "Partition long paths", run "Top placement on the flat 4-lane partition" |
| Setup and hold at SS and FF, every mode | met | not run (no clock tree) | |
| Port budgets, slew, capacitance, fanout | as the limits | `--early` passes; full check not run | `signoff run --early` |
| No unknown control output after each reset (Icarus, four-state) | none | none in four reset sequences | `scripts/four_state.sh` |
| Static IR drop | partition 1.0%, top 2.0% | not run | |
| DRC, LVS, antennas | clean | not run | |
| Sign-off | SIGNOFF PASS at both levels | not run | |

## What is closed and what is open

Closed:

- The specification, interface, arithmetic and multiply schedule notes, and the
  design review table, with the second review's cases S1 to S5.
- Bit-accurate models of one term and of the unit, and the full RTL at full size.
- The top bench, the partition bench and the lookup unit bench, all passing, with
  coverage and mutants above their bars at both levels.
- Constraints by mode at both levels, and both levels placed on designed floorplans
  within the -50 ps placement target.

Open:

- Size. Both levels are far over the estimates: the partition synthesizes to 71,414
  cells against 28,000, and the top to 45,879 against 18,000. The partition is below
  the size check's allowance (1.5 x 56,000) and the top below its own (1.5 x 36,000),
  but the whole block places about 332,000 cells against about 130,000. Most of the
  excess is registers: the engine's operand hold stages, the 18-stage arctangent,
  and at the top the 4-entry result buffers and 16-entry record FIFOs that the plan
  fixes. Every flop also costs an inverter, because the scan flop has only QN.
- The mixed batch runs at 208.3 terms per 1,000 cycles against about 390 if kind
  changes cost nothing at 4 lanes. Dispatch settles at three partitions of one kind
  and one of the other, and the plan's kind-change rules never rebalance them.
- Mutant survivors that the bars allow but that still want better tests: at the top
  `btu_stream_dispatch.sv:91` (`keep_closing`), an arctangent carry bit, and
  `btu_part.sv:129` (`advance` stuck at 1, which needs a full result buffer); in
  the partition bench a dihedral sum bit (`btu_core_dihedral.sv:272`), a sine bit
  (`btu_core_dihedral.sv:497`), a table bank enable held on during reads, and two
  clock-gate enables whose only effect is power.
- The register handler's own unit checks did not show that the commit acknowledge
  waits for all four partitions' `tbl_done`; the top bench cannot see it at the ports.
- Review row S1 (scan paths through gated registers in sign-off) is not built yet.
- Not run: clock trees, routing, GDS, flat timing, power, IR drop, DRC, LVS, the scan
  shift simulation and the full `signoff run` at both levels. `make signoff` does not exist yet.

## Building

The project needs the machine's EDA tools on `PATH`: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus, KLayout, and the sign-off
command `signoff`, which is the project's sign-off. `make figures` also needs
ImageMagick (`convert`). Nothing else is fetched.

| Command | What it does |
|---|---|
| `make test` | the CI run (39 minutes in a clean clone with other jobs running): model check, both levels' benches, mutants, the lookup unit bench, the four-state reset simulation, the partition through placement, the top's synthesis, the memory-shape check, `signoff run --early` on each level, and the floorplan and scan check |
| `make part-place`, `make top-place` | one level through placement, each stage redone when its inputs' content changes |
| `python3 tests/cases/gen_top_vectors.py` | regenerates the top bench's vectors from the model |

`build/` holds every result and is never committed.

## Documents

The notes are in `doc/` as reStructuredText:

- "Bonded-term unit: specification": levels, clocks, data flow, memories, size, floorplan, timing
- "Bonded-term unit: interface": ports, registers, formats and resets, as seen from outside
- "Bonded-term unit: arithmetic" and "Bonded-term unit: multiply schedule": one term's arithmetic and the lanes' schedule
- "Bonded-term unit: constraints": constraints by mode and the derived budgets and floorplan
- "Design review": the plan's review, with the test or run for each finding and its result
- "Bonded-term unit: integration notes": notes for chip integration
- `runs/`: the runs table (`runs.csv`) and a record of each run that decided something
