Release 1.0: make signoff of a clean checkout
=============================================

Runs release-1 and release-2. The build is a clone of the repository in a folder of its own, with ``build``
a link to a folder beside it, made by ``make`` from synthesis on. It spans sessions: each stage and each ECO
round has a stamp that holds the hash of its inputs' content, and a stopped stage starts again from the last
stamp. Flow changes that the build brought out were committed while it ran, each an input of the stage or
round that uses it, so that the stages before it stand (records "Partition clean build: the table macros'
clock buffers", "Rounds 3 and 4 and the partition's sign-off by make", "Top clock feeds beside the
partitions' pins", "Clean top: detailed route, first ECO round and a register on a far clock leaf").

Stages and their stamps (times of the stamps, UTC):

========================== ================================ ==========================================
Level                      Stage                            Done
========================== ================================ ==========================================
``btu_part``               synthesis to placement           12-26 09:34 to 09:48
``btu_part``               clock tree, global route         12-26 13:20, 13:46
``btu_part``               detailed route, final            12-26 14:57, 15:03
``btu_part``               ECO rounds 1 to 4                12-26 21:59 to 12-27 00:47
``btu``                    synthesis                        12-26 17:13
``btu``                    floorplan, placement             12-27 01:01, 01:12
``btu``                    clock tree, global route         12-27 02:58, 03:08
``btu``                    detailed route, final            12-27 07:24, 07:33
``btu``                    ECO rounds 1, 2, 3               12-27 08:58, 10:28, 13:21
========================== ================================ ==========================================

Run release-1
-------------

``make -k -j3 signoff FLOW_CORES=4`` at commit ``2d6c1e9``, from 13:21. Every stage stamp was current, so it
ran the two sign-off runs, the project's own checks and the hand-off views. In the clone's folder sign-off found no lock to compare with, so its ``lock`` check read N/A there;
``signoff lock`` in the working checkout gives LOCK PASS.

- ``signoff run signoff/btu_part.toml``: **SIGNOFF PASS** (28 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults). Setup +1.873 ps (func, SS), hold +2.619 ps (FF), IR drop 0.460%, utilization
  53.5%, 77,930 placed cells, mutants 93.3% and 90.0% (control), DRC 0.
- Memory shapes: pass on both synthesized netlists, and the check fails as it should on the two netlists with
  ``fakeram_256x128``.
- Floorplan and SLVT checks of the partition: pass.
- Floorplan check of the top: **fail**::

      FAIL ring net ring_repeater_36_2_net runs over u_part1 on M6
      FAIL ring net ring_repeater_51_2_net runs over u_part1 on M6
      FAIL btu: 2 misses of the floorplan and scan targets

- Flat timing (``scripts/flat_timing.sh``), met in both modes at both corners::

      mode   corner  setup WNS    setup TNS   hold WNS     setup      hold  unconstrained   result
      func   slow          1.9          0.0        7.7         0         0              2   MET
      func   fast        148.9          0.0        3.3         0         0              2   MET
      shift  slow       5062.3          0.0        7.7         0         0            316   MET
      shift  fast       5330.7          0.0        3.3         0         0            316   MET

  The third round's repair on the partitions' output paths (record "Clean top: detailed route, first ECO
  round and a register on a far clock leaf", third round) took flat hold from -4.4 ps at FF and SS to +3.3 ps
  and +7.7 ps.
- Scan timing (review row S1): met, hold +7.7 ps at SS and +3.3 ps at FF.
- Hand-off: the six top SDC files each reproduce the mode's slack at all 33,418 endpoints within 0.001 ps.
- Scan shift: every chain passes at both levels.
- ``signoff run signoff/btu.toml``: **SIGNOFF FAIL** (27 passed; failed: levels, record)::

      FAIL  levels       0 of 1 items passed, 0 s
              fail btu_part: no run of its own has judged this GDS; see 'signoff help levels'
      FAIL  record       23 of 24 items passed, 0 s
              fail power_mw: 95.063, recorded as 350.64 (within 7.01)

  Slack, electrical, ir, drc, lvs, gatesim (24 of 24), mutants, bench and the rest passed. The partition's
  report (PASS, 13:55) names the same partition GDS (``d7c74c1a...``) that the top's configuration gives. The
  top's run was started beside the partition's by ``make -k -j3 signoff``, and the partition's run empties its
  folder as it starts, so the top's run found no partition report. The power figure agrees: the recorded
  350.64 mW of top-eco-t6-e is the top's own power plus its four partitions' (95.06 + 4 x 63.88 = 350.58 mW
  here), and this run counted the top's own alone.

Fix: ``make signoff`` now runs the top's sign-off after the partition's has ended (commit ``5e55231``). The
top's sign-off was run again on the same database (``6_final.odb`` ``f4d1033f...``, ``6_final.gds``
``0aeb9fbc...``), copied to a folder of its own since the fourth round (below) was rewriting the build's
results: ``signoff run -j 4 signoff/btu.toml -D top_work=build/flow_top_r3 --out build/signoff/btu``
(run release-1b), from 15:01 to 16:27, with the fourth round's route beside it until 15:38::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS btu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Its figures: setup +5.931 ps (func, SS), hold +4.352 ps (FF; +10.1 ps at SS), static IR drop 1.33%
(9.31 mV), power 350.59 mW with the four partitions, DRC clean on the 373 windows the command samples, gate-level
simulation 24 of 24, mutants 96.7% and 95.0% (control), 64,444 timed endpoints. Against the signed-off top of
the stage-by-stage runs (top-eco-t6-e: setup +5.2 ps, hold +0.85 ps, IR 1.28% and 1.36%), hold has 3.5 ps
more margin. This database is the one whose floorplan check failed (above), so release 1.0 is not declared on
it.

Ring wires over a partition
---------------------------

Both failing nets are ring legs from the west stage's repeater column to the next column east. Their wires,
read from the routed database::

    M6  208.412 349.376  283.296 349.408     along the spine, 0.5 um below the band
    M7  283.264 349.376  283.296 353.760     back up into the band
    u_part1  282.96 179.28  483.84 349.92

The M7 climb and the end of the M6 run lie 0.3 um inside u_part1's west edge. Their global-route guides
took the gcell column 282.72 to 283.29 um, across that edge: ``top_grt_pre.tcl`` closes every layer over the
upper partitions' top 10.8 um, but the strip stops 0.54 um inside each partition's west and east edges, and
the router closes only gcells wholly inside it. The signed-off top (top-eco-t6-e) had no ring wire there.

Fix: a fourth top ECO round (``eco_ring_wires.tcl``, commit ``3205f31``) finds each ring net whose wires come
within a partition's outline, draws its guides inside the band (its pins' gcells, and a run on M4 to M6 over
its pins' rows and one row on each side from its westmost to its eastmost pin), and routes those nets around
the kept wires of all others; it stops if a ring net still runs over a partition or a violation is left. On a
copy of the top, the incremental global route, with the strip widened by a gcell and the nets' drivers
connected again, had given the same guides back. Round 3 now ends with its own copy and stamp; in the clean
build, that copy and ``eco3.done`` were made by hand from the third round's results, which the round had
written before the split (the stamp's content is the round's own hash line), so that make ran round 4 alone.
The strip in ``top_grt_pre.tcl`` is unchanged: widening it would repeat the top's global route,
detailed route and three ECO rounds (about seven hours).

Fourth top ECO round (top-clean-eco-4)
--------------------------------------

The first form of the round routed the two nets around the kept wires of all others in the step's own session.
On a copy of the top at 4 threads, the router's first pass was at 30% with 353 violations after 20 minutes; in
the clean build at 12 threads it stopped 40% into the first pass::

    [ERROR DRT-1231] Pin g_part\[3\].u_records/g_entry\[15\].record\[2\]$_DFF_P_/D does not have access point

on a register that the step had not touched. The round now draws the guides, writes the database before
routing, and routes the whole top again from the guides in a session of its own (``eco_droute.tcl``), as
rounds 1 to 3 do (commit ``a94ac4c``). Its step's log::

    eco_ring_wires: 2696 ring nets
    eco_ring_wires: ring_repeater_36_2_net runs over u_part1 on M6
    eco_ring_wires: ring_repeater_51_2_net runs over u_part1 on M6
    eco_ring_wires: 2 ring nets over a partition
    eco_ring_wires: ring_repeater_36_2_net: 13 guides, run 197.22 352.83 292.98 354.54 um
    eco_ring_wires: ring_repeater_51_2_net: 13 guides, run 197.79 353.97 290.70 355.68 um

The route started at 14:36 (first pass 26,236 violations). Beside the sign-off run release-1b its second
pass ran for 40 minutes without ending, against 26 minutes alone in the third round, and it was stopped at
15:38 so that the sign-off run and CI could end before the landing. The round starts again from the third
round's copy (``eco_rounds/3``).
