Top trial on the partition's clock-tree views
=============================================

Before the partition was routed, the top was taken through its clock tree and global route against views
written from the partition's clock-tree database (latency estimated from placement). The views' clock-tree
path arcs gave the partition an insertion delay of 324 to 457 ps at the slow corner. The run was meant to
find the top's problems early, and it is not the top that is signed off.

Clock tree
----------

The tree builder balances the partitions by those arcs. It reached each partition's clock pin at 284 to
302 ps and held the top's registers back behind chains of 19 to 21 delay buffers, so that they arrive at
700 to 830 ps, with the gated branches latest. Repair then stopped::

    [INFO RSZ-0046] Found 13829 endpoints with hold violations.
        final |       0 |   11774 |            0 |    +0.6% | -114.509 | -53973.488 | g_part[0].u_records/g_entry[12].record[34]$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

The worst paths are scan hops from a free branch (699 ps) to a gated branch (923 ps), whose last leaf alone
took 107 ps. The top's buffer budget was raised to 40% of the instances. The next run placed 13,916 hold
buffers and left hold at -114.5 ps after the tree.

Global route
------------

Global routing had no overflow. The repair after it buffered 129 ring nets, which cross the upper partitions
on M6 from the west and east edges to the spine. Rows exist only in the spine, so detailed placement could
not legalize the buffers::

    [ERROR DPL-0036] Detailed placement failed.

A PRE_GLOBAL_ROUTE hook (top_grt_pre.tcl) now keeps the 576 ring nets from repair. Their slew is left to
sign-off's electrical check. The next run passed detailed placement. Its setup repair ended at -11.7 ps on
a ring stage, and hold repair after global routing started from -69.6 ps over 4,848 endpoints.

Not done in this trial: detailed routing and anything after it.
