Partition closure, second round and ECO
=======================================

The partition was built again from its clock tree with the second-round changes to ``cts_post.tcl`` (repair
after the scan chains are stitched again, wide clock leaves split, the table macros' clock buffers halfway to
the macro), routed, and then mended by the new ECO stage on the routed database. The routed database is run
part-route-3; the ECO runs are part-eco-3 to part-eco-5.

Build (part-route-3)
--------------------

Commands: the partition flow of commit ``da87f24`` through global route, then ORFS ``do-5_2_route
do-5_3_fillcell do-5_route do-5_route.sdc``, ``do-finish`` and ``do-gds`` at 8 threads.

- Global route: repair after global routing took 76 minutes (setup on 603 endpoints, 719 hold buffers) and
  left -8.9 ps in the flow's SDC.
- Detailed route: 67 minutes, 29.6 GB, converged to 0 violations; 558,644 um of wire.
- Final report: 195,173 instances, of which 112,343 fillers and 4,839 taps; standard cells without them
  11,727 um2; design area 17,486 um2, 53% of the core.

First sign-off of this build
----------------------------

The first ECO (threshold-voltage swaps only, eco_vt.tcl) took setup from -8.5 to +1.0 ps with 36 swaps and
made 129 hold swaps, but left ``scan_in[3]``'s hold at -22.6 ps: that path has only the port's buffer, a
BUFx4 in the slowest flavour already. Its ``signoff run`` showed (checks that pass are not listed):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - lvs (gds/wires)
     - 14 M2 shapes of the database missing from the GDS
     - the ECO session ran extract_parasitics, which orders the database's wires anew; the GDS streamed from
       the database written afterwards differed. The same build without the ECO passes (``signoff run
       --only lvs`` on the variant 'base'). The ECO now reads the final report's SPEF instead.
   * - slack, hold
     - -25.7 ps at SS, -20.7 ps at FF (159 endpoints at FF)
     - ``scan_in[3]`` to its first flop, whose gated leaf arrives 73 ps after the mean; table macro write
       data up to -13.6 ps at FF
   * - electrical, slew
     - 112 pins at SS, worst 377 ps
     - scan-enable pins of the scan flops: one branch of ``scan_en``'s tree drives 93 of them from a
       BUFx16f, already the strongest and fastest cell
   * - clocks, slew at TT
     - 5 pins, worst 88.4 ps
     - registers hung on a trunk net of a gated branch, up to 61 um from its driver
   * - ir
     - 0.811% against 0.8%, at the table macros' clock buffer
     - the halfway rule put the BUFx12 in the channel between two table macros, whose rails are fed only at
       the channel's ends
   * - gatesim
     - 16 of 16 pass
     -

Diagnosis of the clock slew: the first version of the wide-leaf rule counted the tree's dummy loads
(``clkload*``) as sinks that are not registers, and skipped such nets; and the worst pin was not on a leaf at
all. Its flop hung on ``clknet_1_0__leaf_u_core.g_dihedral_clk[3].u_icg.gated_clk``, which drives ten leaf
buffers, a dummy load and this one flop, 27 um across and 34 um down from the driver.

ECO with routing
----------------

``eco_route.tcl`` runs after the swaps: it splits clock leaves wider than 50 um (dummy loads left on the
leaf), moves registers off trunk nets to the nearest leaf on the same trunk, makes the SRAM clock buffers
BUFx4f, repairs slew (with ``scan_en`` released from its case analysis, since repair_design leaves a constant
net alone) and hold with new buffers, legalizes only new and resized cells, strips the wires of every net on
them and routes again from the kept guides. A second round of swaps then runs on the routed ECO with its own
extraction.

First try (part-eco-4, without the ``scan_en`` release and the trunk rule): 668 cells new, moved or resized,
1,291 nets stripped; the router took every net up again but converged in about 40 minutes to 0 violations
at 29 GB. ``signoff run`` (stopped after the slack and electrical checks, and ``--only ir,clocks`` on a copy):

- lvs passes; setup passes at every corner;
- hold: 3 endpoints at FF, worst -5.1 ps (``u_core.result_frc[67]`` to ``u_outbuf``), none at SS or TT;
- slew: 81 scan-enable pins, still up to 377 ps: repair_design had not touched the held ``scan_en``;
- ir: 0.61% (was 0.811%) with the BUFx4f clock buffers;
- clocks: unchanged, 5 pins up to 88.5 ps: the flop on the trunk was not on a leaf.

Second try (part-eco-5): the flow's ECO stage as committed in ``192ddba``, run stage by stage at 8 threads
(swaps, ECO route, final report, second round of swaps, final report, GDS). Its own lines::

    eco_vt: 36 swaps for setup, 129 for hold; setup 1.0 ps, hold -22.6 ps after the ECO
    eco_route: split 3 clock leaves wider than 50 um
    eco_route: 14 clock nets changed by registers moved off trunks
    eco_route: 8 SRAM clock buffers resized to BUFx4f
    [INFO RSZ-0038] Inserted 91 buffers in 60 nets.
    [INFO RSZ-0032] Inserted 435 hold buffers.
    eco_route: 676 cells new, moved or resized, 1321 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    eco_vt: 0 swaps for setup, 35 for hold; setup 1.1 ps, hold -9.7 ps after the ECO

The ECO route took about 55 minutes at up to 30.6 GB (violations after each pass 4,858, 805, 698, 60, 14, 14, 0), longer than the
first try. The first run of the chain stopped on an error in the trunk rule (a buffer with no output net),
and a second on the copy of ``6_final.sdc``, which the ECO variant's final report does not write; both are
fixed in the committed scripts, and the chain was resumed from the last good database each time.

``signoff run signoff/btu_part.toml`` (build/signoff/btu_part_r3):

.. list-table::
   :header-rows: 1

   * - Check
     - part-signoff-2 (first round)
     - part-eco-5
   * - setup
     - -9.9 ps at SS
     - +1.1 ps
   * - hold
     - -18.2 ps at FF (119 endpoints), -23.0 ps at SS
     - -9.7 ps at FF (68 endpoints, 0.30 ns in all); SS and TT met
   * - clock-pin slew at TT
     - 86.8 ps, 5 pins
     - 56.7 ps worst, none over 60
   * - slew, SS
     - 98 pins, worst 366 ps
     - none over 320 ps
   * - ir
     - 0.35%
     - 0.61% (4.28 mV); 0.81% with BUFx12 SRAM clock buffers in the channels
   * - lvs, drc, rtl, equiv, gatesim, mutants, bench
     - pass
     - pass (gatesim 16 of 16)
   * - cell area, power, wire
     - 11,738 um2, 63.9 mW, 557,736 um
     - 11,783 um2, 64.0 mW, 561,794 um; 78,650 placed cells, 53.7% utilization

The verdict was FAIL on the two pending rows that nothing failed under any more (clocks, electrical), which
were then removed, with slack and record open. The remaining hold misses sit behind the trunk of
``u_core.g_dihedral_clk[3]``: a register moved off that trunk, the trunk was routed again, and its leaf
``clkbuf_leaf_25`` now arrives 87 ps after the trunk driver at FF. The ECO's hold repair ran before that route,
on estimated wires. The data paths (an INVx1 and an AND2x2, both already in the slowest flavour) leave the
second round of swaps nothing. Next: a second hold repair with new cells on the routed ECO's own SPEF.

Whole run with the figures recorded (``signoff run signoff/btu_part.toml -j 8 --record``, after the two stale
pending rows and the record row were removed)::

    SIGNOFF OPEN btu_part (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the figures above to ``runs/signoff.csv``.
