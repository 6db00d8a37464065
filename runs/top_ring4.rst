Top ring with four repeaters a leg
==================================

Run top-grt-ring4: the committed top flow from synthesis through global route, on the views of the signed-off
partition (part-eco-7), with ``RING_REPEATERS`` = 4 in place of 2, judged at global route against the same
judgement of the database that the signed-off top started from (top-grt-band-3, work folder of top-route-t3).

Why
---

With two repeaters each stage-to-stage leg of the ring is about 157 um, and its far-end slew is set by the
wire (run "Top ECO, third round": an INVx13 in place of the stage's INVx4 still left 316 ps). Each route
reshuffles which legs come out worst; the signed-off top ended at 315.6 ps against 320 at
``ring_repeater_131_2/A`` after the third ECO round cut every net over 270 ps. A leg of a fifth of the wire
(about 94 um) has about a third of the wire's far-end slew. Three repeaters would put the middle one over the
spine's column, where the band gates stand.

Commands
--------

In a clean clone of ``55d984f`` with ``RING_REPEATERS = 4`` in ``flow/btu/config.mk``, and the partition's
routed views copied in: ``make top-grt FLOW_CORES=6`` (42 minutes, beside the partition's clean global route).
Then, on this database and on top-grt-band-3's, a judging session: the flow's global route again with
``FASTROUTE_TCL`` and ``top_grt_pre.tcl``, ``estimate_parasitics -global_routing``, the functional sign-off SDC
read with the tree built, the worst slack of the ring's three path groups (``ring_in`` to the west stage at
SS, west to east stage, east stage to ``ring_out``; hold at FF) and every ring pin over 200 ps at SS. The
judging script is not part of the flow.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-grt-band-3 (2 repeaters)
     - top-grt-ring4 (4 repeaters)
   * - ring setup at SS, in / stage to stage / out (ps)
     - +230.3 / +407.9 / +277.0
     - +198.9 / +384.5 / +234.8
   * - ring hold at FF, in / stage to stage / out (ps)
     - +5.1 / +142.7 / +34.1
     - +7.4 / +136.9 / +32.9
   * - ring repeater inputs over 200 ps at SS
     - 6 (worst ``ring_repeater_199_1/A``, 211.0 ps)
     - none
   * - worst ring pin
     - 258.4 ps (``ring_gate_10/A``)
     - 267.2 ps (``scan_en`` at ``u_ring/stage_west[283]``, a 76-pin branch of 31 x 20 um)
   * - flow's own figures at global route
     - overflow 0, hold +2.2 ps, setup only ``scan_en`` (-394.8 ps)
     - overflow 0, hold +4.29 ps, setup only ``scan_en`` (-404.9 ps); 56,196 cells (55,575)

The repeater legs no longer lead the ring's slews. The worst ring pin is now a ``scan_en`` branch in the band,
made by the tree stage's repair; it is within the limit at global route, and the ECO's third round cuts any
net over 270 ps on the extraction. The ring keeps at least 198.9 ps of setup.

Decision: ``RING_REPEATERS`` = 4 in the committed flow, for the clean ``make signoff``. The run also shows the
committed top flow, run by make from synthesis, giving the figures of top-grt-band-3 (which had been run on an
earlier placement with later tree scripts).

Second pass, with the SRAM clock buffers beside their pins
----------------------------------------------------------

The same top flow again from the floorplan in a clone of ``31b102f`` (record "Partition clean build: the
table macros' clock buffers"), same views: overflow 0, hold +4.55 ps and 359 hold buffers at global route,
setup only ``scan_en`` (-403.6 ps), 55,963 cells; the ring's figures above are unchanged to the tenth of a
picosecond, since the change touches only ``clk_core``'s macro pins.
