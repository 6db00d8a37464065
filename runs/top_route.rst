Top routing
===========

Detailed routing that did not converge
--------------------------------------

The first detailed route of the top ran for four hours and was stopped at its 20th iteration, with the
violation count flat at about 1,400. Every violation in the router's last report was of one kind, on M6, at
the ring ports on the west and east edges::

    violation type: Rect Only
        srcs: net:ring_in[271]
        bbox = (0.0320, 308.7200) - (0.0640, 308.7680) on Layer M6

    864 Rect Only | M6 | net:ring_in
    492 Rect Only | M6 | net:ring_out

M6 takes rectangles only (RECTONLY in the technology LEF). The ring pins were 0.064 um squares, and the
0.032 um wire that joins a pin on its track makes an L or T shape with it, which the router cannot repair.
top_pins.tcl now makes each ring pin 0.064 x 0.032 um, centred on its M6 track, so that pin and wire form
one rectangle. This changed the place stage, and the top was built again from placement.

Clock tree balance through the clock gates
------------------------------------------

After the first tree, hold repair left -107 ps on scan hops between gated branches. The clock latencies of
the global-routed database, grouped by clock gate, showed the cause (slow corner)::

    ungated registers          820   744 to 797 ps
    gated registers         12,997   715 to 839 ps, means of the gates' branches from 740 to 837 ps

The tree builder hangs each clock gate on a chain of 12 to 21 delay buffers. Our trim after the tree
(cts_post.tcl) stopped at the clock gate, so it never saw those chains, and it compared every chain with
one mean over all three clocks, which the ring and register-port registers pulled 36 ps below the core's
mean. With BTU_TRIM_GATED the trim now follows a gated branch through its gate, and each chain is
compared with the mean of its own clock. BTU_HOLD_PASSES = 3 runs hold repair twice more after the first
pass, which gives each endpoint about one buffer.

.. list-table::
   :header-rows: 1

   * - After the tree (placement estimate)
     - First tree
     - This run
   * - Delay buffers removed by the trim
     - 2
     - 3
   * - Hold endpoints before repair
     - 14,063
     - 13,090
   * - Hold buffers
     - 8,794
     - 12,414 (4,984 and 7,430 in two passes)
   * - Worst hold slack
     - -107.1 ps
     - +4.4 ps
   * - Worst setup slack
     - -64.7 ps
     - -51.7 ps (u_part0/scan_in[2])

The trim removed only three buffers, because most chains share their buffers with other chains. Hold
was met by the extra passes, at the cost of 3,620 more hold buffers than the first tree.

Global route
------------

Global routing had no overflow (938,390 um of wire). Repair after it is still skipped at the top. With
global-route parasitics the flow's report gave::

    worst slack max -170.25          (ring_out[140], clk_ring)
    setup violation count 136
    hold violation count 1255        (worst -30.86 ps)
    max slew: wire10220/A  320.00  811.11 -491.11 (VIOLATED)

The worst setup paths and all the slew faults are on the ring. Its nets cross the upper partition between
the ports and the spine, 200 um with no row for a repeater: ring_out ports are driven by the port buffer's
BUFx2 (314 ps of wire and slew to the east edge) and ring_in ports by the constraint's BUFx4, whose slew
reaches 811 ps at the first cell in the spine. The plan expected about 140 um for these paths. The scan
inputs of the upper partitions have the same fault on a smaller scale: scan_in[2] runs 250 um from the
south edge to u_part0 behind one buffer, and arrives with 762 ps of slew and 44 ps late, because the
partition's Liberty view sets no transition limit on its pins and repair saw no fault.

Detailed route, GDS and sign-off
--------------------------------

With the new ring pins, detailed routing converged in five iterations (107 minutes on 8 threads, 26.8 GB
at its peak)::

    [INFO DRT-0199]   Number of violations = 25723.      (iteration 0)
    [INFO DRT-0199]   Number of violations = 4276.
    [INFO DRT-0199]   Number of violations = 3304.
    [INFO DRT-0199]   Number of violations = 122.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.

The final report then stopped in its drop analysis (PSM-0021), because the platform gives M8 and M9 no
resistance. A PRE_FINAL_REPORT hook (final_pre.tcl) sets the extraction rules' values, and the final
report and the GDS merge ran through.

The whole ``signoff run`` of the top ends in FAIL. Every check that fails outright fails only on pending
rows that this run made stale (no routed database). The real misses are open items:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -183.3 ps at SS (ring_in to the first ring stage, 182 endpoints), ring_out -108.0 ps (76);
       hold -17.7 ps at SS and -25.8 ps at FF (725 endpoints), partition force outputs to the top's result
       registers
   * - electrical
     - 350 pins over 320 ps of slew at SS (worst 917 ps), 273 of them on ring nets; scan_out[16] and
       scan_out[17] without a buffer
   * - ir
     - 4.30% on VDD and 4.10% on VSS against 2.0%
   * - gatesim
     - every run of both netlists stops at 1 ns on the partition's output-buffer assertion, from all four
       start states
   * - structure
     - 20 unread reserved or padding input bits and one padding output bit; listed under [[allow]]
       afterwards, and a run of this check alone then failed only on its stale pending row
   * - levels
     - the partition's run ends in FAIL

DRC (356 of 1,776 windows), LVS, equivalence, the rtl comparison, crossings, clocks, antennas, coverage
(3 of 3) and mutants (2 of 2) pass. Figures written by the run: 805,720 um of wire, 10,698 um2 of the top's
own cell area, 363.8 mW, 64,444 timed endpoints. Our own checks on the routed top: scan shift passes all
24 chains through the partitions' netlists, SLVT is 11.8% of 73,851 cells, and the floorplan check passes. ``make handoff``
then wrote the top's views (abstract LEF and Liberty of three corners, each corner in a session of its
own) beside its GDS, netlist, SPEF and SDC.

The gatesim stop is read from the logs as a bench artifact and is not proved: the assertion
(btu_part_outbuf.sv line 94) checks whenever its reset input is high, and at the top that input comes
from the reset synchronizer, which may start high for the first cycles before the reset reaches it.

Flat timing
-----------

Flat timing in sta with both routed netlists and SPEF (scripts/flat_timing.sh):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold failing
   * - func, SS
     - -183.3 ps
     - -8,332 ps
     - -93.4 ps
     - 347
   * - func, FF
     - -32.8 ps
     - -37.7 ps
     - -54.6 ps
     - 1,918
   * - shift, SS
     - met (+4,948 ps)
     - 0
     - -97.7 ps
     - 362
   * - shift, FF
     - met
     - 0
     - -49.1 ps
     - 1,917

The worst hold paths start at input ports (scan_in[17], term_valid, pos_data). The script's register
latency table shows the cause of the rest: flat, the partitions' registers arrive 122 ps before the top's
at SS (means of 614 and 736 ps) and 69 ps before at FF. The top's tree met the partition's latest
register (764 ps), which the view's clock-tree arc gives, and not its mean. The first shift run failed
setup by 1,215 ps on scan_en's own paths to the clock gates. The script now takes scan_en as the constant
that the mode makes it, and shift setup is met; 316 clock-gate SE pins are then unconstrained.

The scan timing run of review row S1 (scan_en and the shift clocks free) failed: setup -1,774.5 ps at SS
on 11,977 endpoints and hold -132.3 ps, both on scan_en's own paths. scan_en is a false path in both flow
SDCs, so it reaches its 69,657 registers through an unrepaired net. The run did not separate the scan
paths through gated registers from these, so row S1 stays open.

Variant at global route
-----------------------

A variant of the same floorplan, built from placement with four threads, tried three changes at once, each
aimed at one of the faults above:

- A PRE_RESIZE hook (top_resize_pre.tcl) keeps the ring nets from repair from the start, gives each
  ring_out port a BUFx16f in place of the port buffer's BUFx2, and sets the library's 320 ps transition
  limit on the whole design, so that repair sees the long wires to the partitions' pins. Repair after
  placement then buffered 15 nets (32 buffers) that it had left alone before.
- Repair after global routing is no longer skipped. It took 25 minutes: setup repair on 57 endpoints, then
  hold repair on 3,556 endpoints.

.. list-table::
   :header-rows: 1

   * - At global route (flow's report)
     - Built and routed
     - Variant
   * - Worst setup slack
     - -170.25 ps (ring_out)
     - -102.21 ps (ring_in to stage_west)
   * - Setup TNS
     - -5,447 ps
     - -335 ps
   * - Setup failing endpoints
     - 136
     - 7
   * - Hold failing endpoints
     - 1,255 (worst -30.86 ps)
     - 0
   * - Max slew faults
     - 248
     - 92 (all on ring_in nets)
   * - Overflow
     - 0
     - 0

The variant was judged at global route only, since two detailed routes of the top do not fit in memory
side by side. What remains in it is the ring_in side: the port's driver must pull 200 um of M6 before the
first cell in the spine.
