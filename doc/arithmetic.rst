Bonded-term unit: arithmetic
============================

Each partition turns the bead positions of one term into the term's energy and the
force on each of its beads. This note defines that arithmetic bit for bit. The
reference model (``model/btu_term.py``) implements exactly these steps in Python
integers, and the partition's engine must match it on every bit of every result.
The float error of the result is bounded at the end.

We write ``>>`` for an arithmetic right shift (floor), ``<<`` for a left shift, and
``sat(v, n)`` for saturation to an n-bit two's complement value. Every product
that enters a multiplier is an 18-bit signed operand unless the text says
otherwise.

Formats
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Unit
   * - bead coordinate
     - 21-bit unsigned
     - box / 2^21 (one coordinate LSB)
   * - table potential ``v_lo``, ``v_hi``
     - 32-bit two's complement
     - one energy LSB
   * - table derivative ``d_lo``, ``d_hi``
     - 32-bit two's complement
     - energy LSB per interval (dV/dt, with t running from 0 to 1 across the interval)
   * - term energy ``flink_energy``
     - 32-bit two's complement, saturated
     - one energy LSB
   * - force component
     - 21-bit two's complement, saturated per partial term
     - 2^-8 energy LSB per coordinate LSB
   * - dihedral angle φ
     - 20-bit two's complement
     - 2^-20 turn
   * - Hermite fraction T
     - 16-bit unsigned, t = T / 2^16
     -

A table entry is 128 bits: ``v_lo`` in bits 31:0, ``d_lo`` in 63:32, ``v_hi`` in
95:64 and ``d_hi`` in 127:96. The two knots of interval i lie at table coordinate
u = i and u = i + 1, and the derivatives are per unit of u. A table that is
continuous across its intervals therefore repeats each knot in two entries.

Bead vectors
------------

Differences are taken per component modulo 2^21 and read as signed 21-bit values,
which is the minimum image in the periodic box.

.. list-table::
   :header-rows: 1

   * - Kind
     - Vectors
   * - angle (beads i, j, k)
     - a = r_i - r_j, b = r_k - r_j
   * - dihedral (beads i, j, k, l)
     - b1 = r_j - r_i, b2 = r_k - r_j, b3 = r_l - r_k

Each vector is normalized on its own into 18-bit lane operands with a common
shift for its three components. Let ``m`` be the OR over the components of ``c``
for c >= 0 and ``~c`` for c < 0, and ``p`` the position of its leading one (-1 if m
is 0). The shift is s = 16 - p, so s lies in -4 to 17, and each component becomes
``c << s`` or ``c >> -s``. The largest component then uses the full 18-bit signed
range and a left shift is exact. A right shift floors and never saturates. The
vector's length in coordinate LSBs is the normalized length times 2^-s.

The same rule, with the target width stated, normalizes every other quantity
below that is written ``norm(...)``: it returns the shifted values and the shift.

Reciprocal square root and reciprocal
-------------------------------------

The squared length q of a normalized non-zero vector lies in [2^32, 3 * 2^34].
With k = 1 when q >= 2^34 and 0 otherwise, the mantissa ``M = q >> (17 + 2k)`` is a
Q2.15 value in [1, 4). A 256-entry seed table is indexed by the seven bits after
the leading one of M, with bit 7 of the index set for M >= 2. Seeds are the
rounded reciprocal root (or reciprocal) of the midpoint of each step, in Q1.16.
One Newton step follows on the lanes.

.. code-block:: text

   rsqrt:  S = (Y0 * Y0) >> 16
           E = M * S
           H = (3 * 2^31 - E) >> 16
           Y = (Y0 * H) >> 16          1/sqrt(q) = Y * 2^-(32 + k)

   recip:  E = M * Y0
           H = (2^32 - E) >> 15
           Y = (Y0 * H) >> 16          1/q = Y * 2^-(48 + 2k)

A zero q gives Y = 0. This one rule makes every degenerate term well defined.

Angle
-----

With A = norm(a) (shift sa) and B = norm(b) (shift sb):

.. code-block:: text

   RA, ka = rsqrt(A.A)                RB, kb = rsqrt(B.B)
   UA = (A * RA) >> (16 + ka)         UB = (B * RB) >> (16 + kb)       unit vectors, Q1.16
   C  = clamp((UA.UB) >> 16, -2^16, 2^16 - 1)                          cos θ, Q1.16
   GI = UB - ((C * UA) >> 16)         GK = UA - ((C * UB) >> 16)

The table coordinate is u = 32 (cos θ + 1). With U = C + 2^16, the interval is
``U >> 11`` and T = ``(U & 2047) << 5``, so cos θ = 1 falls at the top of interval
63. The Hermite step below gives the energy and W = dV/dt. Then, with
``Wn, sw = norm(W)``:

.. code-block:: text

   SI = -((Wn * RA) >> 17)            SK = -((Wn * RB) >> 17)
   F_i = out(SI * GI, 18 + sw + ka - sa)
   F_k = out(SK * GK, 18 + sw + kb - sb)
   F_j = -(F_i + F_k) mod 2^21        F_l = 0

where ``out(P, n)`` rounds half up, ``(P + 2^(n-1)) >> n`` for n > 0 and
``P << -n`` otherwise, and saturates to 21 bits. This is the projection
``F_i = -dV/dx (b̂ - cos θ â) / |a|`` with ``dV/dx = 32 W``, and its mirror for bead k.

Dihedral
--------

With B1, B2, B3 = norm(b1), norm(b2), norm(b3) (shifts s1, s2, s3):

.. code-block:: text

   M  = B1 x B2        N = B2 x B3                       37-bit
   Mn, tm = norm(M)    Nn, tn = norm(N)
   R2, k2 = rsqrt(B2.B2)     (its mantissa M2 is kept)
   IM, jm = recip(Mn.Mn)     IN, jn = recip(Nn.Nn)       j = 2k
   Xn, tx = norm(Mn.Nn)
   PX = Xn * R2,  ex = -tx - 32 - k2
   PY = B1.Nn,    ey = tm

A right shift floors each vector on its own, so exactly collinear beads with a
bond component of 2^17 or more can leave M and N non-zero. The collinearity test
is therefore made on b1 x b2 and b2 x b3 themselves (Degenerate terms).

The angle is ``φ = atan2(|b2| b1.(b2 x b3), (b1 x b2).(b2 x b3))``. Both
operands are divided by ``|b2|``, which leaves PX 2^ex and PY 2^ey. The operand with the
smaller exponent is shifted right by the difference, and the pair is normalized
together to 19 bits. The arctangent is a vectoring CORDIC of 18 shift-add steps
on 23-bit x and y (two guard bits) and a 20-bit angle:

.. code-block:: text

   x, y = X << 2, Y << 2
   if x < 0:  x, y, z = -x, -y, 2^19      else z = 0
   for i in 0 .. 17:
       if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
       else:       x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
   φ = z mod 2^20,  ATAN[i] = round(atan(2^-i) 2^20 / 2π)

The table coordinate is u = 32 (φ/π + 1). With U = (φ + 2^19) mod 2^20, the
interval is ``U >> 14`` and T = ``(U & 16383) << 2``.

After the Hermite step, with ``Wn, sw = norm(W)`` and KPI = round(2^13 32/π) =
83443:

.. code-block:: text

   WK = (Wn * KPI) >> 17                         dV/dφ per radian
   LB = (M2 * R2) >> 15                          |B2| = LB 2^k2
   G  = (WK * LB) >> 17
   GP = (WK * R2) >> 16
   D12n, t12 = norm(B1.B2)    D32n, t32 = norm(B3.B2)
   S1 = (G * IM) >> 16                S4 = -((G * IN) >> 16)
   SP = (((GP * D12n) >> 17) * IM) >> 16
   SQ = -((((GP * D32n) >> 17) * IN) >> 16)
   O1 = out(S1 * Mn, 3 - k2 + jm - tm - s1 + sw)
   O4 = out(S4 * Nn, 3 - k2 + jn - tn - s3 + sw)
   OP = out(SP * Mn, 19 + t12 + k2 + jm - tm - s2 + sw)
   OQ = out(SQ * Nn, 19 + t32 + k2 + jn - tn - s2 + sw)
   F_i = O1                            F_l = O4
   F_j = (-O1 - OP + OQ) mod 2^21      F_k = (-O4 + OP - OQ) mod 2^21

These are the usual dihedral forces: ``F_i = dV/dφ |b2| m / |m|^2`` and
``F_l = -dV/dφ |b2| n / |n|^2``, and the middle beads take ``-(1 + p) F_i + q F_l``
and ``-(1 + q) F_l + p F_i`` with ``p = b1.b2 / |b2|^2`` and ``q = b3.b2 / |b2|^2``
(OP is p F_i, OQ is q F_l). The four forces sum to zero modulo 2^21 for every
term.

Hermite interpolation
---------------------

From the entry (v0, m0, v1, m1) of interval {type, interval} and the fraction T:

.. code-block:: text

   c3 = m0 + m1 - 2 (v1 - v0)          c2 = 3 (v1 - v0) - 2 m0 - m1
   P1 = (c3 * T) >> 16
   P2 = ((c2 + P1) * T) >> 16
   P3 = ((m0 + P2) * T) >> 16
   Q  = ((2 c2 + 3 P1) * T) >> 16
   energy = sat(v0 + P3, 32)           W = m0 + Q

These four products have a 38-bit signed coefficient operand and run on the wide
multiplier. Every intermediate fits 38 bits for any 32-bit entry.

Degenerate terms
----------------

A zero-length vector, for example the same bead named twice, and three collinear
beads of a dihedral have defined results:

- Angle with a = 0 or b = 0. The reciprocal root of zero is zero, so cos θ = 0,
  every force is exactly zero, and the energy is ``v_lo`` of interval 32 of the
  type.
- Dihedral with b1 x b2 = 0 or b2 x b3 = 0 (any zero vector, or collinear beads),
  decided exactly on the minimum-image differences, or with M = 0 or N = 0 after
  normalization. φ is forced to 0, every force is zero, and the energy is ``v_lo``
  of interval 32.
- A collinear angle is not degenerate and takes the normal steps. Its forces
  vanish with the gradient of cos θ, up to rounding.

Forces that overflow saturate per partial term (F_i and F_k of an angle, O1, O4,
OP and OQ of a dihedral), and the middle beads then wrap modulo 2^21.

Engine
------

The engine (``btu_part_core``) computes the steps above on a static schedule. A
term starts only in phase 0 of its kind's initiation interval, and every later
step of the term happens a fixed number of cycles after that start. We count
these cycles as depths: the engine takes the term in cycle 0, the input register
holds it at depth 1, and the normalized bead vectors are ready at depth 3. The
generated multiply schedule (Bonded-term unit: multiply schedule) gives the
interval, the result depth, and the depth and unit of every multiply for each
supported lane count.

Normal operation:

- ``term_take`` is high in a cycle where ``term_avail`` is high, the head's kind
  equals the engine's kind and the phase is 0. The head is taken at the following
  edge. With a stream of one kind the engine therefore takes a term every 36 /
  LANES cycles for angles and every 48 / LANES cycles for dihedrals.
- A head of the other kind waits until no term is in flight. In the first cycle
  in which that holds, the engine changes its kind and restarts the phase, and it
  takes the head in the next cycle.
- ``lookup_index`` is loaded at the end of the coordinate depth. The coefficients
  registered three edges later start the Hermite step, and the fraction travels
  beside the index.
- ``result_valid`` is high for one cycle per term, at the result depth, with
  ``result_frc`` and ``result_energy`` in the same cycle. Results leave in the
  order in which the terms were taken.
- ``engine_empty`` is low from the cycle after a take until the result cycle of
  the last term in flight, inclusive.
- The shell stalls the engine by stopping ``clk``. The phase, the schedule and
  every held value stop with it, so a stall of any length changes no result.

Units per partition:

- ``LANES`` lanes and two auxiliary units, each an 18 x 18 bit signed multiplier.
  A unit selects the operands of the one multiply scheduled in the current
  phase. An angle has 35 multiplies and a dihedral 63. At 6 lanes the lanes
  carry all 35 of an angle and 48 of a dihedral, and the auxiliary units the
  other 15.
- One 18 x 38 bit multiplier for the four Hermite products, shared by both kinds
  at fixed offsets from the coefficients.
- Two output shift units that round and saturate the force products. A unit
  registers its operands, then the shifted product, then the force, so the force
  is registered three edges after the issue cycle.
- The arctangent pipeline of eighteen stages, one rotation each, followed by two
  cycles that sum the arctangents of the steps.
- Five seed tables (three reciprocal root, two reciprocal) and the normalizers.
- The dihedral's collinearity test. The front end keeps the bits that each right
  shift dropped (at most three a component), and the test adds their products with
  the normalized components (shifted copies, no multiplier) to the lanes' M and N,
  so that b1 x b2 and b2 x b3 are compared with zero exactly.

Every multiplier registers its operands. Its first stage forms radix-4 Booth
rows and reduces them in a carry-save tree, the second adds the low 18 bits of
the two rows, and the third adds the high bits, so the product is registered
four edges after the issue cycle.

A value that is read several cycles after it is made is held in registers that
load once per interval, in the phase in which the value appears. Each such
register then holds its term for a whole interval, so a value that waits n cycles
costs n / II registers instead of n. The loads use one clock gate per phase and
kind, enabled only while a term is in flight. Each multiplier has its own clock
gate, enabled while one of its multiplies is in its pipeline. All gates take
``scan_en`` as their test enable.

The engine supports LANES = 4 and 6. At 8 lanes two angles would have to start
in every 9 cycles, which the single-phase schedule cannot express, so
``scripts/gen_schedule.py`` refuses that lane count.

Size and timing
~~~~~~~~~~~~~~~

We synthesize the engine alone with Yosys (``synth -flatten``, then ABC onto the
ASAP7 LVT cells of the SS corner) and count cells after mapping.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flip-flops
     - Clock gates
   * - 4
     - 49,910
     - 11,325
     - 37
   * - 6
     - 54,728
     - 13,685
     - 32

The engine is 2.0 to 2.2 times the 25,000 cells estimated for it. At 6 lanes the
engine alone comes within 1,300 cells of the specification's partition ceiling of
56,000 cells, before the shell and the table unit are added. At 4 lanes it is
about 4,800 cells smaller. A synthesis that keeps the hierarchy (58,621 cells at
6 lanes, since it merges no registers across modules) splits the engine as
follows. The collinearity test is written inside the front end and the dihedral
datapath, so for this split we move the cells of its source lines into modules of
their own before synthesis.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - multipliers (8 of 18 x 18, one of 18 x 38)
     - 13,700
   * - held values
     - 8,800
   * - arctangent
     - 6,100
   * - normalizers
     - 5,200
   * - dihedral datapath logic
     - 5,200
   * - seed tables
     - 4,300
   * - collinearity test, with the front end's dropped bits
     - 3,000
   * - Hermite unit, without its multiplier
     - 2,700
   * - operand selects of the units
     - 2,100
   * - control, table index and result registers
     - 2,000
   * - angle datapath logic
     - 1,900
   * - output shift units
     - 1,600
   * - bead differences
     - 1,500

We judge the engine's timing on the placed and routed partition.

Error bounds
------------

The bounds compare the model with float arithmetic on the same integer
positions and table. They hold for bond lengths of 2^6 to 2^19.9 coordinate LSBs
and, for a dihedral, bend angles between 20 and 160 degrees, as long as no
partial force term nears saturation.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bound
     - Worst seen in 120,000 terms
   * - angle table coordinate u
     - 3.5e-3 interval (cos θ within 1.1e-4)
     - 2.8e-3
   * - dihedral table coordinate u
     - 1.0e-3 interval (φ within 9.8e-5 rad)
     - 7.1e-4
   * - energy, against the exact Hermite at the model's u
     - 4 LSB
     - 2.9
   * - W = dV/dt, against the exact Hermite at the model's u
     - 5 LSB
     - 3.95
   * - force component, with the model's W
     - 3 LSB + 6.0e-4 of the scale
     - 3 LSB + 4.5e-4

The force scale of an angle is ``2^8 |dV/dx| / min(|a|, |b|)``, which is the size of
the forces at a right angle. The scale of a dihedral is the largest component of
F_i, F_l, p F_i and q F_l, because the middle-bead forces are differences of those
terms. The total energy error is the energy bound plus ``|dV/du|`` times the
coordinate bound, and the total force error adds the change of dV/du over the
coordinate bound. ``model/test_btu_term.py`` measures all five quantities over
random chains anywhere in the box, checks the float forces against central
differences of the float energy, checks the degenerate cases, and fails above any
bound.
