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
     - free, timed against each clock it reaches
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
     - free, timed against ``clk_core``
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

Every top SDC declares ``clk_ring`` asynchronous to ``clk_core`` and ``clk_reg`` (``set_clock_groups``), since
no data crosses between them. ``scan_en`` reaches the 576 ring flops too, and without the declaration it would be
timed from ``clk_core`` into them with the 0.1 ps window between ten core periods and eleven ring periods.

Exceptions
----------

These are the only exceptions. Each has its reason above it in the SDC.

- ``rst_core_n`` and ``rst_reg_n`` enter two-flop synchronizers. Each has ``set_max_delay`` of one period of the
  clock that samples it, with ``-ignore_clock_latency``, and no hold check.
- The register request crosses from ``clk_reg`` to ``clk_core`` through ``btu_sync`` with its address and data
  held, and the acknowledge crosses back with the read data held. Both directions are bounded by one core
  period in ``func`` (10 ns in ``shift``), with no hold check. A held field then settles well inside the two
  cycles of the synchronizer that qualifies it.
- ``clk_ring`` is asynchronous to the other two clocks (above). The ring stages have no data path to or from
  them, and the sign-off crossings check fails on any crossing without a listed scheme. ``scan_en``'s paths
  into the ring flops are still timed, against its ``clk_ring`` input delay.

``scan_en`` has no exception in any SDC.

Partition budgets
-----------------

Every partition port is registered next to its pin on both sides of the boundary, so each link is one
flop-to-flop path of one core period (1000 ps). We give 600 ps to the outside and 400 ps to the inside:

- Outside, the top's launching register adds its clock-to-output (about 60 ps at SS with the 5% derate, more
  when it drives a long wire) and the route from the spine to the pin window. The rest covers the skew between
  the top's registers and the partition's, whose mean latencies the top's tree matches (specification, Timing
  plan).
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

The partition's timing views give every input pin the library's 320 ps transition limit, since
``write_timing_model`` writes none. Without it, repair at the top saw no fault on the long wires to the upper
partitions' scan pins, and ``scan_in[2]`` reached ``u_part0`` with 762 ps of slew.

Flat timing of the whole block checks the split. Neither level's sign-off sees the other side of a link.

Scan enable in the flow
-----------------------

The flow's SDCs leave ``scan_en`` without case analysis. OpenSTA passes no clock edge through an ICG whose test
enable is held at 1, so a flow that held ``scan_en`` would see no clock on the gated scan flops and repair no
hold on their shift paths. With ``scan_en`` free, every clock reaches every flop and the paths into SI pins get
hold repair at the fast corner in the flow's own periods, which are tighter than the shift period.

``scan_en`` itself is a real net in the flow, never a false path. It has an input delay against each clock
whose flops it reaches, at 40% of that clock's period (with ``-add_delay`` at the top, where there are three):

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Input delay (ps)
   * - top
     - ``clk_core``
     - 400
   * - top
     - ``clk_ring``
     - 363.6
   * - top
     - ``clk_reg``
     - 4,000
   * - partition
     - ``clk_core``
     - 400

Placement repair buffers it as a tree. The clock gates' SE pins are checked against the gates' own clock, which
arrives 150 to 300 ps ahead of the registers', so after the clock tree they take a branch of their own, a
``BUFx16f`` at their centroid driven from the port's input buffer. When the flow false-pathed ``scan_en``, it
reached its registers through an unrepaired net, and the first scan timing run of the routed block failed on
it (design review, row S1).

The sign-off modes still hold ``scan_en`` by case analysis, at 0 in ``func`` and 1 in ``shift``.

Scan timing run
---------------

In the sign-off ``shift`` mode the clock gates pass no clock, so no sign-off mode times a shift path that starts
or ends at a gated register. The scan timing run closes that gap. It reads the final layout of each level with
its extracted parasitics, one corner a session (slow, then fast), and ``sdc/btu_scan.sdc`` or
``sdc/btu_part_scan.sdc``. These have the shift clocks and port budgets and leave ``scan_en`` free, so that every
clock gate passes the shift clock and ``scan_en`` is timed with the shift port budget against every clock of
the level. The run fails when:

- any path that ends at an SI pin or a scan output has negative setup or hold slack at either corner,
- any path from ``scan_en`` has negative setup or hold slack,
- any scan flop has no clock at its CLK pin (``check_setup -unclocked``).

It runs flat on the routed layouts of both levels (``make scan-timing``).

Floorplan
---------

The partition's core is sized so that standard cells, taps and macros fill 52% of it once placed. Synthesis
alone underestimates that area, because the scan swap and the taps add to it and the floorplan's repair takes
out ABC's buffers, so we size from a first placement and place again. The flat netlist at ``LANES`` = 4 was
sized as follows (run record "Partition at 4 lanes, flat synthesis"):

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells, taps and the eight ``fakeram_256x64`` (16.72 x 42.0 um each), placed with the scan swap
     - 16,931
   * - core at 52%
     - 32,560
   * - first core, 190.08 x 172.80 um (51.5%)
     - 32,846
   * - core reshaped for the top, 196.56 x 166.32 um (51.8%)
     - 32,692

The dihedral's collinearity test adds 279 um2 to the synthesized netlist (run record "RTL repairs"). At 52% that
asks for 537 um2 more core, and the core's height, rounded up to 2.16 um, becomes 168.48 um. The partition is
therefore 200.88 x 172.80 um (34,712 um2, at most 36,000 um2), so that the top comes out near 1.3:1 with the
ring band added. Placed on that core (196.56 x 168.48 um, 33,116 um2), standard cells, taps and macros fill
51.9% of it (17,188 um2). A new netlist takes the same steps, and the outline in the partition's flow settings
is always the one derived from its latest placement.

Every side of the partition is a whole multiple of 2.16 um, which is a common multiple of the row height, the
site width and the M4 and M5 track pitches. An R0 and an MY copy then put rows and pins on the same grid at the
top. The core is inset by 2.16 um on every side.

Inside the partition the eight table macros form four pairs. A pair's two macros face each other across an
8.64 um channel that holds the bank's address, data and select logic, since ``fakeram`` pins are all on one
edge (the low macro is mirrored). Banks 0 and 1 sit along the north edge and banks 2 and 3 along the south edge,
starting at the west edge, 4.32 um apart back to back. The east edge faces the spine and carries every signal pin
on M4, two tracks a pin, in a window centred on the edge.

The top's outline follows from the partition's, and the top's flow settings compute it the same way:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - two partitions
     - 2 x 200.88
     - 2 x 172.80
   * - spine
     - 79.92
     -
   * - channel between the upper and lower partitions
     -
     - 6.48
   * - ring band
     -
     - 21.6
   * - core inset, both sides
     - 4.32
     - 4.32
   * - die
     - 486.00
     - 378.00

That is 183,708 um2 (at most 185,000 um2) and 1.286:1. The channels are 6.48 um, within the 12 um allowed.
Only the spine and the band have rows, so every top cell and tap is in the spine or the band and the channels
stay empty. The accumulator banks sit at the spine's south end above 21.6 um of port logic, in two rows of two
facing pairs, and the position cache sits at the channels' height in two stacked facing pairs.

The ring band is 21.6 um high and runs along the whole north edge above the upper partitions. Ring wires run
east-west inside it on M4 and M6, since M2 carries the rails and M7 is vertical only. In 21.6 um M4 has about
450 tracks and M6 337, of which the two M6 strap pairs crossing the band take about 26. The 288 ring bits then
fit on every other track, with room for the ``clk_ring`` trunk, and no ring wire runs over a partition. A band
of 15 to 20 um on M6 alone had only 234 to 312 tracks before the straps and the trunk (design review, row R12).
The band's height is also a whole multiple of 2.16 um.

The ring's pins sit at the band's ends, ``ring_in[i]`` on the west edge and ``ring_out[i]`` on the east edge at
the same height and on the same layer. Each pin takes every other track of its layer. Half the bits are on M6,
on tracks clear of the straps' wide-metal spacing, and half on M4. Both layers take rectangles only, so each pin
is as wide as its wire and centred on its track.

The plan's outline (about 358 x 268 um) assumed partitions of 28,000 cells. A partition larger than that
widens and heightens the block by twice its own growth.
