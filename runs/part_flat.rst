Partition at 4 lanes, flat synthesis
====================================

The first synthesis of the partition came out near twice the estimate of 28,000
cells whichever way it was mapped. With the engine alone at 52,500 cells at 6 lanes
and 47,400 at 4 (Yosys with ABC, flat), 4 lanes is the count nearest the estimate,
so ``LANES`` was set to 4. Both benches pass at 4 lanes with the intervals of the
plan (9 cycles an angle, 12 a dihedral).

The flow's hierarchical synthesis, with every module kept, gave 113,413 cells at
6 lanes (run record "Partition synthesis at full size"). That is over the size check's allowance of
1.5 x 56,000 logic cells. Two syntheses at 4 lanes, with the flow's other settings
unchanged, show where the cells go:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Flops
     - Inverters
     - Area with macros (um2)
   * - modules of 2,000 gates and more kept
     - 84,252
     - 16,669
     - 14,792
     - 16,528
   * - flat
     - 73,506
     - 13,051
     - 9,416
     - 15,528

A kept module keeps every register and bit that its neighbours never read, and
no constant crosses its boundary. Flattening removed 3,600 flops and the
inverters behind them, so the partition is now synthesized flat. The module names
survive in the instance names, which the macro script and the floorplan check
read.

Placement of the flat netlist
-----------------------------

The flat netlist was placed in a 187.92 x 172.80 um outline, sized from the
synthesized area with the scan and tap growth of the earlier run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - scan flops swapped
     - 13,051
   * - placed cells, taps included
     - 75,215
   * - design area (cells and macros)
     - 16,931 um2, 55% of the core
   * - setup WNS, slow corner
     - -66.6 ps
   * - setup TNS
     - -4,061 ps

The utilization is 3 points over the target, so the outline grew to 194.40 x 177.12
um (core 190.08 x 172.80 um), which puts the same area at 51.5%.

About 210 endpoints fail. Most are logic depth inside one stage of the engine::

    Startpoint: u_core.u_dihedral.u_cordic.y[137]$_DFF_P_
    Endpoint: u_core.u_dihedral.u_cordic.x[111]$_DFF_P_
    994.16   data arrival time
    -66.63   slack (VIOLATED)

The arctangent does two dependent 23-bit add and subtract steps per stage. The
failing groups, by count: arctangent ``x`` and ``y`` (87), output force shifts
(37), dihedral cross products and bond norms (26), angle cosine (16), reciprocal
seeds (22), Hermite sums (11). These are fixed in the RTL, not by the flow, while
it is cheap. Not run here: the clock tree, hold repair and routing.
