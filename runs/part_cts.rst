Partition clock tree
====================

The partition's tree is built by the flow's tree builder between two hooks of ours. Before it, the eight table
macros are taken off the clock and the clock wires are estimated with M5's resistance. After it, the delay
chains that overshoot are trimmed, each macro gets a buffer of its own on the register tree, the SDC is read
again with the tree built, and timing is repaired. Three runs decided the hooks.

First run
---------

The macros went straight onto the nearest leaf of their former net, and repair used the flow's 20 ps hold
margin. Repair stopped::

    [INFO RSZ-0046] Found 16389 endpoints with hold violations.
        final |       0 |   15821 |            0 |    +6.7% | -56.974 | -12650.297 | u_outbuf.link_frc[156]$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

A probe of the same tree without repair sorted the endpoints below zero hold slack (no margin): 4,608 were SI
pins and 1,728 D pins, the rest macro inputs. The scan chains are stitched by place, so each SI hop joins two
neighbouring flops that often hang on different branches. The register arrivals, grouped by the net that
their branch starts from, showed the second cause:

.. list-table::
   :header-rows: 1

   * - Branch (slow corner)
     - Registers
     - Mean arrival (ps)
   * - clk_core, behind 10 delay buffers
     - 645
     - 451.6
   * - engine_clk, behind 1 delay buffer
     - 4,351
     - 418.7
   * - clock-gate branches
     - 8,964
     - 385 to 440
   * - all registers
     - 13,960
     - 417.6

The tree builder's delay chain on the free branch overshoots by 34 ps, and those 645 registers hold the
partition's input links, so every input port also failed hold against its budget. The macro pins fared worse:
bank 0 hung 81 um from its leaf and arrived at 579 ps, bank 3 at 167 ps.

Changes
-------

- Hold margin 5 ps instead of 20. It covers the 4 to 6 ps by which flat timing reads hold inside a block worse
  than the block alone, and it halves the endpoints to repair.
- Latency trim: a delay chain whose registers arrive more than 15 ps after the mean loses one of its own
  buffers for each 25 ps of excess (two of the ten in the last run).
- Each macro's clock pin gets a BUFx12, driven from the net above the nearest leaf whose registers arrive
  within 25 ps of the mean, and placed beside that leaf's driver, so that the long wire hangs on the new
  buffer and not on the tree.

Last run
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Last run
   * - hold endpoints to repair
     - 16,389 (20 ps margin)
     - 8,645 (5 ps margin)
   * - hold buffers
     - 15,821, stopped
     - 11,184 (+4.7% area)
   * - setup WNS after repair (ps)
     - not reached
     - -0.17
   * - hold WNS after repair (ps)
     - -57.0
     - -11.45

The hold endpoints left are SI pins of the table write registers, and the clock-gate enables keep a setup
skew of 368 ps between the gate (104 ps) and the registers that drive its enable (442 ps), which the setup
repair met. The macros of bank 0 are still 88 to 97 um from a leaf near the mean arrival, because no engine
branch reaches that corner.

Not checked here: clock slew at the pins, and the arrival at the macros after routing.
