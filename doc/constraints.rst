Bonded-term unit: constraints
=============================

Each level has one SDC per sign-off mode and one for the flow. They share their clocks, derates, drivers and
port budgets, and differ only in how ``scan_en`` is treated and in the shift periods. Times are in ps and loads
in fF, the units of the ASAP7 libraries.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Use
     - ``scan_en``
   * - ``sdc/btu_func.sdc``
     - top
     - sign-off mode ``func``
     - held at 0
   * - ``sdc/btu_shift.sdc``
     - top
     - sign-off mode ``shift``
     - held at 1
   * - ``sdc/btu_flow.sdc``
     - top
     - OpenROAD flow
     - free, no timing from the port
   * - ``sdc/btu_scan.sdc``
     - top
     - scan timing run
     - free, timed at the shift period
   * - ``sdc/btu_part_func.sdc``
     - partition
     - sign-off mode ``func``
     - held at 0
   * - ``sdc/btu_part_shift.sdc``
     - partition
     - sign-off mode ``shift``
     - held at 1
   * - ``sdc/btu_part_flow.sdc``
     - partition
     - OpenROAD flow and the partition's timing views
     - free, no timing from the port
   * - ``sdc/btu_part_scan.sdc``
     - partition
     - scan timing run
     - free, timed at the shift period

Clocks and margins
------------------

We take the periods, uncertainties, drivers and loads from the specification's limits without change. Every
mode sets a 5% derate, early and late, on cells and nets, and 10% on the ``fakeram_256x64`` and
``fakeregfile_128x64`` macros, which have a typical view only. Port delays count from the mean clock arrival
at the registers (``at_mean_arrival``), so they follow the clock tree once it is built.

In ``shift`` all three clocks run at 10 ns. They stay asynchronous to one another, as in ``func``, because no
scan chain crosses between them and the register crossing is bounded the same way in both modes.

Exceptions
----------

These are the only exceptions. Each has its reason above it in the SDC.

- ``rst_core_n`` and ``rst_reg_n`` enter two-flop synchronizers. Each has ``set_max_delay`` of one period of the
  clock that samples it, with ``-ignore_clock_latency``, and no hold check.
- The register request crosses from ``clk_reg`` to ``clk_core`` through ``btu_sync`` with its address and data
  held, and the acknowledge crosses back with the read data held. Both directions are bounded by one core
  period in ``func`` (10 ns in ``shift``), with no hold check. A held field then settles well inside the two
  cycles of the synchronizer that qualifies it.
- ``clk_ring`` has no exception. The ring stages have no path to or from the other clocks, and an accidental
  one would show as a failing path.
- The flow's SDCs false-path ``scan_en`` itself. See below.

Partition budgets
-----------------

Every partition port is registered next to its pin on both sides of the boundary, so each link is one
flop-to-flop path of one core period (1000 ps). We give 600 ps to the outside and 400 ps to the inside:

- Outside, the top's launching register adds its clock-to-output (about 60 ps at SS with the 5% derate, more
  when it drives a long wire) and the route from the spine to the pin window. The rest covers the top tree's
  skew against the partition's own insertion delay, which the top balances only to within its tree's spread.
- Inside, the pin registers sit near the 61.5 um pin window, behind the port buffers that placement adds. The
  placed partition's worst input path takes 125 ps from the pin to its register's setup and the worst output
  path 201 ps from the clock, against the 370 ps that remain after the 30 ps uncertainty.
- Minimum delays are 0 ps on both sides. That is the earliest an input can change, so hold repair inside the
  partition does not rely on the top's clock-to-output.

At the placed top the links arrive at the partition pins at most 242 ps after the clock edge (ideal clocks),
against 600 ps, so the split leaves both sides margin for their clock trees.

The same split holds in ``shift``. The tester's 4.0 ns at the top's ports and the top's route to a partition pin
leave the partition 6.0 ns outside. Scan ports have the link budget in ``func`` too: each chain ends on the end of its band nearer the
pin window, and the top's 40% output budget leaves 600 ps for the route to the south edge.

Flat timing of the whole block checks the split. Neither level's sign-off sees the other side of a link.

Scan enable in the flow
-----------------------

The flow's SDCs leave ``scan_en`` without case analysis. OpenSTA passes no clock edge through an ICG whose test
enable is held at 1, so a flow that held ``scan_en`` would see no clock on the gated scan flops and repair no
hold on their shift paths. With ``scan_en`` free, every clock reaches every flop and the paths into SI pins get
hold repair at the fast corner in the flow's own periods, which are tighter than the shift period.

The tester changes ``scan_en`` only while the clocks are stopped between shift and capture, so the flow's SDCs
false-path the port itself. Its timing at the shift period is left to the scan timing run.

Scan timing run
---------------

In the sign-off ``shift`` mode the clock gates pass no clock, so no sign-off mode times a shift path that starts
or ends at a gated register. The scan timing run closes that gap. It reads the final layout of each level with
its extracted parasitics, one corner a session (slow, then fast), and ``sdc/btu_scan.sdc`` or
``sdc/btu_part_scan.sdc``. These have the shift clocks and port budgets and leave ``scan_en`` free, so that every
clock gate passes the shift clock and ``scan_en`` is timed with its 4.0 ns budget. The run fails when:

- any path that ends at an SI pin or a scan output has negative setup or hold slack at either corner,
- any path from ``scan_en`` has negative setup or hold slack,
- any scan flop has no clock at its CLK pin (``check_setup -unclocked``).

It is not built yet. It joins ``make signoff`` with the first routed layout of each level.

Floorplan
---------

The partition's core is sized so that standard cells, taps and macros fill 52% of it once placed. Synthesis
alone underestimates that area, because the scan swap and the taps add to it and the floorplan's repair takes
out ABC's buffers, so we size from a first placement and place again. The first sizing, with the hierarchical
netlist at ``LANES`` = 6, went as follows (run record "Partition floorplan and placement"):

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells after synthesis
     - 14,717
   * - the same, placed, with the scan swap (+1,238) and the taps
     - 15,384
   * - eight ``fakeram_256x64`` (16.72 x 42.0 um each)
     - 5,618
   * - core at 52%
     - 40,390
   * - chosen core, 216.00 x 185.76 um
     - 40,124

That outline (220.32 x 190.08 um) placed at 52.4%. A new netlist takes the same two steps, and the outline in
the partition's flow settings is always the one derived from its latest placement.

Every side of the partition is a whole multiple of 2.16 um, which is a common multiple of the row height, the
site width and the M4 and M5 track pitches. An R0 and an MY copy then put rows and pins on the same grid at the
top. The core is inset by 2.16 um on every side.

Inside the partition the eight table macros form four pairs. A pair's two macros face each other across an
8.64 um channel that holds the bank's address, data and select logic, since ``fakeram`` pins are all on one
edge (the low macro is mirrored). Banks 0 and 1 sit along the north edge and banks 2 and 3 along the south edge,
starting at the west edge, 4.32 um apart back to back. The east edge faces the spine and carries every signal pin
on M4, two tracks a pin, in a window centred on the edge.

The top's outline follows from the partition, and the top's flow settings compute it from the partition's:
two partitions and a 6.48 um channel high, two partitions and a 79.92 um spine wide, with the 2.16 um core
inset. For the 220.32 x 190.08 um partition that is 524.88 x 390.96 um, or 1.34:1. Only the spine has rows,
so every top cell and tap is in the spine and the channels stay empty. The accumulator banks sit at the spine's
south end above 21.6 um of port logic, in two rows of two facing pairs, and the position cache sits at the die's
middle in two stacked facing pairs. The ring's pins are on M6, two tracks a bit, in a 36.9 um band centred 40 um
below the north edge.

The plan's outline (about 358 x 268 um) assumed partitions of 28,000 cells. A partition larger than that
widens and heightens the block by twice its own growth.
