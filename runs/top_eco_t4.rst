Top ECO from the routed top: pin access, port budgets and partition feeds
=========================================================================

Runs top-droute-t3 (the t3 ECO's database routed in a session of its own) and top-eco-t4 (the ECO again from
the routed top of top-route-t3, with the changes below). Work folders build/flow_top_t3 and build/flow_top_t4
(whose ``base`` is the routed top of top-route-t3); partition views of part-eco-7; ORFS at 8 threads.

DRT-1231 in a session of its own (top-droute-t3)
------------------------------------------------

The t3 ECO's repair session had written its database before routing (``6_1_eco_pre_route.odb``). Routed from
it in a fresh session (``eco_droute.tcl``), the router stopped at the same pin and the same point, 22 minutes
into its first pass::

    [ERROR DRT-1231] Pin u_drain/g_buffer\[4\].entry\[19\]$_DFF_P_/SE does not have access point
        Completing 90% with 18247 violations.

So the router's state in the repair session was not the cause. Pin access alone on that database
(``pin_access`` at 8 threads, 195 s) found a preferred access point on every pin::

    #stdCellPinNoAp        = 0
    SE pref 1
    pins without a preferred access point: 0

The flop's SE pin is a 1 um M2 strap across the cell (x 211 to 1229 nm in the cell), and its nets had lost
their wires in the ECO. The router raises DRT-1231 in a work window that a pin crosses when none of the pin's
access points lies inside that window. With the kept wires, the first pass runs as an incremental one; the
base route of the same flop, from no wires, routed it. Diagnosis: the incremental first pass over kept wires,
not the pin's geometry or the new cells. Fix: the ECO's route starts from no wires on any signal net and routes
the whole top from the kept global-route guides (``BTU_ECO_REROUTE_ALL``), as the base route did; a pin that
still has no access point adds its cell to ``eco_access.txt`` and the route starts again, at most three times
(``flow/flow.mk``).

Port budgets in the ECO session
-------------------------------

The functional SDC sets each port's budget from the register whose clock arrival is nearest the mean
(``at_mean_arrival``). The ECO sessions read the SDC with the database, before the SPEF, so that register was
chosen on wires without parasitics. Sign-off reads the SDC after the parasitics. On the t3 ECO's database,
with the base SPEF, ``scan_out[21]`` came out at -1.7 ps with the SDC read after the SPEF and did not miss at
all with it read before; the routed top had missed by 105.4 ps in sign-off. The top's ECO now reads the SDC
after the SPEF (``BTU_ECO_SDC_LATE``); the partition's ECO of part-eco-7 is unchanged.

Partition clock feeds
---------------------

Flat timing of the routed top put ``u_part2``'s registers 30.3 ps ahead of the top's at SS (24.1 at FF),
against 20 ps. The ECO session now measures each partition's clock pin with the routed SPEF and pads the feed
of any pin due more than 15 ps early (top register mean less the partition's own mean from its views) with a
BUFx12 where it leaves the shared tree net, one round at a time::

    eco_route: round 0: u_part0/clk_core at 270.2 ps, due at 284.4 ps
    eco_route: round 0: u_part1/clk_core at 281.7 ps, due at 284.4 ps
    eco_route: round 0: u_part2/clk_core at 247.1 ps, due at 284.4 ps
    eco_route: round 0: u_part3/clk_core at 265.9 ps, due at 284.4 ps
    eco_route: round 2: u_part2/clk_core at 290.2 ps, due at 284.4 ps
    eco_route: round 2: u_part3/clk_core at 287.1 ps, due at 284.4 ps
    eco_route: 3 delay buffers at the heads of partition clock feeds

Repair session (top-eco-t4)
---------------------------

::

    eco_route: setup -139.0 ps, hold -8.0 ps before the ECO
    [INFO RSZ-0038] Inserted 161 buffers in 170 nets.
        final |       0 |      56 |       14 |      0 |     0 |    +0.0% |  -75.396 |   -22890.4 |      -90.6 |      2 | scan_out[22]
    [INFO RSZ-0032] Inserted 296 hold buffers.
    eco_route: 517 cells new, moved or resized, 11794 nets to route again

The session's own estimate after repair: the streamer's paths mended, ``scan_out[21]`` and ``scan_out[22]``
at up to -75.4 ps, hold +5.0 ps at FF.

Trial: scan-out repeaters at a wider spacing (not in the flow)
--------------------------------------------------------------

The ring chains' scan outputs cross 560 to 580 um from the band's east end to the ports on the south edge.
The flow's long-wire repair put BUFx12f repeaters 31 um apart down the spine and left two stretches of 169 and
263 um with none. On the routed top (top-route-t3, flat timing at SS) a 31 um stage took about 30 ps and the
169 um stretch 97 ps. A trial session on the t4 ECO's database before routing (``build/lead`` script, not in
the flow) removed each port's single-load chain and placed repeaters at equal spacing of at most 125 um on an
L-shaped path up the spine and along the band, with placement estimates on every net before and after:

.. list-table::
   :header-rows: 1

   * - Port
     - Chain before
     - Slack before
     - Repeaters after
     - Slack after
   * - ``scan_out[21]``
     - 12 buffers
     - -13.8 ps
     - 4 at 111.7 um
     - -8.8 ps
   * - ``scan_out[22]``
     - 11 buffers
     - -90.2 ps
     - 4 at 115.3 um
     - +44.7 ps

``scan_out[22]`` gained 135 ps. ``scan_out[21]`` gained 5 ps only: its chain starts at the flop's own QN, which
then drove 112 um to the first repeater (151 ps, against 78 ps with the old chain's first buffer 5.8 um away),
so the first repeater belongs beside a weak driver. A removal inside the incremental global route stopped it
(GRT-0703, no segment connects to the pin position); removed before the incremental start, with the joined
net's wires and guides cleared, the session ran through. These are estimates, not a routed result; the step is
not in the flow, and the pins at the chains' ends remain the cleaner cure.

Route from the guides (top-eco-t4)
----------------------------------

``eco_droute.tcl`` with ``BTU_ECO_REROUTE_ALL=1``: 45,566 signal nets lost their wires and the router routed
the top from the guides in 81 minutes at 8 threads (peak 28.1 GB), with no DRT-1231. Violations after each
pass: 26,744, 4,078, 2,771, 118, 12, 3, 3, 0 (the base route: 26,743, 4,177, 2,974, 162, 26, 9, 9, 0); 831,029
um of wire. 64,030 standard cells without fillers (7,980 taps).

Judged (top-eco-t4)
-------------------

Whole ``signoff run --record`` (``build/signoff/btu_t4``): ``slack`` and ``electrical`` open, ``macros`` and
``exceptions`` fail, the rest that ran pass (lock, placement, size, structure, grid, design, equiv, crossings,
bench, parasitics, corners, rtl, coverage, power, lvs, ir, clocks, constrained, sdc, routing, gatesim).

- Setup in ``func`` at SS: 3 of 31,800 endpoints, ``scan_out[22]`` -37.7 ps, ``scan_out[21]`` -16.6 ps (flat timing), and
  ``scan_in[21]`` to ``u_ring/ring_out[141]`` SI -3.2 ps. The streamer's paths (-139.0 ps before) pass.
- Hold at FF passes in sign-off (the partitions as their timing views).
- Slew at SS: 21 pins over 320 ps, 18 of them B1 inputs on one net of ``u_scatter`` (up to 416.5 ps),
  ``wire10648/A`` on the ``scan_out[22]`` chain (369.0 ps) and two ring repeaters (346.4 and 321.3 ps). The
  ring repeaters' 436.5 ps of top-route-t3 are gone.
- ``macros``: the partition's abstract in the top's database (from an earlier partition build) has its
  obstructions from y = 0.067 um, the signed-off partition's from 0.103 um; size and every pin agree.
- ``exceptions``: the ``set_clock_groups`` in the ``func`` and ``shift`` SDCs matches no path, since those
  modes hold ``scan_en``, the one input that reaches flops of ``clk_ring`` and the other clocks.

Our own checks on the same layout: scan shift 24 of 24 chains; floorplan check PASS; SLVT 15.8% of 56,050
standard cells. Flat timing (``build/flat_timing/t4``)::

    func   slow        -37.7        -57.5       14.3         3         0              2   NOT MET
    func   fast        108.7          0.0       -6.5         0        41              2   NOT MET
    shift  slow       4955.7          0.0       14.3         0         0            316   MET
    shift  fast       5276.5          0.0       -6.5         0        41            316   NOT MET

Mean register latency at SS: top 647.4 ps, partitions 647.2, 663.7, 661.0 and 658.0 ps (-0.2, +16.3, +13.6
and +10.6 ps to the top; ``u_part2`` was 30.3 ps early before the feeds were padded). The hold misses at FF lie
on the top's paths into the partitions' input registers (worst ``u_stream/u_gather/g_link[1].pos[69]`` to
``u_part1/plink_pos_q[68]``, -6.5 ps): sign-off, which reads the partitions as timing views, passes them, as
the closing notes of the kit foresee (a block's hold inside a flat run 4 to 6 ps worse than alone). The scan
timing run (S1) meets setup at both corners; its gated scan paths hold at +0.1 ps at FF (0 failing), and the
run misses on the same 41 endpoints.

The sign-off run of top-eco-t4 stopped after 21 checks: the memory guard that protects a detailed route (it
ends ``signoff run`` process groups when less than 3 GB is free) ended it while the second round's route was
running beside it. drc, mutants, levels, goals, faults and record did not run on this layout.

Abstract refresh (tried on top-eco-t4)
--------------------------------------

``eco_abstract.tcl`` wrote the routed top of top-eco-t4 as DEF and read it into a new database with the current
LEF files (8 s in all); the new database's ``btu_part`` obstructions start at y = 0.103 um, and
``signoff run --only macros`` on it passes (15 of 15; ``build/signoff/btu_t4a``). A database holds a master
read-only: destroying an obstruction box of the loaded master did nothing, so the DEF round trip is the step.

Second round (top-eco-t5)
-------------------------

Work folder build/flow_top_t5, whose ``base`` is top-eco-t4's routed top. The repair session (functional SDC
after the SPEF of top-eco-t4, no feed padding)::

    eco_route: setup -37.7 ps, hold 0.1 ps before the ECO
    [INFO RSZ-0038] Inserted 31 buffers in 34 nets.
        final |       0 |       4 |        1 |      0 |     0 |    +0.0% |  -26.275 |   -22888.9 |      -44.1 |      2 | scan_out[22]
    [INFO RSZ-0032] Inserted 106 hold buffers.
    eco_route: 141 cells new, moved or resized, 2485 nets to route again

Then ``eco_repeat.tcl`` on ``scan_out[21]`` and ``scan_out[22]``, with the first repeater 5 um from each chain's
driver (placement estimates on every net)::

    eco_repeat: scan_out[21]: 558.7 um, 4 repeaters 110.7 um apart and one 5 um from the driver
    eco_repeat: scan_out[22]: 576.6 um, 4 repeaters 114.3 um apart and one 5 um from the driver
            -13.8   slack (VIOLATED)     (scan_out[21] before)
            -52.0   slack (VIOLATED)     (scan_out[22] before)
             53.6   slack (MET)          (scan_out[21] after)
             36.5   slack (MET)          (scan_out[22] after)

A first start of this round's route ran without the repeaters and was stopped after a minute, to add them.
The route from the guides: 83 minutes, peak 28.3 GB, violations 27,135, 3,924, 2,977, 143, 17, 4, 2, 2, 0;
832,316 um of wire. ``eco_abstract.tcl`` then read the routed top into a database with the current partition
abstract, and ORFS wrote the final report and GDS. 64,154 standard cells without fillers.

Flat timing (``build/flat_timing/t5``): setup in ``func`` at SS +0.9 ps (``u_partN/u_core.u_dihedral.cosine_high[18]``,
inside the partitions), with ``scan_out[21]`` at +135.4 ps and ``scan_out[22]`` at +156.1 ps; hold at SS +14.3
ps; hold at FF -4.6 ps on 25 endpoints, the top's paths into the partitions' input registers. Mean register
latency at SS: top 646.7 ps, partitions 646.8, 660.9, 661.3 and 658.5 ps (+0.2, +14.2, +14.6, +11.8).

Our own checks on top-eco-t5: scan shift 24 of 24 chains; floorplan check PASS; SLVT 15.8% of 56,174 standard
cells. Flat timing::

    func   slow          0.9          0.0       14.3         0         0              2   MET
    func   fast        169.3          0.0       -4.6         0        25              2   NOT MET
    shift  slow       4954.8          0.0       14.3         0         0            316   MET
    shift  fast       5265.0          0.0       -4.6         0        25            316   NOT MET
    scan   slow       4746.0          0.0       14.3         0         0              0   MET
    scan   fast       5011.8          0.0       -4.6         0        25              0   NOT MET

The scan timing run's gated scan paths hold at +3.9 ps at FF (0 failing), ``scan_en``'s own at +12.1 ps, with no
unclocked scan flop.

Sign-off of top-eco-t5
----------------------

Whole ``signoff run --record`` (``build/signoff/btu_t5``, started at 22:02). Passed: lock, placement, size,
structure, grid, design, equiv, crossings, parasitics, bench, corners, coverage, lvs, power, routing, rtl,
clocks, constrained, exceptions, sdc, macros, ir and gatesim (24 of 24 runs); N/A: frozen, rebuilt, antenna.
Open: electrical (21 pins over 320 ps at SS, worst ``u_scatter/_6539_/B1`` 398.1 ps). The slack check passed
36 of 37 items, every timing item among them::

    fail pending/*: nothing fails under the pending row btu:slack: remove the row

and the row is removed. Static drop: 9.13 mV on VDD and 9.62 mV on VSS (1.30% and 1.37%).

With the row removed, ``signoff run --only slack`` on the same layout (``build/signoff/btu_t5_slack``)::

    PASS  slack        36 of 36 items passed, 558 s
    figures: period_ns=1 setup_slack_ns=0.007715 hold_slack_ns=0.003905

The whole run then finished (3,892 s for drc, the longest check): drc passes (3 of 3 items; the deck ran on
373 of the die's 1,862 windows, as the command samples them, and 265,905 markers lie in 20 rules that stock
blocks break too, which it does not judge), mutants pass (2 of 2), levels and goals pass; faults has no entry
and record wrote 22 figures to runs/signoff.csv::

    SIGNOFF FAIL btu (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

A whole run with the stale row removed was started and stopped after 15 minutes, so that drc of the first
run could finish before the session's end; it was not run again.

Partition hand-off SDC (beside these runs)
------------------------------------------

The Makefile's ``handoff_sdc`` recipe, run by hand (``write_handoff_sdc.tcl`` then ``check_handoff_sdc.tcl``,
2 threads) on the signed-off partition (part-eco-7), so that make would not rebuild the partition first; files
in ``build/handoff_checks/btu_part``. Each of the six files (func and shift at slow, typical and fast) passed::

    setup worst slack      0.895 ps with the mode's SDC,      0.895 ps with the hand-off SDC
    hold  worst slack     14.092 ps with the mode's SDC,     14.093 ps with the hand-off SDC
    29184 endpoints compared, setup and hold, largest difference 0.001 ps
    PASS btu_part_func_slow.sdc: the mode's slacks within 1.0 ps

(func at SS shown; the largest difference over the six was 0.001 ps). The top's hand-off views were not written.
