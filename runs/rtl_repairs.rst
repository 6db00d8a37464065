RTL repairs: collinear dihedrals, a drain across a core reset, records at 6 lanes
==================================================================================

Three faults of the RTL were repaired in one change, which is laid out again at both
levels. Each has a test that fails on the RTL before the repair (commit ``6c625b0``
for the top, ``07f5aee`` for the partition) and passes after it.

Collinear dihedrals with long bonds
-----------------------------------

The zero test of a dihedral was made on the cross products of the normalized
vectors. A vector with a component of 2^17 or more is shifted right on its own, so
exactly collinear beads left M and N non-zero and took the normal steps. The test
is now made exactly on b1 x b2 and b2 x b3 (arithmetic note, Degenerate terms), and
a zero M or N stays degenerate, so no other result changes. The top's random vectors,
written again by the repaired model, change in 267 lines of ``random1`` and 3 of
``random2``, which is how the top bench would have caught the fault.

.. code-block:: text

   before:  fail run/test=collinear: BENCH FAIL collinear: record 49 energy 00000000, model fffcc7e5 (cycle 340)
   after:   PASS  bench        12 of 12 items passed
   model before:  collinear: 31 lines, 30 one LSB off, 24 failed
   model after:   collinear: 31 lines, 30 one LSB off, 0 failed

The lines with b2 = 4 b1 cannot fail before the repair, since a shift by two keeps
the vectors parallel; they guard against a regression only.

The test's hardware took five forms before it fitted the partition's area and
timing, each synthesized by the flow.

.. list-table::
   :header-rows: 1

   * - Partition synthesis
     - Cells
     - Area with macros (um2)
     - Result
   * - before the repair
     - 72,797
     - 15,569
     -
   * - six datapaths at once
     - 83,166
     - 16,900
     - near 58% of the core once routed; stopped at placement
   * - one datapath, the quotient negated in its second stage
     - 74,102
     - 15,795
     - tree step: setup -63.5 ps (flow SDC, SS) on every quotient register
   * - K only in the second stage, the product shifted in each of six compares on 44 bits
     - 76,036
     - 15,984
     - placed at 52.4%; stopped
   * - the same compares on 27 bits behind a range test
     - 75,573
     - 15,930
     - placed at 52.1%; stopped
   * - the quotient unnegated in the second stage, compares on 22 bits
     - 74,706
     - placed, and laid out from there

The quotient registers' phase clocks arrive about 90 ps before the launching
flops' clock, which the second form's path paid on top of three carry chains:

.. code-block:: text

   u_core.u_dihedral.g_exact[0].g_component[0].quotient[22]$_DFF_P_/D  1330.21 1393.75  -63.54 (VIOLATED)
       448.9  clock network delay (propagated)  launch
       358.4  clock network delay (propagated)  capture

The routed partition of the earlier RTL grew by about 1.8 points of utilization
from placement to its ECO, so placed utilization above about 52% would leave the
routed one over the ceiling of 54%, which is why the third and fourth forms were
stopped. With 279 um2 more, placed at 52% and rounded to 2.16 um as the
constraints note derives the outline, the core is 196.56 x 168.48 um and the
partition 200.88 x 172.80 um. The top follows at 486.00 x 378.00 um (183,708 um2,
1.286:1). A trial floorplan and placement of the top with the placed partition's
views passes our floorplan check at that outline.

The tree step of the new partition also stopped in ``cts_post.tcl``'s first
``repair_design`` with ORD-2018 (Pin is not ITerm or BTerm or modITerm), right
after the scan restitch had deleted a chain of three repeaters left on an old hop.
Deleting them with their pins disconnected first stopped the same way, and keeping
them let the repair run, so the restitch now lists them and the hook deletes them
after its last repair and report.

A drain acknowledged across a core reset
----------------------------------------

The front end took any synchronized acknowledge as the answer, so a drain whose
acknowledge the core raised just before its reset was acknowledged and then lost in
the reset. The front end now synchronizes ``rst_core_n`` itself, takes an
acknowledge only while the core is seen out of reset, and sends an acknowledged
drain again once the core runs when the reset follows it within the acknowledge's
window. The top bench's ``drain_resets`` sweeps the reset, at the minimum length and
two ``clk_reg`` cycles longer, in eighths of a ``clk_reg`` cycle across a
``CONTROL`` drain write.

.. list-table::
   :header-rows: 1

   * - RTL
     - Sweep at ``clk_reg`` 10 ns
     - Latest ``reg_ack`` rise after the reset's fall
   * - before
     - 52 of 104 points acknowledged without a drain; bench 16 of 17
     - edge 3 (edge 4 at 2 ns)
   * - after
     - every acknowledged write followed by 1,024 zero beats; bench 17 of 17
     - edge 2 at 10 ns and at 2 ns

Not tested: both resets together against an owed drain. A register-port reset
cancels the owed drain, as the interface note says.

Records per partition at 6 lanes
--------------------------------

The streamer gave each partition 16 records, and at 6 lanes a stream of dihedrals
needs more to keep the input buffer full. A probe of the top bench at 4 lanes timed
every record from its push to its pop, and the retire follows the pop by one edge.

.. code-block:: text

   workload  kind 1 min 110 max 148 n 1280      (D_END 104)
             kind 0 min 77  max 102 n 1280      (A_END 70)
   random1   kind 1 min 109 max 155 n 272
             kind 0 min 75  max 110 n 428

Six cycles outside the engine, the input buffer's four terms and the longest round
trip in each kind's interval give 14 records at 4 lanes and 20 at 6.

.. list-table::
   :header-rows: 1

   * - Run (``make bench-lanes6``, workload at 6 lanes)
     - Angles per 1,000 cycles
     - Dihedrals per 1,000 cycles
   * - before
     - 666.7
     - 470.6 (fails)
   * - after
     - 666.7
     - 500.0

At 4 lanes the top bench gives the same figures as before (angles 444.4, dihedrals
333.3, the A A A D D batch 208.3).

Mixed batches
-------------

The top bench's mixed test was played with its generator changed, in a scratch copy,
to three other mixes at 4 lanes (run mix-variants-1). The committed test keeps the
A A A D D batch.

.. list-table::
   :header-rows: 1

   * - Batch
     - Terms per 1,000 cycles
   * - A A A D D
     - 208.3
   * - A A A D D D
     - 166.5
   * - A D D D D D D D
     - 285.8
   * - A D
     - 333.3

Mutants
-------

The partition's mutants after the repair: 28 of 30 caught (all) and 18 of 20
(control), with the same four survivors as before.
