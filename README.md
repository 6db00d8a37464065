# Bonded-term unit (BTU)

The BTU is the angle and dihedral force engine of a coarse-grained molecular-dynamics
accelerator. A term streamer gathers bead positions from a four-bank position cache,
four identical hardened partitions (`btu_part`) compute each term's energy and bead
forces from tabulated cubic Hermite potentials, and the top accumulates forces per bead
and energies per type. A 288-bit ring segment passes through on its own clock. The block
targets ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with OpenROAD-flow-scripts and our own Tcl
hooks, with 44 SRAM macros.

![routed top](doc/figures/btu_route.png)

The top after its two ECO rounds (run top-eco-t5): the ring band along the north edge, the four partitions
(abstracts, dark) below it, and the spine between them with the position cache (upper four macros) and the
accumulator banks (lower eight). The placed top is in doc/figures/btu_place.png and the signed-off partition
(part-eco-7) in doc/figures/btu_part_route.png: its eight table macros on the west edge, the logic to the east.

The design as a whole is **not signed off**. The partition `btu_part` is: its whole `signoff run --record`
gives **SIGNOFF PASS** (28 checks pass; run "Partition closure, third round", part-eco-7). The top is routed
through two ECO rounds (run "Top ECO from the routed top", top-eco-t4 and top-eco-t5). On top-eco-t5 its
whole sign-off run passes 27 checks, drc, lvs, rtl, equiv, mutants and gatesim among them, and every timing
item (setup +7.7 ps, hold +3.9 ps); flat timing meets setup at SS (+0.9 ps, the partitions' own worst
path). Open are slew (21 pins over 320 ps at SS, worst 398.1 ps) and flat hold at FF (-4.6 ps on 25 of the
top's paths into the partitions' input registers, which sign-off passes with the partitions as timing
views); the run ended in SIGNOFF FAIL because a pending row for slack had gone stale (see below). A third ECO
round that answers both at their causes is scripted and its repair session ran (run "Top ECO, third round",
top-eco-t6), but its route did not finish in this session, so every top figure below is still top-eco-t5's.
The RTL is frozen at `0164538`, with one change since: the partition's assertions wait for a full reset (run
"Top gate-level simulation"). Partition figures come from the partition flow of commit `da87f24` through
detailed routing and the ECO scripts of the commit that records run part-eco-7, run stage by stage through
ORFS; top figures from the flow of commit `192ddba` on the placed database of run "Top ring band, first
global route", routed in detail with ORFS at 8 threads (top-route-t3), then the ECO scripts of commit
`4ab0087` (with the report line of `eco_repeat.tcl` reworded since), run stage by stage through ORFS
(top-eco-t4, top-eco-t5).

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
| RTL against netlist (rtl check) | every register | partition passes; top passes | part-eco-7; top-eco-t5 |
| Gate-level simulation | all pass | partition 16 of 16 (part-eco-7); top 24 of 24 | sign-off runs; top-eco-t5 |
| Memory shapes of the release | every instance | 8 per partition, 12 at the top; fails on a netlist with `fakeram_256x128` | `scripts/check_memories.py` |
| Partition cells | estimate 28,000 | 72,789 synthesized, 78,796 placed after the ECO (fillers and taps aside) | part-eco-7 |
| Top cells of its own | estimate 18,000 | 45,863 synthesized; 64,154 after the ECO (fillers aside, 7,980 taps among them) | top synthesis; top-eco-t5 |
| Partition outline | at most 36,000 um2 | 200.88 x 170.64 um, 34,278 um2 | partition sign-off run |
| Top outline | at most 185,000 um2, about 1.3:1 | 486.00 x 373.68 um, 181,608 um2, 1.301:1 | floorplan check, placed top |
| Partition utilization | 52% within 2 points | 53.7% after the ECO | final report, part-eco-7 |
| Channels | at most 12 um | 6.48 um | floorplan check |
| SLVT share | at most 35% | partition 6.6% (part-eco-7); top 15.8% (top-eco-t5) | `scripts/check_vt_share.tcl` |
| Partition hold buffers | explained, not a target | 4,607 routed (11,909 on the first pass); the ECO added 435 and its second route 53 | run "Partition closure, first round"; part-eco-5, part-eco-6 |
| Setup at SS | met | partition +0.9 ps; top met in sign-off (every mode and corner), flat `func` +0.9 ps (`scan_out[21]` +135.4 ps, `scan_out[22]` +156.1 ps; -139.0 and -105.4 ps before the ECO) | part-eco-7; top-eco-t5 |
| Hold at FF | met | partition +5.0 ps (worst over modes and corners); top met in sign-off; flat -4.6 ps on 25 endpoints into the partitions | part-eco-7; top-eco-t5 |
| Clock-pin slew at TT | at most 60 ps | partition 56.6 ps | part-eco-7 |
| Ports buffered | every port | partition passes | part-eco-7 |
| Slew at SS | at most 320 ps | partition met; top 21 pins over, worst 398.1 ps on one `u_scatter` net (101 pins and 436.5 ps before the ECO) | part-eco-7; top-eco-t5 |
| Static IR drop | partition 0.8%, top 2.2% | partition 0.611%; top 1.30% (VDD, 9.13 mV), 1.37% (VSS, 9.62 mV) | part-eco-7; top-eco-t5 |
| DRC, LVS | clean | partition clean (drc and lvs pass); top drc (373 of 1,862 windows, as the command samples them) and lvs pass | part-eco-7; top-eco-t5 |
| Scan shift through every chain | every chain passes | partition 4 of 4 (part-eco-7); top 24 of 24 (top-eco-t5) | `scripts/scan_shift.py`; top-eco-t5 |
| Flat timing and scan timing (review row S1) | met | flat: `func` SS setup +0.9 ps, FF hold -4.6 ps (25 endpoints); `shift` SS met, FF hold -4.6 ps; scan timing SS met, FF hold -4.6 ps on the same 25 endpoints, gated scan paths +3.9 ps, no unclocked scan flop | `scripts/flat_timing.sh`, top-eco-t5 |
| No unknown control output after each reset | none | none in four reset sequences | `scripts/four_state.sh` |
| Sign-off | SIGNOFF PASS at both levels | partition **SIGNOFF PASS** (28 checks), figures recorded; top: whole run on top-eco-t5 SIGNOFF FAIL with 27 checks passed (drc on 373 sampled windows, lvs, rtl, equiv, crossings, mutants, gatesim, ir, clocks, macros, exceptions, levels, goals among them), electrical open, and slack failed only on its stale pending row; with the row removed `--only slack` passes 36 of 36 (setup +7.7 ps, hold +3.9 ps); figures recorded | `signoff run --record`, part-eco-7; top-eco-t5 |

## What is closed and what is open

Closed in this round:

- The causes of the top's last two misses, each with its fix scripted in a third ECO round (run "Top ECO,
  third round"). Slew: the far-end slew of the 51-pin `u_scatter` net and of the ring legs (about 157 um
  from a stage to its first repeater) is set by the wire, not the driver (an INVx13 stage still read 316 ps,
  a BUFx24 359 ps), and `repair_design` judges nets on its own estimate; `eco_slew.tcl` cuts every net over
  270 ps on the extraction (98 nets, 109 buffers on top-eco-t5). Flat hold: the partition's views leave out
  the SDC's derates and read hold at its inputs 25 ps better than flat timing (+20.4 against -4.6 ps); the
  round's hold repair gives the partitions' clock pins 35 ps of hold uncertainty, and its session then read
  the flat figure (-4.6 ps) and placed 154 hold buffers against it. Neither fix is routed yet (below).
- The ECO reads the top's parasitics whole again. Refreshing the partition's abstract through DEF had
  dropped the top's module hierarchy and every global-route guide: the timer left over 2,000 SPEF names
  unfound (the repair session read hold -55 ps where sign-off reads +3.9 ps), and a route from the guides
  found 3,407 of 643,112. Escaped dividers are now made plain and such a SPEF read under '|'
  (`read_spef_flat.tcl`), and the guides are copied back (`copy_guides.tcl`); the repair session then read
  sign-off's own slack exactly (setup +7.7, hold +3.9 ps).
- The clock latency figures of the integration notes: top-eco-t5's top rows had been measured with those
  names unfound, up to 8.8 ps low; measured again (top registers 646.6, 487.7 and 399.6 ps at SS, TT, FF).
- Carried over from the previous round: the top's ECO route from the kept guides in a session of its own;
  setup on the top (streamer paths and the ring chains' scan outputs); the partitions' mean register latency
  within 20 ps of the top's at SS (+0.2, +14.2, +14.6 and +11.8 ps on top-eco-t5); the macros and exceptions
  checks; review row S1's scan timing run; the partition's hand-off SDC files.

Open (each with its figure in `signoff/pending` where sign-off measures it):

- Slew on the top: 21 pins over 320 ps at SS on top-eco-t5, 18 of them B1 inputs on one `u_scatter` net (a
  BUFx6f driving 51 pins, worst 398.1 ps) and three ring repeater inputs (up to 358.4 ps). The third ECO
  round cuts them (above); its route did not finish. Routed from every net's guides it stalled between 17
  and 34 violations over 27 passes and was stopped; routed around top-eco-t5's wires it stopped twice on
  DRT-1231 at scan-enable pins. With the other nets' guides in the repair session too, the route counted
  exactly the same violations as the stalled one after two passes and was stopped. The cause of the stall
  is open; next is a short route whose drc report names its places (run "Top ECO, third round"). The
  lasting fix for the ring is a third repeater on each leg (`RING_REPEATERS` = 3) at the next placement.
- Flat hold at FF: -4.6 ps on 25 endpoints, the top's paths into the partitions' input registers, which
  sign-off passes with the partitions as timing views. The scan timing run (S1) misses on the same endpoints;
  its gated scan paths pass. The third round repairs them (above) and waits on the same route.
- The top is not signed off. Its whole sign-off run on top-eco-t5 ended in SIGNOFF FAIL: 27 checks passed,
  electrical is open (above), and slack failed only on the `btu:slack` pending row, under which nothing
  failed any more. The row is removed and `--only slack` then passes; a whole run with the row removed,
  which would end in SIGNOFF OPEN on electrical alone if nothing else changed, was not run.
- `scan_en` misses its at-speed flow budget by up to 394.8 ps into the band and 347 ps at the partitions'
  pins at global route. The flow SDC gives it 40% of each period at the top's port and the partition's SDC
  40% at its pin, which leaves the top's wire nothing. Sign-off holds `scan_en` by case analysis; the scan
  timing run (S1) times it against the 10 ns shift clocks.
- `make` has not rebuilt either level from a clean checkout: the ECO stages ran stage by stage through ORFS,
  and the stamps will rebuild the partition from the clock tree (the tree's and the ECO's scripts changed).
- Release 1.0 is not declared: it needs one clean `make signoff` that gives SIGNOFF PASS at both levels (or
  lists each miss), and the top's hand-off views (`make handoff`), not yet written for the final top.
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
| `make test` | the CI run (21.6 minutes in a clean clone of `afb7671` with an empty HOME, beside a top detailed route; four targets side by side): model check, both levels' benches, mutants, the lookup unit bench, the four-state reset simulation, the partition through placement, the top's synthesis, the memory-shape checks (and their failing case), `signoff run --early` on each level, and the floorplan and scan check |
| `make part-place`, `make top-place` | one level through placement, each stage redone when its inputs' content changes |
| `make part-final`, `make top-final` | one level to GDS (clock tree, global and detailed route, fill, final report, GDS) |
| `make part-eco`, `make top-eco` | the ECO stage on a level's routed database, in the ORFS variant `eco`, which sign-off, the views and the top read (the top's ECO has three rounds, each a repair session with the functional SDC read after the parasitics and a route of the whole top from the kept guides in a session of its own; the second adds the scan-out repeaters and reads the top again with the partition's current abstract; the third cuts nets by their slew on the extraction and repairs hold into the partitions with the views' missing margin; the committed flow has not yet run the third round to its end) |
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
