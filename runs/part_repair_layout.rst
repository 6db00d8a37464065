Partition layout of the repaired RTL
====================================

The partition of the repaired RTL (record "RTL repairs") was laid out from synthesis by
``make part-views FLOW_CORES=8`` at commit ``f58caa2``. Its base route did not converge on
one spot beside the link pins and was stopped. The spot was traced to the hold buffers of
the clock tree and global route steps beside the link registers. A latency trim through the
clock gates (commit ``cb8c94f``) placed fewer of them at the tree step, but a run from the
floorplan with it (part-repair-2) ended its global route worse, and it was taken back
(commit ``37751c7``). Hold repair with delay cells and room held beside the pins through
placement (commit ``7329c75``) cleared the spot: the base route of part-repair-3 ended with no
violations, and the partition went on to its ECO rounds.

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

Hold cells and room beside the pins (part-hold-cells-trial, part-repair-3)
-------------------------------------------------------------------------

Two causes were left in the hot spot: the count of hold buffers, which the platform's dont-use list made
BUFx2 cells, and the link registers themselves, packed against their pins before any hold buffer came. We
mended both.

- Hold cells (``hold_cells.tcl``). The platform bars every cell named ``*xp*``, and with it the delay cells
  HB1xp67 to HB4xp67. At FF, into 1 fF, a BUFx2 RVT takes 15.0 ps in 0.073 um2 and an HB4xp67 RVT 41.0 ps in
  0.102 um2 (sta on the Liberty files). Hold repair now runs with the delay cells freed, then once more
  with them barred, since it inserts its one cell only where the setup slack covers the cell's slow-corner
  delay (80 ps for HB4xp67). Alone, the first pass left 318.6 ps of hold TNS at the tree step, and the
  BUFx2 pass mended it with three buffers.
- Room beside the pins (``place_reserve.tcl``, ``place_release.tcl``). From global placement to the end of
  detailed placement, 2,360 fixed spacer cells hold three tenths of each row in x 178 to 198.72 um and y 50
  to 130 um, the pin window (y 55.6 to 117.2 um) with a margin. They are removed before the placement is
  written, which leaves the room to the tree step's hold cells.

The hold cells were first tried alone on the placement of part-repair-1 (part-hold-cells-trial), then
both changes together from the floorplan (part-repair-3, 8 threads, the commit of this record's flow
change). Bins are 10 um squares, filled by the cells whose centres lie in them, against the bin's area
outside macros (this count reads the core's edge column low, since its last 1.3 um hold no rows).

.. list-table::
   :header-rows: 1

   * - After the tree step (flow SDC)
     - part-repair-2 (trim)
     - part-hold-cells-trial
     - part-repair-3
   * - hold cells (east of x = 180 um)
     - 3,112 BUFx2 (1,890)
     - 1,691 HB4xp67 and 3 BUFx2 (935)
     - 1,589 HB4xp67 and 1 BUFx2 (691)
   * - setup, hold after repair
     - -2.6 ps, +4.86 ps
     - -2.59 ps, +4.17 ps
     - +0.07 ps, +3.96 ps
   * - fullest bin
     - 82.0% at (190, 100) um
     - 76.7% at (190, 100) um
     - 71.3% at (160, 60) um

.. list-table::
   :header-rows: 1

   * - After global route (flow SDC; SS setup, FF hold, each corner in a session of its own)
     - part-repair-1
     - part-hold-cells-trial
     - part-repair-3
   * - overflow
     - 0
     - 0
     - 0
   * - hold cells (east of x = 180 um)
     - not counted
     - 2,028 (1,059)
     - 1,737 (699)
   * - worst setup
     - -101.8 ps (port ``plink_pos[6]``)
     - -15.9 ps (``plink_pos_q[157]``)
     - -8.8 ps (``u_middle_seed.low[18]``, register to register)
   * - worst register-to-register setup
     - -14.9 ps
     - -9.7 ps
     - -8.8 ps
   * - TNS
     - -253.1 ps
     - -234.7 ps
     - -22.2 ps
   * - worst hold at FF
     - not read
     - +1.7 ps
     - -0.5 ps (``plink_pos_q[213]``)
   * - fullest bins
     - 78.6%, 77.3%, 77.1% (the record's count)
     - 76.7%, 72.4%, 71.6%
     - 71.5%, 69.8%, 69.0%, none beside the pins

The link ports gained most. With fewer and slower cells on each port path, the port paths are no longer
the worst, and the fullest bins are now in the logic at the middle of the core.

Detailed route of part-repair-3
-------------------------------

The placement, the tree step's database and the global route of the trial folder were rebuilt in the
project's build by ``make part-grt FLOW_CORES=8`` at ``7329c75``. The placement and the tree step came out
byte for byte the same; the global route's database differed in its bytes but wrote the same DEF and the
same 759,142 route guides (sum of coordinates equal), so the trial's detailed route was taken into the
build. It ran at 8 threads beside other runs:

.. code-block:: text

   pass      0     1     2    3   4   5   6   7
   left  30144  4753  3357  167  13   4   4   0

   Elapsed time: 1:21:50  Peak memory: 30118180KB

The flow's final report of the routed partition (both corners in one session) read setup -28.98 ps and TNS
-341.4 ps, and the ECO's first session read setup -29.0 ps and hold -6.1 ps on the routed extraction. These
went to the ECO rounds (``make part-eco FLOW_CORES=8``), read by their own sessions on the routed
extraction with the functional SDC:

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - Work
     - After
   * - 1, swaps
     - setup -29.0 ps, hold -6.1 ps
     - 133 swaps for setup, 218 for hold
     - setup +5.2 ps, hold -6.1 ps
   * - 1, repair and route
     - setup +5.2 ps, hold -6.1 ps
     - 287 cells new, moved or resized, 547 nets; the whole partition routed again from its guides
       at 14 threads, 0 violations after 10 passes
     - (read by round 2)
   * - 2, swaps
     - setup -21.8 ps, hold -0.3 ps
     - 41 swaps for setup, 17 for hold
     - setup +5.1 ps, hold -0.3 ps
   * - 3, repair and route
     - setup +5.1 ps, hold 0.0 ps (its own session)
     - 42 cells new, moved or resized, 79 nets; the whole partition routed again at 14 threads,
       0 violations after 8 passes (30,294, 4,805, 3,448, 200, 24, 9, 9, 0)
     - not read: the fourth round (swaps) and the final report were stopped at their start

Setup fell from +5.2 ps before round 1's repair to -21.8 ps on its new route, and the swaps of round 2
took it back.

Round 4, the first sign-off and round 5 (part-repair-3-eco)
-----------------------------------------------------------

Round 4 (``make part-eco FLOW_CORES=8``, swaps on round 3's extraction) read setup -8.0 ps and hold +3.7 ps
on the routed partition and ended at setup +5.8 ps and hold +3.7 ps after 19 swaps for setup and 13 for hold
(``eco_vt.rpt``). Its final report, with the flow SDC that times ``scan_en`` at speed, gave -25.7 ps on
``scan_en`` paths, as every earlier partition did. Placed and routed area: 12,123 um2 of cells and 5,618 um2 of
macros in a core of 33,116 um2, 53.6% (floorplan check, passes), SLVT 7.3% (passes).

``make signoff-part`` on that database (``signoff run``, 4 threads): SIGNOFF FAIL, 25 groups passed, with
``slack``, ``drc``, ``lvs``, ``ir``, ``gatesim``, ``equiv`` and ``mutants`` among them. Four failed:

- ``electrical``: 15 pins over 320 ps at FF in both modes, up to 333.4 ps, all loads of one 53-pin net
  (``net13811``, from ``u_core.dihedral_phase[4]`` through a BUFx16f). The ECO session read the same
  333.39 ps. At TT the worst of them read 312 ps; at SS none was over.
- ``clocks``: 13 of 14,205 clock pins over 60 ps at TT, up to 76.8 ps, all on one leaf of lane 4's gated
  branch: 14 registers spread over 18 x 26 um behind a BUFx8 39.8 um from their centroid. Of the
  partition's 738 leaves it was the only one whose buffer stood more than 30 um from its registers' centroid
  with a register more than 50 um away.
- ``rtl``: 8 registers differed from the RTL, behind the dihedral's hold chain of b3's shift, whose bit 7
  synthesis keeps in one register with bit 6 (the shift lies in -3 to 17). The configuration now lists the
  dihedral's three shift chains as moved by synthesis (``[[retimed]]``); with that entry the ``rtl`` check
  alone passed on the same database (108 s). With chain [2] alone listed it reported 660 registers.
- ``record``: the synthesized cell count, 74,698, against 72,789 in ``runs/signoff.csv``, which is written
  again (``--record``) once the rest passes.

Round 5 cuts the nets whose loads read over 290 ps on the extraction at either corner (``eco_slew.tcl``: 18
buffers, ``net13811`` in five clusters), moves that leaf's buffer to its registers' centroid and repairs
hold (2 buffers): 22 cells new, moved or resized. Its first form routed the 33 nets of those cells and the
nets of the 764 cells within 1 um (1,415 nets) around the kept wires in the repair session, at 6 threads, so
that the rest of the partition and its views would keep their wires. After a DRT-1231 restart the router's
first two passes went from 6,623 to 7,432 violations, and it was stopped. The round now routes the whole
partition from its guides, as rounds 1 and 3 do: at 14 threads, 0 violations after 8 passes (30,538, 4,735,
3,678, 232, 20, 2, 2, 0), 36.5 minutes of routing, 31.6 GB at its peak. On its extraction, with the functional
SDC, one endpoint was 1.9 ps short of setup at SS (TNS -1.9 ps), hold was +1.8 ps at FF and no pin was over
the slew limit (a session of our own on the final report's SPEF). Round 6 swaps on that extraction, as
round 4 did after round 3.

Round 6 and the sign-off (signoff-part-r6)
------------------------------------------

Round 6 (swaps on round 5's extraction) read setup -1.9 ps and hold +1.8 ps and ended at setup +4.6 ps and
hold +4.7 ps after 9 swaps for setup and 11 for hold. The floorplan check read 53.6% (passes), the SLVT share
7.3%, and the scan shift of the routed netlist passed on all four chains (3,551 or 3,552 flops each).

``signoff run -j 3 signoff/btu_part.toml --record`` on that database: **SIGNOFF PASS** btu_part, 28 checks,
in 36 minutes. Its figures: setup +4.626 ps (SS), hold +5.096 ps (FF), static IR drop 0.465% (3.26 mV, limit
0.8%), clock-pin slew 57.7 ps at TT (limit 60), no slew or capacitance violation, 63.29 mW, 58,664 timed
endpoints, wire 567,644 um, gate-level simulation 18 of 18 (synthesized and final netlists), mutants 28 of 30
and 18 of 20 (survivors 8, 28, 90 and 108), DRC and LVS pass. ``runs/signoff.csv`` holds the recorded
figures.

Rebuild from synthesis (part-rebuild-1)
---------------------------------------

The build folder was empty at the start of a later session, so ``make part-views FLOW_CORES=8`` rebuilt the
partition from synthesis at commit ``a006a51`` (its ECO inputs include ``eco_route.tcl`` as changed in
``b629dd5``, where the band fence is sourced only when ``RING_BAND`` is set, which the partition's settings do
not set). Each stage it finished repeats part-repair-3 and its ECO: the base route's violations after each
pass (30,144, 4,753, 3,357, 167, 13, 4, 4, 0; 1 h 16 min at 8 threads, 30.1 GB), round 1's swaps (setup
-29.0 to +5.2 ps, hold -6.1 ps, 133 and 218 swaps) and repair (287 cells, 547 nets), its route (0 violations
after 10 passes), round 2's swaps (setup -21.8 to +5.1 ps), round 3's repair (42 cells, 79 nets) and
route, round 4's swaps, and round 5's repair and route (0 violations after 8 passes: 30,538, 4,735, 3,678,
232, 20, 2, 2, 0, as in part-repair-3-eco-5). Round 6 was running when its machine was shut down, so the
rebuild wrote no views and no sign-off ran on it.

The build folder was empty again at the start of the next session, and ``make part-views FLOW_CORES=8``
rebuilt the partition from synthesis once more (part-rebuild-2, at commit ``b993339``). Its base route
repeated part-repair-3's violations after each pass (30,144, 4,753, 3,357, 167, 13, 4, 4, 0; 1 h 22 min at 8
threads beside other runs, 30.1 GB), and rounds 1 to 4 finished, the routes of rounds 1 and 3 with 0
violations. Round 5 was running when the session landed; its stamps let the next ``make part-views`` resume
at round 5 from round 4's copy. No views were written and no sign-off ran on the rebuild.

Flow changes from this run
--------------------------

- ``flow/btu_part/config.mk``: ``BTU_TRIM_GATED = 1``, taken back after part-repair-2.
- The partition's ECO routes run at a pinned 14 threads (``PART_ECO_ROUTE_CORES``), as the
  top's do at 12, since no other route runs beside them.
- A repair session that changed no cell and no net (``eco_changed.txt``) leaves the wires of
  the last route, and the router runs on them instead of routing the whole level again.
  This path has not run yet.
- Hold repair with delay cells (``hold_cells.tcl``, ``BTU_HOLD_CELLS``) in the tree step and,
  through ``grt_pre.tcl``, at global route.
- Spacer cells beside the link pins from global placement to the end of detailed placement
  (``place_reserve.tcl``, ``place_release.tcl``, ``BTU_RESERVE``, ``BTU_RESERVE_SHARE``).

Open
----

- The top's layout, which reads the views of this partition. Rounds 4 and 5 were first run as one
  round ending in ``eco.done``; their copies (``eco_rounds/4`` and ``eco_rounds/5``) and stamps were made
  from those results when the rounds were split, so that make ran only the rounds after them.
- The trial measured the hot spot by our own 10 um bin count, which reads the core's east column low; the
  record of part-repair-1 used another count. Both show the bins beside the pins fall out of the fullest.
