Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults below, each with its failing case. A second reading of the plan added
rows S1 to S5, and the first full pass of both levels added rows R12 to R16.
Every row names the test or run that covers it and what it showed on the commit
that the README names.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Bank 0 gets updates to beads 4, 8, 12, 4 on consecutive cycles. The second
       update to bead 4 reads the row before the first sum is written, and the
       first contribution is lost.
     - high
     - The bank pipeline's edges are fixed (update t, read address t+1, read data
       t+2, add t+3, write t+4). The add takes the newest matching sum from three
       bead-tagged sources (the add register and two holding registers after the
       write). A read and write of one row on one edge return old data, in the
       macro model too.
     - Top bench run ``test=repeats`` (gaps 1 to 4 in every bank), and the chain
       workload checked against the model. Both pass.
   * - R2
     - With a ready signal on registered links, a full partition input drops the
       third term in flight, and its bead indices shift every later result onto
       the wrong beads.
     - high
     - Position, force and table links use credits. The sender starts with none,
       and the partition returns its four input credits only after its reset.
     - Partition bench ``test=credits``, top bench ``test=credits`` and
       ``test=resets``. All pass.
   * - R3
     - A drain requested right after the last term clears bead 0 before that
       term's forces arrive, which then land in the next step.
     - high
     - ``term_ready`` falls when the request reaches the core. The drain starts
       only when the unit is empty and clears through the bank pipeline. STATUS
       has an idle bit.
     - Top bench ``test=midtraffic``: drains at several offsets, checked against
       exactly the terms accepted before ``term_ready`` fell. Passes.
   * - R4
     - A dihedral needs about 56 multiplies and an angle about 38, against 48 and
       36 lane slots at 6 lanes, so the stated rate cannot be met on the lanes
       alone.
     - high
     - The arithmetic specification lists every multiply with its lane and cycle.
       The surplus runs on dedicated multipliers beside the arctangent and the
       table.
     - Top bench ``test=workload`` figures ``angles_per_kcycle`` and
       ``dihedrals_per_kcycle`` against the locked goals. At 4 lanes: 444.4 and
       333.3, which is 1000 of the normalized goal for each.
   * - R5
     - Three lanes pass the normalized rate goal, and a 4-cycle lookup passes
       every locked goal.
     - high
     - A locked goal holds ``bench_lanes`` to 4 to 8. A unit bench of the lookup
       measures it at the unit's ports and fails above 3 cycles.
     - Lookup unit bench (``FIGURE lookup_cycles``), run in CI, and the
       ``bench_lanes`` goal. The lookup measures 3 cycles and the lane count is 4.
   * - R6
     - At 8 lanes an integer angle interval gives 800 angles per 1,000 cycles
       against 889.
     - medium
     - ``LANES`` is 4, 6 or 8. At 8 the angle schedule starts two angles every 9
       cycles.
     - Rate goals at the chosen ``LANES``. ``LANES`` is 4, so this case does not
       arise, and the schedule generator refuses 8.
   * - R7
     - Five-bead chains streamed molecule by molecule make plain round robin
       change kind twice every 20 terms, and each change drains the schedule.
     - medium
     - Kind-aware dispatch.
     - Top bench ``test=mixed`` (``FIGURE mixed_per_kcycle``), reported in the
       README: 208.3, open (three partitions of one kind settle against one).
   * - R8
     - An energy read pair tears across the 32-bit port (off by 2^32).
     - medium
     - A low-word read copies all 48 bits into a snapshot, and the high word is
       read from it.
     - Top bench ``test=energy``: reads during the chain workload. Passes.
   * - R9
     - A table write during traffic pairs new and old knots, and a core reset
       after the acknowledge loses a write that the host saw complete.
     - medium
     - Each partition writes both macros of an entry in one cycle. A commit runs
       only while the unit is idle and is acknowledged after every partition's
       ``tbl_done``.
     - Top bench ``test=midtraffic`` and ``test=sweep`` (a core reset in each
       cycle of a commit). Both pass.
   * - R10
     - With ``scan_en`` held at 1, OpenSTA passes no clock through the ICGs, so
       the flow repairs no hold on gated scan flops that sign-off then times.
     - medium
     - The flow's SDCs leave ``scan_en`` free of case analysis. Only the sign-off
       modes hold it. The first pass also false-pathed the port in the flow. It is
       now timed against each clock it reaches and buffered as a tree (row R14).
     - Partition sign-off run: the first pass missed hold in ``shift`` at the
       fast corner by 6.7 ps on 127 endpoints, most of them SI pins. After the
       third closure round the whole run passes hold in both modes at every
       corner (+5.0 ps worst, run "Partition closure, third round", part-eco-7).
       The scan shift simulation passes all four partition chains (3,488 flops
       each) on the routed netlist of part-eco-7.
   * - R11
     - The locked cell ceilings (56,000 and 36,000) are twice the estimates and
       would pass a partition three times the estimate.
     - medium
     - No change. The figure is a ceiling that allows for synthesis settings.
       The size is held by ``LANES`` and by the 52% utilization of the floorplan,
       and every synthesis count is reported.
     - First synthesis of each level, with its count in the runs table and the
       README. The counts came out at 2.5 times the estimates at both levels,
       which this row foresaw, and stay open in the README.
   * - S1
     - In sign-off ``shift`` the ICGs pass no clock, so scan paths to and from
       gated registers are timed in no sign-off mode. A 20 ps hold miss between
       a gated and an ungated scan flop would pass.
     - high
     - A timing run on the final layout with the shift clocks and ``scan_en``
       free, at both corners and levels, failing on any scan-path violation and
       any unclocked scan flop.
     - Partition sign-off run: its ``shift`` mode timed 28,535 endpoints, as
       many as ``func``, so sign-off does time the gated scan flops (only
       OpenSTA on its own drops them). The flat scan timing run on the final
       layout of both levels fails: setup -1,774.5 ps and hold -132.3 ps, both
       on ``scan_en``'s own unrepaired paths, which hide the gated scan paths.
       The flow's SDCs then false-pathed ``scan_en``, so no repair saw its net.
       It is now timed and buffered in the flow. On the routed top before its
       ECO (top-route-t3) the flat scan timing run meets setup and hold at SS
       (hold +4.5 ps) and misses hold at FF by 8.0 ps on 109 endpoints, the
       same data paths that miss in ``func``; no scan flop is unclocked (0
       unconstrained endpoints). The run now lists the scan paths into gated
       registers apart from ``scan_en``'s own and fails on an unclocked scan
       flop (seen on a clock pin disconnected on purpose; runs, own checks). On
       the top after its first ECO (top-eco-t4) 66,225 of 70,502 scan flops sit
       behind 316 clock gates; their SI paths hold at +0.1 ps at FF with none
       failing, and ``scan_en``'s own paths hold at +10.0 ps. The run still
       misses hold at FF on 41 endpoints (-6.5 ps), the top's paths into the
       partitions' input registers, which sign-off (partitions as timing views)
       passes. After the second ECO round (top-eco-t5): gated SI
       paths hold at +3.9 ps at FF, ``scan_en``'s own at +12.1 ps, no unclocked
       scan flop, and the run misses hold at FF on 25 endpoints (-4.6 ps), the
       same paths into the partitions. Cause (run "Top ECO, third round"): the
       partition's views leave out the SDC's derates and read those paths
       25 ps better than flat timing. The third ECO round repairs hold with
       35 ps of hold uncertainty at the partitions' clock pins (its session
       read -4.6 ps, as flat timing does, and placed 154 hold buffers). After
       it (top-eco-t6-d, the same netlist and SPEF as top-eco-t6-e) the scan
       timing run meets setup and hold at SS and FF (hold +0.7 ps at FF),
       gated SI paths hold at +0.9 ps, ``scan_en``'s own at +11.9 ps, and no
       scan flop is unclocked. Closed.
   * - S2
     - All partitions last ran angles. The window holds a dihedral, then an
       angle. The dihedral is gathered with no partition of its kind free, the
       angle keeps every partition from changing kind, and nothing moves.
     - high
     - A term leaves the window only with a credit reserved in a partition that
       already runs its kind. When the oldest term has no such partition, one
       partition stops taking terms and changes kind once empty.
     - Top bench ``test=directed`` (dihedral then angles after an angle batch).
       Passes.
   * - S3
     - A pause in the term stream empties the streamer, ``pos_ready`` rises, and
       the next step's positions are written in mid-batch.
     - high
     - ``pos_ready`` is low from the first accepted term until the following
       drain completes.
     - Top bench ``test=directed`` (30-cycle pause with ``pos_valid`` held).
       Passes.
   * - S4
     - A register-port reset alone leaves a table commit waiting behind a stalled
       drain. A later status read raises the request again and receives the old
       commit's acknowledge, and the stale commit is performed.
     - medium
     - The core copies address and data on arrival from held registers, cancels
       a waiting request when its synchronized request falls, and the front end
       raises no request until the old acknowledge has fallen.
     - Top bench ``test=directed``. Passes.
   * - S5
     - A core reset between the four words of a table entry clears the staged
       words, and the last word commits a corrupt entry.
     - medium
     - The four words are held in the register domain and acknowledged there.
       ``TBL_COMMIT`` sends the whole entry as one request, repeated in full
       after a core reset.
     - Top bench ``test=directed``. Passes.
   * - R12
     - A ring band 15 to 20 um high cannot carry the 288 ring bits on M6 alone.
       It has 234 to 312 M6 tracks, less two supply strap pairs and the
       ``clk_ring`` trunk, and the bits left over run over the upper partitions,
       where no repeater can stand.
     - high
     - A band of its own, 21.6 um high along the whole north edge, with the ring
       wires on M4 and M6 and the stages at its ends. No ring wire runs over a
       partition.
     - Global route of the top with the band (ring setup at SS and the slew of
       the ring nets), and our floorplan check on the ring cells and pins.
       At global route (run "Top ring band, first global route") the ring meets
       setup at SS with +233.7, +250.8 and +267.6 ps on its three paths, and ten
       repeater inputs were up to 9.8 ps over the 320 ps slew limit. With the
       band's M2 closed up to the die's edge (run "Top ring band, second global
       route") setup is +229.7, +407.9 and +269.3 ps and every ring pin is within
       208.0 ps. The floorplan check passes and fails on a ring flop moved out of
       the band. Routed in detail (run "Top on the revised floorplan: detailed
       route and ECO", top-route-t3), the band routed without violations, but
       two ring repeaters' inputs reach 436.5 and 427.7 ps at SS against 320:
       the routed ring wires are slower than their global-route estimate. The
       ECO's slew repair buffered them: after it (top-eco-t4) two ring repeater
       inputs remain over, at 346.4 and 321.3 ps, and the second ECO round
       repaired slew on that layout's own extraction. After it (top-eco-t5)
       three ring repeater inputs are over, at 358.4, 351.0 and 338.0 ps, beside
       18 pins of one ``u_scatter`` net. Each leg runs about 157 um from a stage
       to its first repeater, and its far-end slew is set by the wire (an INVx13
       stage still gave 316 ps); 70 legs read over 270 ps. The third ECO
       round puts a repeater halfway along every leg over 270 ps on the
       extraction (70 legs). After it (top-eco-t6-d) sign-off's electrical
       check passes at every corner, worst ``ring_repeater_131_2/A`` at 315.6
       ps at SS, 4.4 ps inside the limit. The committed flow now places four
       repeaters a leg: at global route no repeater input reads over 200 ps
       and the ring keeps +198.9 ps of setup (run "Top ring with four
       repeaters a leg"); no routed top has them yet. Closed.
   * - R13
     - With the ring band added, the revised outline came to 473.04 x 385.04 um,
       which is 1.23:1 against 1.3:1.
     - medium
     - The partition keeps its area and is reshaped, now to 200.88 x 172.80 um,
       which makes the top 486.00 x 378.00 um (1.286:1, 183,708 um2).
     - Our floorplan check (aspect 1.25 to 1.35, channels) and ``die_area_um2``
       at both levels. On the layouts of the earlier RTL (partition 200.88 x
       170.64 um) the floorplan check passed on the placed top (486.00 x 373.68
       um, 1.301:1) and the partition's sign-off run gave 34,278 um2; the
       current outline has no placed top yet.
   * - R14
     - With ``scan_en`` timed in the flow, its paths to the 576 ring scan flops
       were timed from ``clk_core`` with the 0.1 ps window between ten core and
       eleven ring periods.
     - high
     - ``clk_ring`` is declared asynchronous to ``clk_core`` and ``clk_reg``, and
       ``scan_en`` has an input delay against each clock whose flops it reaches.
     - Scan timing run (row S1) and the sign-off crossings check. Crossings
       passes at the partition. The top's scan timing run on the routed top
       (top-route-t3) meets setup at both corners; its one miss is hold at FF
       (row S1). Crossings passes on the revised top (top-eco-t4). The func and
       shift SDCs no longer set the clock groups: with ``scan_en`` held there,
       they matched no path, which sign-off's exceptions check fails.
   * - R15
     - The IR budget is split into 0.8% in the partition and 2.2% at the top. The
       first pass measured 0.48% and 4.30%, so the top alone used more than the
       whole 3%.
     - medium
     - The top's grid is redesigned around the partitions' supply pins and the
       accumulator macros.
     - The sign-off ir check at both levels. The partition's 0.35% passed; after
       its second round the SRAM clock buffers in the table macros' channels drew
       0.81%, and as BUFx4f 0.61%, which passes (part-eco-5; 0.611% on the
       signed-off part-eco-7). The routed top with the redesigned grid drops
       1.42% on VDD and 1.50% on VSS, which passes (top-route-t3); the final
       top drops 1.28% and 1.36% (top-eco-t6-e). Closed.
   * - R16
     - The top's tree balanced each partition's clock pin to the partition's
       latest register. The partitions' registers then arrived 122 ps ahead of
       the top's at SS (flat timing), and 725 endpoints behind the partitions'
       force outputs missed hold at the top. Each level took about 12,000 hold
       buffers, in the partition mostly on scan hops between leaves of its tree.
     - high
     - The top's tree is balanced to the partition's mean register latency, and
       the scan chains are stitched again after the tree, leaf by leaf.
     - Flat timing's mean register latencies, within 20 ps at SS and FF, and the
       hold buffer counts. The partition's routed hold buffers fell from 11,909
       to 4,607. At the top's tree step both means meet at SS (645.8 and 652.4
       ps), after nine delay buffers at the root of the top's tree, and hold
       repair placed 7,042 buffers against 12,414. Hold was still -48.7 ps at
       global route on the partitions' outputs. With the four partition pins
       padded to one arrival (run "Top ring band, second global route") hold
       repair after the tree placed 3,038 buffers and hold is +3.7 ps at global
       route after the repair there. Flat timing of the routed top (top-route-t3)
       gives the top's registers 645.6 ps at SS and the partitions 648.0, 660.5,
       615.3 and 633.8 ps: three within 20 ps, ``u_part2`` 30.3 ps early (24.1
       ps at FF). Hold misses by 8.0 ps at FF on 79 endpoints there. The ECO
       now pads the feed of a partition due more than 15 ps early, measured on
       the routed SPEF (three BUFx12). After it (top-eco-t4) the top's registers
       sit at 647.4 ps and the partitions at 647.2, 663.7, 661.0 and 658.0 ps at
       SS: all four within 20 ps. Sign-off passes hold at FF; flat timing misses
       it by 6.5 ps on 41 endpoints into the partitions (row S1). After the
       second round (top-eco-t5) the partitions sit +0.2, +14.2, +14.6 and
       +11.8 ps from the top's 646.7 ps at SS, and flat hold at FF misses by
       4.6 ps on 25 endpoints. After the third round (top-eco-t6-d) the
       partitions sit +0.4, +14.1, +15.2 and +12.2 ps from the top's 645.7 ps
       at SS and +6.1, +16.3, +3.8 and +2.9 ps from its 398.9 ps at FF, and
       flat hold at FF is met (+0.7 ps). Closed.
