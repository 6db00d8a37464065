Top ring band, second global route
==================================

The top's clock tree and global route were run again on the placed database of run "Top ring band, first
global route" (same netlist, floorplan and placement), on the partition's routed views of run "Partition
closure, first round", with three changes of the flow:

- The band's M2 is closed over the whole band height, up to the die's edge, and the strips closed over the
  upper partitions reach 0.54 um into the band (``top_grt_pre.tcl``). The router closes a gcell only when it
  lies wholly within a region, so the first run had left the gcell row across the core's edge open, where
  most of the ring wire still on M2 ran.
- Each partition's clock pin is fed by a chain of BUFx12 from the tree's earliest net, one every 60 um, and
  the earlier feeds are padded at their head until the four pins arrive within 10 ps (``cts_post.tcl``).
- Slew and hold are repaired on global-route parasitics in a POST_GLOBAL_ROUTE hook
  (``top_grt_post.tcl``); the flow's own repair after global routing, whose setup repair chases
  ``scan_en``'s at-speed budget, stays skipped.

Commands: ORFS ``do-cts do-grt`` with ``WORK_HOME=build/flow_top_t2`` and
``PART_VIEWS=build/flow_part_r1/views``, 4 threads; figures from report_checks on 5_1_grt.odb in an
OpenROAD session with global-route parasitics (``estimate_parasitics -global_routing``), both corners
loaded.

Clock tree
----------

The tree step's own lines::

    cts_post: top registers at 444.7 ps, partition registers 360.6 ps below their pin: pins due at 84.1 ps
    cts_post: u_part0 clk_core on clknet_part_u_part0_clk_core from net10581 (74.6 ps at the slow corner) over 4 BUFx12
    cts_post: partition pins at 238.9, 251.9, 121.9, 152.1 ps
    cts_post: partition pins at 284.7, 275.6, 278.6, 287.0 ps
    cts_post: 9 delay buffers at the root of the top's tree
    [INFO RSZ-0032] Inserted 3038 hold buffers.

Diagnosis: the chains did not bring the pins earlier. A stage of BUFx12 with 60 um of wire took about
41 ps at the slow corner (the estimate was 30), so the farthest pin still arrived at 239 ps against a
target of 84 ps, and the root of the top's tree was again delayed by nine BUFx12. What the change did gain
is one arrival for all four partitions (278.6 to 287.0 ps; the unpadded chains arrived from 121.9 to
251.9 ps), and the hold repair after the tree inserted 3,038 buffers, against 7,042 in the first run.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First global route
     - This run
   * - overflow
     - 0
     - 0
   * - ring setup at SS (in, stage to stage, out)
     - +233.7, +250.8, +267.6 ps
     - +229.7, +407.9, +269.3 ps
   * - ring hold
     - +5.5 ps
     - +5.3 ps
   * - ring pins over 320 ps (worst ring slew)
     - 10 (329.8 ps)
     - 0 (208.0 ps)
   * - pins over 320 ps, whole top
     - u_scatter up to 545 ps (seen before the hook's repair)
     - 0
   * - hold, worst (both corners)
     - -48.7 ps
     - +3.7 ps (381 endpoints repaired by the hook)
   * - setup misses other than ``scan_en``'s
     - ``pos_data`` and register port, after an SDC fault since fixed
     - none

``scan_en`` still misses its at-speed budget: -393.4 ps into the band's flops against ``clk_ring`` and up
to -347.0 ps at the partitions' ``scan_en`` pins. The flow SDC gives ``scan_en`` 40% of each clock's period
at the top's port, and the partition's own SDC gives it 40% at the partition's pin, so nothing is left for
the top's wire across the die. This is a flow constraint only: the sign-off modes hold ``scan_en`` by case
analysis, and the scan timing run of review row S1 times it against the 10 ns shift clocks. It stays listed.

Decision: the top goes to detailed routing from this database.

The detailed route of this database (run top-route-t2) was killed by the kernel for lack of memory 37 minutes
in, at 28 GB, beside a partition sign-off run; it was not started again in this session, because the
partition's ECO route needed the memory.

Third global route (top-grt-band-3)
-----------------------------------

The same placed database taken through the tree and global route again with the clock-tree changes that the
partition's ECO brought (``clock_leaves.tcl``: wide leaves split with dummy loads left on the leaf,
registers moved off trunks; SRAM clock buffers BUFx4f), on the partition views of its first ECO with routing
(mean register latency 361.2 ps at SS). Same commands, ``WORK_HOME=build/flow_top_t3``.

- Tree: six wide leaves split; the partition pins padded to 278.7 to 287.1 ps; nine delay buffers at the root;
  3,104 hold buffers after the tree.
- Global route: overflow 0; the hook repaired 21 slew nets and hold to +2.2 ps; no pin over 320 ps; ring setup
  +230.1, +407.9 and +269.3 ps, ring hold +5.3 ps, worst ring slew 208.0 ps; setup misses only ``scan_en``'s
  at-speed paths (-394.8 ps).

This database is the starting point of the top's next detailed route.
