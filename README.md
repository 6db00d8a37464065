# Bonded-term unit (BTU)

The BTU is the angle and dihedral force engine of a coarse-grained molecular-dynamics
accelerator. A term streamer gathers bead positions from a four-bank position cache,
four identical hardened partitions (`btu_part`) compute each term's energy and bead
forces from tabulated cubic Hermite potentials, and the top accumulates forces per bead
and energies per type. A 288-bit ring segment passes through on its own clock. The block
targets ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with OpenROAD-flow-scripts and our own Tcl
hooks, with 44 SRAM macros.

![routed top](doc/figures/btu_route.png)

The top after its three ECO rounds, drawn from top-eco-t6-d of the earlier RTL (below): the ring band along
the north edge, the four partitions (abstracts, dark) below it, and the spine between them with the position
cache (upper four macros) and the accumulator banks (lower eight). The placed top is in
doc/figures/btu_place.png and the routed partition of part-eco-7 in doc/figures/btu_part_route.png, both of
the earlier RTL. The placed partition of the current RTL (part-repair-3) is in doc/figures/btu_part_place.png:
its eight table macros on the west edge, the logic to the east, the link pins at the middle of the east edge
and, beside them, the rows that placement left partly free for the hold cells. Its routed partition before the
ECO rounds is in doc/figures/btu_part_route.png.

The current RTL is not signed off. It differs from the RTL of the last signed-off layouts (commit `07f5aee`
and earlier) in the dihedral's collinearity test, the register front end across a core reset and the
streamer's records per partition (record "RTL repairs") and the core's restart after a core reset (record
"Core restart after a core reset"), and the partition is 2.16 um taller for the
collinearity test's area (200.88 x 172.80 um), which makes the top 486.00 x 378.00 um. Both levels are being
laid out again from synthesis by `make`. The partition's first base route of the current RTL stalled beside
its link pins (part-repair-1). With hold repair by delay cells and room held beside the pins through placement,
its base route ended with no violations (part-repair-3, record "Partition layout of the repaired RTL"). Three
of its four ECO rounds ran (swaps, repair and a route of the whole partition with 0 violations, twice); the
fourth round, the final report and the views were not run at this landing, so the partition has no ECO
result, views or sign-off of the current RTL, and the top is synthesized. The table gives
each target's figure for the current RTL where it has been measured (source in **bold**), and otherwise the figure of the last signed-off layouts of the earlier RTL,
which the new layouts must reproduce: the partition of part-eco-7 and the top of top-eco-t6-e, both
**SIGNOFF PASS** (28 and 29 checks), whose sign-offs the clean build reproduced at commit `2d6c1e9`
(release-1, release-1b). Current-RTL figures come from commit `e068ad8` and later, earlier-RTL figures from
the commits that the run records name.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Function, top bench (12 entries, 17 items) | all pass | all pass; the reset sweep also with late synchronizers in `make bench-late` | **CI run at 7329c75; restart-bench** |
| Function, partition bench (9 runs) | all pass | all pass | **rtl-repairs-bench** |
| Lanes | 4 or 6 | 4; 6 in `make bench-lanes6` | **top bench `workload`** |
| Angle rate | angles/kcycle x 9 / lanes >= 990 | 444.4/kcycle at 4 lanes, 666.7 at 6: 1000 | **top bench `workload`, `make bench-lanes6`** |
| Dihedral rate | dihedrals/kcycle x 12 / lanes >= 990 | 333.3/kcycle at 4 lanes, 500.0 at 6: 1000 | **top bench `workload`, `make bench-lanes6`** |
| Mixed batches | reported | A A A D D 208.3/kcycle; lowest A A A D D D 166.5 | **top bench `mixed`; mix-variants-1** |
| Ring latency | exactly 2 cycles | 2 | **top bench, every run** |
| Table lookup | at most 3 cycles | 3 | lookup unit bench |
| Mutants, all and control | 26 of 30, 14 of 20 | top 29 and 18, partition 28 and 18 | **CI run at 545327f** (`make mutants`) |
| RTL against netlist (rtl check) | every register | partition passes; top passes | part-eco-7; top-eco-t6-e |
| Gate-level simulation | all pass | partition 16 of 16 (part-eco-7); top 24 of 24 | sign-off runs; top-eco-t6-e |
| Memory shapes of the release | every instance | 8 per partition, 12 at the top; fails on a netlist with `fakeram_256x128` | `scripts/check_memories.py` |
| Partition cells | estimate 28,000 | 74,698 synthesized, macros left out | **part-repair-synth**; `make size-report` |
| Top cells of its own | estimate 18,000 | 44,755 synthesized, partitions and macros left out | **CI run at 7329c75**; `make size-report` |
| Partition outline | at most 36,000 um2 | 200.88 x 172.80 um, 34,712 um2 | **partition flow settings** |
| Top outline | at most 185,000 um2, about 1.3:1 | 486.00 x 378.00 um, 183,708 um2, 1.286:1 (computed by the top's flow settings; no top floorplan yet) | **top flow settings** |
| Partition utilization | 52% within 2 points | 51.9% placed; 53.7% after the ECO of the earlier RTL | **floorplan check on the placed partition (part-repair-3)**; part-eco-7 |
| Channels | at most 12 um | 6.48 um | floorplan check |
| SLVT share | at most 35% | partition 6.6% (part-eco-7); top 15.7% (top-eco-t6-d) | `scripts/check_vt_share.tcl` |
| Setup at SS | met | partition +0.9 ps; top +5.2 ps in sign-off (`func`), flat `func` +0.9 ps | part-eco-7; top-eco-t6-e, top-eco-t6-d |
| Hold at FF | met | partition +5.0 ps (worst over modes and corners); top +0.85 ps in sign-off, flat +0.7 ps | part-eco-7; top-eco-t6-e, top-eco-t6-d |
| Clock-pin slew at TT | at most 60 ps | partition 56.6 ps | part-eco-7 |
| Ports buffered | every port | partition passes; top passes | part-eco-7; top-eco-t6-e |
| Slew at SS | at most 320 ps | partition met; top met, worst 315.6 ps at a ring repeater's input | part-eco-7; top-eco-t6-e |
| Static IR drop | partition 0.8%, top 2.2% | partition 0.611%; top 1.28% (VDD, 8.93 mV), 1.36% (VSS, 9.49 mV) | part-eco-7; top-eco-t6-e |
| DRC, LVS | clean | partition clean (drc and lvs pass); top drc (373 of 1,862 windows, as the command samples them) and lvs pass | part-eco-7; top-eco-t6-e |
| Scan shift through every chain | every chain passes | partition 4 of 4 (part-eco-7); top 24 of 24 (top-eco-t6-d) | `scripts/scan_shift.py` |
| Flat timing and scan timing (review row S1) | met | flat: `func` SS setup +0.9 ps, FF hold +0.7 ps; `shift` met at SS and FF; scan timing met at SS and FF, gated scan paths hold +0.9 ps, `scan_en`'s own +11.9 ps, no unclocked scan flop | `scripts/flat_timing.sh`, top-eco-t6-d |
| Clock tree balance | partitions' mean register latency within 20 ps of the top's | +0.4, +14.1, +15.2, +12.2 ps at SS; +6.1, +16.3, +3.8, +2.9 ps at FF | flat timing, top-eco-t6-d |
| No unknown control output after each reset | none | none in four reset sequences | `scripts/four_state.sh` |
| Top hand-off views | LEF, Liberty at SS, TT, FF, stand-alone SDC per mode and corner | written; each of the 6 SDC files reproduces the mode's slack at all 33,357 endpoints within 0.001 ps | hand-off scripts on top-eco-t6-e |
| Sign-off | SIGNOFF PASS at both levels | not run on the current RTL; earlier RTL: partition **SIGNOFF PASS** (28 checks), top **SIGNOFF PASS** (29 checks) | `signoff run --record`, part-eco-7; top-eco-t6-e |

## What is closed and what is open

Closed in this round:

- A drain owed across a core reset starts before any term of the next batch at every clock ratio: the core
  opens its ports only after the register front end's release, which waits for the owed drain. The top
  bench's `drain_resets_next` (in the resets entry, at a 50 ns `clk_reg`) fails on the RTL before the change,
  and `make bench-late`, in CI, repeats the sweep with synchronizers that resolve late.
- The partition's hot spot beside its link pins: hold repair uses HB4xp67 delay cells (BUFx2 only where setup
  cannot take one), and placement holds three tenths of the rows beside the pin window. The hold cells fell
  from 3,659 to 1,590 at the tree step, global route closed at -8.8 ps with no overflow, and the base route
  ended with no violations (part-repair-3).
- The top bench's directed run ends with 63 collinear and near-collinear dihedrals with long bonds, spread
  over the four partitions, and the top's mutant 3 (a quotient bit of `u_part1`'s exact test stuck at 1) no
  longer survives.
- Exactly collinear dihedrals with a bond component of 2^17 or more, and (i, j, i, l) with a long bond, are
  degenerate (zero forces, the energy of interval 32), decided exactly on b1 x b2 and b2 x b3 in the
  arithmetic note, the model and the engine. The partition bench's `collinear` run and the model's
  `check_collinear` fail on the RTL and model before the repair.
- A drain acknowledged across a core reset always runs, after the accumulator clear. The top bench's
  `drain_resets` sweep fails before the repair (52 of 104 points acknowledged without a drain).
- At 6 lanes dihedrals run at 500.0 per 1,000 cycles (470.6 before), with the records per partition derived
  from the schedule (14 at 4 lanes, 20 at 6). `make bench-lanes6`, in CI, fails below the rate.
- The interface, integration and plan notes state the transfer rule, which repeated beads are degenerate,
  when `pos_ready` is low, the held force beat, `STATUS` bits 0 and 1, the sums' wrap, the snapshot's reset,
  the acknowledge's window across a core reset, the readies' 131st edge after a reset, the named mixed
  batches and the lane counts 4 and 6.
- The plan's size tables (cells by kind and by unit at both levels) are printed by `make size-report`, in
  CI, from both synthesis reports and the partition's netlist, and give the current RTL's counts.
- The tree step's scan restitch deletes the buffers left on old hops only after the step's last repair:
  deleted before it, a chain of three stopped `repair_design` on a stale pin (ORD-2018) in the new
  partition's clock tree.

Open:

- The layouts of the current RTL: both levels through their ECO rounds, `make signoff` with SIGNOFF PASS at
  each level, our own checks and the hand-off views. Until then nothing of the current RTL is signed off.
- The partition's fourth ECO round, final report, views and sign-off on the current RTL (part-repair-3 is
  routed; `make part-eco` resumes at the fourth round), and the top's layout, which reads the partition's
  routed views.
- The ECO's path for a repair session that changed nothing (the kept wires routed incrementally instead of
  the whole level from the guides) has not run yet.
- The partition's routed utilization: placed at 51.9% of the larger core, and the earlier layout grew by
  about 5% from placement to the ECO, which would leave it near 53.6% against the ceiling of 54%.
- The ring's global-route strip (`top_grt_pre.tcl`) closes every layer over the upper partitions' top
  10.8 um but leaves open the gcell column across each partition's west and east edge, through which the
  clean build's route of the earlier RTL took two ring legs 0.3 um over u_part1; the fourth top ECO round
  (`eco_ring_wires.tcl`) mends a routed top, and was stopped before its route ended in that build.
- The tree builder's clustering is not checked at CTS: a register on a far leaf, as `ring_out[0]` was, is
  found and moved only at the top's second ECO round, and the partition's ECO has no such step.
- Margins were thin on the signed-off top of the earlier RTL: hold +0.85 ps at FF in sign-off and +0.7 ps
  flat, setup +0.9 ps flat, and the worst ring repeater input at 315.6 ps against 320.
- The ECO route's restart after DRT-1231 (a pin without access point) collects the failing cells from every
  log in the ECO's log folder, including logs of stopped earlier runs, since the rounds do not clear them.
- `scan_en` misses its at-speed flow budget by up to 394.8 ps into the band and 347 ps at the partitions'
  pins at global route. The flow SDC gives it 40% of each period at the top's port and the partition's SDC
  40% at its pin, which leaves the top's wire nothing. Sign-off holds `scan_en` by case analysis; the scan
  timing run (S1) times it against the 10 ns shift clocks.
- Size: the partition synthesizes to 74,698 cells against 28,000 and the top to 44,755 against 18,000, macros and partitions left out.
- The A A A D D batch runs at 208.3 terms per 1,000 cycles and the A A A D D D batch at 166.5: dispatch
  settles at three partitions of one kind.
- Mutant survivors on the current RTL (CI run at 545327f): partition 8, 28, 90 and 108; top 29 (a CORDIC bit on a branch where it
  cannot change), 105 (`u_part0.advance` stuck at 1, never reached from the top's ports; the partition bench
  catches it) and 108 (`core_up` stuck at 1 where the core waits for the front end's release to fall, which
  only a late synchronizer reaches: `make bench-late` catches it, the sign-off bench, run on netlists too,
  reads ports only). Partition 28 has not been examined; the others were shown equivalent or unreachable by
  lockstep runs on the earlier RTL (evidence, not proofs).
- The top bench's runs take 47 s together, over the 40 s that the sign-off's note asks for, which slows its
  gate-level and mutant runs.
- Both resets together against an owed drain are not tested; a register-port reset cancels the owed drain.

## Building

The project needs the machine's EDA tools on `PATH`: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus, KLayout, and the sign-off
command `signoff`, which is the project's sign-off. `make figures` also needs
ImageMagick (`convert`). Nothing else is fetched.

| Command | What it does |
|---|---|
| `make test` | the CI run (28.9 minutes in a clean clone of `545327f` with an empty HOME, beside the partition's ECO route at 14 threads; four targets side by side): model check, both levels' benches, mutants, the lookup unit bench, the four-state reset simulation, the 6-lane workload (`make bench-lanes6`), the reset sweep with late synchronizers (`make bench-late`), the partition through placement, the top's synthesis, the size tables (`make size-report`), the memory-shape checks (and their failing case), `signoff run --early` on each level, and the floorplan and scan check |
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
