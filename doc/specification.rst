==========================
Furlong-ATTN specification
==========================

Furlong-ATTN is one cluster of a torus inference accelerator that runs
context-parallel attention over long sequences. The die carries 96 clusters. A
cluster is eight identical tiles in a mesh of two rows and four columns. Query
rows enter on the west edge and move east through a tile row, one element per
cycle. Blocks of keys enter on the north edge and move south through a tile
column, one dimension of every key in the block per cycle, and the block's
values follow on a lane of their own. Every 64 cycles each tile folds the
query row that passes it into the key block that passes it and sends the row's
updated running max, running sum and output row on to the east. When a row has
met its last key block, a normalizer on the cluster's east edge divides the
output row by the sum and sends it out as BF16.

The fold is the online softmax of FlashAttention as given in Algorithm 1
(Section II-A) of the paper "From Buffers to Registers: Unleashing the
Potential of Fine-Grained FlashAttention via Hybrid-Bonded 3D NPU Co-Design",
with the base-2 exponent of its Section IV-B. Each operator of the algorithm
becomes one unit of the tile, and partial results move between units through
registers, never through a buffer. The cluster is built in ASAP7 for 1.125 GHz
at the SS corner. It has no SRAM and no macro apart from the thermal sensor
that sits in a corner of every tile.

What the cluster shows at its ports and registers is specified in the
companion document "Furlong-ATTN interface". This document covers the
arithmetic, the pipelines, the floorplan, the clocks and the budgets.

Release 1.1 adds two read-only registers, the marked-row counters MARKED0 and
MARKED1, as an ECO on the routed cluster of release 1.0, and sets the revision
in ID to 0x02. Ports, pins, outline, tiles, latencies, budgets, clocks and
modes are the same in both releases, and the text says where one release
differs.


Parameters
==========

All sizes are in one package, ``attn_pkg``. The tiles are instantiated without
parameter overrides.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Name
     - Value
     - Meaning
   * - ``KEYS``
     - 7
     - Keys per block. The architecture accepts 6 to 10, and the trial
       placement set 7 (run record "Keys per block from the trial
       placement").
   * - ``DIM``
     - 64
     - Head dimension, which is also the block period in cycles.
   * - ``ROWS``, ``COLS``
     - 2, 4
     - Tile rows (north to south) and tile columns (west to east).
   * - ``HOP``
     - 3
     - Cycles for every lane to cross a tile.
   * - ``SCORE_W``
     - 43
     - Width of the exact score accumulator.
   * - ``TILE_CHAINS``
     - 16
     - Scan chains per tile.
   * - ``TOP_CHAINS``
     - 20
     - Scan chains of the top's own flops.
   * - ``CHAINS``
     - 148
     - ``ROWS*COLS*TILE_CHAINS + TOP_CHAINS``, the scan pin pairs of the
       cluster.

The stream phases (``PHASE_M``, ``PHASE_L``, ``PHASE_O``, ``PHASE_V``) and the
east edge latency are interface figures and are listed with the streams in the
interface document. A tile does ``KEYS`` score products and ``KEYS`` value
products every cycle, which is ``2*KEYS`` multiply-accumulates per cycle, 14 at
``KEYS`` = 7. The cluster does ``16*KEYS``, which is 112.


The fold
========

For a query row ``q`` of 64 elements, a block of keys ``k_j`` and values
``v_j`` (``j`` below ``KEYS``), and the row state that arrives with the query
row (running max ``m``, running sum ``l`` and output row ``o``), a tile
computes::

    s_j   = sum over d of q_d * k_jd                  (score)
    m'    = max(m, max over unmasked j of s_j)        (new running max)
    P_j   = 2 ^ ((s_j - m') * log2(e) / 8)            (probability)
    b     = 2 ^ ((m - m') * log2(e) / 8)              (rescale factor)
    l'    = b * l + sum over j of P_j
    o'_d  = b * o_d + sum over j of P_j * v_jd

The factor 1/8 is the usual 1/sqrt(64) of scaled dot-product attention. We
keep ``m`` in unscaled score units and fold both 1/8 and log2(e) into one
constant of the exponent unit. When the row has met every block, the
normalizer gives ``O_d = o_d / l``.

A row's state travels with the row as one m word, one l word and 64 o words.
Beside the m word travels the row's count, which says how many clusters the
row still has to fold in, including this one. A count of 0 means the row is
done and passes every tile unchanged. A count of 1 means the row folds in
every tile of this cluster and is then normalized on the east edge, leaving
with a count of 0. A larger count means the row folds in every tile and leaves
the cluster with the count decremented. For example, a row that spans three
clusters enters the first one with a count of 3, leaves it with 2, leaves the
second with 1, and leaves the third normalized with 0. The feeder sends a
row's first pass with ``m`` = -Inf, ``l`` = +0 and 64 o words of +0.


Number formats and rounding
===========================

Everything below is bit-exact. The reference model in ``model/`` computes the
same results and writes the vectors that the testbench checks.

Operands
--------

Queries, keys and values are E4M3.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - sign ``s``
     - 7
     - 1 is negative.
   * - exponent ``e``
     - 6:3
     - Bias 7.
   * - mantissa ``m``
     - 2:0
     - Three fraction bits.

We write ``M = 8 + m`` when ``e`` is above 0 and ``M = m`` when it is 0, and
``E = max(e, 1)``, so that every code has the value ``(-1)^s * M * 2^(E-10)``
with a 4-bit ``M`` and ``E`` from 1 to 15. The largest value is 448. The
format has no infinity. The code with ``e`` = 15 and ``m`` = 7 is NaN for
either sign. A fixed-point decoder that did not look for it would read 480.

A NaN operand in ``q``, ``k`` or ``v`` makes its product exactly zero. A NaN
code in any valid q, k or v word, masked keys included, raises the tile's
``status_nan`` event for one cycle, three cycles after the word was at the
tile's inputs, whatever the row's count and whether or not it is folded.

State words
-----------

The running max, the running sum and the output words are FP32, and the
probabilities, the rescale factor and the normalized output are BF16. Every
FP32 result in the design follows the same rules:

* an input with exponent field 0 is zero with its sign kept (DAZ),
* the exact result is rounded once to 24 significant bits, round to nearest
  even, with an unbounded exponent,
* a rounded magnitude below 2^-126 gives zero with the result's sign (FTZ),
* a rounded magnitude of 2^128 or more gives Inf with the result's sign,
* an input with exponent field 255 (Inf or NaN) gives the canonical NaN
  0x7FC00000 in the rescale,
* an exact zero sum is +0 unless both addends are -0.

Scores
------

The score array multiplies ``q_d`` by ``k_jd`` for every key ``j`` in each
cycle. The product is ``Mq * Mk`` (8 bits) shifted left by ``Eq + Ek - 2`` (0
to 28), which is the exact product in units of 2^-18, with the sign ``sq xor
sk``. The score ``s_j`` is the exact sum of the 64 products in a 43-bit two's
complement accumulator, in the same units. The largest possible score
magnitude is 64 * 448^2 = 12,845,056, which is 2^41.6 units of 2^-18, so 43
bits are enough. The accumulator restarts on element 0 of the next row.

Block max and running max
-------------------------

The key mask arrives with key dimension 0. A key whose mask bit is 0 takes no
part in the max and gets ``P_j`` = +0. The block max ``mx`` is the largest
score of the unmasked keys, still as a 43-bit integer.

``mxf`` is the FP32 value of ``mx * 2^-18`` rounded toward +Inf to 24
significant bits, so it is exact when ``mx`` has at most 24 significant bits
and otherwise the next FP32 value above it. A block max of 0 gives +0.

The new running max ``m_new`` is ``mxf`` only when ``mxf`` is strictly greater
than ``m_old`` as an FP32 value. Otherwise the m_old word passes bit for bit,
so a -0 or subnormal ``m_old`` against an ``mxf`` of +0 keeps its old bits. An
``m_old`` of -Inf (0xFF800000) marks the row's first pass. An ``m_old`` that
is NaN counts as -Inf, and an ``m_old`` of +Inf stays +Inf. Because ``m_new``
is always exactly ``m_old`` or exactly ``mxf``, it is sent on without
rounding.

Fixed form of m
---------------

The differences that feed the exponent are taken in the score's fixed point.
The fixed form of an FP32 ``m`` is::

    mfix(m) = ceil(m * 2^18), clamped to [-2^43, 2^43 - 1]

which is 44 bits signed. DAZ applies, -Inf gives -2^43 and +Inf gives 2^43 -
1. The differences are then::

    d_j = s_j - mfix(m_new)             for each unmasked key
    d_b = mfix(m_old) - mfix(m_new)     for the rescale factor

Both are 0 or negative, because ``m_new`` is at least ``mxf``, ``mxf`` is at
least every unmasked score, and ``mfix`` rounds up. If a positive difference
ever occurred it would be taken as 0.

Base-2 exponent
---------------

The exponent unit turns a difference ``d`` (units of 2^-18, at most 0) into a
BF16 value::

    dc = max(d, -2^28)               clamp at a score difference of -1024
    D  = floor(dc / 2^8)             units of 2^-10, 21 bits signed
    X  = floor(D * C / 2^18)         units of 2^-8, with C = 11819
    if X < -126 * 256:   result = +0 (0x0000)
    else:                xi = floor(X / 256)        (-126 to 0)
                         f  = X mod 256             (0 to 255)
                         result = BF16 with sign 0, exponent 127 + xi,
                                  mantissa T[f] - 128

``C`` is log2(e)/8 in units of 2^-16, rounded (log2(e)/8 * 2^16 = 11818.56).
The table ``T[f] = round(128 * 2^(f/256))`` has 256 entries from 128 to 255
and is generated by a script. The result is not subnormal, because its
exponent field is at least 1, and it is at most 1.0. A difference below about
-699 score units gives +0.

Probabilities, rescale factor and row sum
-----------------------------------------

``P_j`` is the exponent of ``d_j`` for an unmasked key and +0 for a masked
one. The rescale factor ``b`` is always the exponent of ``d_b``, except that
it is +0 when ``m_old`` is -Inf or NaN, so that the zero state of a first pass
drops out. There is no separate compare. When ``m_new`` is a finite ``m_old``,
``d_b`` is 0 and ``b`` is exactly 1.0 (0x3F80). When ``m_old`` is +Inf, ``b``
is 1.0 and every ``P_j`` is +0, because every ``d_j`` is clamped.

The row sum truncates each ``P_j`` to a grid of 2^-24, adds the results
exactly, and rounds the total to FP32::

    rowsum = RNE32( sum over j of floor(P_j * 2^24) * 2^-24 )

An exact zero total is +0.

Value array
-----------

For each output dimension ``d`` the value array forms ``P_j * v_jd`` for every
key, truncates each exact product toward zero onto a grid of 2^-24, adds them
exactly, and rounds the total to FP32 with FTZ. This is ``local_d``. A NaN
value code gives a zero product and raises ``status_nan``. A masked key has
``P_j`` = 0 and adds nothing. An exact zero total is +0.

Rescale
-------

The o words and the l word are updated with one FP32 multiply-add each::

    new = RNE32( RNE32(b * x) + y )

where ``b`` is the BF16 rescale factor read as FP32, ``x`` is the incoming
word and ``y`` is ``local_d`` for o word ``d`` or the row sum for the l word.
Both roundings follow the FP32 rules above. Since ``b`` is at most 1.0, the
product never overflows.

Normalizer
----------

The normalizer on the east edge acts on a row whose count is 1. It first looks
at the row's l word, in this order:

* An l whose exponent field is 0, or whose sign bit is set (including -Inf
  and a NaN with the sign bit set), is a zero sum. Every output word becomes
  +0, the row is marked on its last output word, and the row's ``zero_sum``
  status is raised.
* A remaining l whose exponent field is 255 (+Inf or NaN) makes every output
  word the BF16 canonical NaN 0x7FC0, marked, with ``zero_sum`` raised.
* Otherwise ``l = Ml * 2^(el - 23)``, where ``Ml`` is the 24-bit significand
  (2^23 to 2^24 - 1) and ``el`` the unbiased exponent.

The reciprocal is ``R = floor(2^40 / Ml)``, which lies in [2^16, 2^17] and so
takes 18 bits. Each o word (FP32, DAZ) is then normalized as::

    y = o * R * 2^(-17 - el)

rounded to BF16 with 8 significant bits, round to nearest even, an unbounded
exponent, FTZ below 2^-126 and Inf from 2^128 on. The sign of ``o`` is kept,
so -0 and a negative subnormal give 0x8000. Only a zero-sum row is forced to
+0. An o word with exponent field 255 gives 0x7FC0. The output word carries
the BF16 value in bits 15:0 and zeros in bits 31:16. The normalized row leaves
with a count of 0, and its m and l words pass unchanged.

Because ``R`` is truncated, ``o * R`` is low by less than 2^-16 of its value
before the BF16 rounding. That is far below the BF16 step of 2^-8, which is
why an 18-bit reciprocal is enough, although a result that lies that close to
a rounding boundary can round down where the exact quotient would round up.

Worked examples
---------------

These are printed by the reference model (``--examples``) and can be used to
check any unit by hand.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Step
     - Inputs
     - Result
   * - Score product
     - q = 0x3C (1.5, M = 12, E = 7), k = 0xC2 (-2.5, M = 10, E = 8)
     - 120 shifted left by 13, negative, = -983,040 units (-3.75)
   * - Exponent
     - d = -2,097,152 units (-8.0)
     - D = -8,192, X = -370, xi = -2, f = 142, T[142] = 188,
       P = 0x3EBC (0.3671875, against exp(-1) = 0.3678794)
   * - Rescale
     - b = 0x3EBC, x = 0x40490FDB (3.14159274), y = 0x3F800000 (1.0)
     - b * x rounds to 0x3F93A7A5 (1.15355361), new = 0x4009D3D2 (2.15355349)
   * - Normalizer
     - l = 0x40400000 (3.0, Ml = 0xC00000, el = 1), o = 0x3F800000 (1.0)
     - R = 87,381, o * R * 2^-18 = 0.333332062, BF16 0x3EAB (0.333984375),
       lane word 0x00003EAB


Tile
====

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 24 38 20

   * - Unit
     - Module
     - Work
     - Stages
   * - Forwarding
     - ``attn_tile``
     - Three registers on every lane, row tracking and framing checks.
     - 3 per lane
   * - Score array
     - ``attn_score_array``
     - ``KEYS`` E4M3 products per cycle into exact accumulators.
     - 3, loop of 1 cycle
   * - Softmax
     - ``attn_softmax``, ``attn_exp2``, ``attn_exp2_table``
     - Block max, new running max, exponents for P and b, row sum.
     - 8 from the capture to P and b, 11 to the row sum
   * - Value array
     - ``attn_value_array``
     - ``KEYS`` BF16 by E4M3 products per cycle, summed to FP32.
     - 5 including the value input register
   * - Rescale
     - ``attn_rescale`` (two instances)
     - FP32 ``b * x + y`` on the passing o words and l word.
     - 3
   * - Sensor
     - ``thermal_sensor``
     - The chip's thermal sensor, a black box with two analog pins.
     - none

Pipeline and phases
-------------------

Phases are counted in cycles at the tile's input pins. Phase 0 is the cycle in
which query element 0 and key dimension 0 are both at the pins, and "end of N"
is the clock edge that closes cycle N. The next row's phase 0 is phase 64, so
every register that holds a per-row value is reloaded 64 cycles after its own
load. The table gives the schedule of one row. Where a value is valid over
several cycles, the range ends where the next row, sent back to back, can
first change it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 40

   * - Value
     - Loaded at end of
     - Valid in cycles
     - Used by
   * - q element d and key dimension d (first lane registers)
     - d
     - d + 1
     - Products of dimension d in cycle d + 1.
   * - Aligned products of dimension d
     - d + 1
     - d + 2
     - Accumulate in cycle d + 2.
   * - Accumulators (running sums)
     - d + 2
     - 66 for the final sums
     - First compare level of the block max in 66. Copied to the held
       scores at the end of 66, when the next row's element 0 restarts them.
   * - Row mask
     - 64
     - 65 to 128
     - Selects of the block max from 66, P forced to zero in 71.
   * - Pair winners
     - 66
     - 67
     - Group maxima in 67.
   * - Held scores
     - 66
     - 67 to 130
     - Group maxima in 67, exponents of P from 71.
   * - Group maxima
     - 67
     - 68
     - Block max in 68.
   * - Block max ``mx``, its magnitude and leading zeros
     - 68
     - 69
     - ``mxf`` and ``mfix(mx)`` in 69.
   * - ``m_old`` (held)
     - 68
     - 69 to 132
     - ``mfix(m_old)`` in 69, ``m_new`` in 70.
   * - ``mxf``, ``mfix(mx)``, ``mfix(m_old)``
     - 69
     - 70
     - Compare in 70.
   * - ``m_new`` (east s register)
     - 70
     - 71 at the east pins
     -
   * - ``mfix(m_new)``
     - 70
     - 71
     - Differences and clamp in 71.
   * - Clamped differences ``D``
     - 71
     - 72
     - Multiply by ``C`` in 72.
   * - ``X``
     - 72
     - 73
     - Table lookup in 73.
   * - ``P_j`` and ``b`` (working)
     - 73
     - 74 to 131 (P), 74 to 135 (b)
     - Row sum from 74, P load at 76, l word multiply in 77.
   * - Pair sums of P, exact total
     - 74, 75
     - 75, 76
     - Normalize and round in 76.
   * - Row sum
     - 76
     - 77 to 134
     - l word add in 78.
   * - ``P_j`` (held)
     - 76
     - 77 to 140
     - Value products of dimension d in 77 + d.
   * - New l (east s register)
     - 79
     - 80 at the east pins
     -
   * - ``b`` (held for o words)
     - 79
     - 80 to 143
     - o word d multiply in 80 + d.
   * - Value dimension d (first lane register)
     - 76 + d
     - 77 + d
     - Products in 77 + d, sum in 78 + d, normalize in 79 + d, round in
       80 + d.
   * - ``local_d``
     - 80 + d
     - 81 + d
     - o word d add in 81 + d.
   * - New o word d (east o register)
     - 82 + d
     - 83 + d at the east pins
     -

The score array takes q and k from the first register of each lane, forms the
aligned products in the next cycle and adds them into the accumulators in the
one after. A product is kept in ones' complement with its sign beside it as a
carry, so the accumulate loop is a single 43-bit adder with the restart select
in front of it. The accumulators hold the final scores only during cycle 66.

The block max starts in that same cycle. Its first compare level works on the
running sums and keeps only which key of each pair wins, and the mask only
steers the selects, so it never delays a compare. The group maxima of four
keys follow in 67 and the block max in 68, with the magnitude and leading
zeros of every group formed beside the compare. In 69 the block max is rounded
up to FP32 (``mxf``), and both it and ``m_old`` are taken to fixed form.
``m_old`` is held from the end of 68, when the m word is at the pins. The
compare in 70 picks ``m_new``, which the state rescale loads straight into its
output register through its replace inputs. The m word therefore crosses the
tile in the usual three cycles, and the east port sees a register alone.

Each exponent unit has three stages: the difference and clamp in 71, the
multiply by ``C`` in 72 and the table lookup in 73. There is one unit for
every key and one for ``b``, so all of P and ``b`` are ready at the end of 73.
The row sum adds pairs of P in 74, forms the exact total in 75, and
normalizes and rounds it in 76. P waits in the working registers until the
held P register loads at the end of 76, which is the phase the value lane
sets.

The value array multiplies the held P by one value dimension per cycle. Its
first stage forms each product exactly, truncates it onto the 2^-24 grid, and
leaves a negative product in ones' complement with a carry, so the second
stage is a single adder tree. The third stage takes the magnitude and
normalizes it, and the fourth rounds it to FP32.

The o and l words enter the rescale straight from the input pins. Its first
stage also carries the upstream tile's output register and the channel wire,
so it only reduces the significand's partial products to carry-save form. The
second stage adds the two rows, rounds the product and aligns it against the
addend. The third adds and rounds, on a far path or, for a cancelling
subtraction, on a near path that needs only a leading-zero shift, and the
result is registered into the east output register.

Three per-row values must be held apart from the registers that compute them,
because the next row's value is ready while the current row is still using the
old one. The working ``b`` can take the next row's value from the end of 135,
while the o words use ``b`` up to cycle 143, so the o words read a copy loaded
at the end of 79. The held P is used up to cycle 140 and reloaded at the end
of 140. The held scores are reloaded at the end of 130, long after the
exponent units have read them.

The state of one row occupies the s and o lanes from phase 68 to phase 143,
past the end of its 64-cycle slot. The rows still do not collide. On the s
lane the next row's m word comes at phase 132, well after this row's l word,
and on the o lane the next row's word 0 comes at 144, right after this row's
word 63.

The last register of the q, k and v lanes, and of the flags and count of the s
and o lanes, holds the complement of its bits. ASAP7 scan flops have only an
inverted output, so each of these ports is then driven by its flop with no
gate in between.

How the phases were fixed
-------------------------

We fixed the phases for ``KEYS`` = 10, the largest size, and smaller sizes pad
their pipelines so that nothing at the pins moves. Timing closure later
shortened the softmax, and the phases were kept.

* ``PHASE_M`` = 4. The compare with ``m_old`` must be the last of the m word's
  three hop cycles. Ten scores need a block max of four compare levels, in
  cycles 66 to 68, and the FP32 ceiling takes 69, so the compare is in 70 and
  the m word arrives at 64 + 4 = 68.
* ``PHASE_V`` = 76. Values trail their keys by one block period plus 12
  cycles. The value products for dimension 0 are formed in cycle 77, so P must
  be loaded by the end of 76, 11 cycles after the last accumulator update at
  the end of 65. P is in fact ready at the end of 73.
* ``PHASE_L`` = 13. The l word's add stage needs the row sum. The plan had the
  row sum registered at the end of 77 and the add, the second rescale stage,
  in 78, so the l word arrives at 77 = 64 + 13. The row sum is now ready a
  cycle early.
* ``PHASE_O`` = 16. ``local_0`` is registered at the end of 80, four stages
  after the value input register. The o word's add stage is cycle 81, so
  word 0 arrives at 80 = 64 + 16.

Fold control
------------

The tile tracks every row from its phase 0. It records whether the query row
and the key block arrived whole, which means valid at every phase from 0 to 63
with the first flag at phase 0 and at no other phase. When an m word with a
count of 1 or more arrives, the tile looks at the row whose phase 0 was 68
cycles earlier, and folds only when both arrived whole and the mask is not all
zero. A row that it cannot fold is forwarded unchanged and marked on its o
word 63, and the tile raises ``status_fault`` for one cycle. An all-zero mask
is the legal way to leave a slot empty, so such a row is forwarded unchanged
and unmarked. During a fold the tile also checks that the l word, the o words
and the value words arrive at their phases with the right first flags. The
full rule and the result of each framing fault are part of the interface.

Because the tile checks framing itself, a partial row after a reset, or a row
that meets a gap in the key stream, leaves marked rather than as a good
result.

Clock gating
------------

The lane registers, the score array and the held per-row registers (``m_old``,
P and the held ``b``) are behind clock gates (``attn_clock_gate``, a wrapper
around the ASAP7 ``ICGx1_ASAP7_75t_R`` cell), 18 in a tile. Each gate is
enabled by the valid of its lane or by the phase of its per-row load. The
softmax pipeline, the value array and the rescale units run on the free clock,
since they work in every cycle of a fold. Every gated register keeps its own
``if (enable)`` hold condition. The gate is also forced open by the
configuration bit ``cfg_gate_open`` and while the core reset is asserted, so
that reset reaches every gated register. Because of the hold condition,
forcing the gates open changes the power and not the function, and the
power-virus run is self-checked with every gate open. The cell's test enable
is driven by ``test_mode``.

Datapath registers have no reset. Valids, first flags, marks, counts, phase
trackers, counters and control registers are reset.


Cluster top
===========

Edges
-----

The top adds one register stage to every lane on the west edge (between the
west pins and tile column 0), on the north edge (north pins to tile row 0) and
on the south edge (tile row 1 to the south pins). Tiles connect to their
neighbours directly, with no register in the channel. The east edge delays
every lane of tile (r, 3) by a fixed latency, for every row kind, so that
there is time for the reciprocal.

On its way through the east edge an m word with a count of 2 or more is
decremented. A row with a count of 1 has its o words replaced by normalized
BF16 words and its count set to 0. A row with a count of 0 passes unchanged.
The l word enters the east edge three cycles before o word 0, which leaves the
normalizer 15 cycles from the l word's arrival to o word 0 at the pins. It
divides 2^40 by the significand of l two quotient bits a cycle, and then
multiplies each o word by the two halves of ``R`` in one stage and adds and
rounds to BF16 in the next. The next row's l word arrives before the current
row's last o words have left, so ``R`` moves into a holding register at the
end of the ninth cycle after the division starts, which falls between the
previous row's o word 63 and this row's word 0.

The top counts, for each tile row, the m words (s valid with s first) that
leave the east pins. The two counts are the registers ``ROWS0`` and ``ROWS1``.

Release 1.1 also counts, for each tile row, the rows that leave the east pins
with a marked output word 63, in ``MARKED0`` and ``MARKED1``. The rule is
given in "Furlong-ATTN interface", section Marked-row counters. Each east edge
keeps the m-word flags of its last 75 cycles at the pins in a shift register
of 75 flops. It raises a registered event bit when a valid marked o word is at
the pins and the flag from 75 cycles before is set. The 75 cycles are
``(PHASE_O + DIM - 1) - PHASE_M``, from a row's m word at phase 68 to its
output word 63 at phase 143. Like the m-word bit that ROWS counts, the event
is decoded one stage before the pins, so its flop is high in the cycle in
which the word is at the pins. The mark is taken after the normalizer has
added its zero-sum mark, so the event sees the mark that leaves. The core side
registers each event bit once more and the counter increments on the next
edge, which is the path and latency of ``ROWS0`` and ``ROWS1``. The core reset
clears the history, the event flops and the counters.

Control
-------

The AHB-Lite slave (``attn_ahb_slave``) runs on ``hclk``. The core-side
registers (``attn_ctrl_core``) run on ``clk`` and feed the tiles. A core-side
access crosses with a four-phase handshake.

1. The slave stores address, write data and direction in holding registers
   that have no reset, and raises ``req``.
2. The core synchronizes ``req`` in two flops, performs the access, captures
   any read data in a holding register without reset, and raises ``ack``.
3. The slave synchronizes ``ack``, completes the AHB data phase and drops
   ``req``.
4. The core sees ``req`` low and drops ``ack``.

The slave starts a transfer only when ``req`` and ``ack`` are both low.
In release 1.6 the slave also refuses a write to a read-only register (ID,
ROWS0, ROWS1, MARKED0, MARKED1) in its idle state, from the captured address
phase (``phase_addr[4:2]`` and ``phase_write``), with the same ERROR response
as an address outside the map. No request is raised, so the core never sees
it, and the decision needs neither the handshake nor the core's reset. Each
side aborts when it sees the other side's synchronized reset. The slave then
ends a waiting transfer with ERROR and drops ``req``, and the core drops
``ack``. The core accepts only a request that rises after its own reset has
ended, so a ``req`` that is already high when the core leaves reset is ignored
until it falls and rises again. The holding registers are stable whenever the
other side reads them, so only ``req``, ``ack`` and the two resets pass
through synchronizers (``attn_sync``, two flops without reset).

Each tile's ``status_fault`` and ``status_nan`` are one-cycle pulses, as are
the normalizers' ``zero_sum`` events. The core side ORs them into the sticky
STATUS register. The configuration bit ``cfg_gate_open`` goes from the core
side to every tile.

Thermal sensors
---------------

Each tile has one ``thermal_sensor`` instance (``u_sensor``) whose two analog
outputs go straight to the tile's ``sensor_p`` and ``sensor_n`` and from there
to the cluster's ``sensor_p[4R+C]`` and ``sensor_n[4R+C]``. The sensor belongs
to the chip and has no layout in our GDS. We write its abstract (LEF, a
Liberty file with no arcs for each of SS, TT and FF, and a model that drives
both pins to 0).


Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 15 15 25 45

   * - Clock
     - Port
     - Period
     - Domain
   * - Core
     - ``clk``
     - 888.8 ps (1.125 GHz)
     - Tiles, edge registers, normalizers, core-side control.
   * - Fabric
     - ``hclk``
     - 2.0 ns (500 MHz)
     - AHB-Lite slave and its own registers.

The two clocks are asynchronous. The design has two modes. In ``func`` both
clocks run at their own periods. In ``shift`` both run at 10 ns (100 MHz),
with ``scan_en`` and ``test_mode`` held at 1, and no chain mixes the two
clocks.

Both resets, ``rst_n`` for the core and ``hresetn`` for the fabric, are active
low and asynchronous at the cluster pins. Each is synchronized in the top by
``attn_reset_sync``, which asserts at once and deasserts through two flops.
ASAP7 scan flops have no asynchronous reset, so these two pairs of flops are
the only ones with an asynchronous reset and they are kept out of scan. Every
other register uses a synchronous reset.

The core's internal reset is stretched. A counter keeps it asserted for at
least 16 ``clk`` cycles after the synchronizer deasserts, which is 14.2 ns or
seven ``hclk`` cycles. The fabric's two-flop synchronizer therefore sees every
core reset, even a pulse of one ``clk`` cycle at the pin, and can end a
waiting access with ERROR instead of waiting for an acknowledge that will not
come. The tiles' ``rst_n`` is this stretched synchronous reset.

Core reset alone
----------------

While the core is in reset every valid, flag, tracker, counter and core-side
register is cleared, the clock gates are open so that the clear reaches gated
registers, and the stream inputs are ignored (their valids are taken as 0).
The stream outputs carry no valid words. The core-side registers return to
their reset values, so ``gate_open`` is cleared and STATUS and the row
counters restart from 0. In release 1.1 the marked-row counters and the
m-word history of the east edges are cleared as well. The fabric keeps
running. It answers every access to a core-side register with ERROR, ends a
waiting one with ERROR, and still answers reads of ID. After the reset the first row that is whole at a tile
folds normally, while a row whose query row, key block or state straddled the
end of the reset is marked by the tiles that do not fold it.

Fabric reset alone
------------------

While the fabric is in reset the AHB slave is idle with ``hreadyout`` high,
and the slave's ``req`` is cleared. The core sees the fabric's synchronized
reset and drops its acknowledge. Nothing else in the core changes. The
configuration is kept, the streams keep flowing, and STATUS, the row counters
and, in release 1.1, the marked-row counters keep collecting.

When ``hresetn`` rises at the pin, the slave's synchronized reset still holds
for two to three ``hclk`` cycles. An address phase in that window is captured
in registers that the synchronized reset does not clear, ``hreadyout`` is held
low until the reset ends, and the transfer then completes as usual.

Transfers in reset
------------------

No port accepts a transfer while the logic behind it is in reset. The stream
inputs ignore their valids while the core is in reset. Core-side registers
refuse accesses with ERROR while the core is in reset. The AHB port accepts
nothing while ``hresetn`` is low at the pin, and an address phase taken in the
release window waits, with ``hreadyout`` low, until the slave has left reset.


Floorplan
=========

Tile outline
------------

A tile is a square whose north-east corner, a quarter of its width and
height, is cut out for the thermal sensor. The tile's die is the full square,
and standard cells fill the L-shape around the notch at 58% utilization. The
L-shape is 15/16 of the square, so for a placed cell area ``A`` the side is::

    side = sqrt( A / (0.58 * 15/16) ) = sqrt( A / 0.54375 )

The placed cell area after timing closure, in the table of measured sizes
below, gives 81.2 um. We use 81.0 um, which is 300 rows of 0.27 um and 1,500
sites of 0.054 um, and its notch of 20.25 um is a whole number of rows and
sites as well. The sensor abstract is 18.09 um square and sits in the north-east
corner of the notch, with a halo of 2.16 um (eight rows) on its west and south
sides, so sensor and halo fill the notch. The L-shape is then 6,150.9 um^2.
Utilization is measured by the project's own script over the L-shape.
Measured over the whole square, the same placement reads 15/16 of that
figure.

Pins follow the data flow. The west inputs and east outputs of a lane sit at
the same height on M4, in the lower three quarters of the tile, so that
neighbouring tiles connect straight across a channel. From south to north they
are the o lane, the s lane and the q lane. North inputs
and south outputs sit at the same x on M5, in the western three quarters,
with the lane flags at the west end and then one group per key (its mask bit,
key byte and value byte), so that each key's lanes can be placed below their
own pins. M5 tracks under the power straps are left free. On the west edge the
clock pin is at half height, each scan chain has its two pins in its own
horizontal band, and the reset, test, configuration and status pins sit above
the lanes, beside the notch. The two sensor pins leave the notch on the north
edge, in the halo west of the sensor.

.. list-table:: Tile pins per edge
   :header-rows: 1
   :widths: 14 46 24 16

   * - Edge
     - Pins
     - Count
     - At KEYS = 7
   * - West
     - q, s and o inputs, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
       scan in and out, ``cfg_gate_open``, two status outputs
     - 87 + 7 + 2 * TILE_CHAINS
     - 126
   * - East
     - q, s and o outputs
     - 87
     - 87
   * - North
     - k and v inputs, sensor pins
     - 4 + 17 * KEYS + 2
     - 125
   * - South
     - k and v outputs
     - 4 + 17 * KEYS
     - 123

The lane pins keep 1 um from the ends of their span. On the north edge that
leaves each of the 123 lane pins about 0.48 um, ten tracks of the 48 nm M5
pitch before the straps take theirs. On the west edge each of the 87 stream
pins gets about 0.68 um.

No region is fixed inside the tile. The placer is timing driven, and the pin
order puts each key's score, exponent and value lanes under its own pins and
the rescale units beside the o and s pins.

Cluster outline
---------------

The cluster is the 2 by 4 grid of tiles with channels of at most 10 um and
four strips around it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Part
     - Contents
   * - West strip
     - ``clk``, ``hclk``, resets, AHB-Lite, scan and test pins, sensor pins,
       the AHB slave and control registers, reset synchronizers and the west
       edge registers. In release 1.1 also the marked-row counters.
   * - North and south strips
     - Key and value edge registers for the four columns.
   * - East strip
     - The east edge delay, the two normalizers and the east pins. In release
       1.1 also each row's m-word history and marked-row event.
   * - Channels
     - Inter-tile wires, the clock trunk and repeaters for long top nets.

The outline is::

    width  = west strip + 4 * side + 3 * channel + east strip
    height = north strip + 2 * side + channel + south strip

The channel is the widest one up to 10 um that keeps every tile corner on the
tracks of the tile's pin layers, so that each tile pin lies on a track of the
top as well. With an 81.0 um tile that is 9.96 um. Each strip holds its own
cells at 58% after an allowance of 15% for the buffers that repair and the
clock tree add, with a margin of 1.08 um to the die edge and to the tiles. The
north and south strips are at least 5 um tall and the west strip at least
10 um wide, because some 400 nets from its pins turn into the centre channel
there. The floorplan script computes the outline from the synthesized top and
prints it.

All tiles are placed in orientation R0, row 0 to the north. Tiles route on M1
to M6 and the top on M1 to M7, so the top crosses a tile only vertically on
M7. Soft blockages keep the top's logic out of the channels but let the clock
tree and repair place buffers there. Long horizontal top nets (scan,
configuration) run in the centre channel. The sensor pairs are do-not-touch
nets, so neither port buffering nor repair changes them, and their pins sit
at the two ends of the west edge, away from the clock pin.

.. list-table:: Cluster pins per edge
   :header-rows: 1
   :widths: 14 46 24 16

   * - Edge
     - Pins
     - Count
     - At KEYS = 7
   * - West
     - stream inputs of both rows, two clocks, two resets, AHB-Lite,
       ``scan_en``, ``test_mode``, scan in and out, sensor pins
     - 87 * ROWS + 92 + 2 * CHAINS + 2 * ROWS * COLS
     - 578
   * - East
     - stream outputs of both rows
     - 87 * ROWS
     - 174
   * - North
     - k and v inputs of four columns
     - (4 + 17 * KEYS) * COLS
     - 492
   * - South
     - k and v outputs of four columns
     - (4 + 17 * KEYS) * COLS
     - 492

Measured sizes
--------------

The planned figures are the estimates the floorplan started from. The
measured ones come from the run records named in each row.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Quantity
     - Planned
     - Measured
   * - Tile cells after placement, before the clock tree
     - 26,000
     - 26,425 at ``KEYS`` = 7 in the trial ("Keys per block from the trial
       placement"), 26,163 after timing closure ("Tile timing at
       placement").
   * - Tile cell area after placement
     -
     - 3,581 um^2 ("Tile to GDS, first pass").
   * - Tile cells and area after routing
     -
     - 27,856 cells, 3,737 um^2, on the 86.4 um trial outline ("Tile to GDS,
       first pass").
   * - Tile side
     - 70 to 85 um
     - 81.0 um ("Tile to GDS, first pass").
   * - Tile utilization over the L-shape
     - 58%
     - 57.9% placed, 60.5% after the clock tree and hold repair ("Tile to
       GDS, first pass").
   * - Tile flops
     - at most 3,000 for 12 chains
     - Not yet recorded at ``KEYS`` = 7.
   * - Top cells of its own
     - 14,000
     - Not yet recorded.
   * - Top flops on ``clk`` and on ``hclk``
     - at most 4,000 together for 16 chains
     - Not yet recorded.
   * - Cluster outline
     - about 350 by 165 um
     - 381.1 by 182.0 um, as the floorplan script computes it from the
       synthesized top and the 81.0 um tile. Not yet placed and routed in a
       recorded run.

Release 1.1 ECO
---------------

Release 1.1 is laid in as an ECO on the routed cluster of release 1.0. No cell
of 1.0 moves, and the tiles are untouched. The new cells are placed near their
logic. Each row's m-word history and event flop sit in the east strip beside
that row's east edge. The counters, their event flops and the wider read
multiplexer sit in the west strip with the core-side registers
(``u_ctrl_core``), beside ``ROWS0`` and ``ROWS1``. Each event crosses the
cluster as one registered bit per row, from a flop in the east strip to a flop
in the west strip, as the m-word bit that ROWS counts does.

The figures below come from synthesis of the patched RTL and of the RTL of
1.0, not from a layout.

.. list-table:: Top after synthesis
   :header-rows: 1
   :widths: 28 24 24 24

   * - Quantity
     - Release 1.0
     - Release 1.1
     - Added
   * - Cells
     - 12,804
     - 13,403
     - 599
   * - Cell area
     - 34,781.0 um^2
     - 34,882.4 um^2
     - 101.4 um^2
   * - Flops
     - 3,978
     - 4,196
     - 218

The 218 flops are 150 of history (75 for each row), the two event flops of
the east edges, the two event flops in the control core and 64 counter bits.
The top's flops now come to 4,196. Its 20 chains hold 5,000, and the added
flops go into the 19 chains of the core clock (see Test).


Clock tree
==========

The core clock enters at mid-height on the west edge and runs in the centre
channel to the middle of the cluster. From there a balanced H-tree of placed
buffers reaches each tile's clock pin with equal wire length, because every
tile has the same insertion delay inside. The top's own registers are balanced
to the tiles' register arrival. Skew stays within 100 ps across the whole
cluster, measured flat.

No stage is spare on the paths between tiles, and the 5% derate on the clock
paths that two tiles do not share leaves little hold margin even at zero skew.
Each tile's constraints therefore give its stream inputs a negative minimum
input delay, so that the tile's own hold repair adds the delay that the top
cannot, and the tile's port registers are kept within 15 ps of their mean
arrival. The hold terms between two tiles are the 8 ps hold uncertainty, about
18 ps of derate on the unshared clock paths at FF, and up to 30 ps between the
launching and the capturing port register.

The trunk and the H-tree are built from placed buffers before the tree
builder runs, which then works only below their taps. Inside the tile the tree
is built of SLVT buffers, which keep its insertion delay short, so that the
derate on the part that two tiles do not share costs the lane paths less.
``hclk`` has its own small tree in the west strip.


Power grid and IR drop
======================

Tiles have M1 and M2 follow-pin rails, vertical M5 and horizontal M6 straps
on a 5.4 um pitch, and their supply pins on M6. The top adds vertical M7
straps, also on a 5.4 um pitch where at most 20 um is needed, which land on
the tiles' M6 pins, and wide M8 and M9 straps. Each supply covers 16% of M8
and 20% of M9, against at least 15% per layer. M8 and M9 carry power only.

The tile's M5 pitch leaves 4.9 um between the last pair and the east edge,
where the q lane's port registers, their output buffers and several clock
buffers sit below the notch. Those rows were fed along their M1 and M2 rails
alone and held the worst drop of both rails, so a further M5 pair stands there,
the mirror image of the first pair at the west edge.

The tile pitch of 90.96 um is no multiple of the M7 pitch, so in some channels
and in the east strip an M7 strap falls on a tile's halo and reaches no row.
The rows beside it are then fed along their rails for up to 5 um. The top's
worst drop lay in two such gaps, under the H-tree's buffers west of the tile in
row 1, column 3, and along the west side of the east strip. Where a supply has
no strap within half a pitch (2.7 um) of the edge of a channel or strip, the
grid therefore adds a strap of that supply just inside the edge, at least the
pair spacing away from every other strap. At the present floorplan that adds
eight straps, two in the channel between columns 1 and 2, three in the channel
between columns 2 and 3 and three in the east strip.

Bumps sit on a 50 um pitch over the whole cluster and alternate between VDD
and VSS, so each rail has one bump per 5,000 um^2, 70.7 um apart on the
diagonal. Sign-off takes them as source points on the M9 straps under each
bump pad. The M9 pitch of 8 um puts two straps of each supply under every
16 um pad.

The static drop limit is 3% per rail at 1.25 times the power-virus power, at
TT, 0.70 V and 85 C. The drop scales with the current, so the limit is 2.4%
(16.8 mV) at the power-virus power itself. The drops of the two levels add,
and the limit is shared out between them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - Share
     - At 0.70 V
     - Path
   * - Tile
     - 0.5%
     - 3.5 mV
     - From the M7 landings to the tile's cells.
   * - Top
     - 1.9%
     - 13.3 mV
     - From the bumps to the tile pins and the top's cells.

The tile's own run is fed at its planned M7 landing points rather than along
its whole M6 pins, so the drop along M6 between landings (about 0.17% at a 20
um pitch, four times that at 40 um) is counted in the tile's share. Hot spots
are cleared with added straps and vias and by spreading clock buffers, without
losing timing.

Sensor supply
-------------

The thermal sensor's views carry no power, so sign-off is given a planning
figure for it as the macro's power. The plan allows 100 uA from VDD, which is
0.07 mW at 0.70 V, drawn at all times. An analog front end of this kind, a
bias core and a buffer on each of the two outputs that drive the pair across
the cluster to its pins, draws some tens of microamperes, and 100 uA leaves
room for the buffers' load. It is still only about 0.5% of a tile's current at
the power-virus power, so a figure on the high side costs the drop budget
little. The sensor's own figure replaces it when it is known.

Temperature
-----------

The drop limit holds at 85 C, but the kit's only typical library is
characterized at 25 C. Its three corners are TT at 0.70 V and 25 C, SS at
0.63 V and 100 C, and FF at 0.77 V and 0 C. Sign-off's power and drop runs use
TT, so they give the power at 25 C. Temperature acts mainly on leakage, which
the tile's power run at TT puts at 0.049 mW of 13.20 mW, or 0.37%.

The leakage at 85 C is estimated from the kit itself. Summed over the tile's
cells, each cell's leakage averaged over its states, the SS library gives 6.9
times the TT leakage. Taken wholly as the effect of the 75 C between the two
libraries, that is a doubling every 27 C, or 4.7 times the 25 C leakage at
85 C. The tile's power then rises by 0.18 mW, or 1.4%, and the drop at both
levels by the same share, because the drop scales with the current. This is an
estimate, and it errs low, since the lower supply and the slower devices of SS
cut leakage as well. As a bound, a doubling every 10 C (64 times the leakage)
adds 24% to the power.

.. list-table:: Worst drop, tile and top added, at 1.25 times the power-virus power
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - VDD
     - VSS
   * - 25 C, as measured (tile 0.359% and 0.406%, top 1.001% and 0.893%)
     - 1.70%
     - 1.62%
   * - 85 C estimate, leakage doubling every 27 C
     - 1.72%
     - 1.65%
   * - 85 C bound, leakage doubling every 10 C
     - 2.10%
     - 2.01%

The kit's wire resistances state no temperature. If they hold at 25 C, copper
at 85 C is about a quarter more resistive, and every figure in the table grows
by that factor as well. With the leakage bound and the warmer metal together,
VDD reaches 2.63%, so by these estimates the total stays within 3%. The
measured figures are those of the whole sign-off run from a clean checkout
(run record "Whole sign-off from a clean checkout"); the 85 C rows are
estimates, not runs.


Timing budgets
==============

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, in both modes and
at both levels, with at most 32% of the cells of each level in SLVT. Every
register-to-register stage on ``clk`` has the period less the 27 ps setup
uncertainty, which is 861.8 ps for the launching flop's clock-to-output, the
logic, the wire and the capturing flop's setup, under a 5% OCV derate. The
tightest stages are the one-cycle accumulate loop (a 43-bit add with the
restart select), the FP32 rescale and the exponent's multiply by ``C``. The
rescale needs about 1,500 ps of logic at LVT at SS, so it is split into three
stages inside the hop, and its first stage starts at the tile's input pins and
so includes the upstream tile's output register and the channel wire.

The port budgets of the cluster follow from the input and output delays:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - External delay
     - Clock
     - Left inside, less 27 ps
   * - ``west_*`` in, ``east_*`` out
     - 355 ps
     - ``clk``
     - 506.8 ps
   * - ``north_*`` in, ``south_*`` out
     - 445 ps
     - ``clk``
     - 416.8 ps
   * - ``ahb_*``
     - 1,000 ps
     - ``hclk``
     - 973 ps

Every stream pin of the cluster connects to exactly one edge register, so the
budget holds one buffer and the wire across the strip.

The crossings between ``clk`` and ``hclk`` are bounded to one ``clk`` period.
The holding registers are stable for at least two cycles of the receiving
clock before the synchronized ``req`` or ``ack`` lets them be read.

The 1.2 GHz grade
-----------------

A second grade of the cluster runs ``clk`` at 833.3 ps (1.2 GHz) at the same
corner and uncertainties, for dies whose torus runs faster at the same
voltage. It is release 1.3's RTL, ports and cycle behaviour laid out again at
both levels, in the same outline, notch, pins, channels and grid, so that
either grade fits the same slot. ``hclk`` stays at 2.0 ns and the shift mode
at 10 ns. The crossings are then bounded to 833.3 ps.

The port budgets are absolute, because the neighbouring cluster and the
memory tile take as long at either clock. Each port path therefore loses the
whole 55.5 ps and keeps 451.3 ps on the west and east streams and 361.3 ps on
the north and south streams. Inside the cluster a lane output keeps its
160 ps launch budget, since its output delay is the period less that budget,
and a lane input keeps its 190 ps of launch and channel. The 55.5 ps is lost
once on each tile-to-tile link, in the receiving tile's first stage (the
rescale's first stage for the o and l words). Power and IR keep their
shares, with the power goals scaled by the clock to 13.38 mW per tile and
125.6 mW per cluster.


Test
====

The design is full scan with chains of at most 250 flops. A level needs
``ceil(F / 250)`` chains for ``F`` scan flops, counted per clock because no
chain mixes ``clk`` and ``hclk``. The plan had 12 chains per tile and 16 for
the top. A synthesis of the tile at eight keys had 3,613 flops, which need 15
chains, so a tile now has 16 chains, which hold up to 4,000 flops, and the top
has 20 of its own. Each chain has its own pair of cluster pins on the west
edge, 148 pairs in all. At 100 MHz a 250-flop chain shifts in 2.5 us.

The top's budget is still the tighter one. The east edge delay alone is 12
stages of 87 bits on each of two rows, 2,088 flops. With the west edge
(2 * 87), north edge (4 * 123) and south edge (4 * 123) registers the edge
stages come to 3,246 flops at ``KEYS`` = 7, which fill 13 chains before the
normalizers and control are counted. The fabric clock takes as many of the
top's chains as its own flops need, and the core clock takes the rest.

The clock gates' test enable is ``test_mode``, so they are transparent during
shift. The two asynchronous-reset flop pairs are outside scan. The flow's
constraints leave ``test_mode`` and ``scan_en`` free so that every register is
timed in both states, and the sign-off modes hold them by case analysis.
``scan_out`` is tied to 0 in the RTL and the chains are inserted by the flow.

In release 1.1 the 218 flops added by the ECO are scan flops too. The ECO
splices them into the core clock's chains beside the nearest flop of 1.0 whose
chain has room, a unit's flops in their shift order, and the chains then reach
the limit of 250. The scan ports and their pins are those of 1.0.


Spare cells and revision
========================

Release 1.5 is one set of base layers for both grades. It is release 1.3's
function, ports and cycle behaviour, laid out once at both levels with the
1.2 GHz grade's flow and settings at 833.3 ps, and signed off at 833.3 ps and
at 888.8 ps. It adds spare-cell islands at both levels and takes the revision
byte of ID from tie cells, so that a later fix of function changes only wires,
vias and the spare cells that it uses.

Islands
-------

An island is one fixed group of 14 cells in two adjacent rows, 3.618 um wide
and 1.79 um2 in area. The flops and the tie cells stand in the lower row and
the gates in the upper one.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Cells
     - Cell
     - Why it is there
   * - ``inv_0``, ``inv_1``
     - ``INVx1_ASAP7_75t_SL``
     - inverting a signal or a select
   * - ``buf``
     - ``BUFx2_ASAP7_75t_SL``
     - repeating a rerouted net or adding delay on a hold path
   * - ``nand_0``, ``nand_1``, ``nor_0``, ``nor_1``
     - ``NAND2x1``, ``NOR2x1`` (SLVT)
     - gating a condition into a path, or an AND or OR with an inverter
   * - ``aoi``, ``oai``
     - ``AOI22x1``, ``OAI22x1`` (SLVT)
     - a two-way select or a masked merge in one cell
   * - ``xor``
     - ``XOR2x1_ASAP7_75t_SL``
     - an inversion under control, a compare or a parity bit
   * - ``flop_0``, ``flop_1``
     - ``SDFHx1_ASAP7_75t_R``
     - a register added by a fix, such as a pipeline stage or a sticky flag
   * - ``tielo``, ``tiehi``
     - ``TIELOx1``, ``TIEHIx1`` (RVT)
     - the constants on the gates' inputs and the flops' data

The cells of island ``k`` are named ``spare_k_<cell>`` as in the table. The
gate inputs hang on the island's tie nets, ``spare_k_low`` and
``spare_k_high`` (the NAND and AOI cells on the high one, so that every gate
rests with its output at a known level), and the gate outputs are open. The
gates are SLVT because a fix on a path near the setup bar should lose as
little as it can, and they are dont_touch with their tie cells and tie nets,
so that repair and the removal of dead logic leave them. The flops take the
flavour of the level's other flops. Each has its data on the tie-low net,
captures 0 on every edge, hangs on the ungated tree of its island's clock as an
ordinary sink and is stitched into a scan chain of that clock, so full scan
still holds once a fix uses it. The flops are not dont_touch, since the tree
builder must be free to connect them.

The tile has 15 islands on a 20 um grid over its L-shape, at 10, 30, 50 and
70 um in each direction, without the point at (70, 70) in the notch. Every
placed cell of the tile is then within 14.6 um of an island's centre. The top
has 25 islands at about 40 um along its strips: 4 in the west strip, 5 in the
east strip (edges and normalizers) and 8 in each of the north and south
strips. Island 2 of the top stands beside the AHB-Lite slave and is clocked by
``hclk``, so that a fix in the register fabric has a flop of its own clock.
Every other island is on ``clk``. The channels between the tiles carry no
islands, so a cell there may be up to 91 um from one.

The islands are made in a step between the first global placement and
legalization. The step finds a free pair of rows nearest each island's point
by query over the placed units and the strips, away from taps, blockages and
other islands, and places the island there fixed. The chains are stitched
after it, so each chain takes the islands' flops that lie in its band. A tile
has 30 spare flops in its 16 chains (217 flops each), and the top 48 on
``clk`` and 2 on ``hclk``.

Revision byte
-------------

ID reads 0x46410702 in release 1.5, 0x46410703 in release 1.6 and 0x46410704 in release 1.7. Its low byte
comes from eight pairs of tie cells in the
wrapper ``attn_revision`` inside the AHB-Lite slave, one tie-high cell
(``u_revision.gen_bit[b].u_high``) and one tie-low cell (``.u_low``) for each
bit ``b``. The parameter ``REVISION`` connects one cell of each pair to the
read-data logic of bit ``b``, and the other cell drives a net with no load.
In release 1.5 bit 1 is on its tie-high cell and the other seven on their tie-low cells; release 1.6 moves
bit 0 to its tie-high cell, and release 1.7 moves bits 0 and 1 to their tie-low cells and bit 2 to its
tie-high cell. All
eight bits can be changed by metal. A fix flips bit ``b`` by moving the pin of
the read-data logic that reads the pair from one cell's output to the other
cell's output, which changes one connection and no cell.

Synthesis keeps the 16 cells and their nets, the floorplan sets them
dont_touch before the flow's dead-logic removal and tie repair, and the island
step places each pair fixed and abutting in one row beside the read-data
register of its bit. In release 1.5 the 16 cells lie within 0.9 by 5.1 um
beside the AHB-Lite slave.

ID's revision names the function. Releases 1.3, 1.4 and 1.5 all read 0x02
while their layouts and scan chains differ, so test patterns belong to a
layout and each hand-off carries its chain list. A metal fix that changes the
function also changes the revision, by metal.

Metal-only fixes
----------------

A metal-only fix keeps what sign-off's frozen check calls the base layers: the
same cells in the same places, fill included. It connects spare cells, lifts
dont_touch only on the cells that it connects, destroys and reroutes only the
nets whose pins change, and runs no repair and inserts no antenna diode,
because either would add or change cells. Every fix must hold the bars at
888.8 ps. A fix that would take a path at 833.3 ps below its bars is signed off
at 888.8 ps alone, and its notes say so.

Release 1.6 is the first such fix. It refuses writes to the read-only
registers in the AHB-Lite slave (section Control) with five gates of island 2,
the ``hclk`` island beside the slave: an XOR2 and a NAND2 decode the writable
indices from ``phase_addr[4:2]``, an AOI22 forms the read-only write with
``phase_write``, a NOR2 clears the slave's word-and-mapped decode with it, and
an inverter gives that decode's inverse. Three pins of the slave's logic move
to the new nets, and revision bit 0 moves to its tie-high cell. No flop is
used, so the scan chains stay release 1.5's. The fix keeps both clocks' bars,
since its paths are on ``hclk`` at 2 ns, and is signed off at 833.3 ps and at
888.8 ps (run record "Release 1.6: read-only writes answered with ERROR, in
metal").

Release 1.7 fixes the tile in metal, so that each NaN event comes from the
valid of the word that carries the code (section Operands). In the score array
it uses nine gates of islands 12, 13 and 14, which lie along the array's first
stage. Eight of them rebuild the NaN of any key from the seven keys' own
decodes (three NAND2 over pairs of keys, two NOR2, two inverters and a NAND2
that merges the halves), and an OAI22 takes the query's NaN with the query's
valid and the keys' NaN with the key's valid. The event register's AND takes that term and the reset in place of the
product load. In the value array one pin of the event's AND moves from the
valid that also drops a word framed wrong to the stage's own valid. At the top
only the revision changes, to 0x04, by three pins of the read-data logic. No
flop is used, so the scan chains of both levels stay release 1.5's. The tile's
new paths run from stage-1 registers to the two event registers within one
cycle, so the fix keeps both clocks' bars and is signed off at 833.3 ps and at
888.8 ps (run record "Release 1.7: NaN events by their own valid, in metal").


Verification
============

The testbench drives the cluster at its pins and checks every word that
leaves the east and south edges against a reference model of its own, written
from this specification and the interface document, and against the vector
file of the Python reference model. It compares valid, flags and data at every
output pin in every cycle, so every run also checks the fixed latencies of
every lane. Each run is selected by ``+test=NAME``, and the random runs also
by ``+seed=N``. The cases of each run are listed in the testbench's own notes
("Cluster testbench").

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``virus``
     - Every lane valid every cycle for under 20,000 cycles, mantissa bits
       toggling without the NaN code, every clock gate forced open. It is the
       sustained throughput run and gives the activity for power.
   * - ``vectors``
     - The reference model's vector file, word by word, on both tile rows.
   * - ``folds``
     - Back-to-back rows whose running max rises in every fold, with every
       row count, first passes and masked keys.
   * - ``latency``
     - A lone word on every lane, then one fold in every tile with the
       feeders' skew.
   * - ``framing``
     - Short and misframed query rows and blocks, missing value, l and
       output words, a missing query row or block, an empty block, and stray
       m words that overlap two folds or other stray rows.
   * - ``special``
     - NaN inputs, zero, negative and infinite row sums, special state
       words and the edges of the number formats. From release 1.7 it also
       reads STATUS alone around lone NaN words on each lane and NaN value
       words with the wrong ``v_first``.
   * - ``registers``
     - The register map, error responses, short core resets while an access
       waits, and writes in the fabric reset window.
   * - ``core_reset``
     - Traffic through core resets, in mid-write and mid-row, with an access
       right after the rise.
   * - ``fabric_reset``
     - Traffic through fabric resets, in mid-write, with an access in the
       first cycles after each.
   * - ``random``
     - Random traffic with seeds 1 and 2, mixing row counts, masks, data
       ranges and framing faults.

The virus run prints ``FIGURE fold_cycles`` (the longest gap between
successive rows' m words leaving the east edge in steady state, at most 64),
``FIGURE macs_per_cycle`` (at least ``16 * KEYS``) and ``FIGURE
keys_per_block``. The tile also asserts in simulation that every fold finds
its first value word in the cycle in which P is loaded. The gate-level run of
the tile simulates all eight copies as netlists.

Release 1.1 has a bench of its own, the bench of 1.0 with a patch in
``eco/``. It reads ID as 0x46410702, finds 0x018 and 0x01C mapped, and checks
MARKED0 and MARKED1 against its own count of the marked rows that leave each
east row, in the ``registers``, ``random`` and ``core_reset`` runs, reads
across an increment included.

Release 1.6 adds a second patch in ``eco/`` to release 1.5's copy of the
bench. It reads ID as 0x46410703, and its ``registers`` run expects ERROR for
the writes of the read-only registers. A new run, ``readonly``, writes each
read-only register while the bus is idle, between streams, beside a returning
handshake, during and right after a core reset and in the first cycle after
``hresetn`` rises. Each write must take the cycles of a write outside the map
and leave every register as it was, and CTRL, STATUS and SCRATCH must still
be written.

Release 1.7 adds a third patch after it. It reads ID as 0x46410704, and its
``special`` run goes on with seven NaN cases, each alone on otherwise idle
lanes: a lone query word, a lone key word, a query row without a block in three
of its tiles, a NaN value word with ``v_first`` high at d = 23 and one with it
low at d = 0, the same framed right, and a lone value word. STATUS is cleared
before each case and must read the expected bits after it, and it is cleared
again once the lanes are idle and must then read 0. The same cases run alone as
``+test=nan_events``.
