Partition floorplan and placement
=================================

The partition was floorplanned and placed twice from the third synthesis (run record "Partition synthesis at full size"), through
detailed placement, with four threads. The first outline was sized from the synthesized area with an estimate
for scan, taps and repair, and came out too sparse. The second was sized from the first run's placed area.

Sizing
------

The first outline (226.80 x 196.56 um, core 42,770 um2) assumed that placement would add about 5% to the
standard cells. It did not: the floorplan's timing repair removed ABC's buffers faster than placement added
repeaters, and the check read::

    utilization 49.1% (cells 15384 um2, macros 5618 um2, core 42770 um2)
    FAIL utilization 49.1%, not 52% within 2 points

We then took the placed area (cells, taps and macros, 21,002 um2) over 0.52, which asks for a core of
40,390 um2. The nearest outline on the 2.16 um grid with the top's 1.34:1 in view is 220.32 x 190.08 um (core
216.00 x 185.76 um, 40,124 um2). The second run's check::

    utilization 52.4% (cells 15396 um2, macros 5618 um2, core 40124 um2)
    chain 0 on clk_core: 4244 flops
    ...
    PASS btu_part: floorplan and scan targets

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 226.80 x 196.56 um
     - 220.32 x 190.08 um
   * - placed cells (taps included)
     - 110,740
     - 110,773
   * - scan flops, in four chains
     - 16,977
     - 16,977
   * - utilization
     - 49.1%
     - 52.4%
   * - SLVT share
     - 30.5%
     - 30.5%
   * - setup WNS, slow corner (ps)
     - -39.2
     - -35.7
   * - setup TNS (ps)
     - -1,309
     - -610
   * - hold WNS before the tree, fast corner (ps)
     - -3.5
     - -3.5
   * - placer's routing congestion, best iteration
     - 1.136, 9.7% of tiles over
     - 1.125, 11.4% of tiles over

Paths
-----

The worst setup path in both runs is one Hermite squaring stage, from the coefficient register through about
thirty SLVT gates to ``square[33]``::

    Startpoint: u_table/lookup_coeff[0]$_DFF_P_
    Endpoint: u_core/u_angle/u_hermite/square[33]$_DFF_P_
                                    -35.74   slack (VIOLATED)

This is logic depth in one pipeline stage of the RTL, not wire: placement cannot mend it, and repair after the
clock tree has 36 ps to find. Splitting the squaring over two stages would clear it. The worst hold path is
``wd_in`` of a table macro, which asks for 50 ps of hold; it is 3.5 ps short with ideal clocks and is left to
hold repair after the tree, as the plan expects.

Congestion
----------

The partition routes on M2 to M5 only, and the placer's routability mode never reached its target: the best
iteration left about 11% of the routing tiles over capacity. A global route of the placed database (M2 to M5,
the platform's 0.25 adjustment, outside the flow) ended its 50 repair iterations with overflow left::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              897210        314732           35.08%             2 /  0 / 77
    M3             1250827        440343           35.20%             0 / 12 / 202
    M4              959239        169901           17.71%             2 /  0 / 66
    M5              922716         87461            9.48%             0 /  5 / 85
    Total          4029992       1012437           25.12%             4 / 17 / 430

Usage is low on average. The overflow sits at the mouths of the channels of banks 1 and 3 (x 60 to 80 um, at the
inner edges of the north and south macro rows), where the macros' pin wires leave the 8.64 um channels for the core.
The next floorplan should widen those two channels or put soft blockages at their mouths, so that the placer
leaves the wires room there.

Not run: clock tree, routing and anything after. The RTL kept changing during the run, so the placed netlist
is built from the RTL as it stood when the third synthesis started, not from the current RTL.
