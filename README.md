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
cache (upper four macros) and the accumulator banks (lower eight). The placed top in doc/figures/btu_place.png
is of the current RTL (top-repair-1): the band's stages along the north edge, the four partitions, and the
spine's logic and macros between them. The partition of the current RTL is in doc/figures/btu_part_place.png (placed,
part-repair-3: its eight table macros in two rows of four in the west half, the logic to the east, the link
pins at the middle of the east edge and, beside them, the rows that placement left partly free for the hold
cells) and doc/figures/btu_part_route.png (after its six ECO rounds, the database that signed off).

The current RTL differs from the RTL of the last signed-off layouts (commit `07f5aee` and earlier) in the
dihedral's collinearity test, the register front end across a core reset, the streamer's records per
partition (record "RTL repairs") and the core's restart after a core reset (record "Core restart after a core
reset"); the partition is 2.16 um taller for the collinearity test's area (200.88 x 172.80 um), which makes
the top 486.00 x 378.00 um. **The partition of the current RTL is signed off**: `signoff run` gave
**SIGNOFF PASS** btu_part (28 checks) on its sixth ECO round (signoff-part-r6, built by `make part-eco` at
commit `604451c`; record "Partition layout of the repaired RTL"), and its views, floorplan check, scan shift and
hand-off SDC checks pass. **The top of the current RTL is not signed off.** It is routed from synthesis against those views, with no
violations from the router (top-repair-1, `make top-final FLOW_CORES=12` at commit `0590d1c`; record "Top
layout of the repaired RTL"), and its ECO rounds, sign-off and own checks have not run. On that routed top, a
session of our own with the functional SDC reads setup -61.1 ps at SS and hold -14.5 ps at FF, the kinds of
miss that the three ECO rounds mend; the floorplan check finds no ring wire over a partition but one port
buffer in the band. The flow now keeps every cell that is no ring cell out of the band at each legalization
(record "Ring band fence"); the top has not been laid out again with it (below, Open).

The build folder was empty at the start of each of the latest two sessions, so the partition is rebuilt from
synthesis by `make part-views FLOW_CORES=8` (record "Partition layout of the repaired RTL"). part-rebuild-1
repeated part-repair-3 and its ECO through the fifth round and stopped in the sixth when its machine was
shut down; part-rebuild-2 repeats it again (base route 30,144 to 0 violations in the same eight passes) and
had finished ECO round 4 when the session landed. Neither wrote views or was signed off, so the top could not
be laid out again; the signed-off figures below are those of signoff-part-r6.

The table gives each target's figure for the current RTL where it has been measured (source in **bold**), and
otherwise the figure of the last signed-off top of the earlier RTL, top-eco-t6-e (**SIGNOFF PASS**, 29
checks, reproduced by the clean build at commit `2d6c1e9`, release-1b), which the new top must reproduce.
Current-RTL figures come from commit `e068ad8` and later, earlier-RTL figures from the commits that the run
records name.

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
| Mutants, all and control | 26 of 30, 14 of 20 | partition 28 and 18 (signoff-part-r6); top 29 and 18 (CI run at 545327f) | **signoff-part-r6; CI runs at 545327f and f2da9bb** (`make mutants`) |
| RTL against netlist (rtl check) | every register | partition passes, with the dihedral's shift chains listed as merged by synthesis; top passes on the earlier RTL | **signoff-part-r6**; top-eco-t6-e |
| Gate-level simulation | all pass | partition 18 of 18 (synthesized and final netlists); top 24 of 24 on the earlier RTL | **signoff-part-r6**; top-eco-t6-e |
| Memory shapes of the release | every instance | 8 per partition, 12 at the top; fails on a netlist with `fakeram_256x128` | `scripts/check_memories.py` |
| Partition cells | estimate 28,000 | 74,698 synthesized, macros left out | **part-repair-synth**; `make size-report` |
| Top cells of its own | estimate 18,000 | 44,755 synthesized, partitions and macros left out | **CI run at 7329c75**; `make size-report` |
| Partition outline | at most 36,000 um2 | 200.88 x 172.80 um, 34,712 um2 | **partition flow settings** |
| Top outline | at most 185,000 um2, about 1.3:1 | 486.00 x 378.00 um, 183,708 um2, 1.286:1 (computed by the top's flow settings; no top floorplan yet) | **top flow settings** |
| Partition utilization | 52% within 2 points | 53.6% routed (12,125 um2 of cells, 5,618 of macros, core 33,116 um2); 51.9% placed | **floorplan check on the routed partition (part-repair-3-eco-6)**; part-repair-3 |
| Channels | at most 12 um | 6.48 um | floorplan check |
| SLVT share | at most 35% | partition 7.3%; top 15.7% on the earlier RTL (top-eco-t6-d) | **`scripts/check_vt_share.tcl`, part-repair-3-eco-6** |
| Setup at SS | met | partition +4.6 ps in sign-off; top +5.2 ps in sign-off (`func`), flat `func` +0.9 ps, earlier RTL | **signoff-part-r6**; top-eco-t6-e, top-eco-t6-d |
| Hold at FF | met | partition +5.1 ps in sign-off (worst over modes and corners); top +0.85 ps in sign-off, flat +0.7 ps, earlier RTL | **signoff-part-r6**; top-eco-t6-e, top-eco-t6-d |
| Clock-pin slew at TT | at most 60 ps | partition 57.7 ps | **signoff-part-r6** |
| Ports buffered | every port | partition passes; top passes on the earlier RTL | **signoff-part-r6**; top-eco-t6-e |
| Slew, every corner | at most 320 ps | partition met at SS, TT and FF (after its fifth ECO round; 333.4 ps at FF before); top met on the earlier RTL, worst 315.6 ps at a ring repeater's input | **signoff-part-r6**; top-eco-t6-e |
| Static IR drop | partition 0.8%, top 2.2% | partition 0.465% (3.26 mV); top 1.28% (VDD, 8.93 mV), 1.36% (VSS, 9.49 mV) on the earlier RTL | **signoff-part-r6**; top-eco-t6-e |
| DRC, LVS | clean | partition drc and lvs pass; top drc (373 of 1,862 windows, as the command samples them) and lvs pass on the earlier RTL | **signoff-part-r6**; top-eco-t6-e |
| Scan shift through every chain | every chain passes | partition 4 of 4 (3,551 or 3,552 flops each); top 24 of 24 on the earlier RTL (top-eco-t6-d) | **`scripts/scan_shift.py`, part-repair-3-eco-6** |
| Flat timing and scan timing (review row S1) | met | flat: `func` SS setup +0.9 ps, FF hold +0.7 ps; `shift` met at SS and FF; scan timing met at SS and FF, gated scan paths hold +0.9 ps, `scan_en`'s own +11.9 ps, no unclocked scan flop | `scripts/flat_timing.sh`, top-eco-t6-d |
| Clock tree balance | partitions' mean register latency within 20 ps of the top's | +0.4, +14.1, +15.2, +12.2 ps at SS; +6.1, +16.3, +3.8, +2.9 ps at FF | flat timing, top-eco-t6-d |
| No unknown control output after each reset | none | none in four reset sequences | `scripts/four_state.sh` |
| Partition hand-off views | LEF, Liberty at SS, TT, FF, stand-alone SDC per mode and corner | written; each of the 6 SDC files reproduces the mode's slack at all 29,737 endpoints within 0.001 ps | **hand-off scripts on part-repair-3-eco-6** |
| Top hand-off views | LEF, Liberty at SS, TT, FF, stand-alone SDC per mode and corner | written on the earlier RTL; each of the 6 SDC files reproduces the mode's slack at all 33,357 endpoints within 0.001 ps | hand-off scripts on top-eco-t6-e |
| Sign-off | SIGNOFF PASS at both levels | partition **SIGNOFF PASS** (28 checks) on the current RTL; top not run on the current RTL (earlier RTL: **SIGNOFF PASS**, 29 checks) | **`signoff run --record`, signoff-part-r6**; top-eco-t6-e |

## What is closed and what is open

Closed in this round:

- The partition of the current RTL: six ECO rounds on part-repair-3 (swaps, repair with a whole route, swaps,
  repair with a whole route, swaps; then slew and a far clock leaf with a whole route, and swaps), **SIGNOFF
  PASS** (28 checks), views, floorplan check (53.6% routed, within 52 +- 2), SLVT share, scan shift and the
  six hand-off SDC files. The first sign-off, on the fourth round, failed four checks: slew at FF on one
  53-pin net, clock-pin slew at TT on one leaf, the rtl check behind a shift bit that synthesis merges, and
  the recorded cell count. The fifth round cuts nets by their slew on the extraction and moves a leaf buffer
  that stands far from its registers (`eco_slew.tcl`), the sign-off configuration lists the merged chains
  (`[[retimed]]`), and the figures were recorded again (`--record`).
- The interface's Term port and Position port sections name the wait for the front end's release after a
  core reset among the causes of a low ready, and the Resets section bounds that release from the later of
  the releases of `rst_core_n` and `rst_reg_n`.
- The top's global route closes the gcell column across each upper partition's west and east edge under the
  band, through which a route of the earlier RTL took two ring legs over u_part1. The ring-wire ECO round
  that mended that (`eco_ring_wires.tcl`) leaves the build; it runs as the top's fourth round at commit
  `58a0b17`.
- Each stage of the top from placement on, and its ECO, depends on the content of the partition's views, not
  only on the floorplan, which a change of the views' timing alone leaves the same.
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

- The top of the current RTL: routed (top-repair-1); its three ECO rounds (`make top-eco`, each a repair and a
  route of the whole top, about 75 minutes a route), `make signoff` with SIGNOFF PASS at the top, the top's
  own checks (flat and scan timing, scan shift through the partitions, floorplan check, memory shapes of the
  final netlists) and its hand-off views. Until then the top of the current RTL is not signed off, and the
  top's figures in the table are of the earlier RTL. From an empty build folder, the partition takes about
  5 h to its views at 8 threads (part-rebuild-2 reached its fifth ECO round in 5 h) and the top about 6 h
  from placement through its ECO rounds (top-repair-1 and the earlier rounds), with one detailed route at a
  time (about 30 GB each).
- The band's placement: the floorplan check of the routed top-repair-1 fails on one port buffer, `input612`
  (the input buffer of `reg_addr[12]`), which the detailed placement moved into the band's lowest row. The
  flow now fences the band at every legalization of the top from the detailed placement on
  (`band_fence.tcl`, record "Ring band fence"). On a scratch placement and tree step against the placed
  partition's views the floorplan check passes with `input612` below the band; the top's own layout with the
  fence has not run, so the mend is not yet shown on a routed top. The same scratch set-up to global route
  (placed views, latency set by hand) congests in the spine beside `u_part3`'s link pins with and without
  the fence, among some 15,000 hold buffers that the hand-set latency brings; with the fence the overflow was
  354 against 10. Whether the fence adds to the crowding at the link on the routed views is not known.
- Routed around the kept wires, the partition's fifth ECO round (22 cells, with the nets of 764 neighbours)
  rose from 6,623 to 7,432 violations in two passes and was stopped; every routed ECO round of the partition
  routes the whole partition from its guides, about 37 minutes at 14 threads. The ECO's path for a repair
  session that changed nothing (the kept wires left as they are) has still not run.
- The tree builder's clustering is not checked at CTS. The partition's fifth ECO round moves a leaf buffer
  that stands more than 30 um from its registers' centroid with a register more than 50 um away, a rule drawn
  from the one leaf that failed; the top's second round moves registers that hang on a far leaf.
- Margins: the partition's clock-pin slew is 57.7 ps at TT against 60, and its setup +4.6 ps and hold
  +5.1 ps in sign-off. On the signed-off top of the earlier RTL: hold +0.85 ps at FF in sign-off and +0.7 ps
  flat, setup +0.9 ps flat, and the worst ring repeater input at 315.6 ps against 320.
- The rtl check's `[[retimed]]` entry names the dihedral's three shift chains (`*g_vec_shift*`), though
  synthesis merged bit 7 in one of them; names that picked one chain did not match or left 660 registers
  unmatched. What those chains feed rests on the check's random runs.
- The ECO route's restart after DRT-1231 (a pin without access point) collects the failing cells from every
  log in the ECO's log folder, including logs of stopped earlier runs, since the rounds do not clear them. The
  log of the stopped in-session route of the partition's fifth round was moved out of the folder by hand.
- `scan_en` misses its at-speed flow budget by up to 394.8 ps into the band and 347 ps at the partitions'
  pins at global route. The flow SDC gives it 40% of each period at the top's port and the partition's SDC
  40% at its pin, which leaves the top's wire nothing. Sign-off holds `scan_en` by case analysis; the scan
  timing run (S1) times it against the 10 ns shift clocks.
- Size: the partition synthesizes to 74,698 cells against 28,000 and the top to 44,755 against 18,000, macros and partitions left out.
- The A A A D D batch runs at 208.3 terms per 1,000 cycles and the A A A D D D batch at 166.5: dispatch
  settles at three partitions of one kind.
- Mutant survivors on the current RTL: partition 8, 28, 90 and 108 (signoff-part-r6); top 29 (a CORDIC bit on
  a branch where it cannot change), 105 (`u_part0.advance` stuck at 1, never reached from the top's ports;
  the partition bench catches it) and 108 (`core_up` stuck at 1 where the core waits for the front end's
  release to fall, which only a late synchronizer reaches: `make bench-late` catches it, the sign-off bench,
  run on netlists too, reads ports only) (CI run at 545327f). Partition 28 inverts bit 6 of the sine before
  the exponent alignment; read from the RTL, that bit reaches the arctangent's 19-bit normalized inputs only
  when both values of the pair lie below about 2^25, which no bench vector reaches; no test for it has been
  written. The others were shown equivalent or unreachable by lockstep runs on the earlier RTL (evidence, not
  proofs).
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
| `make test` | the CI run (27.4 minutes in a clean clone of `b993339` with an empty HOME, beside the partition's ECO at 14 threads and a scratch top at 4; four targets side by side): model check, both levels' benches, mutants, the lookup unit bench, the four-state reset simulation, the 6-lane workload (`make bench-lanes6`), the reset sweep with late synchronizers (`make bench-late`), the partition through placement, the top's synthesis, the size tables (`make size-report`), the memory-shape checks (and their failing case), `signoff run --early` on each level, and the floorplan and scan check |
| `make part-place`, `make top-place` | one level through placement, each stage redone when its inputs' content changes |
| `make part-final`, `make top-final` | one level to GDS (clock tree, global and detailed route, fill, final report, GDS) |
| `make part-eco`, `make top-eco` | the ECO stage on a level's routed database, in the ORFS variant `eco`, which sign-off, the views and the top read. The partition's has six rounds: swaps; repair with a route of the whole partition from the kept guides; swaps; a second repair and route; swaps; nets cut by their slew on the extraction, a far clock leaf's buffer moved to its registers and hold repaired, with a route; and last swaps. The top's has three, each a repair session with the functional SDC read after the parasitics and a route of the whole top from the kept guides in a session of its own at 12 threads: the second first moves registers far from their clock leaf to a near leaf, and adds the scan-out repeaters and reads the top again with the partition's current abstract, restoring the routing layers and supply connections that the DEF round trip loses; the third first repairs hold on the paths from the partitions' outputs with an early derate on the partitions' arcs that makes the views read as flat timing does, then cuts nets by their slew on the extraction and repairs hold into the partitions with the views' missing margin. Each round has its own stamp and starts from a copy of the round before, so a stopped ECO resumes at its round |
| `make signoff` | both levels to GDS, `signoff run` at each level (the top's after the partition's), our own checks and the hand-off views in `build/handoff` (hours; the router's result depends on its thread count: the signed-off partition was built with `FLOW_CORES=8` and its ECO routes at a pinned 14 threads, the routed top of top-repair-1 with `FLOW_CORES=12`) |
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
