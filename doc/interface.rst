Bonded-term unit: interface
===========================

The bonded-term unit (BTU) takes angle and dihedral term descriptors, gathers the
positions of their beads from its own position cache, computes each term's energy
and the forces on its beads from tabulated potentials, and accumulates the forces
per bead and the energies per term type. The host loads positions, streams terms,
starts a drain that returns the accumulated forces, and reads the energies. Tables
and energies are reached through a register port on a clock of its own.

This note gives everything that is visible at the ports and registers. The
arithmetic of one term, bit for bit, is in the arithmetic note.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - core clock, 1.0 GHz; everything except the ring and the register front end
   * - ``rst_core_n``
     - in
     - core reset, active low, asynchronous to every clock
   * - ``clk_ring``
     - in
     - ring clock, 1.1 GHz; the two ring stages only
   * - ``clk_reg``
     - in
     - register-port clock, 100 MHz
   * - ``rst_reg_n``
     - in
     - register-port reset, active low, asynchronous to every clock

The three clocks are asynchronous to one another, and any ratio between them is
allowed. Each reset is synchronized into its own domain by two flops and then acts
synchronously. The ring has no reset.

Term port
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``term_valid``
     - in
     - descriptor on ``term_data`` is valid
   * - ``term_ready``
     - out
     - the unit accepts a descriptor on this edge
   * - ``term_data[63:0]``
     - in
     - term descriptor

A descriptor is accepted on a rising edge of ``clk_core`` where ``term_valid`` and
``term_ready`` are both high. No other edge transfers, so a descriptor that has not
been taken may be changed or withdrawn. The position port works the same way with
``pos_valid`` and ``pos_ready``. Both ready outputs are registered and do not depend
combinationally on ``term_valid`` or ``pos_valid``.

The descriptor format:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``bead0``
     - first bead (angle: end bead i)
   * - 19:10
     - ``bead1``
     - second bead (angle: vertex j)
   * - 29:20
     - ``bead2``
     - third bead (angle: end bead k)
   * - 39:30
     - ``bead3``
     - fourth bead (dihedral only; ignored for an angle)
   * - 43:40
     - ``type``
     - term type, selects the table
   * - 44
     - ``kind``
     - 0 angle (beads 0, 1, 2), 1 dihedral (beads 0, 1, 2, 3)
   * - 63:45
     - reserved
     - ignored

A term may name the same bead twice. Its beads are then gathered over more than
one cycle, like any beads that share a bank. The term is degenerate (the arithmetic
note gives the result) only where the repeat makes a vector zero or the beads
collinear, as in an angle (i, i, k) or (i, j, j) and a dihedral (i, i, k, l),
(i, j, j, l), (i, j, k, k), (i, j, i, l) or (i, j, k, j). Other repeats take the
normal steps. For example an angle (i, j, i) gives cos θ = 1, and a dihedral
(i, j, k, i) is an ordinary dihedral. A bond component of exactly 2^20 (half the
box) keeps its sign when the bond is reversed, so (i, j, i, l) or (i, j, k, j) with
such a bond need not be degenerate.

``term_ready`` is low while the core domain is in reset, during the accumulator
clear that follows a core reset (128 cycles), after a core reset until the register
front end releases the core (Resets), from the arrival of a drain request in the
core domain until the drain completes, and from the arrival of a table commit until
it completes. It is also low while the term skid buffer is full.

Position port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pos_valid``
     - in
     - a bead position is offered
   * - ``pos_ready``
     - out
     - the unit accepts the position on this edge
   * - ``pos_bead[9:0]``
     - in
     - bead index
   * - ``pos_data[63:0]``
     - in
     - ``{1'b0, z[20:0], y[20:0], x[20:0]}``, bit 63 ignored

Coordinates are unsigned 21-bit fractions of a periodic box, so a difference is
taken modulo 2^21 and read as a signed 21-bit value (minimum image). One position
is written per accepted transfer, and a later write to the same bead replaces the
earlier one. Reset never clears the position cache.

Positions belong to a batch of terms. A batch opens when its first term is
accepted and closes when the drain that follows it completes. ``pos_ready`` is low
only while the core domain is in reset, during the accumulator clear, after a core
reset until the register front end releases the core (Resets), and while a batch is
open. A table commit or a drain leaves it high when no batch is open. A
position accepted on the same edge as the first term of a batch is part of that
batch. A pause in the term stream does not end a batch.

When a drain completes, ``term_ready`` and ``pos_ready`` rise on the ``clk_core``
edge after the one that takes the last beat (``term_ready`` stays low while a
table commit waits).

Force port
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``frc_valid``
     - out
     - a bead's accumulated force is offered
   * - ``frc_ready``
     - in
     - the host takes it on this edge
   * - ``frc_bead[9:0]``
     - out
     - bead index
   * - ``frc_data[63:0]``
     - out
     - ``{1'b0, fz[20:0], fy[20:0], fx[20:0]}``
   * - ``frc_last``
     - out
     - high with bead 1023

A drain returns beads 0 to 1023 in order, one per accepted transfer, and clears
each bead's sum as it goes. Each force component is the sum, modulo 2^21, of the
contributions of every term accepted before ``term_ready`` fell for the drain, so
the order in which terms retire does not change the result. ``frc_valid`` is low
outside a drain. The host may hold ``frc_ready`` low for any time. The offered
beat then stays on the port, with ``frc_valid`` high and ``frc_bead``, ``frc_data``
and ``frc_last`` held, until it is taken.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - request, held high until ``reg_ack`` is seen high
   * - ``reg_we``
     - in
     - 1 write, 0 read; held with ``reg_req``
   * - ``reg_addr[15:0]``
     - in
     - word address; held with ``reg_req``
   * - ``reg_wdata[31:0]``
     - in
     - write data; held with ``reg_req``
   * - ``reg_ack``
     - out
     - acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - read data, valid while ``reg_ack`` is high

The port is a four-phase handshake on ``clk_reg``. The host raises ``reg_req`` with
the access. The unit raises ``reg_ack`` once the access is done, the host lowers
``reg_req``, and the unit lowers ``reg_ack``. The host raises the next request only
after it has seen ``reg_ack`` low. Because ``rst_reg_n`` passes two synchronizer
flops, ``reg_ack`` falls at most three ``clk_reg`` edges after ``rst_reg_n`` is
asserted, and stays low until the register front end has left reset. Likewise
``term_ready``, ``pos_ready`` and ``frc_valid`` are low from the fourth
``clk_core`` edge after ``rst_core_n`` is asserted.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Contents
   * - 0x0000
     - ``ID``
     - R
     - register
     - ``{16'h4254, 8'h01, 8'(LANES)}``
   * - 0x0001
     - ``STATUS``
     - R
     - core
     - Bit 0 idle, which is 0 during the accumulator clear. Bit 1 drain in
       progress, set from the drain request's arrival in the core until the drain
       completes, including while it waits for terms to retire. Bit 2 accumulator
       clear in progress. Bit 3 batch open (``pos_ready`` low because terms were
       accepted). Other bits 0.
   * - 0x0002
     - ``CONTROL``
     - W
     - core
     - bit 0: start a drain; bit 1: clear all energy sums; other bits ignored
   * - 0x0010 to 0x0013
     - ``TBL_DATA0`` to ``TBL_DATA3``
     - R/W
     - register
     - the staged table entry, word k is bits 32k+31 to 32k of the 128-bit entry
   * - 0x0014
     - ``TBL_COMMIT``
     - W
     - core
     - bits 9:0 the entry ``{type, interval}``; writes the staged entry into the
       tables of all four partitions
   * - 0x0100 + 2t
     - ``ENERGY_LO[t]``
     - R
     - core
     - copies the 48-bit energy sum of type t, which wraps modulo 2^48, into the
       snapshot register and returns its bits 31:0
   * - 0x0101 + 2t
     - ``ENERGY_HI[t]``
     - R
     - core
     - bits 47:32 of the snapshot, sign-extended to 32 bits

Reads of other addresses return 0 and writes to them are ignored. Writes to
read-only registers are ignored, and reads of ``CONTROL`` and ``TBL_COMMIT``
return 0. Every access is acknowledged.

Accesses in the register domain are acknowledged two ``clk_reg`` cycles after
``reg_req`` is sampled high. Accesses in the core domain cross to the core and
back through synchronizers. The core performs them in arrival order, one at a
time:

- ``STATUS`` and ``ENERGY_*`` reads and ``CONTROL`` writes are performed as soon as
  they arrive. A drain request makes ``term_ready`` fall at once, and the
  acknowledge does not wait for the drain.
- A ``TBL_COMMIT`` waits until the unit is idle: every accepted term retired and
  accumulated, no drain in progress. ``term_ready`` is low from its arrival. The
  128-bit entry is then sent to all four partitions, and the acknowledge is given
  when all four have written both macros of the entry.
- The ``ENERGY_LO`` read copies the whole sum, so a following ``ENERGY_HI`` read
  returns the upper bits of the same value even if results have been added in
  between. The snapshot register is shared by all types.

Table entry format
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Register
     - Contents
   * - 31:0
     - ``TBL_DATA0``
     - potential at the interval's lower knot
   * - 63:32
     - ``TBL_DATA1``
     - derivative at the lower knot
   * - 95:64
     - ``TBL_DATA2``
     - potential at the upper knot
   * - 127:96
     - ``TBL_DATA3``
     - derivative at the upper knot

The formats of the potential and derivative are in the arithmetic note. Reset
never clears the tables.

Ring pass-through
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_in[287:0]``
     - in
     - ring segment, west edge
   * - ``ring_out[287:0]``
     - out
     - ring segment, east edge, same bit order

``ring_out`` equals ``ring_in`` delayed by exactly two rising edges of
``clk_ring``. The two stages have no enable and no reset.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - 1 shifts every chain; 0 in functional mode
   * - ``scan_in[23:0]``
     - in
     - chain inputs
   * - ``scan_out[23:0]``
     - out
     - chain outputs

Chains 0 to 15 are the partitions' (partition p owns chains 4p to 4p+3), 16 to 20
are top chains on ``clk_core``, 21 and 22 are the ring stages on ``clk_ring``, and
23 is the register front end on ``clk_reg``. No chain mixes clock domains. The
chains are stitched by the flow. In the RTL the scan outputs are tied low. While
``scan_en`` is high every clock gate is open.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles or 3 ``clk_reg`` cycles, whichever is longer
     - clears the core domain (streamer, dispatch, partitions' control, scatter,
       accumulator pipelines, energy sums, the ``ENERGY`` snapshot register, drain
       and the core side of the register crossing), then clears the accumulators
       (128 cycles) before ``term_ready`` and ``pos_ready`` rise, and opens those
       ports only once the register front end has released the core (below). An
       ``ENERGY_HI`` read returns 0 until an ``ENERGY_LO`` read has been performed.
   * - ``rst_reg_n``
     - 8 ``clk_reg`` cycles or 5 ``clk_core`` cycles, whichever is longer
     - clears the register front end and ``TBL_DATA0`` to ``TBL_DATA3``; an access
       in progress is dropped without an acknowledge

The minimum lengths cover both clocks because each side of the register crossing
must see the other side's handshake settle. A core reset must last until the
register front end has seen it through its own two synchronizer stages of
``clk_reg``, and a register-port reset must outlast the core's withdrawal of an old
acknowledge.

Reset never clears the position cache or the tables. ``ID`` and ``TBL_DATA``
accesses need only the register domain, and are acknowledged while the core
domain is in reset.

The register front end takes a core-domain acknowledge only while its own
synchronized copy of ``rst_core_n`` is high. An access that the core performed
before its reset acted can therefore still be acknowledged, with its result from
before the reset. ``reg_ack`` then rises no later than the third ``clk_reg`` edge
after ``rst_core_n`` is asserted (the second when the assertion meets the
synchronizer's setup time). The access is not performed again. A drain so acknowledged is sent to the core
again by the front end, without a second acknowledge, and starts after the
accumulator clear, so it returns zero for every bead. A drain acknowledged less than
one ``clk_reg`` cycle before ``rst_core_n`` is asserted may be sent again as well. Any
other core-domain access that meets a core reset is performed again in full after
the reset ends (a table commit is repeated from the staged words, which the core
reset does not touch), and only then acknowledged. A host request that arrives
while the front end sends such a drain waits for it, and a register-port reset
cancels it.

After a core reset the core opens its term and position ports only once the
register front end has released it. The front end releases the core once it is out
of its own reset, has seen ``rst_core_n`` high through its two synchronizer stages,
and has sent any drain that it owes and seen that drain acknowledged. An owed drain
therefore starts before any term is accepted after the reset, at any ratio of the
clocks. ``term_ready`` and ``pos_ready`` rise on the 131st ``clk_core`` edge after
``rst_core_n`` is released or four to five ``clk_core`` edges after the front end's
release, whichever is later. When no drain is owed, the front end releases the core
at most five ``clk_reg`` cycles and eight ``clk_core`` cycles after the later of the
releases of ``rst_core_n`` and ``rst_reg_n``. When ``rst_reg_n`` was already high at
the release of ``rst_core_n``, the readies therefore rise on the 131st edge whenever
the ``clk_reg`` period is at most 23 ``clk_core`` periods, as at the rated clocks.

If ``rst_reg_n`` acts while a core-domain access is pending, the core sees the
synchronized request fall. A request that is still waiting (a table commit behind
a busy unit) is cancelled and has no effect. A request already being performed
finishes in a bounded time (two beats and the partitions' table write, under
16 ``clk_core`` cycles). The register front end raises no new
request until the core has answered the old one, so a later access never takes an
old acknowledge. The core copies the access's address and data on arrival, from
registers in the register domain that are held while the request is high.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is fixed as
the table gives, or the order is free and every order gives the same result.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A table commit and lookups of the entry's type
     - Never overlap. Terms accepted before ``term_ready`` falls for the commit
       read the old entry, and terms accepted after it rises read the new one. No
       term reads a partly written entry.
   * - An energy read and a result that retires
     - The ``ENERGY_LO`` read copies the sum on one edge. A result that reaches
       the sums on that edge or later is not in the copy. A snapshot is always
       the sum of a whole number of retired results.
   * - An energy clear and a result that retires
     - The clear zeroes all 16 sums on one edge. A result that reaches the sums
       on that edge is cleared with them, and later results add to zero.
   * - A drain and accumulation
     - The drain starts only after every term accepted before ``term_ready`` fell
       has been accumulated, and no term is accepted until it completes.
   * - A drain request and a pending or running drain
     - The request has no further effect.
   * - A drain request and the accumulator clear after a core reset
     - The drain starts after the clear and returns zero for every bead.
   * - A position write and a gather of the same bead
     - Never overlap, since positions are taken only between batches. A position
       taken on the edge of a batch's first term is part of that batch.
   * - Terms in flight that name the same bead, or one term that names a bead
       twice
     - Every contribution is added, modulo 2^21 per component. The order of the
       additions is free and does not change the sum.
   * - A register access and a core reset
     - ``ID`` and ``TBL_DATA`` accesses are unaffected. A core-domain access is
       either acknowledged with its result from before the reset, up to the third
       ``clk_reg`` edge after ``rst_core_n`` is asserted, or performed again in full
       after the reset, as the Resets section gives. A drain acknowledged across the
       reset runs after the accumulator clear.
   * - A register access and a register reset
     - An access in progress is dropped without an acknowledge. A core-domain
       request that still waits is cancelled, and one being performed finishes,
       as the Resets section gives.
   * - Two register accesses
     - Never overlap. The host raises a request only after the previous
       acknowledge has fallen, and the core performs core-domain accesses in
       arrival order.
