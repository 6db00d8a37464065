Core restart after a core reset
===============================

The repair of a drain acknowledged across a core reset (record "RTL repairs") sent the owed drain again
once the register front end saw ``rst_core_n`` high, about three ``clk_reg`` cycles after the release. The
core knew nothing of it and raised ``term_ready`` on the 131st ``clk_core`` edge. Whenever three
``clk_reg`` cycles and the core's synchronizer exceed the clear, that is above a ``clk_reg`` period of about
42 ``clk_core`` periods, the next batch's terms came in ahead of the owed drain, which then returned their
forces.

Repair
------

We added a restart handshake (commit ``9ec7816``). After its reset the core raises ``core_up`` once it has
seen the front end's ``front_go`` low, and opens its term and position ports only when ``front_go`` is seen
high again. The front end raises ``front_go`` from the synchronized ``core_up`` and ``core_run``, and holds
it low while a drain is owed or is being sent again. The owed drain is therefore answered, and has started,
before the core can take a term, at any clock ratio. Waiting for ``front_go`` to fall first keeps a release
from before the reset from being taken. At the rated clocks the handshake ends inside the clear, so the
readies still rise on the 131st edge. The interface's Resets section gives the bound.

Tests
-----

``drain_resets_next`` runs in the top bench's resets entry, after the bench switches ``clk_reg`` to 50 ns
(``+next_reg_ns``). It sweeps the core reset across a drain write as ``drain_resets`` does, and offers the
next batch's terms without a gap from the release.

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL before the repair
     - RTL after it
   * - ``+test=resets,drain_resets,drain_resets_next +next_reg_ns=50``
     - fails: a term accepted on edge 132 ahead of owed drains offered on edges 239 to 378, which
       returned 12 to 54 beats with a force
     - passes: 104 points, 48 owed drains, each offered on edges 141 to 161 and all zero; readies
       without an owed drain on edge 153 at the latest (bound 263)
   * - the same with late synchronizers (``make bench-late``)
     - not run
     - passes: 1,509 late edges over six synchronizers, 15 resets ended with the old release still
       high, readies without an owed drain on edge 253 at the latest

In a zero-delay run the front end's release always falls before a minimum-length reset ends, so the core's
wait for it to fall is never needed. ``make bench-late`` builds the bench with ``BTU_TB_LATE_RESOLUTION``,
which lets each synchronizer's first stage keep its old value for one edge at random. With the wait removed
from ``btu_ctrl`` in a scratch copy (``if (front_go)`` for ``if (core_up && front_go)``), that run fails: the
readies rose on edge 132, before the fourth edge after the release, and an owed drain came after terms of
the next batch. The sign-off bench also runs on netlists, so it is built without the define, and the
sign-off's mutant of that condition survives there (below).

Results
-------

- CI dry run at ``7329c75`` (29 min 26 s, empty HOME): every target passed. The top bench's 12 entries took
  47 s together, over the 40 s that the sign-off's note asks for.
- Mutants on the current RTL: partition 28 of 30 and 18 of 20 (survivors 8, 28, 90, 108, as before); top
  28 of 30 and 18 of 20. The top's survivors are 3 (a quotient bit of ``u_part1``'s collinearity test
  stuck at 1), 29, 105, and 108, ``core_up`` stuck at 1 in the condition above, which only the
  late-synchronizer run catches.
- Survivor 3 has since a test: the directed vectors end with 63 collinear and near-collinear dihedrals with
  long bonds (commit ``a7287eb``), 15 or 16 for each partition. A scratch RTL with bit 15 of that quotient
  stuck at 1 fails the directed run on 12 terms (48 beads) and passed it with the old vectors. In the CI dry
  run at ``545327f`` (28 min 54 s, beside the partition's ECO route) the top's mutants came to 29 of 30 and
  18 of 20, with survivors 29, 105 and 108.

Ready rules after the restart handshake
---------------------------------------

The interface's Term port and Position port sections listed every cause of a low ready but not the wait for
the front end's release after a core reset, and the Resets section bounded that release only when
``rst_reg_n`` was high at the release of ``rst_core_n``. Both port sections now name the wait, and the bound
counts from the later of the two releases. In ``btu_regif`` the release (``front_go``) is a register on
``clk_reg`` whose inputs are the two-stage copies of ``core_up`` and ``rst_core_n`` and the owed-drain state,
all held in the register reset, so the same count of ``clk_reg`` edges follows whichever reset ends last.
This change is to the documents alone; no RTL, test or layout changed, and no run was made for it.
