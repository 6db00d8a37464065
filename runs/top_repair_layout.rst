Top layout of the repaired RTL
==============================

The top of the current RTL (records "RTL repairs" and "Core restart after a core reset") laid out from
synthesis by ``make``, against the views of the signed-off partition (record "Partition layout of the
repaired RTL", signoff-part-r6). The top's floorplan, pins, ring, power grid, tree and ECO scripts are those
of the earlier RTL's signed-off top (top-eco-t6-e and the clean build), with two changes: global routing closes
the gcell column across each upper partition's west and east edge under the band (``top_grt_pre.tcl``), and
the ring-wire ECO round is no longer part of the build.

Synthesis and a probe on the fourth round's views (top-repair-probe)
--------------------------------------------------------------------

``make top-synth FLOW_CORES=4`` (44,755 cells of its own, partitions and macros left out, as in CI), then
``make top-grt FLOW_CORES=8`` with the views of the partition's fourth ECO round, while the partition's
fifth round was prepared. Placement took 10 minutes, the tree 14 and global routing 9. Global routing ended
with no overflow (M4 the fullest layer, 35.7%). A session of our own on the global-route database with the
functional SDC (``clock_tree_built`` set, parasitics from the global route) read setup -26.2 ps at SS on
``clk_core`` (an ICG enable in ``u_stream/u_window``), -270.0 ps at ``scan_out[21]`` and -79.8 ps at
``scan_out[22]`` on ``clk_ring``, and hold -7.3 ps. This database was not routed: the partition's later
rounds changed its views.

Placement to global route (top-repair-1)
----------------------------------------

``make top-grt FLOW_CORES=12`` with the views of the partition's sixth round. The floorplan, rebuilt, came
out byte for byte as before, and placement was first skipped, since its stamp hashed only the floorplan; the
run was stopped at the tree, and placement, the tree, global routing and the ECO now hash the partition's
views too (commit `0590d1c`). Figures:

- Placement: 152,497 um2 of design area with the partitions and macros, which ORFS reports as 85%
  utilization; the placed top is in doc/figures/btu_place.png.
- Tree: the scan chains restitched by leaf (11,435 hops between leaves before, 1,603 after), 2,933 hold
  buffers at the tree step (1,519 endpoints), as the clean build's 2,929.
- Global route: no overflow (M4 36.3%, M3 25.4%, M2 23.1%), 927,567 um, 279 hold buffers. Our session with
  the functional SDC read setup -11.5 ps at SS on ``clk_core`` (bit 47 of the energy sums in ``u_host``),
  -78.7 ps at ``scan_out[21]`` and -70.4 ps at ``scan_out[22]``, and hold +0.1 ps. The scan outputs are the
  paths that the second ECO round mends (a register moved to a near leaf, repeaters), as on the earlier RTL.

Detailed route (top-repair-1)
-----------------------------

``make top-final FLOW_CORES=12`` from that global route: 0 violations after 8 passes (23,819, 3,652, 2,492,
84, 8, 7, 7, 0), 67 minutes of routing at 12 threads, 30.4 GB at its peak, then fill, the final report and
the GDS. Our session on the routed top with its own extraction and the functional SDC read setup -61.1 ps at
SS (``scan_out[21]``; -40.8 ps at ``scan_out[22]``; on ``clk_core`` -42.7 ps at ``u_scatter/bead_force``), TNS
-699.6 ps, and hold -14.5 ps at FF on scan inputs of the streamer's result registers fed by the partitions'
outputs (``g_part[0].u_results``) and -1.8 ps on the ring. These are the kinds of miss that the three ECO
rounds were written for on the earlier RTL (setup repair, the far-leaf register and scan-out repeaters, and
hold from the partitions' outputs).

The floorplan check on this routed top (``scripts/check_floorplan.tcl``, not yet the ECO's result) read every
one of the 3,823 ring nets from its wires and found none over a partition, so the widened global-route strip
did what the ring-wire round had done. It failed on one cell::

    FAIL input612 (BUFx2_ASAP7_75t_L) is no ring cell but lies in the band at (248.35, 354.24)

the input buffer of ``reg_addr[12]``, whose pin sits on the north edge at x = 248.2 um over the spine, in the
band's lowest row, where it stood from placement on (3_place.odb). The register port's pins lie north of the
band, so their buffers are placed between the pins and the spine; this one went into the band instead of
below it. Read from the stage databases: global placement left it at y = 375.08 um, beside its pin in the
band's top row; ``top_resize_pre.tcl`` removes the band's hard blockage and moves such cells to three rows
below the band (353.43 um); the detailed placement then moved it up into the band's lowest row (354.24 um),
which the blockage no longer closed. The ECO rounds do not move it. A fix (a lower target for the moved cells,
or a check after the detailed placement) would repeat the top from placement on.

Open
----

- The top's three ECO rounds (``make top-eco``), its sign-off and own checks, and the port buffer in the band.

CI beside the route (ci-f2da9bb)
--------------------------------

A dry run of ``.ci/run`` in a clean clone of commit ``f2da9bb`` with an empty HOME, beside the top's detailed
route at 12 threads, passed in 24 min 37 s. Its mutants: top 29 of 30 and 18 of 20 (survivors 29, 105, 108),
partition 28 of 30 and 18 of 20 (survivors 8, 28, 90, 108), as in the previous CI run.
