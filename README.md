# Bonded-term unit (BTU)

The BTU is the angle and dihedral force engine of a coarse-grained molecular-dynamics
accelerator. A term streamer gathers bead positions from a four-bank position cache,
four identical hardened partitions (`btu_part`) compute each term's energy and bead
forces from tabulated cubic Hermite potentials, and the top accumulates forces per bead
and energies per type. A 288-bit ring segment passes through on its own clock. The block
targets ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with OpenROAD-flow-scripts and our own Tcl
hooks, with 44 SRAM macros.

![routed top](doc/figures/btu_route.png)

The top on the revised floorplan, routed (run top-route-t3): the ring band along the north edge, the four
partitions (abstracts, dark) below it, and the spine between them with the position cache (upper four
macros) and the accumulator banks (lower eight). The placed top is in doc/figures/btu_place.png and the
signed-off partition (part-eco-7) in doc/figures/btu_part_route.png: its eight table macros on the west
edge, the logic to the east.

The design as a whole is **not signed off**. The partition `btu_part` is: its whole `signoff run --record`
gives **SIGNOFF PASS** (28 checks pass; run "Partition closure, third round", part-eco-7), after the ECO stage
on its routed database (threshold-voltage swaps, new and resized cells with their nets routed again, a second
routed round on the ECO's own extraction, and a last round of swaps). The top on the revised floorplan is
routed in detail (0 violations) and judged before its ECO, whose detailed route stopped on a pin without
access (run "Top on the revised floorplan: detailed route and ECO", top-route-t3 and top-eco-t3): its static
drop passes at 1.50% (VSS, the worse rail), while setup in `func` (-139.0 ps at SS), hold at FF (-8.0 ps) and slew (101 pins at SS)
stay open. The RTL is frozen at `0164538`, with one change since: the partition's
assertions wait for a full reset (run "Top gate-level simulation"). Partition figures come from the partition
flow of commit `da87f24` through detailed routing and the ECO scripts of the commit that records run
part-eco-7, run stage by stage through ORFS; top figures from the flow of commit `192ddba` on the placed
database of run "Top ring band, first global route", routed in detail with ORFS at 8 threads (top-route-t3).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Function, top bench (12 runs) | all pass | all pass | `signoff run --only design,bench`, top |
| Function, partition bench (8 runs) | all pass | all pass | partition sign-off run |
| Lanes | 4 to 8 | 4 | top bench `workload` |
| Angle rate | angles/kcycle x 9 / lanes >= 990 | 444.4/kcycle, 1000 | top bench `workload` |
| Dihedral rate | dihedrals/kcycle x 12 / lanes >= 990 | 333.3/kcycle, 1000 | top bench `workload` |
| Mixed batch (A A A D D) | reported | 208.3/kcycle | top bench `mixed` |
| Ring latency | exactly 2 cycles | 2 | top bench, every run |
| Table lookup | at most 3 cycles | 3 | lookup unit bench |
| Mutants, all and control | 26 of 30, 14 of 20 | top 29 and 19, partition 28 and 18 | `signoff run --only mutants` |
| RTL against netlist (rtl check) | every register | partition passes | part-eco-7 |
| Gate-level simulation | all pass | partition 16 of 16 (part-eco-7); top 24 of 24 on the routed top before its ECO | sign-off runs; top-route-t3 |
| Memory shapes of the release | every instance | 8 per partition, 12 at the top; fails on a netlist with `fakeram_256x128` | `scripts/check_memories.py` |
| Partition cells | estimate 28,000 | 72,789 synthesized, 78,796 placed after the ECO (fillers and taps aside) | part-eco-7 |
| Top cells of its own | estimate 18,000 | 45,863 synthesized | top synthesis |
| Partition outline | at most 36,000 um2 | 200.88 x 170.64 um, 34,278 um2 | partition sign-off run |
| Top outline | at most 185,000 um2, about 1.3:1 | 486.00 x 373.68 um, 181,608 um2, 1.301:1 | floorplan check, placed top |
| Partition utilization | 52% within 2 points | 53.7% after the ECO | final report, part-eco-7 |
| Channels | at most 12 um | 6.48 um | floorplan check |
| SLVT share | at most 35% | partition 6.6% (part-eco-7); top 11.8% on the first pass | `scripts/check_vt_share.tcl` |
| Partition hold buffers | explained, not a target | 4,607 routed (11,909 on the first pass); the ECO added 435 and its second route 53 | run "Partition closure, first round"; part-eco-5, part-eco-6 |
| Setup at SS | met | partition +0.9 ps; top -139.0 ps in `func` (70 endpoints, the streamer), `scan_out[21]` -105.4 ps | part-eco-7; top-route-t3 |
| Hold at FF | met | partition +5.0 ps (worst over modes and corners); top -8.0 ps (79 endpoints) | part-eco-7; top-route-t3 |
| Clock-pin slew at TT | at most 60 ps | partition 56.6 ps | part-eco-7 |
| Ports buffered | every port | partition passes | part-eco-7 |
| Slew at SS | at most 320 ps | partition met; top 101 pins over, worst 436.5 ps at a ring repeater (208.0 ps at global route) | part-eco-7; top-route-t3 |
| Static IR drop | partition 0.8%, top 2.2% | partition 0.611%; top 1.42% (VDD), 1.50% (VSS, 10.5 mV) | part-eco-7; top-route-t3 |
| DRC, LVS | clean | partition clean (drc and lvs pass) | part-eco-7 |
| Scan shift through every chain | every chain passes | partition 4 of 4 (part-eco-7); top 24 of 24 on the routed top before its ECO | `scripts/scan_shift.py`; top-route-t3 |
| Flat timing and scan timing (review row S1) | met | flat: `func` SS setup -139.0 ps, FF hold -8.0 ps; `shift` SS met, FF hold -8.0 ps; scan timing SS met, FF hold -8.0 ps (109 endpoints) | `scripts/flat_timing.sh`, top-route-t3 |
| No unknown control output after each reset | none | none in four reset sequences | `scripts/four_state.sh` |
| Sign-off | SIGNOFF PASS at both levels | partition **SIGNOFF PASS** (28 checks), figures recorded; top: ir passes, electrical and slack open (partial run on the routed top before its ECO) | `signoff run --record`, part-eco-7 |

## What is closed and what is open

Closed in this round:

- The partition is signed off: `signoff run --record` gives SIGNOFF PASS with setup +0.9 ps and hold +5.0 ps
  (run "Partition closure, third round", part-eco-7). The last hold misses went to a second ECO route on the
  routed ECO's own extraction (53 hold buffers) and a last round of swaps, in which nine launching flops were
  slowed on trial.
- The swap script (`eco_vt.tcl`) had looked cells up in the database by the timer's name, which drops the
  escapes of the brackets, and so never swapped a cell in a generate scope, nor any flop. It now keeps the
  timer's objects, and slows a flop only on trial, with its own inputs judged after the swap.
- Partition setup, clock-pin slew, signal slew and static IR drop, by the ECO stage on the routed database
  (`eco_vt.tcl` swaps flavours; `eco_route.tcl` splits wide clock leaves, moves registers off clock trunks,
  sizes the SRAM clock buffers down, buffers slew and hold, and routes the changed nets again): setup +1.1 ps,
  worst clock pin 56.7 ps at TT, no pin over 320 ps, 0.61% drop (run "Partition closure, second round and
  ECO").
- An ECO session that runs extract_parasitics orders the database's wires anew, and the GDS streamed from it
  lost 14 M2 shapes (lvs gds/wires); the ECO now reads the final report's SPEF instead.
- The top's static drop: 1.42% on VDD and 1.50% on VSS on the routed top, against 2.2%, with the redesigned
  grid (4.30% and 4.10% on the first pass). The top's clocks check passes too (clock-pin slew 35.0 ps at
  TT, `clk_core` port skew 29.9 ps at SS), and its levels check now finds the partition's run PASS.
- The ring band at global route: every ring pin within 208.0 ps and ring setup met at SS; top hold +2.2 ps
  and no pin over 320 ps there, with slew and hold repaired after global routing and the four partition
  clock pins padded to one arrival (3,104 hold buffers after the tree, against 12,414 on the first pass).

Open (each with its figure in `signoff/pending`):

- Top, routed on the revised floorplan but not through its ECO (run "Top on the revised floorplan: detailed
  route and ECO"). Setup in `func` misses by 139.0 ps at SS on the streamer's dispatch paths, which the
  flow's setup repair never saw (its flow SDC times `scan_en` at speed, so only slew and hold are repaired
  after global routing); hold misses by 8.0 ps at FF; 101 pins exceed 320 ps at SS, the worst at two ring
  repeaters (436.5 ps, against 208 ps estimated at global route). The ECO route repaired setup to -72.0 ps
  and hold to +5.0 ps in its session, but its detailed route stopped twice on DRT-1231 at an untouched
  flop's SE pin, and its restart began the route from nothing, so it was stopped. Next: find why that pin
  loses its access point in the ECO, or give the top's flow setup repair after global routing with the
  functional SDC.
- `scan_out[21]` and `scan_out[22]` miss their 40% output budget by 105.4 ps: the ring chains end in the
  north band and their ports stand on the south edge. Next: put the ring chains' scan ports at the band's
  ends (`top_pins.tcl`).
- The top's tree: flat timing puts three partitions' mean register latency within 20 ps of the top's, and
  `u_part2` 30.3 ps early at SS (24.1 at FF), although the four clock pins were padded to one arrival. The
  partitions' clock pins cannot arrive as early as the top's tree needs (repeater chains reach them at
  239 ps against 84 ps), so the top's tree carries nine delay buffers at its root.
- Not yet run on the revised top: its whole sign-off run (among others rtl, equiv, crossings and mutants
  on the routed layout). On the routed top before its ECO, gate-level simulation (24 of 24), LVS and the
  scan shift (24 of 24 chains) pass, and the scan timing run (S1) misses hold at FF by 8.0 ps.
- `scan_en` misses its at-speed flow budget by up to 394.8 ps into the band and 347 ps at the partitions'
  pins at global route. The flow SDC gives it 40% of each period at the top's port and the partition's SDC
  40% at its pin, which leaves the top's wire nothing. Sign-off holds `scan_en` by case analysis; the scan
  timing run (S1) times it against the 10 ns shift clocks.
- The ECO stage ran stage by stage through ORFS on the routed partition; `make` has not rebuilt it from a
  clean checkout, and its stamps will rebuild the partition from the clock tree (the tree's scripts changed).
- Release 1.0 is not declared: it needs one clean `make signoff` that gives SIGNOFF PASS at both levels (or
  lists each miss), and the hand-off views (`make handoff`) of the final top, which has not passed its ECO.
- Size: the partition synthesizes to 72,789 cells against 28,000 and the top to 45,863 against 18,000.
- The mixed batch runs at 208.3 terms per 1,000 cycles: dispatch settles at three partitions of one kind.
- Mutant survivors, each shown equivalent or unreachable by lockstep runs (evidence, not proofs):
  partition 8, 27, 90 and 108; top 28 (a CORDIC bit on a branch where it cannot change) and 104
  (`u_part0.advance` stuck at 1, never reached from the top's ports; the partition bench catches it).

## Building

The project needs the machine's EDA tools on `PATH`: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus, KLayout, and the sign-off
command `signoff`, which is the project's sign-off. `make figures` also needs
ImageMagick (`convert`). Nothing else is fetched.

| Command | What it does |
|---|---|
| `make test` | the CI run (20.8 minutes in a clean clone of `f3a5507` with an empty HOME, beside top sign-off runs; four targets side by side): model check, both levels' benches, mutants, the lookup unit bench, the four-state reset simulation, the partition through placement, the top's synthesis, the memory-shape checks (and their failing case), `signoff run --early` on each level, and the floorplan and scan check |
| `make part-place`, `make top-place` | one level through placement, each stage redone when its inputs' content changes |
| `make part-final`, `make top-final` | one level to GDS (clock tree, global and detailed route, fill, final report, GDS) |
| `make part-eco`, `make top-eco` | the ECO stage on a level's routed database, in the ORFS variant `eco`, which sign-off, the views and the top read (the top starts with an ECO route that repairs setup with the functional SDC) |
| `make signoff` | both levels to GDS, `signoff run` at each level, our own checks and the hand-off views in `build/handoff` (hours; run with `FLOW_CORES=8`) |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, and a stand-alone SDC per mode and corner that is admitted only if it times every endpoint as the project's SDC does |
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
