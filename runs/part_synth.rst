Partition synthesis at full size
================================

We synthesized ``btu_part`` at ``LANES`` = 6 with the flow's settings (hierarchy kept, LVT first with RVT and
SLVT, no adder map, ``-noabc``, slang with every array as registers), three times while the partition RTL was
still being completed. The third run is the one that was floorplanned and placed.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Flops
     - Buffers
     - Area with macros (um2)
     - SLVT share
   * - first complete RTL
     - 137,977
     - 20,324
     - 15,445
     - 23,101
     - 31%
   * - second
     - 114,082
     - 17,392
     - 13,101
     - 20,254
     - 34%
   * - third (placed)
     - 113,413
     - 17,402
     - 12,927
     - 20,221
     - 34%

Yosys's own summary of the third run::

       113413 2.02E+04 cells
       Chip area for top module '\btu_part': 20220.630460

The count is four times the specification's estimate of 28,000 cells, and it stays above the locked
ceiling's allowance (1.5 x 56,000 logic cells) even without buffers and ties: 100,474. There are 17,402 flops
and 19,369 inverters, most of them the ones that Yosys puts behind each DFFHQN. The flops are spread over the
engine's operand hold and delay stages (the largest groups are the dihedral's direction chains with 1,188 and the
Hermite units with about 800 each), the lane multipliers' pipelines (1,567) and the two link buffers (2,185).
At ``LANES`` = 6 the lane multipliers are about 2,600 cells each, so ``LANES`` = 4 alone removes about
5,000 cells and cannot close the gap. The partition RTL has to shed registers before the size check can pass.

The SLVT share at synthesis is already 34%, against the 35% ceiling, before any repair has swapped a cell.

Not checked: timing at synthesis (ABC's own estimate only) and equivalence.
