Ring band fence
===============

The floorplan check of the routed top of the current RTL (top-repair-1, record "Top layout of the repaired
RTL") failed on one cell: ``input612`` (BUFx2, the input buffer of ``reg_addr[12]``, whose pin lies on the
north edge above the spine) stood in the band's lowest row. Global placement kept the band clear by a hard
blockage; ``top_resize_pre.tcl`` removed the blockage before resizing, so that repeaters, hold buffers and the
``clk_ring`` tree could be legalized in the band, and moved the cells that global placement had left in the
band three rows below it. From then on nothing kept the band closed, and the detailed placement moved this
buffer back up into it.

The mend (commits ``b629dd5`` and ``bd76764``)
----------------------------------------------

``flow/scripts/band_fence.tcl`` wraps ``detailed_placement`` and ``improve_placement`` in every session of the
top that legalizes: the detailed placement (``PRE_DETAIL_PLACE_TCL``), the tree step (``top_cts_pre.tcl``,
which also covers ``cts_post.tcl``), the global route's repair (``top_grt_post.tcl``) and the ECO steps
(``eco_route.tcl`` where ``RING_BAND`` is set, ``eco_repeat.tcl``, ``eco_part_hold.tcl``). Each call first makes
the band an exclusive placement region whose group holds the ring's cells, runs the legalizer, and removes
the region again, so that the tree builder, the resizer, the router and filler placement never see it. The
ring's cells are its own instances, the cells that the flow adds for it, and single-input, single-output cells
driven by a ring cell, ``ring_in`` or ``clk_ring``, or whose loads are all ring cells or ``ring_out`` ports.
The session stops if a cell that is no ring cell is left in the band after a legalization.
``top_resize_pre.tcl`` no longer moves cells below the band; the legalizer does that now.

Scratch trials
--------------

These ran outside ``make``, in a scratch folder, and decided only the script.

- On the partition's placed database (``3_4_place_resized.odb`` of this session's partition build), with a
  strip 10.8 um deep along its north edge standing in for the band and no ring cell in it: the fenced
  ``detailed_placement`` took all 2,018 cells out of the strip in 13 s, ``improve_placement`` left none in
  it, ``check_placement`` found nothing, and no region was left behind.
- The top's synthesis of this session, floorplan and placement with the views of the placed partition
  (``views_place``; the routed views did not exist yet; the partition's latency files, which only the tree step
  reads, were written by hand as 250 ps for the trial) at 4 threads. The first fenced detailed placement failed
  (DPL-0036) on two ``scan_en`` buffers that the resizer had left off every row above the partitions, more than
  500 sites from the spine's rows: ``place10398``, whose loads are four buffers in the band feeding the west
  stage, and ``place10424``, which drives ``ring_gate_2``. Without the fence the legalizer had taken such cells
  into the band's nearest rows. Cells off every row that serve the ring are now grouped as well
  (``bd76764``). Then:

  - detailed placement: 3,549 ring cells grouped; ``input612`` at y = 353.43 um, below the band (354.24 to
    375.84 um); ``place10398`` and ``place10424`` in the band's lowest row.
  - floorplan check (``scripts/check_floorplan.tcl``) on ``3_place.odb``: PASS (3,456 ring cells, 3,745 ring
    nets, the eight chains).
  - tree step: 3,602 ring cells grouped through its legalizations; floorplan check on ``4_cts.odb``: PASS
    (53 ``clk_ring`` tree cells).
  - global route: 3,705 and 3,723 ring cells grouped in the repair's two legalizations; it stopped on
    congestion (GRT-0116, total overflow 400), all of it in the spine at x = 260 to 300 um, y = 60 to 100 um,
    where the streamer meets ``u_part3``'s link pins, none in the band. The placed partition's abstract is
    not the routed one, and the routed top of the same RTL against the routed views (top-repair-1) had no
    overflow, so this global route was not judged.

Global route with and without the fence
---------------------------------------

In the next session (the build folder empty again, the partition rebuilt from synthesis, its placed views
the same), the same scratch set-up ran twice to global route at 4 threads, once with the fence and once with
``band_fence.tcl`` emptied in a scratch copy of the flow, to see whether the fence causes the congestion
above.

- Without the fence: 14,517 hold buffers at the tree step; global route stopped on congestion (GRT-0116)
  with a total overflow of 10 (4 on M4, 6 on M6), all of it at x = 271 to 284 um, y = 82 to 95 um, in the
  spine beside ``u_part3``'s link pins. The spine's bins of 10 um there hold up to 88% of cell area, with the
  accumulator banks' macros beside them.
- With the fence: 3,549, 3,602, 3,705 and 3,723 ring cells grouped, as in the first trial; 16,008 hold buffers
  at the tree step; global route stopped on congestion
  (GRT-0116) with a total overflow of 354 (19 on M2, 71 on M3, 44 on M4, 65 on M5, 90 on M6, 65 on M7), at
  x = 271 to 288 um, y = 75 to 100 um, the same place.

The top-repair-1 tree step against the routed views and their written latency put 2,933 hold buffers; here
the placed views have no clock-tree arcs and the latency was set by hand, so five times as many hold buffers
crowd the link, with or without the fence. With the fence the tree step put 1,491 more of them and the
overflow was 35 times as large, so the fence may add to the crowding at the link; how much it adds on the
routed views is not known. These trials decided nothing in the flow; the top's global route on the routed
views is where it is judged.

What is left
------------

The top of the current RTL has not been laid out again with the fence: it waits for the partition's views,
which this session rebuilt from synthesis (the build folder was empty at its start; record "Partition layout
of the repaired RTL"). The floorplan check on the top's routed database after its ECO rounds is the test of
the mend on the real layout.
