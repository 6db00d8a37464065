Top on the revised floorplan: detailed route and ECO
====================================================

The top of run top-grt-band-3 (record "Top ring band, second global route": overflow 0, hold +2.2 ps and no
pin over 320 ps at global route) routed in detail, then put through its ECO stage. Runs top-route-t3 and
top-eco-t3. Work folder build/flow_top_t3; the partition's views were those of part-eco-7 from the top's final
report on (its detailed route read the views of part-eco-5; the router does not time).

Detailed route (top-route-t3)
-----------------------------

Command: ORFS ``do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc``, then ``clean_finish do-finish``, at
8 threads, beside the partition's last round of swaps, its views and its sign-off runs (at most 4 cores).

- 98 minutes, peak 29.9 GB; violations after each pass 26,743, 4,177, 2,974, 162, 26, 9, 9, 0; 831,549 um of
  wire.
- The final report (flow SDC, which times ``scan_en`` at speed): setup -489 ps, hold -9.3 ps on 149 endpoints.

Judged with the functional sign-off SDC (the ECO session's first line), the routed top missed setup in
``func`` at SS by 139.0 ps::

    eco_route: setup -139.0 ps, hold -8.0 ps before the ECO

The worst paths run inside the term streamer: ``u_stream/u_dispatch/outstanding[17]`` (an SDFHx1 driving
21 fF, 273 ps of slew at its output) through the dispatch and window logic to
``u_stream/u_poscache/bank_addr[10]``, about 1,020 ps of data path; 87 endpoints in all, among them
``u_scatter/bead_force[55]`` and the ring chains' ``scan_out[21]`` (-102 ps). Diagnosis: the top's flow
repairs no setup after global routing. Its flow SDC times ``scan_en`` at speed, setup repair there chased
those paths, and so only slew and hold are repaired in the global-route hook (``top_grt_post.tcl``); at
global route the ``scan_en`` misses (-394.8 ps) also hid these paths in the flow's report.

ECO (top-eco-t3)
----------------

A first ECO with swaps only (``eco_vt.tcl``) was stopped after 12 minutes in its first setup round: each
round reads the top's SPEF for both corners again. The ECO route now starts the top's ECO
(``BTU_ECO_FIRST``) and repairs setup with the functional SDC before hold (``BTU_ECO_REPAIR_SETUP``). Its
first start stopped at the first setup move::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The log does not name the move. The repair's first move kind is buffer removal, which joins two routed nets
under the incremental global route, and pin swaps also move a net's pin; with both left out, the repair ran
through. The session's lines::

    eco_route: split 1 clock leaves wider than 50 um
    [INFO RSZ-0038] Inserted 161 buffers in 170 nets.
    [INFO RSZ-0094] Found 87 endpoints with setup violations.
        final |       0 |      59 |       14 |      0 |     0 |    +0.0% |  -72.037 |   -23134.2 |      -83.9 |      2 | scan_out[22]
    [INFO RSZ-0051] Resized 59 instances: 26 up, 0 up match, 0 down, 33 VT
    [INFO RSZ-0032] Inserted 244 hold buffers.
    eco_route: 465 cells new, moved or resized, 934 nets to route again

Setup repair mended every path of the streamer and the scatter unit; two endpoints stay, the ring chains'
scan outputs ``scan_out[21]`` and ``scan_out[22]`` at -72.0 ps. Their last flops are the ring's east stage
in the band, and the path crosses to the ports through 12 repeaters (about 620 ps from the flop), against
the func SDC's 40% output budget of the 909.1 ps ring period. Such a port wants a pin beside its chain's end,
which the pin and stitch scripts do not yet give: a change to placement, not to the ECO.

The ECO route's detailed routing then stopped 22 minutes in, at 3,234 violations::

    [ERROR DRT-1231] Pin u_drain/g_buffer\[4\].entry\[19\]$_DFF_P_/SE does not have access point

``eco_route.tcl`` now also routes again every net on a cell whose outline comes within 1 um of a changed
cell, writes the database before detailed routing (``6_1_eco_pre_route.odb``) to restart from, and on
DRT-1231 strips the nets on the named pins' cells and starts the router again, at most twice.
