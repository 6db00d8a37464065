Partition clean build: the table macros' clock buffers
======================================================

The first step of the release build: ``make part-final FLOW_CORES=8`` in a clean clone, with ``build/`` in a
folder of its own. Runs part-clean-grt-1 (stopped) and part-clean-grt-2.

The stalled global route (part-clean-grt-1)
-------------------------------------------

Clone of ``39fb993``, then ``7a29b06`` (no flow change between them). Synthesis, floorplan, placement and the
tree took about 20 minutes. The global-route stage's setup repair ended at -3.2 ps; its hold repair started
at -49.4 ps on 494 endpoints, all of the worst on the table macros' write data (``wd_in``), and after 40
iterations the incremental route that hold repair runs failed::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The congestion report named one gcell at (71.25, 126.0) um, at the mouth of a channel between two table
macros, over by one track. The process then stayed in the router's maze routing (a stack taken with gdb:
``FastRouteCore::mazeRouteMSMD`` under ``Resizer::repairHold``) with no output for 15 minutes, and was stopped
about an hour into the stage. The partition of part-eco-7 had come through the same stage of an earlier flow
(commit ``da87f24``) with 719 hold buffers after 76 minutes of repair.

Diagnosis
---------

A judging session on this run's tree database (``4_cts.odb``): the flow's global route again, and the hold
path to ``u_table.g_bank[0].u_low.u_macro/wd_in[23]`` at FF, with placement parasitics and with global-route
parasitics.

.. list-table::
   :header-rows: 1

   * - macro clock buffer
     - parasitics
     - wire from the buffer to the clock pin
     - slew at the pin
     - hold at ``wd_in``
   * - halfway to the tree's driver (flow of ``7a29b06``), ``g_bank[0].u_low``
     - placement
     - 41.6 ps
     - 98.8 ps
     - -1.3 ps
   * - same
     - global route
     - 107.0 ps
     - 242.5 ps
     - -55.4 ps (worst -59.5 ps)
   * - at the macro's corner nearest the driver (trial), ``g_bank[1].u_low``
     - global route
     - 103.6 ps
     - 234.9 ps
     - -64.3 ps
   * - beside the pin (committed), ``g_bank[1].u_low``
     - global route
     - 4.0 ps
     - 31.9 ps
     - +11.6 ps

The tree's ``cts_post.tcl`` hangs each SRAM clock pin on a BUFx4f of its own. Standing halfway between the
tree's driver and the pin, the legalizer put ``g_bank[0].u_low``'s buffer in the channel on the far side of
the neighbouring macro, and the route went round it. At the corner, 43 um from the pin along the channel that
holds both macros' data pins, the route took about 90 um (41.7 fF with the pin). A fakeram clock pin weighs
25 fF, so any length of wire in front of it gives a slow edge and a late clock, and the write data, launched
by registers near the mean latency, missed hold by up to 64 ps at global route while the placement estimate
showed about 1 ps. Hold repair then had to put buffers on the data pins inside those channels.

Fix
---

``cts_post.tcl``: the buffer stands beside the pin, on the macro's pin side, and legalization takes it to
the nearest row outside the macro's halo. The wire to its input hangs on the tree's net, where a long wire
costs little. The worst hold at global route then lay on registers inside the core (-26.8 ps), no macro pin
among the worst five.

The rerun (part-clean-grt-2)
----------------------------

Clone of ``31b102f``; the stamps redid the tree and global route only.

.. list-table::
   :header-rows: 1

   * - figure
     - part-clean-grt-1
     - part-clean-grt-2
   * - hold at the start of repair
     - -49.4 ps, 494 endpoints
     - 295 endpoints
   * - hold buffers placed at global route
     - stopped (GRT-0232)
     - 326, hold +5.0 ps after repair
   * - repair time
     - stopped after about an hour
     - 865 s; the whole stage 25.6 minutes
   * - overflow
     - 1 (incremental route)
     - 0
   * - setup after repair (flow SDC, ``scan_en`` at speed)
     - -3.2 ps
     - -8.0 ps at a scan-enable pin

The same change at the top (run top-grt-ring4, second pass) moved its twelve macros' buffers only a few
microns, since their drivers already stood within 4 to 15 um of the pins: hold +4.55 ps at global route,
359 hold buffers there, overflow 0.

Detailed route (part-clean-route)
---------------------------------

The same make went on: detailed route at 8 threads in 71 minutes (peak 29.3 GB), violations after each pass
31,273, 4,538, 3,979, 302, 43, 10, 10, 0; then fill, the final report and GDS. The final report times
``scan_en`` at speed (flow SDC): setup -18.6 ps, with ``scan_en`` as the worst path's start; the ECO judges the
level with the functional sign-off SDC. The ECO rounds started from this database in the same clean folder.

First ECO round, stopped by the kernel (part-clean-eco-1)
---------------------------------------------------------

``make part-eco FLOW_CORES=8`` on that database. The swap session (``eco_vt.tcl``) read the functional SDC and
the routed level's extraction::

    eco_vt: setup -13.0 ps, hold -19.9 ps before the ECO
    eco_vt: setup round 0, 15 endpoints within the margin, 42 swaps, setup now 1.0 ps
    eco_vt: setup round 1, 1 endpoints within the margin, 3 swaps, setup now 6.1 ps

(part-eco-7's flow began at -8.5 and -22.6 ps.) The first hold round printed nothing for 42 minutes, and the
kernel then stopped the session at 49 GB (``Out of memory: Killed process ... openroad.bin``, anon-rss
48,977,852 kB). The hold rounds put every launching flop on a path within the margin on trial, each trial
reading the level's extraction once or twice; on this database 500 endpoints were within the margin. The
swaps had been written for part-eco-7's last round, where one endpoint was left.

First fix: flops go on trial only in a hold round where no other cell could be slowed, the launching flops of
the worst paths first, and at most 20 in the session (``BTU_ECO_FLOP_TRIALS``, flow/eco.mk). The ECO stamps
started the round again from the routed partition (part-clean-eco-2)::

    eco_vt: hold round 0, 500 endpoints within the margin, 47 swaps, hold now -19.9 ps
    eco_vt: hold round 1, 500 endpoints within the margin, 2 swaps, hold now -19.9 ps

The third hold round had no other cell to slow and began its flop trials; the session grew from 13.8 to
18 GB in three and a half minutes (about 1 GB a minute) and was stopped by hand at 19 GB, so as not to be
stopped by the kernel again. In this round the trials buy nothing that the same round's hold buffers
(``eco_route.tcl``) do not give.

Second fix: the partition's first round puts no flop on trial (``BTU_ECO_FLOP_TRIALS=0`` in its call), and a
later swap round at most 10 (part-eco-7's last round slowed 9).

The round again (part-clean-eco-3, stopped at the landing)
----------------------------------------------------------

With no flop trials the swap session ended in about ten minutes::

    eco_vt: hold round 2, 500 endpoints within the margin, 0 swaps, hold now -19.9 ps
    eco_vt: 45 swaps for setup, 49 for hold; setup 6.1 ps, hold -19.9 ps after the ECO

The repair session then buffered 52 nets for slew (83 buffers) and placed 147 hold buffers on 537 endpoints
within the margin, and routed 14,792 nets again around 441 new, moved or resized cells. The session was
stopped during that route, at the landing of this work; its round has no stamp yet, so the next build starts
the round again from the routed partition.

The round's route stalls (part-clean-eco-4)
-------------------------------------------

``make part-eco FLOW_CORES=8`` from the committed flow of ``b6c0fce``. The swaps repeated part-clean-eco-3's
figures exactly (45 and 49 swaps, setup +6.1 ps and hold -19.9 ps in session), and the repair session again
placed 147 hold buffers and routed 14,792 nets again around 441 new, moved or resized cells, of which 14,611
were neighbours within 1 um (the step that the top's ECO brought in after part-eco-7). The router::

    [INFO DRT-0199]   Number of violations = 28068.
    [INFO DRT-0199]   Number of violations = 2479.
    [ERROR DRT-1231] Pin u_core.u_dihedral.g_bond\[1\].g_component\[1\].u_part.data_out\[11\]$_DFF_P_/SI does not have access point
    eco_route: DRT-1231, 10 nets on cells without pin access routed again (try 1)
    [INFO DRT-0199]   Number of violations = 30233.
    ...
    [INFO DRT-0199]   Number of violations = 2144.
    [INFO DRT-0199]   Number of violations = 2143.      (passes 10 to 64, each about a minute)

Both tries reached the same floor of 2,143 within a few passes and never left it. The report
(``6_eco_route_drc.rpt``) spreads them over the whole logic area: 689 end-of-line keep-outs, 570 spacing,
405 shorts, 276 rechecks, 144 end-of-line spacing, 52 cut spacing and 7 cut shorts, on M2 (1,156), M3 (591)
and M4 (239). Read against the database before the route, 1,047 of them name a net whose wires were kept,
and 572 the supply grid. ``eco_route.tcl`` checked only that every net was routed, so the make went on: the
second round's swaps ran on that database (setup +3.8 ps, hold +2.3 ps in session) and its second route had
begun when the build was stopped by hand.

The signed-off partition's ECO (part-eco-5, -6) ran without the neighbour step: 1,321 nets and then 287,
each ending at no violation in seven passes. The neighbour step came in for a DRT-1231 at the top, where a
kept wire on an untouched flop's pin left it no access point; in the partition the session's own restart on
DRT-1231 covers that.

Fix: the reach of the neighbour step is a setting (``BTU_ECO_NEIGHBOUR_UM``), 1 um at the top and 0 in the
partition (flow/eco.mk), and both ECO route scripts stop unless the router's report exists and lists no
violation (``route_drc.tcl``). That check fails on this round's report (2,143 violations) and on a missing
report, and passes on part-eco-7's empty one. The partition's ECO stamp now also hashes the scripts that its
route sources, so the change starts the ECO again from its first round.

Without the neighbours (part-clean-eco-5)
-----------------------------------------

The round again from the committed flow of ``0774a5a`` (no neighbour step, the route's violation check in
place). The swaps repeated the figures above; the repair session changed the same 441 cells and routed 842
nets again. The router stopped twice with DRT-1231 on untouched flops' scan-enable pins
(``u_tblwrite.low_half[7]``, then ``u_inbuf.g_entry[2].slot[101]``), each time in its first pass, and the
session's restarts took those cells' nets too (10, then 15). The third start ran::

    [INFO DRT-0199]   Number of violations = 6081.
    [INFO DRT-0199]   Number of violations = 3278.
    [INFO DRT-0199]   Number of violations = 3229.

It was stopped there: the floor had come within three passes as before, and the signed-off partition's ECO
had fallen from 4,858 to 805 and 698 in its first three. With kept wires the router's first pass runs as an
incremental one; the base route of the same placement, from no wires, had ended at none in eight passes.

Fix: the partition's routed rounds do what the top's do: the repair session writes the database before the
route (``BTU_ECO_SPLIT``), and ``eco_droute.tcl`` with ``BTU_ECO_REROUTE_ALL`` takes every signal net's
wires away and routes the whole partition from the kept global-route guides, in up to three sessions if
DRT-1231 stops one. Each such route costs about as long as the base route (71 minutes at 8 threads).

The whole partition routed from the guides (part-clean-eco-6)
-------------------------------------------------------------

``make part-eco FLOW_CORES=8`` from the committed flow of ``07441df``. Round 1: the swaps as above; the repair
session buffered 52 nets for slew (83 buffers), placed 147 hold buffers on 537 endpoints within the margin
and wrote the database before the route; ``eco_droute.tcl`` took the wires of all 77,530 signal nets and
routed the partition from the guides in about 70 minutes::

    Number of violations: 31297, 4649, 3877, 288, 64, 26, 26, 1 (fifteen passes), 0
    eco_droute: no violations left after the route

(the base route of the same placement: 31273, 4538, 3979, 302, 43, 10, 10, 0). Round 2's swaps on that
route's own extraction, with the functional SDC::

    eco_vt: setup 4.0 ps, hold -3.7 ps before the ECO
    eco_vt: 3 swaps for setup, 26 for hold; setup 7.7 ps, hold 3.2 ps after the ECO

Round 3's repair session then found 7 nets over the slew limit and 44 endpoints within the hold margin of
5 ps (7 and 34 buffers, 52 cells changed). Its route was stopped at the landing of this work, before it
began; the stamps keep rounds 1 and 2 (``eco_rounds/2``), so the next build starts at round 3.

Rounds 3 and 4 and the partition's sign-off by make (part-clean-eco-7)
----------------------------------------------------------------------

``make part-eco FLOW_CORES=8`` resumed at round 3 from the stamps and ``eco_rounds/2``, on the committed flow
of ``07441df`` (the later commits change only records and the README, so no stage's input hash changed). It
took 112 minutes. Round 3's repair session, on round 2's extraction with the functional SDC::

    eco_route: setup 7.7 ps, hold 3.2 ps before the ECO
    [INFO RSZ-0038] Inserted 7 buffers in 7 nets.
    [INFO RSZ-0032] Inserted 34 hold buffers.
    eco_route: 52 cells new, moved or resized, 103 nets to route again

``eco_droute.tcl`` took the wires of all 78,322 signal nets and routed the partition from the guides in one
session (78 minutes, no DRT-1231)::

    Number of violations: 31648, 4742, 4002, 330, 106, 43, 30, 30, 0
    eco_droute: no violations left after the route

Round 4's swaps on that route's extraction::

    eco_vt: setup 1.8 ps, hold 0.9 ps before the ECO
    eco_vt: 1 swaps for setup, 26 for hold; setup 1.9 ps, hold 2.5 ps after the ECO

(ORFS's own final report of round 3 reads setup -28.7 ps: it times with the flow SDC's port budgets, which
sign-off does not use.) Then ``make signoff-part`` (``signoff run -j 4``, 33 minutes)::

    SIGNOFF PASS btu_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    setup/func/SS   0.001873 ns, u_core.u_lanes.g_unit[1].u_mul.product[18]$_DFF_P_/QN to u_core.u_dihedral.cosine_high[18]$_DFF_P_/D
    hold            0.002619 ns at FF (func and shift)
    drop/VDD        0.46043 % (at most 0.8)
    slew/func/SS    worst 0.288 ns (at most 0.32); clock slew at TT 43.483 ps (at most 60)
    utilisation     53.49 %, 77,930 placed cells, router and drc violations 0

Our own checks on the same database: ``check_floorplan.tcl`` passes (utilization 53.5%, four chains of 3,488
flops), ``check_vt_share.tcl`` passes (SLVT 5,186 of 77,930 cells, 6.7%), and ``scan_shift.py`` passes all
four chains. The partition's sign-off is thereby reproduced by make from a clean checkout. Its margins are
thinner than the signed-off part-eco-7's (setup +0.9 ps, hold +5.0 ps): hold at FF is +2.6 ps, and flat timing
has read hold inside a block 4 to 6 ps worse than the block alone, which the top's flat timing will show.
