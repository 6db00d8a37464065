Top placement on the flat 4-lane partition
==========================================

The top was synthesized, floorplanned and placed again on the timing views and the
abstract of the flat 4-lane partition (run record "Partition long paths"), whose outline is
194.40 x 177.12 um. The top's outline follows from it: 473.04 x 365.04 um, 1.30:1,
with the 79.92 um spine and 6.48 um channels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier run (run record "Top synthesis, floorplan and placement")
     - This run
   * - partition outline (um)
     - 220.32 x 190.08
     - 194.40 x 177.12
   * - top outline (um)
     - 524.88 x 390.96
     - 473.04 x 365.04
   * - top cells synthesized
     - 45,879
     - 45,879
   * - placed cells, taps included
     - 56,141
     - 48,454
   * - setup worst slack, slow corner (ps)
     - -0.8
     - +43.2
   * - hold worst slack, ideal clocks (ps)
     - -11.5
     - -14.7
   * - SLVT share of standard cells
     - not measured
     - 17.2%

The check::

    spine 196.56 to 276.48 um (79.92 um wide)
    chain 16 on clk_core: 2761 flops
    chain 21 on clk_ring: 288 flops
    chain 23 on clk_reg: 313 flops
    PASS btu: floorplan and scan targets

The ring paths are shorter with the narrower partitions, which cleared the one
setup miss of the earlier run (``ring_out[164]``). The hold miss is the 50 ps hold
requirement of a macro's input, with ideal clocks. It is left to hold repair after
the clock tree. Not run: the clock tree, routing, flat timing.
