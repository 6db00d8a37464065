Partition closure, third round: routed hold repair and swaps on trial
=====================================================================

The partition of run part-eco-5 (record "Partition closure, second round and ECO") ended its sign-off run in
SIGNOFF OPEN with hold at FF the one open class: -9.7 ps on 68 endpoints behind the trunk of
``u_core.g_dihedral_clk[3]``, whose leaf ``clkbuf_leaf_25`` arrived 87 ps after the trunk driver once the trunk
was routed again. The ECO's hold repair had run before that route, on estimated wires. This round runs the ECO
steps once more on the routed ECO's own extraction. Runs part-eco-6 (second ECO route) and part-eco-7 (third
round of swaps).

Second ECO route (part-eco-6)
-----------------------------

``eco_route.tcl`` again, with ``BTU_ECO_SOURCE`` set to the ECO variant itself, so that it reads the routed
ECO's ``6_final.spef``; ORFS ``run`` at 8 threads, alone on the machine. Its lines::

    eco_route: setup 1.1 ps, hold -9.7 ps before the ECO
    eco_route: split 0 clock leaves wider than 50 um
    eco_route: 0 clock nets changed by registers moved off trunks
    eco_route: 0 SRAM clock buffers resized to BUFx4f
    [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
    [INFO RSZ-0046] Found 124 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 53 hold buffers.
    eco_route: 146 cells new, moved or resized, 287 nets to route again

The structural steps found nothing left to do, as intended. Detailed routing took 36 minutes at up to 31.9 GB
(violations after each pass 823, 295, 274, 7, 3, 3, 0). The final report and GDS followed.

``signoff run --only slack`` on it (build/signoff/btu_part_slack6)::

    fail hold/func/FF: -0.000122 ns (at least 0), u_core.result_frc[240]$_SDFF_PN0_/QN to
      u_outbuf.g_entry[2].slot[237]$_DFF_P_/D; 1 of 28535 endpoints miss, by 0.000122 ns in all
    figures: period_ns=1 setup_slack_ns=0.000895 hold_slack_ns=-0.000122

The repair had reached +5.0 ps with the new buffers' wires estimated; routed, one endpoint came out 0.12 ps
short. Its data path is the launching flop (SDFHx1 in LVT), the new hold buffer ``hold11764`` (BUFx2, RVT) and
an INVx1 (RVT): both combinational cells were already in the slowest flavour.

A fault in the swap script
--------------------------

A third round of swaps (``eco_vt.tcl`` as committed in ``192ddba``) made no swap at all::

    eco_vt: hold round 0, 10 endpoints within the margin, 0 swaps, hold now -0.1 ps

A probe session (the timer's and the database's name of each cell on the ten paths) showed why. The database
spells a name with escaped brackets (``u_core.result_frc\[240\]$_SDFF_PN0_``), the timer without, and the
script looked each cell up in the database by the timer's name: for every cell in a generate scope, and so for
nearly every flop, the lookup found nothing and the cell was skipped without a word. Every earlier round of
swaps, at both levels, ran with this fault; the swaps it reported were all on cells whose names have no
brackets. The script now keeps the timer's objects and asks the timer for the database's instance.

The rule that let a launching flop slow down (its own D and SI pins at least 10 ps over the hold margin and at
the setup reserve) was never exercised for the same reason, and it was a guess: between the LVT and RVT
SDFHx1 the Liberty setup and hold tables differ by up to 25 ps at the tables' far corners (FF, SS and TT
tables compared). A flop is now slowed on trial: swapped, the parasitics read again, and swapped back unless
neither of its inputs falls below the setup reserve or the hold margin (or below its slack before, where that
was less). The probe showed the worst endpoint's flop with 17.1 ps of hold at D and 12.5 ps at SI, which the
old rule would have refused.

Third round of swaps (part-eco-7)
---------------------------------

``eco_vt.tcl`` with the fix, on the routed ECO, then final report and GDS::

    eco_vt: setup 0.9 ps, hold -0.1 ps before the ECO
    eco_vt: setup round 0, 1 endpoints within the margin, 0 swaps, setup now 0.9 ps
    eco_vt: hold round 0, 10 endpoints within the margin, 9 swaps, hold now 5.0 ps
    eco_vt: 0 swaps for setup, 9 for hold; setup 0.9 ps, hold 5.0 ps after the ECO

All nine swaps are launching flops (SDFHx1 LVT to RVT), each kept after its trial. ``signoff run --only
slack`` (build/signoff/btu_part_slack8): setup +0.9 ps, hold +5.0 ps, every item passes; the pending row
``btu_part:slack`` then failed as stale and was removed.

Sign-off
--------

Whole run with the figures recorded (``signoff run signoff/btu_part.toml -j 2 --record``; a first start at
``-j 4`` beside the top's detailed route was stopped by our memory watchdog at 2.7 GB free, before it recorded
anything)::

    SIGNOFF PASS btu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - part-eco-5
     - part-eco-7
   * - setup, worst over modes and corners
     - +1.1 ps
     - +0.9 ps
   * - hold, worst
     - -9.7 ps at FF (68 endpoints)
     - +5.0 ps
   * - clock-pin slew at TT
     - 56.7 ps
     - 56.6 ps
   * - port skew, ``clk_core`` at SS
     -
     - 40.3 ps (at most 50), mean register arrival 394.4 ps
   * - static drop, VDD
     - 0.61%
     - 0.611% (4.28 mV, at most 0.8%)
   * - cell area, power, wire
     - 11,783 um2, 64.04 mW, 561,794 um
     - 11,794 um2, 64.05 mW, 562,286 um
   * - run time
     -
     - 55 minutes at ``-j 2`` beside other runs; drc is the longest check (16 minutes)

The partition is signed off on this database (build/flow_part/results/asap7/btu_part/eco). It was built stage
by stage through ORFS with the scripts of this commit; ``make`` has not rebuilt it from a clean checkout, and
a rebuild would also differ in its earlier rounds of swaps, since those now reach the cells in generate scopes.

Own checks on the signed-off partition
--------------------------------------

``scripts/scan_shift.py btu_part`` on the final database and its chains::

    0      btu_part  clk_core  3488    3488      0          0         3744    0           0        pass
    1      btu_part  clk_core  3488    3488      0          0         3744    0           0        pass
    2      btu_part  clk_core  3488    3488      0          0         3744    0           0        pass
    3      btu_part  clk_core  3488    3488      0          0         3744    0           0        pass
    shift: 4 passed, 0 failed

``scripts/check_floorplan.tcl`` (btu_part) on the final database: utilization 53.7% (cells 11,936 um2, macros
5,618 um2, core 32,692 um2), four chains of 3,488 flops, ``PASS btu_part: floorplan and scan targets``.
``scripts/check_vt_share.tcl``: SLVT 5,196 of 78,796 standard cells, 6.6% (limit 35.0%), ``PASS SLVT share``.

Release bars on the signed-off partition
----------------------------------------

``signoff run -j 4 signoff/btu_part.toml --release`` on part-eco-7 (27 minutes): SIGNOFF PASS, 29 checks
passed (not applicable: frozen, antenna, rebuilt, levels, faults). The release bars accept the project's own
pending rows (size estimate, mixed-batch rate), which name no check of the command.
