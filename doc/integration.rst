Bonded-term unit: integration notes
===================================

The BTU is delivered as one hard block (``btu``) that contains four copies of the
hardened partition ``btu_part``. These notes give what the chip needs around it.
The ports and registers are in the interface note.

Hand-off views
--------------

The hand-off views of each level (GDS, abstract LEF, Liberty at the slow and fast
corners, final netlist, SPEF and the SDC of each mode) come from the routed
levels. The flow does not route yet, so none is delivered. None of these files is
kept in the repository.

Clocks and resets
-----------------

- ``clk_core`` (1.0 GHz), ``clk_ring`` (1.1 GHz) and ``clk_reg`` (100 MHz) are
  asynchronous to one another. No phase relation is assumed.
- ``rst_core_n`` and ``rst_reg_n`` may be asserted and released at any time,
  alone or together. Their minimum lengths are in the interface note (Resets).
  Both are synchronized inside the block.
- The ring needs no reset. Its output is valid two ``clk_ring`` edges after its
  input.

Port timing
-----------

Budgets count from the mean clock arrival at the block's port registers, with a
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

In ``shift`` every port has 4.0 ns in and out at a 10 ns period.

Pin placement
-------------

- South edge: term, position and force ports, ``clk_core``, ``rst_core_n``,
  ``scan_en`` and the scan ports.
- North edge: register port, ``clk_reg``, ``rst_reg_n`` and ``clk_ring``.
- West edge: ``ring_in``. East edge: ``ring_out``, in the same bit order.

Scan
----

There are 24 chains, listed in the interface note (Scan). Each chain stays in
one clock domain, so the tester shifts every chain at 10 ns with ``scan_en``
high. ASAP7's scan flop has only an inverted output, so a chain may invert its
data. The chain lengths and inversions are written by the flow next to the
netlist.

Power
-----

Supplies are ``VDD`` and ``VSS``. The partitions route on M1 to M5 and the top on
M1 to M7. M8 and M9 carry only the power mesh, which the chip feeds at bump sites
on M9. The static IR-drop budget of 3% is shared between the levels: 1.0% in the
partition and 2.0% at the top. The macro powers used for IR are 1.6 mW for each
``fakeram_256x64`` and 2.0 mW for each ``fakeregfile_128x64``.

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
