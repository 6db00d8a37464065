Top clock feeds beside the partitions' pins
===========================================

Runs flat-preview-clean-part, top-clean-cts-1, top-clean-cts-2 and top-clean-cts-3: the clean build's top
clock-tree stage, changed after a flat timing preview of the clean partition.

Why
---

The clean partition (part-clean-eco-7) signs off with hold +2.6 ps at FF, against +5.0 ps for the partition
in the signed-off top (part-eco-7). Flat timing has read hold inside a partition some ps worse than the
partition alone. Before the clean top's route, ``scripts/flat_timing.sh`` (``func``, FF only) was run on the
signed-off top's netlist and SPEF (top-eco-t6-e) with the clean partition's netlist and SPEF in each
instance (run flat-preview-clean-part; a probe, not a sign-off figure)::

    mode   corner  setup WNS    setup TNS   hold WNS     setup      hold  unconstrained   result
    func   fast        173.2          0.0       -5.2         0        60              2   NOT MET

The 60 failing endpoints, listed by a probe session in the same setting, are of two kinds: partition inputs
fed from the top (``tbl_data_q``, ``plink_pos_q``, ``tbl_addr_q``; the top's ECO repairs these against the
partition's views, with the views' missing 25 ps of hold margin added in its third round), and 44 registers
inside ``u_part0`` and ``u_part1`` only (``u_outbuf.link_frc``, down to -1.15 ps), which no top ECO can
reach. One of them, alone and flat::

    u_outbuf.link_frc[129]  alone (btu_part_func.sdc, FF)       +3.34 ps
    u_part1/... flat                                           -1.15 ps
    u_part0/... flat                                           -0.74 ps

Launch and capture part at the partition's clock pin: the launch goes through ``clkbuf_0_clk_core``, the
capture through ``delaybuf_44_clk_core``, both on the pin's net. Alone, the port's driving cell puts the two
6.35 ps apart in the launch's favour (16.24 and 9.89 ps to the two loads); flat, the top's last feed buffer
drives the pin over a long wire and the two stages come out 3.0 ps apart, so hold loses about 4.4 ps before
the clock reconvergence credit. The clean top's global-route database placed that buffer 43 um from the pins
of ``u_part0`` and ``u_part1`` (49.1 um Manhattan), and 5 to 25 um from those of ``u_part2`` and ``u_part3``,
whose registers lost nothing. The cause was in ``cts_post_top.tcl``: a feed of N stages put stage k at k/N of
the line from the source to the pin, so its last stage stood one step (up to 60 um) short of the pin.

Fix
---

1. The feed's stages stand at k/(N-1) of the line, the first at the source and the last beside the pin, one
   stage more than before. After legalization the script measures each last stage's distance to its pin and
   stops the flow above 10 um. The check was run on the earlier global-route database (last stage one step
   short) and failed as it should::

       cts_post: clkbuf_part_u_part0_clk_core stands 49.1 um from u_part0/clk_core
       Error: ... cts_post: clkbuf_part_u_part0_clk_core stands 49.137 um from u_part0/clk_core, more than 10 um

2. Balancing the pins. With the last stage beside the pin, ``u_part0``'s and ``u_part1``'s pins came
   11.5 ps apart. The pad loop aimed at the latest pin of each round with a 10 ps window, and a pad adds about
   22 ps at the slow corner: the two feeds took a pad in turn for all eight rounds, and the loop ended without a
   word with the pins at 345.8, 335.7, 298.3 and 329.1 ps, and the partitions' registers at 714 ps against
   616 (top-clean-cts-1, flow of ``3d9a34c``, stopped). A 12 ps window still leapfrogged: ``u_part2`` overshot by 8.3 ps and the
   others followed; the new balance check stopped the flow after 12 rounds (top-clean-cts-2, flow of ``28795b2``). The loop now aims
   at a fixed target, the latest pin at the start; a feed more than 12 ps ahead of it gets a BUFx12 pad, a pad
   that carries its feed more than 6 ps past the target becomes a BUFx6f, and the flow stops if a pin is still
   more than 12 ps ahead after 12 rounds. The delay chain at the top tree's root now centres the top's
   registers on the partitions' mean register latency, not the latest one.

Result (top-clean-cts-3)
------------------------

``make top-final FLOW_CORES=8`` in the clean build on the flow of commit ``0da4138``, from its CTS log::

    cts_post: clkbuf_part_u_part0_clk_core stands 1.8 um from u_part0/clk_core   (and the same for u_part1..3)
    cts_post: partition pins at 255.4, 266.9, 141.2, 171.2 ps
    cts_post: partition pins due at 266.9 ps
    ... five rounds of pads ...
    cts_post: u_part2 8.4 ps past the target, its new pad is a BUFx6f
    cts_post: partition pins at 255.5, 267.1, 267.4, 260.3 ps
    cts_post: partition registers at 608.8, 621.3, 621.2, 614.3 ps (mean 616.4), top registers at 617.7 ps
    cts_post: 7 delay buffers at the root of the top's tree

The pins are 11.9 ps apart (the trial's flow: 10.2 ps) and each partition's registers within 9 ps of the
top's at the slow corner on placement parasitics (trial: 616.2 against 609.2, 6 root buffers). The effect on
flat hold inside the partitions is measured on the routed top.

Global route and the stopped detailed route
-------------------------------------------

The same make went on: global route with no overflow (0 / 0 / 0), 9 slew buffers and 252 hold buffers in its
repair (the trial's flow: 359). The detailed route began at 03:14 and was stopped at the landing of this work
after four passes (26,138, 3,633, 2,899 violations; the signed-off top's route top-route-t3 went 26,743,
4,177, 2,974, 162, 26, 9, 9, 0). The stamps keep the global-route database, so the next build starts at the
detailed route.
