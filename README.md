# Bonded-term unit (BTU)

The BTU is the angle and dihedral force engine of a coarse-grained molecular-dynamics
accelerator. A term streamer gathers bead positions from a four-bank position cache,
four identical hardened partitions (`btu_part`) compute each term's energy and bead
forces from tabulated cubic Hermite potentials, and the top accumulates forces per bead
and energies per type. A 288-bit ring segment passes through on its own clock. The block
targets ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with OpenROAD-flow-scripts and our own Tcl
hooks, with 44 SRAM macros.

![routed partition](doc/figures/btu_part_route.png)

The picture is the routed partition (`make figures`, from the flow's picture of the final database). The
eight table macros stand in pairs along the north and south edges, west of the logic, and the pins face
the spine on the east edge.

![routed top](doc/figures/btu_route.png)

The routed top: the four partitions around the spine, which holds the top's logic, the position cache
(upper four macros) and the accumulator banks (lower eight).

The design is **not signed off**. Both levels are routed to GDS and have had a whole `signoff run`. Both
runs end in FAIL on the misses listed below and in `signoff/pending`. The RTL is frozen at commit
`0164538` (specification, RTL freeze). Partition figures come from the build of the flow in commit
`dbbf821` (later commits change nothing that the partition's stages read). Top figures come from the build
of commit `a9aade9`, and flat timing from the script of this commit. Each figure names the run record in
`runs/` or the check that gave it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Function, top bench (11 runs) | all pass | all pass | `signoff run --only design,bench`, top |
| Function, partition bench (8 runs) | all pass | all pass | partition sign-off run |
| Lanes | 4 to 8 | 4 | top bench `workload` |
| Angle rate | angles/kcycle x 9 / lanes >= 990 | 444.4/kcycle, 1000 | top bench `workload` |
| Dihedral rate | dihedrals/kcycle x 12 / lanes >= 990 | 333.3/kcycle, 1000 | top bench `workload` |
| Mixed batch (A A A D D) | reported | 208.3/kcycle | top bench `mixed` |
| Ring latency | exactly 2 cycles | 2 | top bench, every run |
| Table lookup | at most 3 cycles | 3 | lookup unit bench |
| Coverage, lines and branches | 90% | top 99.6% and 98.9%, partition 100% and 100% | `signoff run` (coverage) |
| Mutants, all and control | 26 of 30, 14 of 20 | top 28 and 19, partition 28 and 18 | `signoff run` (mutants) |
| Gate-level simulation, synthesized and routed netlists | all pass | partition: all pass; top: every run stops on a partition assertion at 1 ns | sign-off runs |
| Memory shapes of the release | every instance | 8 per partition, 12 at the top, all listed shapes | `scripts/check_memories.py` |
| Partition cells | estimate 28,000 | 71,406 synthesized, 85,993 routed | run "Partition sign-off" |
| Top cells of its own | estimate 18,000 | 45,863 synthesized, 73,851 routed | top sign-off run, `scripts/check_vt_share.tcl` |
| Partition utilization | 52% | 50.8% placed, 55.3% routed (miss) | run "Partition routing" |
| Channels between partitions, and between the partition's macro pairs | at most 12 um | 6.48 um and 8.64 um | floorplan check |
| SLVT share | at most 35% | partition 5.3%, top 11.8%, both routed | `scripts/check_vt_share.tcl` |
| Setup at SS, every mode | met | partition -4.0 ps (5 endpoints), top -183.3 ps (182 endpoints, ring_in) | sign-off runs |
| Hold at FF, every mode | met | partition -6.7 ps (127 endpoints), top -25.8 ps (725 endpoints) | sign-off runs |
| Clock-pin slew at TT | at most 60 ps | partition 83 ps at one pin, top met | sign-off runs (clocks) |
| Ports buffered | every port | partition: 3 scan ports miss, top: scan_out[16] and scan_out[17] miss | sign-off runs (electrical) |
| Slew at SS | at most 320 ps | partition met, top 917 ps (350 pins, 273 on ring nets) | sign-off runs (electrical) |
| Static IR drop | partition 1.0%, top 2.0% | partition 0.48%, top 4.30% (miss) | sign-off runs (ir) |
| DRC, LVS, antennas | clean | clean at both levels (top DRC on 356 of 1,776 windows) | sign-off runs |
| Scan shift through every chain | every chain passes | partition 4 of 4, top 24 of 24, on the routed netlists | `scripts/scan_shift.py` |
| Flat timing, both levels, func and shift, SS and FF | met | func: setup -183.3 ps, hold -93.4 ps (SS); shift: setup met, hold -97.7 ps (SS) | run "Top routing" |
| Scan timing of review row S1 | met | setup -1,774.5 ps, hold -132.3 ps, on scan_en's own paths | run "Top routing" |
| No unknown control output after each reset (Icarus, four-state) | none | none in four reset sequences | `scripts/four_state.sh` |
| Sign-off | SIGNOFF PASS at both levels | FAIL at both levels | `make signoff` |

## What is closed and what is open

Closed:

- The specification, interface, arithmetic and multiply schedule notes, and the design review table.
- Bit-accurate models of one term and of the unit, and the full RTL at full size, frozen at `0164538`.
- The top bench, the partition bench and the lookup unit bench, all passing, with coverage and mutants
  above their bars at both levels. The table acknowledge across all four partitions is now checked.
- Both levels from placement to GDS from committed scripts, with our own clock-tree hooks (macro clocks on
  the register tree, delay-chain trim that reaches through the clock gates at the top), a placement
  keep-out over the partition's macro rows, and ring pins that M6's rectangle rule accepts.
- A whole sign-off run at each level. Both pass DRC, LVS, antennas, equivalence, the crossings, routing
  and SDC checks. The top also passes the clock checks, the partition gate-level simulation. Scan shift passes every chain
  (4 in the partition, 24 at the top through the partitions), and flat timing of the whole block has run.
- `make signoff`: both levels to GDS, the command at each level, our own checks (memory shapes, floorplan
  and utilization, SLVT share, four-state reset, scan shift, flat timing, the scan timing run of review row
  S1) and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC).

Open (each with its figure in `signoff/pending`):

- Partition timing: setup -4.0 ps on 5 endpoints, hold -6.7 ps on 127 (most of them scan SI pins), one clock
  pin at 83 ps of slew, and three scan ports without a buffer. An ECO on the routed database met setup
  and placed 827 hold buffers but was killed for memory in its detailed route (run "Partition ECO attempt").
- Partition utilization is 55.3% routed against 52%: hold buffers and the tree added 1,470 um2.
- The partition's `rtl` check: 63 registers differ in random runs behind registers that synthesis renamed
  or merged. Equivalence with the synthesized netlist and gate-level simulation pass; the cause is not proved.
- The ring. Its nets cross the upper partitions unbuffered for 200 um (the plan expected about 140 um), so
  the top misses setup by 183 ps into the first ring stage and 108 ps out of the second, and 273 ring pins
  break the 320 ps slew limit. A variant with strong ring_out drivers and repair after global routing
  reached -102 ps with hold met at global route (flow/scripts/top_resize_pre.tcl, not yet in the flow);
  the ring_in side needs a floorplan answer.
- Top hold: -25.8 ps at FF on 725 endpoints, from the partitions' outputs. Flat timing shows why: the
  partitions' registers arrive 122 ps before the top's at SS, because the top's tree met the partition's
  latest register and not its mean. Flat hold is -93.4 ps at SS.
- Top IR drop: 4.30% against 2.0%.
- Top gate-level simulation: every run stops at 1 ns on the partition's output-buffer assertion. Our reading
  is that the assertion checks before the synchronized reset has arrived; not proved.
- Review row S1: the scan timing run fails on scan_en's own paths, which no flow step repairs, because
  scan_en is a false path in both flow SDCs.
- Size. The partition synthesizes to 71,406 cells against 28,000 and the top to 45,863 against 18,000, so
  the block holds well over twice the 130,000 cells of the estimate.
- The mixed batch runs at 208.3 terms per 1,000 cycles: dispatch settles at three partitions of one kind.
- Mutant survivors: at the partition a sine bit and three enables shown equivalent, at the top a CORDIC
  carry bit shown equivalent, `btu_part.sv:129` (never reached from the top's ports; the partition bench
  catches it) and `btu_stream_dispatch.sv:91`, which changes only timing. The plan does not say whether a
  closing partition reopens when another takes its kind first.

## Building

The project needs the machine's EDA tools on `PATH`: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus, KLayout, and the sign-off
command `signoff`, which is the project's sign-off. `make figures` also needs
ImageMagick (`convert`). Nothing else is fetched.

| Command | What it does |
|---|---|
| `make test` | the CI run (39 minutes in a clean clone with other jobs running): model check, both levels' benches, mutants, the lookup unit bench, the four-state reset simulation, the partition through placement, the top's synthesis, the memory-shape check, `signoff run --early` on each level, and the floorplan and scan check |
| `make part-place`, `make top-place` | one level through placement, each stage redone when its inputs' content changes |
| `make part-final`, `make top-final` | one level to GDS (clock tree, global and detailed route, fill, final report, GDS) |
| `make signoff` | both levels to GDS, `signoff run` at each level, our own checks and the hand-off views in `build/handoff` (hours; run with `FLOW_CORES=8`) |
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
