Partition sign-off
==================

The first whole ``signoff run`` of the routed partition (``make signoff-part``, 21 minutes at -j 4) ended::

    SIGNOFF FAIL btu_part (not signed off)

Most of the failed checks failed only on pending rows that nothing failed under any more (the rows written
before the partition was routed). The checks that failed on the layout itself:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
   * - slack
     - setup, func, SS
     - -4.0 ps, 5 of 28,535 endpoints (lane multiplier product to operand)
   * - slack
     - hold, func and shift, FF
     - -6.7 ps, 127 endpoints, most of them scan SI pins
   * - clocks
     - clock-pin slew at TT
     - 83 ps at one pin against 60
   * - electrical
     - port buffers
     - scan_in[0], scan_out[1], scan_out[2] reach a scan flop directly
   * - structure
     - constant outputs and unread inputs
     - bit 63 of each force and position word, padding by the interface
   * - rtl
     - registers
     - 63 differ in random runs, 40 unmatched, 11 undecided

Everything else passed: the bench on the RTL (11 runs), coverage (100% of lines and branches), mutants
(28 of 30 and 18 of 20), gatesim on both netlists, equivalence of the final netlist with the synthesized
one, crossings, placement, macros, the grid, routing with no violation, DRC (no violation beyond the stock
markers), LVS by tracing, antennas, parasitics, corners, the SDC, constraints and exceptions.

Main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells (no fill, decap or tap)
     - 85,993
   * - utilization
     - 55.3%
   * - wire length
     - 500,078 um
   * - setup slack, func, SS / TT / FF
     - -4.0 / +192.2 / +223.8 ps
   * - hold slack, func, SS / TT / FF
     - +7.8 / +2.6 / -6.7 ps
   * - clock latency (SS), skew, port skew
     - 385 ps, 75 ps, 27 ps
   * - power on the workload
     - 67.4 mW, 35.4 mW of it in the macros
   * - static IR drop
     - 0.48% (limit 1.0%)

The structure misses are by design: bit 63 of each 64-bit position and force word is a padding zero in
the interface note. They are now listed under ``[[allow]]`` with that reason. The rtl miss sits behind
registers that synthesis renamed or merged (the CORDIC step registers and three clamp shift registers);
equiv, which proves the final netlist against the synthesized one, and gatesim both pass. We have not
proved that this is the whole cause.

The timing, slew and port-buffer misses remain for an ECO on the routed database. The first attempt is
in run record "Partition ECO attempt".
