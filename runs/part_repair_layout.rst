Partition layout of the repaired RTL
====================================

The partition of the repaired RTL (record "RTL repairs") was laid out from synthesis by
``make part-views FLOW_CORES=8`` at commit ``f58caa2``. Its base route did not converge on
one spot beside the link pins and was stopped. The spot was traced to the hold buffers of
the clock tree and global route steps beside the link registers. A latency trim through the
clock gates (commit ``cb8c94f``) placed fewer of them at the tree step, but a run from the
floorplan with it (part-repair-2) ended its global route worse, and it was taken back
(commit ``37751c7``). The spot is open.

Synthesis, placement, clock tree and global route (part-repair-1)
-----------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 74,706 cells with the eight macros (15,848 um2), as in the synthesis of record
       "RTL repairs"
   * - placement
     - 51.9% (cells 11,570 um2, macros 5,618 um2, core 33,116 um2; our floorplan check)
   * - clock tree
     - one delay buffer trimmed (645 registers +33.5 ps from the mean); 3,659 hold
       buffers; the flow's setup figure after repair -2.6 ps
   * - clock tree, own session (flow SDC, placement parasitics)
     - setup -14.7 ps over 39 endpoints, 13 of them the collinearity test's quotient and
       candidate registers
   * - global route
     - no overflow, 703,311 um of wire; worst register-to-register setup -14.9 ps (a
       candidate register); worst setup -101.8 ps at SS from the port ``plink_pos[6]``

Detailed route
--------------

The router's violations after each pass, at 8 threads:

.. code-block:: text

   pass      0      1     2     3    4    5    ...  16   17    18   ...  26   27  28  29  30  31
   left  32759   6012  5092  1337  987  622   ...  120  1572  449  ...  166   94  44  38  38  38

It was stopped 3 h 39 min in, in its 32nd pass. All 38 violations left, and 309 of the 335
after pass 10, lay in one 20 x 20 um window at the east edge (x 180 to 200 um, y 100 to
120 um), beside the window of link pins. Its last passes ran on one thread.

Cause
-----

The strip east of x = 185 um between y = 100 and 125 um held 1,017 hold buffers among 360
link registers, and the 10 um bins there were filled to 77 to 79% at global route, against
52% for the partition. East of x = 180 um (8% of the core's width) stood 2,307 of the tree
step's 3,659 hold buffers:

.. list-table::
   :header-rows: 1

   * - Hold buffers east of x = 180 um, by the path they sit on
     - Count
   * - from an input port to a register
     - 812
   * - from logic to a register
     - 885
   * - from a register to a register
     - 610

Register clock arrival after the tree step, each corner in a session of its own (midway
between early and late, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Registers
     - SS mean (ps)
     - FF mean (ps)
   * - all 14,213
     - 427.2
     - 266.2
   * - input link registers ``plink_pos_q`` (252)
     - 437.6
     - 276.2
   * - input buffer entries (4 x 257, gated)
     - 458.1 to 460.2
     - 292.9 to 294.1
   * - table write registers (138, gated)
     - 471.5 to 471.6
     - 293.4 to 293.8

The trim had seen only the chains of the ungated branches. The link buffers' gated
branches (1,596 registers, +22.5 ps) and the table write registers (138, +44.8 ps) hung
behind chains above their gates, so the paths from the link registers into them needed
hold buffers. The port paths need them by the constraint itself: an input's hold budget
counts from the register nearest the mean, taken early, and the capturing register is
taken late, with the derates of 0.95 and 1.05 and no common path credited. On
``plink_pos[6]`` the path from the port to its register takes 196 ps at FF behind five hold
buffers; at global route it holds +117.0 ps of hold slack at FF and misses setup by
101.8 ps at SS.

Trials on the same placement
----------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers (east of x = 180 um)
     - Setup after the tree step (flow)
     - Result
   * - as run
     - 3,659 (2,307)
     - -2.6 ps
     -
   * - link pins at four M4 tracks apiece (a 123.1 um window instead of 61.5 um; placed
       again)
     - 3,413 (2,376)
     - -51.1 ps
     - the same bins stayed full; not taken
   * - latency trim through the clock gates (``BTU_TRIM_GATED``, as at the top)
     - 3,112 (1,890)
     - -2.6 ps, hold +4.86 ps
     - five delay buffers removed instead of one; run from the floorplan (below)

With the trim through the gates the 812 buffers on the port paths remain, and the fullest
bin is still 77.6%.

Global route with the trim through the gates (part-repair-2)
------------------------------------------------------------

The partition was placed again (51.9%, the same placement at 8 threads) and taken through
its tree step and global route with the trim. The tree step gave the trial's figures. The
global route's repair then added hold and setup buffers, and the result was worse than
part-repair-1's in every figure that decides:

.. list-table::
   :header-rows: 1

   * - After global route (flow SDC, SS)
     - part-repair-1
     - part-repair-2
   * - overflow
     - 0
     - 0
   * - hold buffers (east of x = 180 um)
     - not counted
     - 3,969 (2,398)
   * - fullest 10 um bins
     - 78.6%, 77.3%, 77.1%
     - 78.7%, 77.2%, 77.1%
   * - worst register-to-register setup
     - -14.9 ps
     - -26.1 ps
   * - worst setup (a port path)
     - -101.8 ps
     - -223.9 ps
   * - TNS
     - -253.1 ps
     - -1,596.6 ps

The trim was taken back; the partition is not routed at this record.

Flow changes from this run
--------------------------

- ``flow/btu_part/config.mk``: ``BTU_TRIM_GATED = 1``, taken back after part-repair-2.
- The partition's ECO routes run at a pinned 14 threads (``PART_ECO_ROUTE_CORES``), as the
  top's do at 12, since no other route runs beside them.
- A repair session that changed no cell and no net (``eco_changed.txt``) leaves the wires of
  the last route, and the router runs on them instead of routing the whole level again.
  This path has not run yet.

Open
----

- The hot spot beside the link pins, and with it the partition's route and ECO rounds. The
  hold buffers on the port paths (812 at the tree step) and on the paths into the link
  buffers stand where the link registers are packed. Room reserved beside the link
  registers at placement, or an input hold budget that counts the outside register's
  clock-to-output time, are the candidates; neither has been tried.
