Clean top: detailed route, first ECO round and a register on a far clock leaf
================================================================================

Runs top-clean-route-1 and top-clean-eco-1, in the clean build (``make top-eco FLOW_CORES=8``), after the
clock tree and global route of record "Top clock feeds beside the partitions' pins" (top-clean-cts-3,
top-clean-grt-1).

Detailed route (top-clean-route-1)
----------------------------------

The route restarted from the global-route database of the flow of commit ``0da4138`` at 05:27 and converged
in six passes at 8 threads: 26,138, 3,633, 2,899, 114, 7 and 0 violations, the first three passes 26, 39 and
28 minutes long, the route done at 07:24; fill, the final report and the GDS followed by 07:32. The final
report reads the flow SDC, which times ``scan_en`` at speed (README, Open): setup -545.0 ps there, hold
-6.3 ps, 21 pins over the slew limit at SS.

First ECO round, repair session (top-clean-eco-1)
-------------------------------------------------

The repair session reads the functional SDC after the routed top's extraction, as sign-off does::

    eco_route: setup -267.0 ps, hold -8.9 ps before the ECO
    ring_gate_10/A  320.00  429.50 -109.50 (VIOLATED)    ... 21 pins over the limit
    eco_route: round 0: u_part0/clk_core at 244.9 ps, due at 243.0 ps   (u_part1..3: 255.8, 236.8, 243.1)
    [INFO RSZ-0038] Inserted 26 buffers in 28 nets.
    final | ... | -208.262 | ... | 2 | scan_out[21]
    [INFO RSZ-0032] Inserted 188 hold buffers.      (hold +5.0 ps in the session)
    eco_route: 251 cells new, moved or resized, 6980 nets to route again

Setup was left 208 ps short on two endpoints. The signed-off top's first round had left ``scan_out[22]``
72 ps short, which the second round's repeaters (``eco_repeat.tcl``) mended; 208 ps is beyond them.

Diagnosis
---------

The worst path before the ECO, read in sta on the routed top (its SPEF, the functional SDC, SS)::

    clkbuf_leaf_30_clk_ring/Y (BUFx12_ASAP7_75t_L)   259.5
    wire10503/Y (BUFx6f_ASAP7_75t_SL)                304.7
    wire10502/Y (BUFx16f_ASAP7_75t_SL)               345.3
    wire10501/Y (BUFx24_ASAP7_75t_SL)                422.2
    u_ring/ring_out[0]$_DFF_P_/CLK                   450.9
    ...
    scan_out[21] (out)                              1048.6   required 781.5   slack -267.1

In the same report the clocks of ``ring_out[285]`` and ``ring_out[92]`` arrive at 266.1 and 263.4 ps. The tree builder had put
``u_ring/ring_out[0]``, at the band's east end (482.2, 351.0), on ``clkbuf_leaf_30_clk_ring``, whose buffer
(47.3, 351.5) and other twelve registers (``stage_west[0..11]``) stand at the west end, 436 um away; the flow's
long-wire repair then buffered the branch three times. The register's CTS database (``4_cts.odb``) shows it
already so; the signed-off top had it on an east leaf. The project's wide-leaf rule (``clock_leaves.tcl``)
does not see such a leaf, since the repair buffers on it are neither registers nor dummy loads. Of the
routed top's 14,694 registers, 14,503 stood within 20 um of their leaf buffer, 190 within 20 to 60 um, and
this one 436 um away.

Fix
---

The second round now starts with ``eco_clock_sinks.tcl``: a register more than 60 um from its leaf buffer
(the first ``clkbuf*`` above it) moves to the nearest leaf buffer that clocks registers and has the same clock
gates and root above it; the repair buffers left driving nothing go with their nets, and the changed nets get
new guides from the incremental global route. On the clean build's routed top (a scratch copy) it moved
``ring_out[0]`` to ``clkbuf_leaf_29_clk_ring``, 6.5 um away, and removed ``wire10501`` to ``wire10503``; on
the signed-off top (top-eco-t6-e) it found no register over 60 um and left the database as it was. The first
round stands, since the script is an input of the second round alone.

The tree builder's clustering is not mended at CTS: the clean build would repeat its clock tree, global and
detailed route (about three hours) for it. The ECO mends it at the second round, and the README lists it.

First round's route
-------------------

The repair session left the route 6,980 nets (251 new, moved or resized cells). The whole top was routed again
from the guides at 12 threads (``TOP_ECO_ROUTE_CORES``, commit ``b85dcb3``) in 71 minutes: 25,820, 3,801,
2,993, 147, 1 and 0 violations, the first pass 19 minutes against 26 at 8 threads. The round's final report
(flow SDC) read no slew violation.

Second round (top-clean-eco-2)
------------------------------

``make top-eco FLOW_CORES=8`` was stopped after the first round's stamp and started again on the flow of
commit ``d118f4d``; the first round stood. From the round's logs::

    eco_clock_sinks: u_ring/ring_out\[0\]$_DFF_P_ stands 435.7 um from its leaf clkbuf_leaf_30_clk_ring behind
        3 repair buffers (wire10501 wire10502 wire10503); it moves to clkbuf_leaf_29_clk_ring, 6.5 um away
    eco_clock_sinks: 3 repair buffers and 3 nets removed
    eco_route: setup -26.6 ps, hold 2.0 ps before the ECO
    [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
    [INFO RSZ-0032] Inserted 18 hold buffers.
    eco_repeat: scan_out[21]: 558.8 um, 4 repeaters 110.8 um apart and one 5 um from the driver
    eco_repeat: scan_out[22]: 575.4 um, 4 repeaters 114.1 um apart and one 5 um from the driver

The route of the whole top took 73 minutes at 12 threads (26,010, 3,761, 2,816, 120, 5, 3, 0 violations),
then the partition's abstract was refreshed and the final report written. The make was stopped as the third
round began, at the landing of this work.

The routed top after the second round, read in sta with its SPEF and the functional SDC
(``scripts/handoff_timing.tcl``'s loader; one corner a session)::

    SS: setup +6.8 ps, hold +7.5 ps; scan_out[21] +118.3 ps
    FF: setup +147.8 ps, hold +3.8 ps
    max slew (SS): ring_gate_4/A 320.00 378.65 -58.65 (VIOLATED), the only pin over

The third round cuts nets over 270 ps of slew on the extraction (``eco_slew.tcl``) and repairs hold into the
partitions with their views' missing margin; flat timing and sign-off come after it.

Flat preview after the second round
-----------------------------------

``scripts/flat_timing.sh`` (``FLAT_MODES=func``) on the same top with the clean partition's netlist and SPEF
in every instance::

    mode   corner  setup WNS    setup TNS   hold WNS     setup      hold  unconstrained   result
    func   fast        147.8          0.0       -4.4         0        12              2   NOT MET
    func   slow          1.9          0.0       -4.4         0         6              2   NOT MET

The failing endpoints are the top's result registers ``g_part[3].u_results/...`` fed by the partition's
output registers (``u_part3/u_outbuf.link_energy[6]`` and the like). The same path through the partition's
view reads +7.2 ps at FF: there the partition's clock pin is at 140.1 ps and its output arrives 288.6 ps
later; flat, the launching register's clock is at 346.0 ps and the output arrives at 420.0 ps, 11.7 ps earlier
than the view has it. This is the mirror of the inputs' 25 ps that the third round's hold uncertainty at the
partitions' clock pins allows for; nothing in the third round yet allows for it on the partitions' outputs.

Third round (top-clean-eco-3)
-----------------------------

Fix for the partitions' outputs: the round now starts with ``eco_part_hold.tcl`` (commit ``b87ad0d``). Set
from the view's clock-to-output arc alone, the early derate moved the failing path's slack by about 15.2 ps
per 0.05 (+22.4 ps at 1.0, +7.2 ps at the SDC's 0.95, -8.0 ps at 0.90), so near 0.91 the view reads what
flat timing reads. The step gives the four partitions an early cell-delay derate of 0.91
(``TOP_ECO_PART_EARLY_DERATE``), repairs hold with the rounds' 5 ps margin, legalizes the new cells with
every other cell locked, and leaves their nets to the round's route. Only the partitions' early arcs change:
the checks at their inputs keep the repair session's 35 ps clock-pin uncertainty, and setup is untouched.
The first two rounds stand, since the script is an input of the third round alone (``eco3.inputs``).

``make top-eco FLOW_CORES=8`` ran the round from the second round's copy, from 11:40 to 13:21. From its
logs::

    eco_part_hold: setup 6.8 ps, hold 3.8 ps before
    eco_part_hold: SDC derate: hold 18.5 ps at slow, 7.2 ps at fast through the partitions' outputs
    eco_part_hold: early derate 0.91 on the partitions: hold -1.9 ps at slow, -5.0 ps at fast
    [INFO RSZ-0032] Inserted 51 hold buffers.
    eco_part_hold: after repair, SDC derate: hold 28.3 ps at slow, 17.2 ps at fast through the outputs
    eco_part_hold: setup 6.8 ps, hold 5.0 ps after
    eco_slew: 125638 load pins read, 22 nets over 270 ps on the extraction   (net10360, 378.7 ps: repeater)
    eco_slew: 45 buffers inserted
    [INFO RSZ-0098] No setup violations found
    eco_route: hold 1.5 ps with 35 ps of hold uncertainty at the partitions' clock pins
    [INFO RSZ-0032] Inserted 16 hold buffers.
    eco_route: 61 cells new, moved or resized, 2659 nets to route again

The whole top was routed again from the guides at 12 threads: pin access 3 minutes, then 26,205, 3,721,
2,748, 107, 4 and 0 violations, done at 13:12 (83 minutes with pin access); the final report and the GDS
followed.

Flat timing after the third round, in the clean checkout's ``make -k signoff`` (run release-1, record "Release
1.0: make signoff of a clean checkout"): ``func`` setup +1.9 ps at SS, hold +7.7 ps at SS and +3.3 ps at FF,
every endpoint met, where the second round had left hold at -4.4 ps on 12 endpoints.
