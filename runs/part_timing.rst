Partition long paths
====================

The flat 4-lane partition placed at -66.6 ps (run record "Partition at 4 lanes, flat synthesis"). Every failing
path was logic depth inside one engine stage, so the stages were split in the RTL.
Results stay bit-exact, and the intervals stay at 9 cycles an angle and 12 a
dihedral.

Changes
-------

- Arctangent: one shift-add step per stage instead of two (18 stages, 9 cycles more
  dihedral latency, about 440 flops).
- Output shift units: three cycles (operands, shifted product with its overflow
  flag, rounding and saturation), with the overflow found by a shift and OR instead
  of a 35-bit leading-digit chain.
- Angle cosine, dihedral sine and cosine sums and bond dot products: the sum split
  at bit 16 or 18 over two cycles.
- Reciprocal seeds: the three squares added as two halves, with the carry joining
  in the mantissa cycle.
- Normalizers: a six-level tree for the leading-one search, and the shift's high
  bits applied first.
- Hermite constant: the angle or dihedral choice moved ahead of the register.
- Degenerate dihedrals zero their scales, which takes the zero select out of the
  result sum.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Trial placement
     - Flow run (``make part-place``)
   * - synthesized cells
     - 73,506
     - 72,430
     - 71,414
   * - placed cells, taps included
     - 75,215
     - not kept
     - 70,789
   * - utilization of the core
     - 55% (smaller outline)
     - 51%
     - 50.8%
   * - setup WNS, slow corner (ps)
     - -66.6
     - +23.3
     - -17.5
   * - setup TNS (ps)
     - -4,061
     - 0
     - -23.6

The trial placement ran before two unused arctangent registers were removed. The
flow run is of the committed RTL, and its slack is the figure we report. The
two runs differ by 40 ps on near-critical adders that synthesis maps as ripple
chains (the dihedral cross-product normalizer, the angle side seeds). Both are
inside the -50 ps target for this stage.

The flow run's check::

    utilization 50.8% (cells 11079 um2, macros 5618 um2, core 32846 um2)
    chain 0 on clk_core: 3488 flops
    PASS btu_part: floorplan and scan targets

Not run: the clock tree, hold repair, routing and sign-off timing.
