Top ECO, third round: slew on the extraction and hold at the partitions' inputs
================================================================================

Run top-eco-t6: a third ECO round on the routed top of top-eco-t5. Work folder build/flow_top_t6, whose
``base`` is top-eco-t5's final database (``6_final.odb``, its GDS, netlist and scan chains); partition views of
part-eco-7; ORFS at 8 threads. The repair session ran on the ECO scripts as committed in ``09bc9ae``, except
that the renaming of escaped dividers stood inline in ``eco_route.tcl``; the commit moved it, unchanged in
effect, into ``read_spef_flat.tcl``. The round was run by hand
(build-folder script, stage by stage through ORFS) with sign-off's own extraction of top-eco-t5
(``BTU_ECO_SPEF_SLOW`` and ``BTU_ECO_SPEF_FAST``: the SS and FF SPEF of the sign-off run); the committed flow
(``flow/flow.mk``) runs the same round on the level's own OpenRCX extraction, which reads 416.5 ps where
sign-off's reads 398.1 ps on the worst pin below.

What top-eco-t5 left
--------------------

Sign-off's electrical check on top-eco-t5, SS::

    u_scatter/_6539_/B1                     0.320000    0.398121   -0.078121 (VIOLATED)
    ... 17 more B1 pins of u_scatter/net7255 ...
    ring_repeater_217_1/A                   0.320000    0.358409   -0.038409 (VIOLATED)
    ring_repeater_211_1/A                   0.320000    0.350972   -0.030972 (VIOLATED)
    ring_repeater_263_1/A                   0.320000    0.338032   -0.018032 (VIOLATED)

and flat timing at FF (``scripts/flat_timing.sh``), 25 endpoints, all the top's paths into a partition's
input registers::

    Endpoint: u_part1/plink_pos_q[68]$_DFF_P_
    ...                              -4.6   slack (VIOLATED)

Slew: the cause
---------------

Both were read in a session on sign-off's SS extraction, trying stronger drivers in place
(``replace_cell``; build/lead/t6/probe3.tcl)::

    TRIAL u_ring/_0933_ INVx4_ASAP7_75t_L worst load slew 358.4 input slew 49.9
    TRIAL u_ring/_0933_ INVx8_ASAP7_75t_L worst load slew 325.3 input slew 75.4
    TRIAL u_ring/_0933_ INVx13_ASAP7_75t_L worst load slew 316.2 input slew 107.0
    TRIAL u_scatter/place7256 BUFx6f_ASAP7_75t_L worst load slew 398.1 input slew 93.3
    TRIAL u_scatter/place7256 BUFx12f_ASAP7_75t_L worst load slew 370.3 input slew 101.7
    TRIAL u_scatter/place7256 BUFx24_ASAP7_75t_L worst load slew 358.8 input slew 101.8

The far-end slew is set by the wire, not the driver. Each ring leg runs about 157 um from a stage's INVx4 to
its first repeater (``RING_REPEATERS`` = 2 across the 486 um band: stage at x = 7.5 um, repeater at 165.8 um);
``u_scatter/net7255`` is one BUFx6f driving 50 pins over 33 x 25 um. A sweep of the extraction at 280 ps
found 29 more ring repeater inputs between 280 and 320 ps, so the three that broke the limit are the tail of a
distribution that each new route reshuffles: top-eco-t5's repair took the two legs that read 346 and 321 ps
on top-eco-t4's extraction, and after its route three other legs, under the limit on that extraction, read
338 to 358 ps.

The ECO's ``repair_design`` had listed net7255's pins at up to 416.5 ps on the extraction and left the net
alone in both earlier rounds; it judges a net on its own wire estimate.

Fix: ``eco_slew.tcl``, in the repair session before ``repair_design``. Every load pin whose slew on the
extraction is over 270 ps marks its net; a net with one or two loads gets a BUFx6f halfway between driver and
loads, a wider one has its loads split by place into clusters of at most 12 behind a BUFx4f each. The target
leaves 50 ps below the limit for the next route's reshuffle. The root fix for the ring is a third repeater
(``RING_REPEATERS`` = 3) at the next floorplan; it is not made here, since it changes the top's placement.

Hold at the partitions' inputs: the cause
-----------------------------------------

Timed against the partition's FF view, the worst flat path reads +20.4 ps; flat, -4.6 ps. The view's hold
constraint for ``plink_pos[69]`` is 172.4 ps; the flat equivalent (capture latency inside the partition plus
the register's hold less the data delay inside) is 197.3 ps. Written again without the SDC's derates, the view
gives the same 172.4 ps: ``write_timing_model`` leaves the derates out, where flat timing takes the partition's
clock path late (1.05) and its data path early (0.95), 16.5 ps on this path. The remaining 8 ps or so were not
traced.

Fix: for hold repair only, the ECO gives the partitions' clock pins 35 ps of hold uncertainty in place of the
clock's 10 ps (``BTU_ECO_PART_HOLD_UNCERTAINTY``). With it the repair session read the flat figure::

    eco_route: hold -4.6 ps with 35 ps of hold uncertainty at the partitions' clock pins

Names and parasitics
--------------------

The first repair session read hold at -55.0 ps before any change. top-eco-t5's database was read back from DEF
to refresh the partition's abstract (``eco_abstract.tcl``) and has lost its module hierarchy (173 module
instances before, none after); the timer then looked up its flat names as hierarchical paths and left over
2,000 names of the SPEF unfound (STA-1648 and STA-1650, listed to 1,000 each), so their nets had no parasitics.
The clock tree's names also carry an escaped divider (``clknet_0_g_part\[0\].u_link\/tbl_clk``) where sign-off's
export has a plain one. ``read_spef_flat.tcl`` makes those dividers plain and reads such a database's SPEF
under the divider '|'. The repair session then read exactly sign-off's slack on top-eco-t5::

    eco_route: 2806 names with an escaped divider made plain
    eco_route: setup 7.7 ps, hold 3.9 ps before the ECO

The same fault had touched the clock latency figures of top-eco-t5 (``scripts/clock_latency_report.tcl``, again over
2,000 names unfound): read whole, its top registers' mean at FF is 399.6 ps, not 393.1 ps.

Repair session
--------------

::

    eco_slew: 125856 load pins read, 98 nets over 270 ps on the extraction
    eco_slew: u_scatter/net7255, 50 loads, worst 398.1 ps: 5 clusters
    eco_slew: u_ring/stage_west\[217\], 1 loads, worst 358.4 ps: repeater
    eco_slew: 109 buffers inserted
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 154 hold buffers.
    max displacement           12.6 u
    eco_route: 263 cells new, moved or resized, 3859 nets to route again

Of the 98 nets, 70 are ring legs, one is a 95-pin ``scan_en`` branch (320.5 ps, judged here with ``scan_en``
free), and the rest single nets of the accumulator and scatter. The floorplan check on the database before
routing passed (ring cells in the band).

Guides
------

The first route of the round, from every net's guides (``BTU_ECO_REROUTE_ALL``, as top-eco-t4 and top-eco-t5
routed), found 3,407 guides where top-eco-t5's route had 643,112::

    eco_droute: every signal net loses its wires (53888 nets), to be routed from the guides
    [INFO DRT-0157] Number of guides:     3407

DEF carries no guides, so the abstract refresh had dropped them, and the incremental global route of the
repair session gave guides only to the 488 nets it routed. The route was stopped at once, before its first
pass ended. Fix: ``copy_guides.tcl`` gives every net without guides those of the same net in a database from
before the refresh; ``eco_abstract.tcl`` now does so when it reads the DEF, and ``eco_droute.tcl`` does so
from ``BTU_ECO_GUIDES_FROM``. This round took them from top-eco-t5's database before its route::

    btu_copy_guides: 57259 nets given 640118 guides from .../flow_top_t5/results/asap7/btu/eco/6_1_eco_pre_route.odb
    eco_droute: every signal net loses its wires (53888 nets), to be routed from the guides

Route from the guides: stopped, not converging
----------------------------------------------

With the guides back, the route from every net's guides (8 threads, peak 29 GB) ran as top-eco-t5's had for
its first passes and then stalled; top-eco-t5's had reached 0 in its ninth pass. The violation count after
each pass::

    27575 4389 3202 216 40 33 32 32 24 23 23 18 18 18 18 17 34 26 24 24 18 18 18 18 34 29 27

It was stopped after 27 passes (2 h 40 min), with no drc report written (the router writes it at its end).

Route of the touched nets alone: stopped on DRT-1231
----------------------------------------------------

Routed around top-eco-t5's wires of every other net (clean in sign-off's drc and lvs), with only the 3,859
touched nets starting from their guides, the router stopped on pin access in its first pass, both times on
a flop's scan-enable pin::

    [ERROR DRT-1231] Pin g_part\[0\].u_results/g_entry\[3\].frc\[105\]$_DFF_P_/SE does not have access point
    eco_droute: 5 nets on cells without pin access in an earlier session lose their wires
        Completing 80% with 9430 violations.
    [ERROR DRT-1231] Pin u_drain/g_buffer\[4\].entry\[19\]$_DFF_P_/SE does not have access point

The second is the pin that stopped top-eco-t3's route from kept wires. The approach of top-eco-t4 stands:
route the whole top from its guides.

Guides in the repair session
----------------------------

The repair session had run its incremental global route before the guides were copied back, so the 488 nets
it routed globally saw none of the other nets' congestion; that was the first suspect for the stalled route.
``eco_route.tcl`` now copies the guides too (``BTU_ECO_GUIDES_FROM``) before its incremental global route; in
the committed flow ``eco_abstract.tcl`` has already restored them by then. The repair session was run again so
(identical repair: 98 nets cut, 109 and 154 buffers, hold -4.6 ps read)::

    btu_copy_guides: 57484 nets given 643112 guides from .../flow_top_t5/results/asap7/btu/eco/6_1_eco_pre_route.odb

and the route from every net's guides started again on its database (``btu_copy_guides: 0 nets given 0
guides``: every net had its guides).

That route counted exactly what the stalled one had after its first two passes (27,575 and then 4,389
violations, with 643,525 guides in both), so the guides of the repair session were not the cause, and it was
stopped there (55 minutes in), since it would repeat the stall. The cause of the stall is open. Its violations
lie where the router finds them at its end, which no run of this round reached; the next step is a route with
a small ``DETAILED_ROUTE_END_ITERATION`` (five passes, about an hour), whose drc report names the places, to
be read against the 263 new, moved or resized cells (109 of them cut nets, 70 in the ring band).

Cause of the stall: routing layers lost with the DEF
------------------------------------------------------

The stalled route's log gives its violations by layer. From the 16th pass on, all of them lie on M9 and on
Pad, above the top's ``MAX_ROUTING_LAYER`` of M7, and the route had laid signal wire there (the wire lengths
of top-eco-t5's route on those layers were 0 um)::

    [INFO DRT-0199]   Number of violations = 17.
    Viol/Layer         Pad
    Metal Spacing        1
    Minimum Cut         16
    Total wire length on LAYER M8 = 311 um.
    Total wire length on LAYER M9 = 79 um.
    Total wire length on LAYER Pad = 42 um.
    ...
    [INFO DRT-0199]   Number of violations = 27.
    Viol/Layer          M9    Pad
    Metal Spacing        0     12
    Min Step             2      0
    Minimum Cut          0     13

The floorplan stage stores the routing layers and the global route's layer adjustments in the database
(the platform's ``fastroute.tcl``), and both routers read them from there. Read from the databases::

    top-eco-t5, before its route:                 signal layers 2 to 7, clock 4 to 7, M2 to M7 adjustment 0.25
    top-eco-t5, final (read back from DEF):       signal layers 2 to -1
    top-eco-t6, before its route:                 signal layers 2 to 10, clock -1 to -2, adjustment 0.0

The abstract refresh (``eco_abstract.tcl``) reads the routed top back from DEF, which carries none of these
settings, so the third round's incremental global route and its detailed route took every layer up to Pad,
with no capacity adjustment. Fix: ``routing_layers.tcl`` sets them again from the flow's variables, as the
floorplan stage does, in the abstract refresh after the DEF is read, in the repair session and in the route
session; each prints them (``routing layers signal 2 to 7, clock 4 to 7``). Whether the lost settings also
caused the DRT-1231 stops of the route around the kept wires was not tested.

Route with the routing layers restored (top-eco-t6-d)
-----------------------------------------------------

The round again from top-eco-t5's final database, with the ECO scripts of commit ``82d7bb5``
(``routing_layers.tcl`` in the repair and route sessions) and the other settings as before (sign-off's SS and
FF extraction of top-eco-t5, guides copied from top-eco-t5's database before its route). The repair came out
as before::

    eco_route: routing layers signal 2 to 7, clock 4 to 7
    eco_route: setup 7.7 ps, hold 3.9 ps before the ECO
    eco_slew: 125856 load pins read, 98 nets over 270 ps on the extraction
    eco_slew: 109 buffers inserted
    eco_route: hold -4.6 ps with 35 ps of hold uncertainty at the partitions' clock pins
    [INFO RSZ-0032] Inserted 154 hold buffers.
    eco_route: 263 cells new, moved or resized, 3859 nets to route again

The route from every net's guides (8 threads, peak 29.3 GB) converged in six passes, 1 h 26 min, with no wire
above M7::

    eco_droute: routing layers signal 2 to 7, clock 4 to 7
    violations after each pass: 26978 4084 2869 180 19 0
    Total wire length on LAYER M8 = 0 um.
    Total wire length on LAYER M9 = 0 um.
    Total wire length on LAYER Pad = 0 um.

Slew on the flow's own extraction at SS (``scan_en`` free), before sign-off: no pin over 320 ps, and eight
ring repeater inputs and one ring flop between 290 and 315.6 ps (worst ``ring_repeater_131_2/A``).

Sign-off (``signoff run signoff/btu.toml -D top_work=build/flow_top_t6 --record``, with the
``btu:electrical`` row removed) ended in SIGNOFF FAIL with 27 checks passed and two failed, both on supply
pins::

    FAIL  grid         6 of 7 items passed
            fail pins: 220756 supply pins are on no net of their kind (global_connect ties cells that were added late): FILLER_1367_1718/VDD, ...
    ERROR ir           0 of 1 items passed
            error run: the current of hold263, hold262, hold261 and 260 more cannot be counted, since their supply pins are on no supply net
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed, 4260 s

Electrical: 0 pins over at every corner, worst slew ``ring_repeater_131_2/A`` 315.6 ps at SS (398.1 ps on
top-eco-t5). Slack: setup +5.2 ps at SS (``u_stream/u_dispatch`` to ``u_stream/u_poscache``), hold +0.85 ps
at FF (a scan hop between two partitions' record buffers at the top) and +16.4 ps at SS.

Supply pins: the cause and the fix (top-eco-t6-e)
-------------------------------------------------

The power-grid stage stores its two global connection rules in the database, and the route session's last
step (``global_connect`` after ``filler_placement``) ties new cells by them. A database read back from DEF has
no rules (``getGlobalConnects`` gave 0 on the routed top), so that step tied nothing: the fillers placed after
the route and the round's 263 new buffers kept their VDD and VSS pins on no net. The layout is not touched by
this: the cells' rails abut the grid's, and lvs passed. Fix: ``supply_connect.tcl`` sets the rules again where
a database has none, ties every cell and stops on any supply pin left on no net; the abstract refresh, the
repair session and the route session call it. Given a rule that matches no cell, so that it adds none, the
check stopped on the routed top with the same count as sign-off's grid check::

    btu_supply_connect: 220756 supply pins on no net after global_connect: FILLER_1367_1718/VDD, ...

The routed top was then tied in a session of its own (``eco_droute.tcl`` with ``BTU_ECO_CONNECT_ONLY`` = 1,
commit ``8d2ff57``), in a copy of the work folder (build/flow_top_t6e), followed by the final report and GDS::

    btu_supply_connect: global connection rules set again (the database had none)
    eco_droute: every cell's supply pins on a net

The netlist written by the final report is byte for byte the same as top-eco-t6-d's, and the SPEF differs only
in its date line, so timing figures measured on top-eco-t6-d's netlist and SPEF hold for top-eco-t6-e.

Own checks on the routed top
----------------------------

On top-eco-t6-d's netlist and SPEF (the same as top-eco-t6-e's, above):

- Flat timing (``scripts/flat_timing.sh``), partition netlist and SPEF in each instance::

      func   slow          0.9          0.0       14.3         0         0              2   MET
      func   fast        173.2          0.0        0.7         0         0              2   MET
      shift  slow       4953.8          0.0       14.3         0         0            316   MET
      shift  fast       5274.5          0.0        0.7         0         0            316   MET

  The 25 endpoints into the partitions that missed by 4.6 ps at FF on top-eco-t5 now pass.
- Scan timing (review row S1, ``FLAT_MODES=scan``; run again after the scan mode stopped looking up the tree's
  dummy loads, with the same figures)::

      scan   slow       4747.4          0.0       14.3         0         0              0   MET
      scan   fast       5012.2          0.0        0.7         0         0              0   MET
      Scan mode: 70502 scan flops, 316 clock gates, 66225 scan flops behind a clock gate
      gated scan paths (SI of gated scan flops): setup worst 5361.6 ps, 0 failing; hold worst 0.9 ps, 0 failing
      scan_en's own paths, hold worst: 11.9 ps
      unclocked scan flops: 0

- Mean register latency of ``clk_core``, to the top's registers: +0.4, +14.1, +15.2 and +12.2 ps at SS (top
  645.7 ps) and +6.1, +16.3, +3.8 and +2.9 ps at FF (top 398.9 ps), all within 20 ps.
- Scan shift (``scripts/scan_shift.py``): 24 chains passed, 0 failed. Floorplan check: PASS (486.00 x 373.68
  um, aspect 1.301). SLVT share: 8,854 of 56,437 standard cells, 15.7%.
- Cells: 64,417 placed standard cells after the round, fillers aside (64,154 after top-eco-t5, plus 263).

Hand-off views of the final top
-------------------------------

The top's abstract LEF and Liberty views at SS, TT and FF (``flow/scripts/write_views.tcl``, one session a
corner), and the stand-alone SDC files of both modes at each corner (``scripts/write_handoff_sdc.tcl``), each
admitted by ``scripts/check_handoff_sdc.tcl`` on top-eco-t6-e's database and SPEF, run with the Makefile's
recipes by hand so that make did not rebuild the top first::

    btu_func_fast:
    setup worst slack    173.207 ps with the mode's SDC,    173.207 ps with the hand-off SDC
    hold  worst slack      0.850 ps with the mode's SDC,      0.850 ps with the hand-off SDC
    33357 endpoints compared, setup and hold, largest difference 0.000 ps
    PASS btu_func_fast.sdc: the mode's slacks within 1.0 ps

and the same PASS line for each of the other five files (largest difference 0.001 ps).

Sign-off of the final top (top-eco-t6-e)
----------------------------------------

``signoff run signoff/btu.toml -D top_work=build/flow_top_t6e -j 5 --record``, with the ``btu:electrical``
row removed from the pending list (nothing fails under it), in 70 minutes::

    PASS  grid         7 of 7 items passed, 62 s
    PASS  electrical   13 of 13 items passed, 504 s
    PASS  slack        36 of 36 items passed, 510 s
    PASS  lvs          7 of 7 items passed, 843 s
    PASS  ir           2 of 2 items passed, 970 s
    PASS  gatesim      24 of 24 items passed, 1741 s
    PASS  mutants      2 of 2 items passed, 2497 s
    PASS  drc          3 of 3 items passed, 4222 s
    SIGNOFF PASS btu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Static IR drop: 1.28% on VDD (8.93 mV) and 1.36% on VSS (9.49 mV), against 2.2%. Setup +5.2 ps at SS, hold
+0.85 ps at FF, worst slew 315.6 ps, as on top-eco-t6-d. The drc deck ran on 373 of the die's 1,862 windows, as
the command samples them.

State at the end of the round: the top is signed off (top-eco-t6-e). Its margins are thin (hold +0.85 ps at
FF, worst ring repeater input 315.6 ps against 320 ps); a third ring repeater on each leg at the next placement
would give the ring margin and is not made. The committed flow (``flow/flow.mk``) runs the same three rounds
with these scripts; it has not been run from a clean checkout.
