Bonded-term unit: specification
===============================

The bonded-term unit (BTU) is the angle and dihedral force engine that sits beside
the nonbonded pipelines of a coarse-grained molecular-dynamics accelerator. The
chip carries 16 of them. A term streamer at the top gathers bead positions, four
identical term partitions compute each term's energy and bead forces from
tabulated potentials, and the top accumulates the forces per bead and the
energies per term type. A 288-bit segment of the chip's ring passes through the
block on its own clock. The block is closed on ASAP7 at 1.0 GHz (SS, 0.63 V,
100 C) with OpenROAD-flow-scripts and our own Tcl hooks.

What the host sees at the ports and registers is in the interface note, and the
arithmetic of one term in the arithmetic note. This note covers the structure:
levels, clocks, data flow, memories, floorplan and timing budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Sign-off configuration
   * - top
     - ``btu``
     - 1
     - signoff/btu.toml
   * - partition
     - ``btu_part``
     - ``u_part0`` to ``u_part3``
     - signoff/btu_part.toml

The partition is hardened once and placed four times from one GDS. The east
partitions are mirrored (MY). The sizing parameter is ``LANES`` in ``btu_pkg``
(4 or 6).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Clocks
   * - ``clk_core``
     - 1.000 ns
     - 10 ns
     - streamer, position cache, partitions, scatter, accumulators, energies, drain
   * - ``clk_ring``
     - 0.909 ns
     - 10 ns
     - the two 288-bit ring stages
   * - ``clk_reg``
     - 10 ns
     - 10 ns
     - register-port front end

- The three clocks are asynchronous. Every crossing goes through ``btu_sync`` or
  is held data qualified by a synchronized signal. The only crossings are the
  register port's request and acknowledge with their held fields, and the two
  resets. No data crosses between ``clk_ring`` and the other two clocks, and the
  SDCs declare it asynchronous to them.
- ASAP7 scan flops have no asynchronous reset, so every flop that needs a reset
  has a synchronous one. ``rst_core_n`` and ``rst_reg_n`` are synchronized into
  their own domains by two flops. Each partition takes its reset from its own top
  register. The ring stages carry data only and have no reset.
- ``shift`` holds ``scan_en`` high and runs every clock at 10 ns. Every clock gate
  is then open through its test enable. Chains never mix clock domains, and the
  partitions' chains come to top ports unchanged.
- In the flow's SDCs ``scan_en`` is an ordinary timed input. It has an input
  delay against every clock whose flops it reaches, it is buffered as a tree, and
  the clock gates' SE pins take a branch of their own. OpenSTA passes no clock
  edge through an ICG whose test enable is held at 1, so a flow that held
  ``scan_en`` would neither time nor repair the shift paths through gated
  registers. Only the sign-off modes hold it by case analysis. The scan timing
  run leaves it free (constraints note, Scan timing run).
- Clock gates (``btu_icg``) serve groups of registers with a common enable: the
  partition engine (stalled as a whole when its output is full), idle lanes, the
  energy sums, table write staging and the accumulator pipelines.

Top data flow
-------------

- Terms enter a skid buffer and a four-entry issue window. A bead's position bank
  is ``bead[1:0]`` and its row ``bead[9:2]``, so the beads of a chain angle
  (i, i+1, i+2) or dihedral (i to i+3) never share a bank.
- Each cycle the streamer issues the oldest window term whose beads use distinct
  banks and whose kind has a partition with a free credit that already runs that
  kind. The credit is reserved at issue, so a gathered term never waits for a
  partition. A term whose beads share a bank is held back while later terms
  pass. Its beads are then gathered over two or more cycles.
- Dispatch is kind-aware round robin. A term goes to the nearest partition of its
  kind after the last one chosen. A partition changes kind only when every result
  it owes has returned, and then only if no term of its current kind waits in the
  window while one of the other kind does, or if it is closing.
- A partition closes when the oldest window term has no partition of its kind and
  no partition is closing. The one with the fewest outstanding terms is chosen,
  the lowest-numbered on a tie, and it takes no terms until it is empty. It stays
  closed only while the oldest term is of the other kind and no other partition
  runs that kind. If another partition takes that kind first, the closing
  partition reopens in its old kind and takes terms again. It also reopens when
  the window empties or a term of its own kind becomes the oldest.
- A per-partition FIFO of 16 entries keeps each term's bead indices, kind and
  type, since each partition returns results in order.
- The scatter splits each result into three or four per-bead updates and queues
  them by bank (``bead[1:0]``). Within a bank, ``bead[9]`` selects the macro and
  ``bead[8:2]`` the row. Each bank starts one read-add-write per cycle. An update
  is registered at edge t, the macro samples its read address at t+1, the read
  data is registered at t+2, the add at t+3, and the macro writes the row at t+4.
  An update to the same bead that entered 1, 2 or 3 cycles later reads the old
  row, so its add takes the newest matching sum from three bead-tagged sources
  (the add register and two holding registers after the write). Accumulation is
  modulo 2^21 per component, so the result does not depend on the order.
- Each result's energy is added to its type's 48-bit sum (16 sums in flops).
- Positions load one bead per cycle, only between batches. A batch opens with
  its first accepted term and closes when the following drain completes.
- A drain is started by a register write. ``term_ready`` falls when the request
  reaches the core, and the drain starts when the window, the FIFOs, the
  partitions, the scatter queues and the bank pipelines are empty. It streams
  beads 0 to 1023 and clears each through the bank pipeline.
- A table commit carries a whole 128-bit entry, collected in the register domain.
  The core performs it only while the unit is idle, as two beats to all four
  partitions, and acknowledges it after every partition's ``tbl_done``.
- The ring passes ``ring_in`` to ``ring_out`` through exactly two flop stages on
  ``clk_ring``, with no enable, reset or clock gate.

Partition data flow
-------------------

- A four-entry input buffer holds the terms that the top has sent.
- Differences are taken modulo 2^21 (minimum image) and scaled into 18-bit lane
  operands.
- ``LANES`` signed 18x18 multipliers, each pipelined in three stages, run a
  static modulo schedule. An angle starts every 36/``LANES`` cycles and a
  dihedral every 48/``LANES`` cycles. Multiplies beyond the lane budget run on a few dedicated
  multipliers. The arithmetic note lists every multiply with its lane and cycle.
- An angle gives cos theta through a reciprocal square root. A dihedral gives phi
  through a pipelined shift-add arctangent on its own adders.
- The interval index ``{type, interval}`` reaches the registered 128-bit
  coefficients exactly three cycles later. Hermite interpolation gives the energy
  and the derivative, which is projected onto three or four bead forces.
- The engine runs on a gated clock. The shell stops it as a whole when its
  output buffer could not take the next result, so the schedule itself never
  stalls.
- A change of kind drains the schedule. Kind-aware dispatch keeps changes rare.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Use
     - Kit macro
     - Count
     - Wrapper
   * - partition
     - term tables, 4 banks, each a pair
     - ``fakeram_256x64``
     - 8 per partition, 32 in all
     - ``btu_sram_sp256x64``
   * - top
     - position cache, 4 banks
     - ``fakeram_256x64``
     - 4
     - ``btu_sram_sp256x64``
   * - top
     - force accumulators, 4 banks of 2
     - ``fakeregfile_128x64``
     - 8
     - ``btu_sram_rf128x64``

That is 44 macros, all of shapes that the new memory release lists. The release
withdraws ``fakeram_256x128``, so each table bank is a pair of 256x64 macros read
at the same row in the same cycle. The kit's ``fakeregfile_128x64`` model has the
wrong ports, so we keep our own simulation models of both macros with the LEF's
pins. For static IR drop each instance is taken at 1.6 mW (256x64) and 2.0 mW
(128x64), as the limits state.

Size
----

``LANES`` is 4, the lowest value that the schedule and the rate goals accept. It
is the count nearest 28,000 cells per partition, since the engine alone comes to
about 49,900 cells at 4 lanes and 54,700 at 6 (arithmetic note, Size and
timing). At 4 lanes an angle starts every 9 cycles and a dihedral every 12, so
the unit sustains 0.44 angles or 0.33 dihedrals per cycle.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized (flow, 4 lanes)
     - Locked ceiling
   * - partition
     - 28,000
     - 74,698
     - 56,000 (the size check allows 1.5 times)
   * - top, its own cells
     - 18,000
     - 44,755
     - 36,000 (the size check allows 1.5 times)

Both synthesized counts are measured. The partition is synthesized flat, with
each flop named after its array element as in the RTL. The top keeps its
hierarchy, and its count leaves out the four partitions and the twelve macros;
the partition's leaves out its eight. ``make size-report`` (``synth_size.py``)
prints the tables below from both synthesis reports and the partition's netlist.

.. list-table::
   :header-rows: 1

   * - Cells
     - Partition
     - Top
   * - flops (``DFFHQNx1``)
     - 14,205
     - 14,355
   * - inverters
     - 9,889
     - 10,389
   * - buffers
     - 4,437
     - 2,589
   * - clock gates
     - 47
     - 120
   * - other cells
     - 46,120
     - 17,302

The flat netlist keeps names only on its flops, so the partition has no measured
count of cells by unit, and its estimate stays as planned (the engine at 25,000 of
the 28,000). Its flops are counted by unit from their names, and the top's cells
from its hierarchical synthesis report.

.. list-table::
   :header-rows: 1

   * - Partition unit
     - Flops
   * - dihedral (1,001 of them in the arctangent)
     - 5,938
   * - angle
     - 1,952
   * - lanes
     - 1,188
   * - output buffer
     - 1,146
   * - Hermite unit
     - 1,055
   * - input buffer
     - 1,039
   * - front end, output stage, table, control and shell
     - 1,887

.. list-table::
   :header-rows: 1

   * - Top unit
     - Cells
   * - result buffers (four)
     - 9,360
   * - accumulator banks (four, macros left out)
     - 7,676
   * - dispatch records (four)
     - 5,112
   * - scatter
     - 5,153
   * - energy sums
     - 4,656
   * - gather
     - 4,616
   * - skid buffer, issue window, dispatch and position cache logic
     - 2,462
   * - register port and host
     - 2,252
   * - drain
     - 1,463
   * - ring
     - 1,152
   * - partition links (four)
     - 736
   * - control, reset synchronizers and the rest
     - 117

The estimates were low on registers. They did not count the operand and delay
registers of the pipelined arctangent and Hermite units, the buffers on both
sides of every partition link (the partition's input and output buffers, and the
top's result buffers and dispatch records), and the inverter behind most flops,
since ASAP7's DFFHQN has only an inverted output. Flops and inverters make up a
third of the partition and more than half of the top's own cells.

RTL freeze
----------

The RTL is frozen at commit ``0164538``, the last change under ``rtl/``. The first
runs through the clock tree, routing and sign-off called for no change to it: every
fix so far was in the flow, the floorplan or the tests. A later RTL change needs a
reason from a report, a review row or a failing test, and its commit names it.

Floorplan
---------

The outlines are derived in the constraints note (Floorplan). The partition is
sized so that standard cells, taps and macros fill 52% of its core, and the top
follows from the partition, the spine, the channels and the ring band. The core
of each level is inset by 2.16 um on every side.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - top die
     - 486.00 x 378.00 (1.286:1, 183,708 um2)
     - four partitions, the spine, the ring band, two channels
   * - partition
     - 200.88 x 172.80 (34,712 um2)
     - P0 north-west and P2 south-west (R0), P1 north-east and P3 south-east (MY)
   * - spine
     - 79.92 wide, centred, from the south edge to the ring band
     - all top logic but the ring, and the 12 top macros
   * - ring band
     - 21.6 high, the full width of the north edge
     - the two ring stages, their repeaters and the ``clk_ring`` tree
   * - channels
     - 6.48
     - only between the upper and lower partition of each side, no cells

- Every partition pin lies on the spine-facing edge, on M4, in a window at the
  edge's vertical middle. Mirroring the east partitions keeps one GDS.
- The spine's south end holds the term, position and force ports and the
  accumulator banks. Its middle holds the streamer and the position cache between
  the partitions' pin windows, so the four links are short and alike. Its north
  end holds the register port and its synchronizers. Their wires from the north
  pins cross the band above the spine on M5 and M7.
- The ring band runs above the upper partitions and holds nothing but the ring.
  The first stage stands at its west end beside the ``ring_in`` pins and the
  second at its east end beside the ``ring_out`` pins. Ring wires run east-west
  inside the band on M4 and M6, because M2 carries the rails and M7 is vertical
  only. No ring wire runs over a partition.
- Each ``ring_in`` port reaches its west flop through four ``BUFx2`` delay
  buffers, which hold the port's hold margin against the late clock of the west
  stage. The wire from a west flop to its east flop (about 470 um) is cut into
  five by four ``BUFx6f`` repeaters in the same band row, and an ``INVx4`` after
  the west flop drives the first fifth. (The signed-off top of top-eco-t6-e has
  two repeaters a leg; its legs of about 157 um came within 4.4 ps of the slew
  limit.) Where ``scan_en`` or the end of a
  ``clk_ring`` chain joins the spine, a buffer in the band just above the spine
  takes over the band's side of the net, so that neither side crosses a
  partition.
- ``ring_in[i]`` sits at the band's west end and ``ring_out[i]`` at its east end,
  at the same height and on the same layer (constraints note, Floorplan).
  ``clk_ring`` enters the band at the die's middle, so that its tree reaches both
  stages alike.
- Inside a partition the eight table macros form four pairs. The two macros of a
  pair face each other across an 8.64 um channel, since ``fakeram`` pins all lie on
  one edge. The pairs sit in the partition's outer corners, away from the spine.
  The channels and the gaps between pairs carry only the macros' wires and the
  buffers that repair puts there. Logic placed in them sent the nets between
  channels across the macros, where only M5 is free, and global routing overflowed
  (run record "Partition routing").
- Partitions route on M1 to M5 and the top on M1 to M7. M8 and M9 carry power
  only.

The static IR budget of 3% on each rail is split into 0.8% in the partition and
2.2% at the top, with the macro powers given under Memories. The partition
measured 0.35% on its rebuilt layout (run record "Partition closure, first
round"). The top measured 4.30% on VDD and 4.10% on VSS in the first pass, so its
grid was redesigned:

- M6 and M8 pairs are centred on the line through the middles of the partitions'
  M5 supply pins, where the analysis draws each partition's current.
- An M7 pair stands over each partition pin pair, at a 5.4 um pitch.
- M8 and M9 form a mesh at a 10.8 um pitch.
- The accumulator macros have M5, M6 and M7 straps of their own.
- The spine's M5 pairs are spread evenly across it.

OpenROAD's analysis with the first pass's instance powers reads 1.13% on VDD and
1.10% on VSS for the new grid, against 4.30% and 4.10% for the old one. That is
an estimate, not a sign-off figure.

Timing plan
-----------

- The slow corner sets the pipeline. A stage has about 850 ps of logic after
  uncertainty (30 ps), 5% OCV, setup and clock-to-output. A lane multiplier takes
  three stages and the 63-bit force add fits in one.
- The macros have typical views only, so they are derated by 10%. Their read is
  about 240 ps, which leaves about 600 ps for the bank select and the coefficient
  register.
- Partition links are registered at both ends. We give 600 ps outside and 400 ps
  inside the partition (constraints note, Partition budgets), and flat timing of
  the whole block checks the sum.
- The top's ``clk_core`` tree is balanced to the mean register latency inside the
  partition, not to its latest register. Each routed view of the partition
  writes that mean for its corner (360.6, 271.3 and 220.5 ps at SS, TT and FF).
  The partitions' clock pins are taken off before the tree is built
  (``cts_pre.tcl``), and after it each is hung on the ungated tree net whose
  arrival meets the top's mean register latency less the partition's mean
  (``cts_post.tcl``). Flat, the mean latency of each partition's registers and
  of the top's ``clk_core`` registers must agree within 20 ps at SS and at FF.
  Balanced to the latest register, the partitions ran ahead of the top and the
  links missed hold (design review, row R16).
- Hold buffers come mostly from scan hops between leaves of the tree. The chains
  are stitched after global placement in the order of the flops' places, and
  again after the tree, leaf by leaf (``scan_reorder.tcl``). In the partition
  that cut the hops between leaves from 9,737 to 936 and the routed hold buffers
  from 11,909 to 4,607. Hold repair runs with the limits' 10 ps hold uncertainty
  and a 5 ps margin.
- Flops and clock buffers are LVT. SLVT is used where timing needs it and must
  stay under 35% of cells at each level.

Verification
------------

- The bit-accurate model (model/btu_term.py for one term, model/btu_model.py for
  the unit) writes the expected results that the benches read.
- The top bench checks every drained force and energy, and prints the lane count,
  the sustained angle and dihedral rates, the mixed-batch rate and the ring
  latency. Its workload run gives the activity for power.
- The partition bench checks each result bit for bit, degenerate and exactly
  collinear terms with long bonds included, and measures the initiation
  intervals at the partition's ports. A unit bench of the table measures the
  lookup at its ports and fails above three cycles.
- The review's hazards each have a directed test (design review note).
- Every run of the top bench asserts that no port takes or offers a transfer
  while the logic behind it is in reset. ``term_ready``, ``pos_ready`` and
  ``frc_valid`` stay low from the fourth ``clk_core`` edge of a core reset to the
  end of the accumulator clear. ``reg_ack`` stays low from the fourth ``clk_reg``
  edge of a register reset to its end, and a core-domain access raised while the
  core domain is held in reset is not acknowledged before that reset ends.
- Each rule of the interface note for requests that meet has a directed test.
  Each test checks the rule as written, against the results of the unit model.

Resets are applied at the minimum lengths of the interface note unless a test
says otherwise. The table gives the directed tests with their top bench runs and
the results of the last sign-off run of the top bench.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Test
     - Run
     - Result
   * - Core reset in mid-traffic, long and at the minimum length
     - ``test=resets``
     - The term offered across it is taken after the clear, and the next batch
       drains as the model gives. Pass.
   * - Core reset during a drain that the host holds off
     - ``test=resets``
     - The drain is dropped, STATUS then reads idle, and the next drain is empty.
       Pass.
   * - Register reset in mid-traffic
     - ``test=resets``
     - A STATUS read cut short is not acknowledged, ``TBL_DATA0`` to
       ``TBL_DATA3`` read 0 afterwards, and the traffic drains as the model gives.
       Pass.
   * - Each reset alone and both together at their minimum lengths, from random
       states
     - ``test=resets``
     - Six trials at random points of traffic, with a STATUS read or a drain
       request in flight, each followed by a batch. Pass.
   * - Term, position, drain and register access in the first cycle after a core
       reset
     - ``test=resets``
     - The term and the first position are taken 131 cycles after the reset ends,
       at the end of the clear. The drain returns 1,024 zero beads, and STATUS
       reads 0x4. Pass.
   * - Term, position, drain and register access in the first cycle after a
       register reset
     - ``test=resets``
     - The term and the first position are taken on the first edge. The drain
       returns the batch accepted before the reset, and ID and STATUS read
       correctly. Pass.
   * - Each reset alone and both together at their minimum lengths, started in
       each cycle of a STATUS read and of a table commit
     - ``test=sweep``
     - A read cut by a core reset is performed again, and a commit cut by a core
       reset writes the new entry. Pass.
   * - Table commit against lookups of the same type
     - ``test=midtraffic``, ``test=energy``, ``test=directed``
     - Terms accepted before ``term_ready`` falls read the old entry and terms
       accepted after it the new one. Pass.
   * - Energy read against energy updates
     - ``test=energy``
     - Every snapshot during traffic is a whole number of terms. Pass.
   * - Energy clear against energy updates
     - ``test=energy``
     - After a clear in traffic the sum holds between the terms accepted after
       the acknowledge and those not retired before the clear. Pass.
   * - Drain against accumulation, and a drain request during a drain
     - ``test=midtraffic``
     - Drains at five offsets into a stream hold exactly the terms accepted
       before ``term_ready`` fell. A second request starts no second drain. Pass.
   * - Drain request during the accumulator clear
     - ``test=resets``
     - The drain waits for the clear and returns zeros. Pass.
   * - Position load against a gather of the same bead
     - ``test=directed``, ``test=resets``
     - No position is taken in an open batch, and a position taken on the edge
       of the batch's first term is part of the batch. Pass.
   * - Repeated beads in flight
     - ``test=repeats``, ``test=random``
     - Beads hit again 1 to 4 terms later in every bank, and beads named twice
       in one term, drain as the model gives. Pass.
   * - Register access against either reset
     - ``test=sweep``, ``test=resets``, ``test=directed``
     - As in the reset rows, and a commit waiting behind a drain is cancelled by
       a register reset. Pass.
   * - Drain request across a core reset, the reset started in each eighth of a
       ``clk_reg`` cycle from before the request to the host's sampling of the
       acknowledge, at the minimum length and two ``clk_reg`` cycles longer, with
       ``clk_reg`` at 10 ns
     - ``test=drain_resets``
     - Every acknowledged drain is followed by 1,024 zero beats after the clear,
       and STATUS then reads idle. ``reg_ack`` rises no later than the second
       ``clk_reg`` edge after ``rst_core_n`` falls. Pass.
   * - The same sweep with ``clk_reg`` at 50 ns and the next batch offered from
       the release of ``rst_core_n``
     - ``test=drain_resets_next``, and in ``make bench-late`` with
       synchronizers that resolve one edge late at random
     - Every owed drain is offered before any term of the next batch is taken
       and returns 1,024 zero beats. The readies rise no earlier than the 131st
       edge and, with no drain owed, within the Resets section's bound. Pass.
   * - Collinear dihedrals with long bonds in every partition
     - ``test=directed``
     - Lines with k = j + m b1 (m = 3, 4, 5), l = k + 3 b2 and (i, j, i, l) drain
       zero forces and add v_lo of interval 32; controls one LSB off the line
       do not. Pass.
   * - Sustained dihedrals at 6 lanes
     - ``test=workload`` of ``make bench-lanes6``
     - 500.0 dihedrals and 666.7 angles per 1,000 cycles. Pass.
   * - Closing partition reopens when another partition takes its kind first
     - ``test=dispatch``
     - Played from each of the nine start cycles of the angle interval. The
       dihedrals wait 101 to 106 cycles for partition 0 to drain, and after that
       no angle waits more than 18 cycles (10 seen). Pass.

Partition interface
-------------------

Each of the four partitions (``btu_part``, instances ``u_part0`` to ``u_part3``)
is hardened once. Every port is registered next to its pin on both sides of the
boundary, so each link is one flop-to-flop path. A ready signal would then arrive
two cycles late, so the links use credits instead.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - core clock
   * - ``rst_core_n``
     - in
     - synchronous reset, active low, from a register at the top
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - four scan chains, stitched by the flow
   * - ``plink_valid``
     - in
     - a gathered term
   * - ``plink_kind``
     - in
     - 0 angle, 1 dihedral
   * - ``plink_type[3:0]``
     - in
     - term type
   * - ``plink_pos[255:0]``
     - in
     - bead k's position in bits 64k+63 to 64k, ``{1'b0, z, y, x}``; bead 3 is zero for an angle
   * - ``plink_credit``
     - out
     - one pulse for each freed slot of the four-entry input buffer
   * - ``flink_valid``
     - out
     - a result
   * - ``flink_frc[255:0]``
     - out
     - the force on bead k in bits 64k+63 to 64k, ``{1'b0, fz, fy, fx}``; bead 3 is zero for an angle
   * - ``flink_energy[31:0]``
     - out
     - the term's energy, two's complement
   * - ``flink_credit``
     - in
     - one pulse for each freed slot of the top's four-entry result buffer for this partition
   * - ``tbl_valid``
     - in
     - a table write beat
   * - ``tbl_addr[10:0]``
     - in
     - ``{type[3:0], interval[5:0], half}``
   * - ``tbl_data[63:0]``
     - in
     - half 0: ``{derivative, potential}`` at the lower knot; half 1: the same at the upper knot
   * - ``tbl_done``
     - out
     - one pulse when both macros of the entry have been written

Credits. The sender starts with no credit and may send one beat per credit it
holds. The receiver pulses its credit output once for each slot it frees. After
its reset ends the partition pulses ``plink_credit`` four times, once a cycle, and
the top likewise pulses each ``flink_credit`` four times after its own reset.

Results. A partition returns its results in the order in which it received the
terms, so the top keeps each term's bead indices in a FIFO per partition.

Kind. ``plink_kind`` may change only when the partition holds no term: the top
changes a partition's kind only after every result of the old kind has returned.

Table writes. The top sends half 0 and then half 1 of an entry, in consecutive or
separate cycles, only while the partition holds no term. The partition stages
half 0, writes both macros of the pair in one cycle after half 1 arrives, and then
pulses ``tbl_done``. An entry ``{type, interval}`` lives in bank ``type[3:2]`` at row
``{type[1:0], interval}``. The low macro of the bank's pair holds half 0 and the
high macro half 1.

Lookup. The registered interval index ``{type, interval}`` reaches the registered
128-bit coefficients exactly three cycles later: the bank address is registered
at the first edge, the macros sample it at the second, and the coefficient
register captures both macros' outputs at the third.
