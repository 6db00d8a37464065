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

The second start (with the neighbours' nets) stopped at the same pin after 17 minutes; the restart stripped
the five nets on that flop, and its first pass then reported 25,925 violations at 40%, as many as a route from
nothing (26,743), so that one pass would have taken the whole 98 minutes again. It was stopped. The flop
(``u_drain/g_buffer[4].entry[19]``) was not moved: a probe session listed the same flop and the same 23 cells
around it at the same places in the routed top and in the database before the ECO's detailed route. Its SE net is a branch of
``scan_en``'s tree that the slew repair had buffered. Why its pin has no access point in the ECO and had one
in the first route is not found. Open.

The routed top before its ECO (top-route-t3)
--------------------------------------------

Since the ECO did not route, the routed top itself was judged: ``signoff run signoff/btu.toml -D
top_work=build/flow_top_t3_base --only ir,electrical,clocks,slack,levels -j 3``, verdict SIGNOFF FAIL on the
two stale rows, with slack and electrical open (a folder whose ``eco`` is a
link to the routed top's ``base`` results), and flat timing of both levels (``scripts/flat_timing.sh`` with
the routed top's netlist and SPEF and the signed-off partition's).

- ir: **1.42% on VDD and 1.50% on VSS** (10.5 mV, at a ring flop in the band's west end), against 2.2%,
  from 45 pin shapes on M9. The redesigned grid meets
  the top's share of the budget (4.30% and 4.10% on the first pass). The pending row ``btu:ir`` failed as
  stale and was removed.
- clocks: **pass**, 22 of 22 items: clock-pin slew 35.0 ps at TT, ``clk_core`` port skew 29.9 ps at SS
  (mean register arrival 645.6 ps), ``clk_ring`` 7.1 ps (243.0 ps), ``clk_reg`` 2.9 ps (122.3 ps).
- levels: the partition's run says PASS on the same GDS and RTL; the pending row ``btu:levels`` failed as
  stale and was removed.
- electrical: 101 pins over 320 ps at SS (31 at TT, 56 at FF), worst 436.5 ps at ``ring_gate_11/A`` and
  427.7 ps at ``ring_gate_13/A`` (two ring repeaters' inputs), then ``u_ring/stage_west[144]/SI`` (407 ps) and
  ``u_scatter`` gate inputs up to 381 ps. At global route the ring's worst pin was 208 ps: the routed ring
  wires came out slower than their global-route estimate.
- slack: setup -139.0 ps at SS in ``func`` (70 endpoints, 2.94 ns in all), output setup -105.4 ps at
  ``scan_out[21]`` (2 endpoints), hold -8.0 ps at FF in both modes (79 endpoints, worst
  ``u_stream/u_gather/g_bead[2].value[12]`` to a partition result flop's SI pin).

``signoff run ... --only gatesim -j 3`` on the same folder: **gatesim passes, 24 of 24 items**, on the
synthesized and the routed netlist.

Flat timing (build/flat_timing/t3_base)::

    mode   corner  setup WNS    setup TNS   hold WNS     setup      hold  unconstrained   result
    func   slow       -139.0      -3103.8        6.1        72         0              2   NOT MET
    func   fast        122.6          0.0       -8.0         0       109              2   NOT MET
    shift  slow       4949.3          0.0        6.1         0         0            316   MET
    shift  fast       5266.2          0.0       -8.0         0       108            316   NOT MET

Mean register latency of ``clk_core`` (ps, the script's own table), against the top's registers:

.. list-table::
   :header-rows: 1

   * - Corner
     - top
     - u_part0
     - u_part1
     - u_part2
     - u_part3
   * - SS
     - 645.6
     - 648.0 (+2.5)
     - 660.5 (+14.9)
     - 615.3 (-30.3)
     - 633.8 (-11.8)
   * - FF
     - 398.9
     - 406.6 (+7.7)
     - 415.5 (+16.6)
     - 374.9 (-24.1)
     - 386.9 (-12.0)

Three partitions agree with the top within 20 ps at both corners; ``u_part2`` does not (-30.3 ps at SS,
-24.1 ps at FF), although the tree step had padded the four clock pins to within 10 ps of each other.
``clk_ring`` registers: 243.0 ps at SS; ``clk_reg``: 122.3 ps.

What is left at the top, each with its cause:

- the ECO's detailed route (DRT-1231 on a pin that routed in the first pass);
- ``scan_out[21]`` and ``scan_out[22]``: ports on the south edge for chains that end in the north band, so
  ``top_pins.tcl`` should put the ring chains' ports at the band's ends;
- ``u_part2``'s clock pin 24 to 30 ps early against the top's mean;
- the ring repeater inputs' routed slew.

More checks on the routed top before its ECO
--------------------------------------------

- ``signoff run ... --only lvs,drc -j 4`` (after ORFS ``do-gds`` on the routed top, with the signed-off
  partition's GDS merged): **lvs passes, 7 of 7 items**. drc was still running when this record was
  written (182 windows done after 40 minutes); its result is not known and it is not claimed.
- ``scripts/scan_shift.py btu`` with the partition's chains: 24 of 24 chains pass. Its first start failed to
  build: the routed top has ``ICGx2_ASAP7_75t_SL`` clock gates (flavours swapped by repair), and the script
  read only the LVT gate's model; it now reads a model for each flavour.
- Scan timing (review row S1, ``FLAT_MODES=scan``, build/flat_timing/t3_base_scan)::

    scan   slow       4688.3          0.0        4.5         0         0              0   MET
    scan   fast       4922.7          0.0       -8.0         0       109              0   NOT MET

  No scan flop is unclocked; hold at FF misses on the same data paths as in ``func``.
