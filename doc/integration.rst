Bonded-term unit: integration notes
===================================

The BTU is delivered as one hard block (``btu``) that contains four copies of the
hardened partition ``btu_part``. These notes give what the chip needs around it.
The ports and registers are in the interface note.

Clocks and resets
-----------------

- ``clk_core`` (1.0 GHz), ``clk_ring`` (1.1 GHz) and ``clk_reg`` (100 MHz) are
  asynchronous to one another. No phase relation is assumed.
- ``rst_core_n`` and ``rst_reg_n`` are active low and may be asserted and
  released at any time, alone or together. Each is synchronized into its own
  domain by two flops inside the block and then acts synchronously.
- A core reset clears the accumulators after it ends. ``term_ready`` and
  ``pos_ready`` rise on the 131st ``clk_core`` edge after ``rst_core_n`` is
  released (two synchronizer stages, the 128-cycle clear and the ready register),
  or later when the register front end releases the core later (Interface,
  Resets): with ``rst_reg_n`` high and no drain owed, only when the ``clk_reg``
  period exceeds 23 ``clk_core`` periods. Neither reset clears the position cache or the
  tables.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles or 3 ``clk_reg`` cycles, whichever is longer
   * - ``rst_reg_n``
     - 8 ``clk_reg`` cycles or 5 ``clk_core`` cycles, whichever is longer

Both lengths cover the two clocks because each side of the register crossing
must see the other side's handshake settle (interface note, Resets).

Ring
----

The ring needs no reset and has no enable. ``ring_out[i]`` is ``ring_in[i]``
delayed by exactly two rising edges of ``clk_ring``, so the segment adds a
latency of two ``clk_ring`` cycles and keeps the bit order.

Clock latency
-------------

The chip balances its trees to the mean register latency inside the block at
each corner. The figures are entered from the final build, as
``scripts/clock_latency_report.tcl`` prints them from the routed database with its
SPEF, one corner a run. The script gives the mean, least and most latency of each
clock at the registers and at each kind of macro clock pin. A sink's latency is
taken midway between its early and late arrival, as for the port budgets.

.. list-table:: Clock latency of the final build, mean at the sinks (ps)
   :header-rows: 1

   * - Level
     - Clock
     - Sinks
     - SS
     - TT
     - FF
   * - ``btu_part``
     - ``clk_core``
     - registers
     - 394.4
     - 290.1
     - 232.3
   * - ``btu_part``
     - ``clk_core``
     - ``fakeram_256x64`` clock pins
     - 437.6
     - 322.7
     - 259.7
   * - ``btu``
     - ``clk_core``
     - top registers
     - 645.7
     - 486.9
     - 398.9
   * - ``btu``
     - ``clk_core``
     - ``btu_part`` clock pins
     - 283.1
     - 215.7
     - 179.6
   * - ``btu``
     - ``clk_ring``
     - registers
     - 239.2
     - 188.3
     - 159.6
   * - ``btu``
     - ``clk_reg``
     - registers
     - 121.6
     - 88.7
     - 70.5

A partition's registers see the latency at its clock pin plus the partition's own. The partition's rows
come from its signed-off build (run "Partition closure, third round", part-eco-7), measured with the
functional sign-off SDC, whose clock port has the BUFx4 driving cell; the timing views' latency files, written
without a driving cell, give 361.2, 271.6 and 220.6 ps, and the top's tree is balanced to those. The
top's rows come from the top after its third ECO round (run "Top ECO, third round", top-eco-t6-d, whose
netlist and SPEF the final top-eco-t6-e keeps), measured with the SPEF read whole
(``scripts/clock_latency_report.tcl``). There the four partition clock pins arrive from 268.5 to 292.7 ps at
SS, after the first ECO round padded the feeds of the two that were due early, and the top's
``fakeram_256x64`` and ``fakeregfile_128x64`` clock pins at 665.4 and 673.6 ps (394.5 and 400.3 at FF). Flat
timing of the same build puts the partitions' mean register latency 0.4, 14.1, 15.2 and 12.2 ps after the
top's at SS, and 6.1, 16.3, 3.8 and 2.9 ps after it at FF.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers, with a
``BUFx4_ASAP7_75t_R`` driving every input and 4 fF on every output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``term_*``, ``pos_*``, ``frc_*``
     - ``clk_core``
     - 0.40 ns
     - 0.40 ns
   * - ``ring_in``, ``ring_out``
     - ``clk_ring``
     - 0.45 ns
     - 0.45 ns
   * - ``reg_*``
     - ``clk_reg``
     - 4.0 ns
     - 4.0 ns
   * - ``scan_*``
     - by chain
     - 40% of the period
     - 40% of the period

The minimum delays are 0. In ``shift`` every port has 4.0 ns in and out at a
10 ns period. ``rst_core_n`` and ``rst_reg_n`` are bounded by one period of their
own clock, and the register port's crossings between ``clk_reg`` and ``clk_core``
by one ``clk_core`` period in each direction. Each partition port has 0.6 ns outside the partition in ``func``
and 6.0 ns in ``shift``.

Pin placement
-------------

The partition places every signal pin on its east edge on M4, two tracks a pin,
in a window at the edge's vertical middle (61.5 um for its 641 pins). The east
partitions are mirrored, so all four pin windows face the spine.

At the top the pins are placed as the current pin script
(``flow/scripts/top_pins.tcl``) places them:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - ``term_*``, ``pos_*``, ``frc_*``, ``clk_core``, ``rst_core_n``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - south, within the spine
     - M5
   * - ``reg_*``, ``clk_reg``, ``rst_reg_n``
     - north, within the spine
     - M5
   * - ``clk_ring``
     - north, within 1 um of the die's middle
     - M5
   * - ``ring_in``
     - west end of the ring band along the north edge
     - M6 and M4
   * - ``ring_out``
     - east end of the ring band along the north edge
     - M6 and M4

The ring band runs along the north edge and is 21.6 um high. The ring pins sit
on the die's west and east edges within the band. Up to half of the ring bits are
on M6, as many as its tracks clear of the supply straps allow, and the rest on
M4, each pin on every other track. The pins are ordered by height, and
``ring_in[i]`` and ``ring_out[i]`` share a layer and a height. The ring rows
describe the current script. The routed top of the last complete build still has
the earlier ring pins, all on M6 in a 36.9 um band, and the new ones come with the
next top build.

Power
-----

Supplies are ``VDD`` and ``VSS``. The partitions route on M1 to M5 and the top on
M1 to M7. M8 and M9 carry only the power mesh, which the chip feeds at bump sites
on M9. The static IR-drop budget of 3% is split between the levels: 0.8% in the
partition and 2.2% at the top. For IR each ``fakeram_256x64`` is taken at 1.6 mW
and each ``fakeregfile_128x64`` at 2.0 mW.

Scan
----

There are 24 chains, listed in the interface note (Scan). Each chain stays in
one clock domain, so the tester shifts every chain at 10 ns with ``scan_en``
high. ASAP7's scan flop has only an inverted output, so a chain may invert its
data. The chain lengths and inversions are written by the flow next to the
netlist (``scan_chains.txt``).

Hand-off views
--------------

``make handoff`` writes the views of each level from its routed database into
``build/handoff/btu_part`` and ``build/handoff/btu``. None of them is kept in the
repository.

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level (``btu_part``, ``btu``)
     - Corners
   * - layout
     - ``LEVEL.gds`` (the top's holds the partitions')
     - none
   * - abstract
     - ``LEVEL.lef``
     - none
   * - timing model
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - SS, TT, FF
   * - netlist
     - ``LEVEL.v`` (the top's takes ``btu_part`` as a cell)
     - none
   * - parasitics
     - ``LEVEL.spef`` (the level's own nets)
     - one extraction for all corners
   * - constraints
     - ``LEVEL_func_CORNER.sdc``, ``LEVEL_shift_CORNER.sdc``
     - SS, TT, FF (``slow``, ``typical``, ``fast``)

The timing models carry the block's clock latency in their arcs and no source
latency. Every input pin has a transition limit of 320 ps.

The timing models leave out the SDC's derates (a fast view written without them
gave the same constraints). At FF the partition's view reads hold at its inputs
about 25 ps better than flat timing of the same paths (+20.4 against -4.6 ps on
the top of top-eco-t5), 16.5 ps of it the derates on the partition's own clock
and data paths. The top's last ECO round therefore repairs hold with 35 ps of
hold uncertainty at the partitions' clock pins (the clock's 10 ps and those
25 ps). A chip that times the block through its views should keep the same
margin at the block's inputs, or time it flat.

The SDC files stand alone. They source nothing and hold only plain numbers, in
ps and fF. Each port delay counts from the clock edge at the block's clock port
and includes the mean register clock latency of its corner (added to input
delays, taken off output delays), so each corner has its own SDC. The delays are
marked ``-network_latency_included``, so STA with ideal clocks adds no clock
latency to them, while a source latency set on the clock is still added.

Each file is written from the mode's own SDC on the routed database and kept
only if a fresh session that reads it, without the sign-off command's files,
finds the same worst setup and hold slack and the same setup and hold slack at
every endpoint, all within 1 ps.

Known limits
------------

These are the open items at the time of writing. The partition of the current RTL is signed off by its own
sign-off run (SIGNOFF PASS, signoff-part-r6, record "Partition layout of the repaired RTL"). The top of the
current RTL is being laid out again and is not signed off; the top's figures in these notes come from the top
of the earlier RTL after its third ECO round (run "Top ECO, third round", top-eco-t6-e, SIGNOFF PASS), whose
differences from the current RTL are listed in the record "RTL repairs". In the clean checkout's
``make signoff`` of that earlier RTL (run release-1) the top's floorplan check found two ring legs over
u_part1; global routing now closes the gcell column through which they ran.

- Thin margins at the top of the earlier RTL: hold +0.85 ps at FF in sign-off and +0.7 ps in flat
  timing, setup +0.9 ps in flat timing (a partition's own path), and the worst
  ring repeater input at 315.6 ps against the 320 ps slew limit.
- An integrator timing the block through the partition's views should keep 25 ps
  of hold margin at the partition's inputs (above), or time the block flat.
- ``scan_en`` has no at-speed budget left on the top's wire (flow SDC); it is
  held static in every sign-off mode and timed against the 10 ns shift clocks
  in the scan timing run.
- Size: the partition synthesizes to 74,698 cells against an estimate of 28,000,
  and the top to 44,755 against 18,000, macros and partitions left out.
- At 4 lanes the A A A D D batch (A an angle, D a dihedral) runs at 208.3 terms
  per 1,000 cycles, because dispatch settles at three partitions of one kind. The
  lowest rate measured for a mix is 166.5, for A A A D D D.

Programming sequence
--------------------

1. Release both resets and wait until ``pos_ready`` rises (the accumulator clear
   takes 128 ``clk_core`` cycles).
2. Load each table entry that the terms will use: ``TBL_DATA0`` to ``TBL_DATA3``,
   then ``TBL_COMMIT`` with the entry index.
3. Load the positions on the position port.
4. Stream the terms. ``pos_ready`` stays low from the first term until the drain.
5. Write ``CONTROL`` bit 0 to drain, and take the 1,024 forces on the force port.
6. Read the energies (``ENERGY_LO`` before ``ENERGY_HI`` of each type) and clear
   them with ``CONTROL`` bit 1 before the next step.
