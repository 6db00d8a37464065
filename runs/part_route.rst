Partition routing
=================

The first global route of the partition after the clock tree failed::

    Total          3199151        922247           28.83%             7 /  9 / 4106
    [ERROR GRT-0116] Global routing finished with congestion.

Sorting the congestion report by place showed where it was. Of the 4,106 overflows, 3,606 lay over the table
macros, in gcells with no capacity at all, and 241 more in the channels and gaps between them. None was in
the core. The macros block M1 to M4, so across a row of macros only M5 runs, and it runs north and south. The
overflowing nets were hold and repair buffer nets, engine nets and the macros' read data, most of them at the
east pair of banks (x from 49 to 90 um) over the whole height of both rows.

A count of the placed cells by region found the cause. The placer had put 1,950 engine flops and 870 gates
into the channels and gaps, because the rows there were free. Their nets had to leave the rows, and
the shortest way was across the macros. The channels' own traffic (the 141 pins of each macro) already filled
much of their vertical tracks.

Fix
---

part_macros.tcl puts a soft placement blockage over each row of macros, from the west edge of the core to
the east end of the second pair. Global placement keeps logic out, and the legalizer may still put hold and
repair buffers into the channels beside the pins. Nothing else changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Logic in the rows
     - Rows kept clear
   * - global route overflow
     - 4,106 (failed)
     - 0 after 10 extra iterations
   * - wire length (um)
     - 686,334
     - 638,925
   * - setup WNS after repair (ps)
     - not reached
     - -7.8 (one endpoint, u_middle_seed)
   * - hold after repair
     - not reached
     - met with the 5 ps margin (725 more buffers)

Detailed routing started from this database.

Detailed routing and finishing
------------------------------

Detailed routing took 56 minutes on 8 threads (29 GB at its peak). The router went from 26,699 violations
after its first pass to 3,418, 2,475 and 0 in its last iteration. The flow's final report, which reads one
SPEF for both corners, gave::

    wns max -4.01
    tns max -10.72
    setup violation count 5
    hold violation count 204
    max slew violation count 0

The worst hold path (-9.0 ps at the fast corner) ends at ``tbl_data_q[8]``, an input link register. Those
figures are the flow's. Sign-off's, with its own extraction one corner at a time, are in run record
"Partition sign-off".

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Routed
   * - standard cells, fillers left out
     - 70,712
     - 85,993
   * - cell area (um2)
     - 11,079
     - 12,549
   * - utilization of the core, macros included
     - 50.8%
     - 55.3%

The routed utilization misses the 52% target by more than the two points that our floorplan check allows:
the 11,909 hold buffers and the tree account for most of the 1,470 um2. The miss is listed under
``part_utilization`` in signoff/pending.
