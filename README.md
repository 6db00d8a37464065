# Bonded-term unit (BTU)

The BTU is the angle and dihedral force engine of a coarse-grained molecular-dynamics
accelerator. A term streamer gathers bead positions from a four-bank position cache,
four identical hardened partitions (`btu_part`) compute each term's energy and bead
forces from tabulated cubic Hermite potentials, and the top accumulates forces per bead
and energies per type. A 288-bit ring segment passes through on its own clock. The block
targets ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with OpenROAD-flow-scripts and our own Tcl
hooks, with 44 SRAM macros.

![routed top](doc/figures/btu_route.png)

The top after its three ECO rounds (drawn from top-eco-t6-d, whose layout top-eco-t6-e keeps): the ring band along the north edge, the four
partitions (abstracts, dark) below it, and the spine between them with the position cache (upper four macros)
and the accumulator banks (lower eight). The placed top is in doc/figures/btu_place.png and the signed-off
partition (part-eco-7) in doc/figures/btu_part_route.png: its eight table macros on the west edge, the logic
to the east.

Both levels are signed off, each by its own whole `signoff run --record`: the partition `btu_part` gives
**SIGNOFF PASS** (28 checks; run "Partition closure, third round", part-eco-7) and the top `btu` gives
**SIGNOFF PASS** (29 checks; run "Top ECO, third round", top-eco-t6-e). Flat timing of the whole block
(the partition's netlist and SPEF in each instance) meets setup and hold in `func` and `shift` at SS and FF,
and so does the scan timing run of review row S1. Release 1.0 is not declared: the results in the table come
from runs made stage by stage, not from one `make signoff` of a clean checkout. The clean build (below) has
reproduced both sign-offs, the partition's by `make signoff` (release-1) and the top's by the same command run
after it (release-1b: **SIGNOFF PASS**, 29 checks, setup +5.9 ps at SS, hold +4.35 ps at FF, IR 1.33%), with
flat timing met; its top still fails our floorplan check on two ring wires. The RTL is frozen at `0164538`,
with one change since: the partition's assertions wait for a full reset (run "Top gate-level simulation").
Partition figures come from the partition flow of commit `da87f24` through detailed routing and the ECO
scripts of the commit that records run part-eco-7, run stage by stage through ORFS. Top figures come from the
flow of commit `192ddba` on the placed database of run "Top ring band, first global route", routed in detail
with ORFS at 8 threads (top-route-t3), then the ECO scripts of commit `4ab0087` (top-eco-t4, top-eco-t5) and
the third round's ECO scripts of commit `82d7bb5` (repair and route, top-eco-t6-d) and `8d2ff57` (supply
connection, top-eco-t6-e), run stage by stage through ORFS. Flat timing, scan timing, scan shift, the floorplan
and SLVT checks and the clock latencies were measured on top-eco-t6-d, whose netlist top-eco-t6-e keeps byte
for byte and whose SPEF it keeps but for the date line.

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
| RTL against netlist (rtl check) | every register | partition passes; top passes | part-eco-7; top-eco-t6-e |
| Gate-level simulation | all pass | partition 16 of 16 (part-eco-7); top 24 of 24 | sign-off runs; top-eco-t6-e |
| Memory shapes of the release | every instance | 8 per partition, 12 at the top; fails on a netlist with `fakeram_256x128` | `scripts/check_memories.py` |
| Partition cells | estimate 28,000 | 72,789 synthesized, 78,796 placed after the ECO (fillers and taps aside) | part-eco-7 |
| Top cells of its own | estimate 18,000 | 45,863 synthesized; 64,417 placed after the third ECO round (fillers aside; 64,154 after the second) | top synthesis; top-eco-t6-e |
| Partition outline | at most 36,000 um2 | 200.88 x 170.64 um, 34,278 um2 | partition sign-off run |
| Top outline | at most 185,000 um2, about 1.3:1 | 486.00 x 373.68 um, 181,608 um2, 1.301:1 | floorplan check, top-eco-t6-d |
| Partition utilization | 52% within 2 points | 53.7% after the ECO | final report, part-eco-7 |
| Channels | at most 12 um | 6.48 um | floorplan check |
| SLVT share | at most 35% | partition 6.6% (part-eco-7); top 15.7% (top-eco-t6-d) | `scripts/check_vt_share.tcl` |
| Partition hold buffers | explained, not a target | 4,607 routed (11,909 on the first pass); the ECO added 435 and its second route 53 | run "Partition closure, first round"; part-eco-5, part-eco-6 |
| Setup at SS | met | partition +0.9 ps; top +5.2 ps in sign-off (`func`), flat `func` +0.9 ps (a partition's own path) | part-eco-7; top-eco-t6-e, top-eco-t6-d |
| Hold at FF | met | partition +5.0 ps (worst over modes and corners); top +0.85 ps in sign-off, flat +0.7 ps (-4.6 ps on 25 endpoints into the partitions before the third round) | part-eco-7; top-eco-t6-e, top-eco-t6-d |
| Clock-pin slew at TT | at most 60 ps | partition 56.6 ps | part-eco-7 |
| Ports buffered | every port | partition passes; top passes | part-eco-7; top-eco-t6-e |
| Slew at SS | at most 320 ps | partition met; top met, worst 315.6 ps at a ring repeater's input (21 pins over and 398.1 ps before the third round) | part-eco-7; top-eco-t6-e |
| Static IR drop | partition 0.8%, top 2.2% | partition 0.611%; top 1.28% (VDD, 8.93 mV), 1.36% (VSS, 9.49 mV) | part-eco-7; top-eco-t6-e |
| DRC, LVS | clean | partition clean (drc and lvs pass); top drc (373 of 1,862 windows, as the command samples them) and lvs pass | part-eco-7; top-eco-t6-e |
| Scan shift through every chain | every chain passes | partition 4 of 4 (part-eco-7); top 24 of 24 (top-eco-t6-d) | `scripts/scan_shift.py` |
| Flat timing and scan timing (review row S1) | met | flat: `func` SS setup +0.9 ps, FF hold +0.7 ps; `shift` met at SS and FF; scan timing met at SS and FF, gated scan paths hold +0.9 ps, `scan_en`'s own +11.9 ps, no unclocked scan flop | `scripts/flat_timing.sh`, top-eco-t6-d |
| Clock tree balance | partitions' mean register latency within 20 ps of the top's | +0.4, +14.1, +15.2, +12.2 ps at SS; +6.1, +16.3, +3.8, +2.9 ps at FF | flat timing, top-eco-t6-d |
| No unknown control output after each reset | none | none in four reset sequences | `scripts/four_state.sh` |
| Top hand-off views | LEF, Liberty at SS, TT, FF, stand-alone SDC per mode and corner | written; each of the 6 SDC files reproduces the mode's slack at all 33,357 endpoints within 0.001 ps | hand-off scripts on top-eco-t6-e |
| Sign-off | SIGNOFF PASS at both levels | partition **SIGNOFF PASS** (28 checks); top **SIGNOFF PASS** (29 checks, drc on 373 sampled windows); figures recorded | `signoff run --record`, part-eco-7; top-eco-t6-e |

## What is closed and what is open

Closed in this round:

- Slew on the top. The third ECO round cut every net over 270 ps on the extraction (98 nets, 109 buffers):
  sign-off's electrical check passes at every corner, worst 315.6 ps at `ring_repeater_131_2/A` at SS
  (run "Top ECO, third round").
- Flat hold at FF into the partitions: the partition's views leave out the SDC's derates and read hold at
  its inputs about 25 ps better than flat timing; the round's hold repair gave the partitions' clock pins
  35 ps of hold uncertainty and placed 154 buffers. Flat timing and the scan timing run now meet hold at FF
  (+0.7 ps), and sign-off's hold is +0.85 ps.
- The third round's stalled route. The abstract refresh reads the routed top back from DEF, which carries
  neither the floorplan's routing layers nor the power grid's global connection rules. The route had laid
  wire on M8, M9 and Pad, where all its last violations lay; with the layers set again
  (`routing_layers.tcl`) it converged in six passes. The fillers and new buffers were then on no supply net
  (sign-off's grid and ir checks); `supply_connect.tcl` sets the rules again and stops on any supply pin
  left on no net (seen to stop on the routed top with the same 220,756 pins as sign-off's grid check).
- The top's sign-off: SIGNOFF PASS, with the `btu:electrical` row removed and the project's own
  `scan_gated_paths` row removed, since nothing fails under either.
- The top's hand-off views and SDC files, written for the final top.
- Flat timing's scan mode no longer looks up the tree's dummy loads, which drive no net (3,516 warnings on
  the top before, the same figures after).

Open:

- Release 1.0 is not declared. The clean build (a clone of the repository, built by `make` from synthesis
  on, across sessions, each stage and ECO round behind a stamp of its inputs' content) has both levels
  routed and through their ECO rounds, and its first `make -k signoff` (run release-1, commit `2d6c1e9`;
  record "Release 1.0: make signoff of a clean checkout") gave: partition **SIGNOFF PASS** (28 checks;
  setup +1.873 ps at SS, hold +2.619 ps at FF, IR 0.460%, utilization 53.5%); flat timing met in `func`
  and `shift` at SS and FF (`func` setup +1.9 ps, hold +7.7 ps at SS and +3.3 ps at FF, after the third
  round's repair on the partitions' output paths took flat hold from -4.4 ps); scan timing met; scan shift,
  memory shapes, four-state reset, the partition's floorplan and SLVT checks and all twelve hand-off SDC
  files pass. Two misses: the top's floorplan check, on two ring legs that run 0.3 um into u_part1's
  north-west corner on M6 and M7 (a fourth top ECO round, `eco_ring_wires.tcl`, draws their guides inside
  the band and routes the top again; its route was stopped at this landing, not finished), and the top's sign-off, which failed `levels` and `record` because make had
  started it beside the partition's run, before the partition's report existed (fixed in the Makefile).
  The same top database, judged again by `signoff run signoff/btu.toml` once the partition's run had ended
  (run release-1b, the flow of commit `b87ad0d` and the configuration of commit `5e55231`), gives
  **SIGNOFF PASS** (29 checks): setup +5.931 ps at SS, hold +4.352 ps at FF, IR drop 1.33% (9.31 mV), power
  350.59 mW with the four partitions, DRC clean on the 373 windows the command samples. The next step is
  the fourth round and one `make signoff` of the clean build with it. Nine flow changes came out of the clean build before the fourth
  round: the SRAM clock buffers stand beside their macros' clock pins, since the
  partition's global route had stopped on GRT-0232 while buffering the table macros' write data for hold;
  the swap script puts no launching flop on trial in the partition's first round and at most 10 in a later
  one, since trials of every flop within the margin grew the session to 49 GB, when the kernel stopped it;
  the partition's routed ECO rounds route the whole partition from the kept guides, as the top's do, since
  routed around the kept wires the router stalled at 2,143 and 3,229 violations; an ECO route that leaves
  any violation stops the flow, where the stalled route had gone on to the next round (all in record
  "Partition clean build: the table macros' clock buffers"); the ring gets four repeaters a leg (record
  "Top ring with four repeaters a leg"); the last buffer of each partition's clock feed stands beside
  the partition's clock pin, with the feeds balanced to a fixed target, since a flat preview of the clean
  partition in the signed-off top read hold inside the two northern partitions up to 4.5 ps worse than the
  partition alone, behind a feed buffer 43 um from their pins (record "Top clock feeds beside the partitions'
  pins"); the top's second ECO round starts by hanging each register more than 60 um from its clock leaf on
  the nearest leaf of the same branch, since the tree builder had put `u_ring/ring_out[0]` on a leaf 436 um
  away and the first round left its scan hop to `scan_out[21]` 208 ps short (`eco_clock_sinks.tcl`); the
  top's ECO routes run at a pinned 12 threads (`TOP_ECO_ROUTE_CORES`), which took a whole-top route from
  over two hours at 8 threads to 71 and 73 minutes (same record); and the top's third round starts with hold
  on the partitions' output paths, read with an early derate of 0.91 on the partitions' arcs, since the views
  read those paths 11.7 ps later than flat timing (`eco_part_hold.tcl`, 51 buffers; record "Clean top:
  detailed route, first ECO round and a register on a far clock leaf"). The committed flow therefore differs
  from the one that made the signed-off databases named in the table.
- The ring's global-route strip (`top_grt_pre.tcl`) closes every layer over the upper partitions' top
  10.8 um but leaves open the gcell column across each partition's west and east edge, through which the
  clean build's route took two ring legs 0.3 um over u_part1. The fourth top ECO round mends the routed top;
  the strip itself is unchanged, since widening it repeats the top's routes and ECO rounds (about seven
  hours).
- The tree builder's clustering is not checked at CTS: a register on a far leaf, as `ring_out[0]` was, is
  found and moved only at the top's second ECO round, and the partition's ECO has no such step.
- Margins are thin on the signed-off top: hold +0.85 ps at FF in sign-off and +0.7 ps flat, setup +0.9 ps
  flat (a partition's own path), and the worst ring repeater input at 315.6 ps against 320. The committed
  flow now places four repeaters on each ring leg, which leaves no repeater input over 200 ps at global
  route; no routed top has them yet.
- The ECO route's restart after DRT-1231 (a pin without access point) collects the failing cells from every
  log in the ECO's log folder, including logs of stopped earlier runs, since the rounds do not clear them.
  With every net routed again from the guides the extra cells do no harm; the logic is not yet narrowed to
  the round's own logs.
- `scan_en` misses its at-speed flow budget by up to 394.8 ps into the band and 347 ps at the partitions'
  pins at global route. The flow SDC gives it 40% of each period at the top's port and the partition's SDC
  40% at its pin, which leaves the top's wire nothing. Sign-off holds `scan_en` by case analysis; the scan
  timing run (S1) times it against the 10 ns shift clocks.
- Size: the partition synthesizes to 72,789 cells against 28,000 and the top to 45,863 against 18,000.
- The A A A D D batch runs at 208.3 terms per 1,000 cycles: dispatch settles at three partitions of one kind.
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
| `make test` | the CI run (17.6 minutes in a clean clone of `64fd7f8` with an empty HOME, alone on the machine; four targets side by side): model check, both levels' benches, mutants, the lookup unit bench, the four-state reset simulation, the partition through placement, the top's synthesis, the memory-shape checks (and their failing case), `signoff run --early` on each level, and the floorplan and scan check |
| `make part-place`, `make top-place` | one level through placement, each stage redone when its inputs' content changes |
| `make part-final`, `make top-final` | one level to GDS (clock tree, global and detailed route, fill, final report, GDS) |
| `make part-eco`, `make top-eco` | the ECO stage on a level's routed database, in the ORFS variant `eco`, which sign-off, the views and the top read (the partition's ECO has four rounds: swaps and repair with a route of the whole partition from the kept guides, swaps, a second repair and route, and last swaps; the top's ECO has four rounds, the first three each a repair session with the functional SDC read after the parasitics and a route of the whole top from the kept guides in a session of its own at 12 threads; the second first moves registers far from their clock leaf to a near leaf, and adds the scan-out repeaters and reads the top again with the partition's current abstract, restoring the routing layers and supply connections that the DEF round trip loses; the third first repairs hold on the paths from the partitions' outputs with an early derate on the partitions' arcs that makes the views read as flat timing does, then cuts nets by their slew on the extraction and repairs hold into the partitions with the views' missing margin; the fourth gives ring nets that run over a partition guides inside the band and routes the top again; each round has its own stamp and starts from a copy of the round before, so a stopped ECO resumes at its round) |
| `make signoff` | both levels to GDS, `signoff run` at each level (the top's after the partition's), our own checks and the hand-off views in `build/handoff` (hours; run with `FLOW_CORES=8`) |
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
