Top synthesis, floorplan and placement
======================================

The top was synthesized with ``btu_part`` as a black box and floorplanned and placed against the partition's
views, which were written from the placed 220.32 x 190.08 um partition, one corner a session, from its flow SDC
without the input driver. Everything ran through detailed placement with four threads.

Synthesis
---------

The top has 45,879 cells (4 partitions and 12 macros among them), 14,726 flops and 7,144 um2 of standard
cells. That is 43,157 logic cells without buffers and ties, under the 1.5 x 36,000 allowance of the locked
ceiling but more than twice the specification's estimate of 18,000. Synthesis reads the partition's port list
(rtl/stubs/btu_part.sv) in place of its RTL, because slang black-boxes a module wrongly when the module has
generate blocks::

    ERROR: Module `btu_part' referenced in module `btu' in cell `u_part3' does not have a parameter named 'k'.

Floorplan and placement
-----------------------

The die is 524.88 x 390.96 um (1.34:1) with the spine from 222.48 to 302.40 um. Only the spine has rows, so all
56,141 placed cells (4,136 of them taps) and the twelve macros are in it, at 44.6% of the spine. The scan swap
took 14,694 flops, and the chains came out as planned::

    [INFO FLW-0913] scan_in[16] to scan_out[16]: 2761 flops on clk_core.
    ...
    [INFO FLW-0913] scan_in[21] to scan_out[21]: 288 flops on clk_ring.
    [INFO FLW-0913] scan_in[22] to scan_out[22]: 288 flops on clk_ring.
    [INFO FLW-0913] scan_in[23] to scan_out[23]: 313 flops on clk_reg.

The floorplan and scan check passes on the placed top. In a trial run before it, on views of the first
partition outline, every ring pin lay half outside the die, because ``place_pin`` takes the pin's centre and the
script had put the centre on the die edge. The pin script now sets the centre half a pin inside.

Timing
------

With ideal clocks the only setup miss is one ring output, at the slow corner::

    ring_out[164] (output)                431.80  432.55   -0.75 (VIOLATED)

The second ring stage sits at the spine's east side and drives 140 um of M6 over the north-east partition with
no room for a repeater, since the partition has no rows for the top. The five worst paths to ``ring_out`` take 427
to 433 ps of 432. Every other group has margin: ``clk_core`` +82.8 ps (the dispatch credit counters),
``clk_reg`` over 5 ns, and the links into the partitions arrive at most 242 ps after the clock against 600. Hold
before the tree is short only at macro pins (worst -11.5 ps at a position-cache write enable), which hold repair
after the tree covers.

If the ring output stays short after the tree, the second stage moves further east in the spine (a region for
``u_ring``'s second stage) or the band's pins move onto M7.

The scan timing SDC (sdc/btu_scan.sdc) was read on this database at the fast corner with ideal clocks as a
trial of the planned scan timing run. ``check_setup`` found nothing unclocked, the worst shift hold slack into
an SI pin was +12.7 ps, and ``scan_en`` reached every SE pin with over 2.6 ns of setup slack.

Not run: clock tree, routing, the crossing check and flat timing across the levels. The RTL kept changing
during the run, so the top was built from the RTL as it stood at its synthesis.
