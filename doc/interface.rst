======================
Furlong-ATTN interface
======================

The cluster (``attn_cluster``) exchanges data with its neighbours on five
valid-qualified stream lanes that have no backpressure. Query rows and their
state move west to east, and key and value blocks move north to south. A tile
(``attn_tile``) has the same lanes, one of each. Control and status go through
one AHB-Lite slave on the fabric clock. Widths are given as formulas and at
``KEYS`` = 7. Everything here can be checked at the pins, and the arithmetic
behind the results is in the specification ("Furlong-ATTN specification",
section Number formats and rounding).

Release 1.1 differs from release 1.0 only in its registers. It adds the
marked-row counters MARKED0 and MARKED1 and sets the revision in ID to 0x02.
Ports, streams, latencies, clocks and resets are the same in both releases,
and a statement that holds for one release only says so.

Release 1.6 changes one rule of the AHB-Lite slave. A write to a read-only
register (ID, ROWS0, ROWS1, MARKED0 or MARKED1) gets the two-cycle ERROR
response and has no effect, where earlier releases answer it with OKAY and
ignore it. ID reads 0x46410703. Reads, writes of CTRL, STATUS and SCRATCH,
the streams, the clocks and both resets are as in release 1.5, whose
registers are those of release 1.1.

Release 1.7 raises every NaN event as section Special values states: a lone
NaN query or key word, and a NaN value word with the wrong ``v_first``, each
set their tiles' bits of STATUS, which releases 1.0 to 1.6 did not. ID reads
0x46410704. Nothing else changes.


Ports
=====

Tile
----

.. list-table::
   :header-rows: 1
   :widths: 34 8 18 8 32

   * - Port
     - Dir
     - Width
     - At 7
     - Meaning
   * - ``clk``
     - in
     - 1
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - 1
     - Core reset, active low, synchronous to ``clk``.
   * - ``west_q_valid``, ``west_q_first``
     - in
     - 1 each
     - 1
     - Query lane valid and element 0 flag.
   * - ``west_q_data``
     - in
     - 8
     - 8
     - Query element, E4M3.
   * - ``west_s_valid``, ``west_s_first``
     - in
     - 1 each
     - 1
     - State lane valid and m word flag.
   * - ``west_s_count``
     - in
     - 8
     - 8
     - Row count, read with the m word.
   * - ``west_s_data``
     - in
     - 32
     - 32
     - m or l word, FP32.
   * - ``west_o_valid``, ``west_o_first``, ``west_o_mark``
     - in
     - 1 each
     - 1
     - Output lane valid, word 0 flag and row mark.
   * - ``west_o_data``
     - in
     - 32
     - 32
     - Output word, FP32 (BF16 in bits 15:0 once normalized).
   * - ``north_k_valid``, ``north_k_first``
     - in
     - 1 each
     - 1
     - Key lane valid and dimension 0 flag.
   * - ``north_k_mask``
     - in
     - ``KEYS``
     - 7
     - Key mask, bit j for key j, read with dimension 0.
   * - ``north_k_data``
     - in
     - ``8*KEYS``
     - 56
     - One dimension of every key, key j in bits 8j+7:8j.
   * - ``north_v_valid``, ``north_v_first``
     - in
     - 1 each
     - 1
     - Value lane valid and dimension 0 flag.
   * - ``north_v_data``
     - in
     - ``8*KEYS``
     - 56
     - One dimension of every value, value j in bits 8j+7:8j.
   * - ``east_q_*``, ``east_s_*``, ``east_o_*``
     - out
     - as west
     - 87
     - Outgoing query, state and output lanes.
   * - ``south_k_*``, ``south_v_*``
     - out
     - as north
     - 123
     - Outgoing key and value lanes.
   * - ``cfg_gate_open``
     - in
     - 1
     - 1
     - Forces every clock gate of the tile open.
   * - ``status_fault``, ``status_nan``
     - out
     - 1 each
     - 1
     - One-cycle event pulses (see Status events).
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - 1
     - Scan shift enable, clock gate test enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``TILE_CHAINS`` each
     - 16
     - Scan chains. ``scan_out`` is 0 in the RTL and is connected by scan
       insertion.
   * - ``sensor_p``, ``sensor_n``
     - out
     - 1 each
     - 1
     - Analog thermal sensor outputs, with no timing.

Cluster
-------

The stream ports of the cluster have the tile's names. Each field is packed,
with row ``r`` in slice ``r`` on the west and east edges and column ``c`` in
slice ``c`` on the north and south edges. For a field of width ``W`` at a
tile, slice ``i`` is bits ``W*i+W-1:W*i``, so key ``j`` of column ``c`` is in
``north_k_data[8*KEYS*c+8j+7 : 8*KEYS*c+8j]``. For example, key 2 of column 1
is in ``north_k_data[79:72]`` and its mask bit is ``north_k_mask[9]``.

.. list-table::
   :header-rows: 1
   :widths: 34 8 18 8 32

   * - Port
     - Dir
     - Width
     - At 7
     - Meaning
   * - ``clk``
     - in
     - 1
     - 1
     - Core clock, 888.8 ps.
   * - ``rst_n``
     - in
     - 1
     - 1
     - Core reset, active low, asynchronous.
   * - ``hclk``
     - in
     - 1
     - 1
     - Fabric clock, 2.0 ns, asynchronous to ``clk``.
   * - ``hresetn``
     - in
     - 1
     - 1
     - Fabric reset, active low, asynchronous.
   * - ``west_q_valid``, ``west_q_first``
     - in
     - ``ROWS`` each
     - 2
     -
   * - ``west_q_data``
     - in
     - ``8*ROWS``
     - 16
     -
   * - ``west_s_valid``, ``west_s_first``
     - in
     - ``ROWS`` each
     - 2
     -
   * - ``west_s_count``
     - in
     - ``8*ROWS``
     - 16
     -
   * - ``west_s_data``
     - in
     - ``32*ROWS``
     - 64
     -
   * - ``west_o_valid``, ``west_o_first``, ``west_o_mark``
     - in
     - ``ROWS`` each
     - 2
     -
   * - ``west_o_data``
     - in
     - ``32*ROWS``
     - 64
     -
   * - ``north_k_valid``, ``north_k_first``
     - in
     - ``COLS`` each
     - 4
     -
   * - ``north_k_mask``
     - in
     - ``KEYS*COLS``
     - 28
     -
   * - ``north_k_data``
     - in
     - ``8*KEYS*COLS``
     - 224
     -
   * - ``north_v_valid``, ``north_v_first``
     - in
     - ``COLS`` each
     - 4
     -
   * - ``north_v_data``
     - in
     - ``8*KEYS*COLS``
     - 224
     -
   * - ``east_q_*``, ``east_s_*``, ``east_o_*``
     - out
     - as west
     - 174
     -
   * - ``south_k_*``, ``south_v_*``
     - out
     - as north
     - 492
     -
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1 each
     - 1
     - AHB-Lite select, direction, and the bus ready that ends the previous
       data phase.
   * - ``ahb_haddr``
     - in
     - 12
     - 12
     - Byte address.
   * - ``ahb_htrans``
     - in
     - 2
     - 2
     -
   * - ``ahb_hsize``
     - in
     - 3
     - 3
     -
   * - ``ahb_hwdata``
     - in
     - 32
     - 32
     -
   * - ``ahb_hreadyout``
     - out
     - 1
     - 1
     - Slave ready.
   * - ``ahb_hrdata``
     - out
     - 32
     - 32
     -
   * - ``ahb_hresp``
     - out
     - 1
     - 1
     - 0 is OKAY, 1 is ERROR.
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - 1
     - Held at 0 in functional mode and at 1 in shift.
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``CHAINS`` each
     - 148
     - ``ROWS*COLS*TILE_CHAINS + TOP_CHAINS``. ``scan_out`` is 0 in the RTL.
   * - ``sensor_p``, ``sensor_n``
     - out
     - ``ROWS*COLS`` each
     - 8
     - Analog sensor outputs of tile (R, C) at index 4R+C.


Streams
=======

Lanes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Lane
     - First flag marks
     - Data
   * - q
     - query element 0
     - One E4M3 query element per cycle.
   * - s
     - the m word
     - The running max (m word, with the row count) and then the running
       sum (l word), FP32.
   * - o
     - output word 0
     - The 64 output words of the row, FP32, or BF16 in bits 15:0 with zeros
       above once normalized. The mark is read on word 63.
   * - k
     - key dimension 0
     - One dimension of all keys of a block. The mask comes with dimension 0.
   * - v
     - value dimension 0
     - One dimension of all values of the block.

Data is meaningful only when its lane's valid is high. The count field has
meaning only on the m word and the mark only on o word 63. On other words both
pass every tile unchanged, and the feeder drives them to 0.

Phases at a tile
----------------

A phase is a cycle at a tile's input pins. Phase 0 is the cycle in which query
element 0 and key dimension 0 are both at the inputs. Each word of a row has a
fixed phase.

.. list-table::
   :header-rows: 1
   :widths: 28 8 30 34

   * - Word
     - Lane
     - Phase
     - Flags
   * - Query element d
     - q
     - d (0 to 63)
     - ``q_first`` with d = 0
   * - Key dimension d
     - k
     - d (0 to 63)
     - ``k_first`` and the mask with d = 0
   * - m word
     - s
     - 64 + ``PHASE_M`` = 68
     - ``s_first`` = 1, count read
   * - l word
     - s
     - 64 + ``PHASE_L`` = 77
     - ``s_first`` = 0
   * - Value dimension d
     - v
     - ``PHASE_V`` + d = 76 + d
     - ``v_first`` with d = 0
   * - Output word d
     - o
     - 64 + ``PHASE_O`` + d = 80 + d
     - ``o_first`` with d = 0, mark read with d = 63

The constants are ``PHASE_M`` = 4, ``PHASE_L`` = 13, ``PHASE_O`` = 16 and
``PHASE_V`` = 76. They were fixed for ``KEYS`` = 10 and hold for every size
from 6 to 10. Rows follow each other back to back, so the next row's phase 0
is phase 64 of the current one. A row may also start later: its phase 0 may be
any cycle from phase 64 of the previous row on, and the tiles fold rows at any
such spacing. The state of a row spans phases 68 to 143, and
on each lane it ends before the next row's state begins.

Every lane, with all its fields and its valid, crosses a tile in exactly 3
cycles. A word at the west or north inputs in cycle ``t`` is at the east or
south outputs in cycle ``t + 3``. The q, k and v lanes pass unchanged. The s
and o lanes pass unchanged or carry the folded state.

At the cluster pins
-------------------

The feeders skew the streams as the mesh needs. West row 1 lags row 0 by 3
cycles, and north column ``c`` lags column 0 by ``3c`` cycles. Let ``T`` be
the cycle in which query element 0 of a row is at west row 0 and dimension 0
of the block it meets is at north column 0. The top adds one register stage on
the west, north and south edges, and tiles connect to each other without
registers. Query element 0 of row ``r`` and key dimension 0 of column ``c``
therefore reach tile (r, c) together in cycle ``T + 1 + 3r + 3c``.

The east edge delays every lane of tile (r, 3) by ``EAST_LATENCY`` = 12 cycles
on the way to the east pins, for every row kind. A word therefore takes 1 + 4
* 3 + 12 = 25 cycles from the west pins to the east pins, and 1 + 2 * 3 + 1 =
8 cycles from the north pins to the south pins. At the pins of row ``r`` the
phases of the table above count from ``T + 3r`` on the west side and from ``T
+ 3r + 25`` on the east side. At column ``c`` they count from ``T + 3c`` on
the north side and ``T + 3c + 8`` on the south side.

Example
-------

Take ``T`` = 0. Row 0's query row is at west row 0 from cycle 0 and its state
follows from cycle 68. Row 1's query row is at west row 1 from cycle 3. Column
2's key block is at the north pins from cycle 6 and its values from cycle 82.
The table follows row 0's query row through tile (0, 0) and row 1's query row
through tile (1, 2), where it meets column 2's block. All entries are cycles
at the tile's pins.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Event
     - Phase
     - Tile (0, 0)
     - Tile (1, 2)
   * - Query element 0 and key dimension 0 at the inputs
     - 0
     - 1
     - 10
   * - Query element 0 at the east outputs
     - 3
     - 4
     - 13
   * - Query element 63 and key dimension 63 at the inputs
     - 63
     - 64
     - 73
   * - Next row's element 0 at the inputs
     - 64
     - 65
     - 74
   * - m word at the west inputs
     - 68
     - 69
     - 78
   * - New m word at the east outputs
     - 71
     - 72
     - 81
   * - Value dimension 0 at the north inputs
     - 76
     - 77
     - 86
   * - l word at the west inputs
     - 77
     - 78
     - 87
   * - New l word at the east outputs
     - 80
     - 81
     - 90
   * - Output word 0 at the west inputs
     - 80
     - 81
     - 90
   * - New output word 0 at the east outputs
     - 83
     - 84
     - 93
   * - Output word 63 at the west inputs (mark read)
     - 143
     - 144
     - 153
   * - Output word 63 at the east outputs
     - 146
     - 147
     - 156

At the cluster pins, row 0's m word leaves east row 0 in cycle 93 and row 1's
leaves east row 1 in cycle 96. Column 2's key dimension 0 leaves the south
pins in cycle 14 and its value dimension 0 in cycle 90.


Row kinds
=========

The count on the m word says how many clusters, including this one, the row
still has to fold in.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Count
     - In every tile
     - At the east edge
   * - 0
     - Passed unchanged, never marked by the tile.
     - Passed unchanged.
   * - 1
     - Folded.
     - Normalized to BF16, leaves with count 0.
   * - 2 to 255
     - Folded.
     - Count decremented by one, not normalized.

A row's first pass has ``m`` = -Inf (0xFF800000), ``l`` = +0 and 64 output
words of +0, which the feeder sends. A normalized row's m and l words leave
unchanged.


Fold rule
=========

For every m word that arrives with ``s_valid``, ``s_first`` and a count of 1
or more, a tile looks at the query row and the key block whose phase 0 was 68
cycles earlier. It folds the row when all of these hold:

1. The query row was whole, with ``q_valid`` high at every phase 0 to 63 and
   ``q_first`` at phase 0 and at no other phase.
2. The key block was whole, with ``k_valid`` high at every phase 0 to 63 and
   ``k_first`` at phase 0 and at no other phase.
3. The mask is not all zero.

When 1 and 2 hold and the mask is all zero, the slot is empty. The state is
forwarded unchanged and not marked. This is the only legal way to skip a tile.
When 1 or 2 fails, which includes a query row or key block that never came,
the state is forwarded unchanged, the row is marked on its output word 63 and
the tile's ``status_fault`` pulses.

During a fold the tile expects the l word at phase 77 (``s_valid``,
``s_first`` = 0), the output words at phases 80 to 143 with ``o_first`` at 80
only, and the value words at phases 76 to 139 with ``v_first`` at 76 only. The
mark leaving on output word 63 is the mark that arrived on it, ORed with this
tile's fault for the row. A fold reads the s lane only at phases 68 and 77,
and an s word without ``s_first`` at any other phase passes unchanged, with no
mark or fault. An s or o word that arrives at a phase that belongs to no fold,
and any word of a count-0 row, is forwarded unchanged. Unchanged
means bit for bit. Words that are not folded get no DAZ and no NaN
canonicalization, whether their row has a count of 0, meets an empty slot or
is not folded because of a fault.

Framing faults and special values
---------------------------------

.. list-table:: Framing at a tile, for a row with a count of 1 or more
   :header-rows: 1
   :widths: 40 36 12 12

   * - Case
     - State out of the tile
     - Mark
     - Fault
   * - Whole row and block, mask not zero
     - Folded.
     - as in
     - no
   * - Whole row and block, mask all zero
     - Unchanged.
     - as in
     - no
   * - Short or misframed query row, or none
     - Unchanged.
     - set
     - yes
   * - Short or misframed key block, or none
     - Unchanged.
     - set
     - yes
   * - Reset that ends during the query row or key block
     - Unchanged (the row is short at this tile).
     - set
     - yes
   * - Value word d missing (``v_valid`` low at 76 + d), or with the wrong
       ``v_first`` (low at 76, high at 77 to 139)
     - Folded, with that value word counted as zero.
     - set
     - yes
   * - l word or output word d missing (valid low at its phase)
     - No word is sent for it (valid low passes on). The other words are
       folded.
     - set if word 63 is present
     - yes
   * - Output word d valid at its phase with the wrong ``o_first``
     - Folded as usual.
     - set
     - yes
   * - l word valid at its phase with ``s_first`` high
     - That word passes unchanged. The output words are folded.
     - set
     - yes

The cluster does not clear a mark. A marked row with a count of 1 is still
normalized, and its mark leaves with it on output word 63.

.. list-table:: Special values
   :header-rows: 1
   :widths: 40 40 20

   * - Input
     - Result
     - Status
   * - NaN code (exponent and mantissa all ones) in a q, k or v word that is
       valid at a tile, masked keys included
     - That element's products are zero.
     - tile's nan
   * - m word NaN
     - Taken as -Inf, so ``b`` = 0 and the row restarts from this block.
     - none
   * - m word +Inf
     - m stays +Inf, ``b`` = 1.0 and every P is +0, so l and o pass through the
       rescale unchanged in value.
     - none
   * - l or output word with exponent field 255, in a fold
     - 0x7FC00000.
     - none
   * - Count-1 row whose l word is zero, subnormal or negative (sign bit
       set, including -Inf and NaN with the sign bit set)
     - Every output word 0x00000000, row marked.
     - row's zero_sum
   * - Count-1 row whose l word is +Inf or NaN without the sign bit
     - Every output word 0x00007FC0, row marked.
     - row's zero_sum
   * - Count-1 row whose l word does not reach the east edge, or reaches it
       with ``s_first`` high
     - Treated as a zero sum.
     - row's zero_sum
   * - Output word with exponent field 255, normal l
     - 0x00007FC0 for that word.
     - none
   * - Output word zero or subnormal, normal l
     - 0x00000000, or 0x00008000 when its sign bit is set.
     - none

Status events
-------------

A tile pulses ``status_fault`` for one cycle when it marks a row, and
``status_nan`` for one cycle three cycles after a word with a NaN code was at
its inputs, whether or not the row is later folded. The east edge raises
``zero_sum`` for a row as listed above. The top ORs these events into STATUS.


AHB-Lite slave
==============

Transfers
---------

The slave takes an address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` (NONSEQ or SEQ) are high. IDLE and BUSY transfers get an
OKAY response with no wait states. Every transfer is a single 32-bit access,
and a SEQ beat is handled like a NONSEQ one.

An ERROR response takes two cycles, the first with ``ahb_hresp`` high and
``ahb_hreadyout`` low, the second with both high. Wait states have
``ahb_hreadyout`` low and ``ahb_hresp`` low. An access to a core-side register
crosses to the core clock and back, so its number of wait states depends on
the phase of the two clocks. It is not fixed, but while neither reset is
asserted every access completes within 32 ``hclk`` cycles of its address
phase. Writes are not posted. A write is performed before its response, so a
following read sees it.

.. list-table:: Responses, checked in this order
   :header-rows: 1
   :widths: 50 15 35

   * - Access
     - Response
     - Effect
   * - ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` not 0
     - ERROR
     - None.
   * - Address not in the register map (0x018 to 0xFFC in release 1.0,
       0x020 to 0xFFC from release 1.1)
     - ERROR
     - None.
   * - Write of ID, ROWS0, ROWS1, MARKED0 or MARKED1, from release 1.6
     - ERROR
     - None. The core never sees the request.
   * - ID, read, and before release 1.6 also write
     - OKAY
     - Reads return ID, writes are ignored.
   * - Core-side register while the slave sees the core in reset
     - ERROR
     - None.
   * - Core reset seen while the access waits
     - ERROR
     - See the table of concurrent requests.
   * - Read of a core-side register
     - OKAY
     - Returns the register.
   * - Write of CTRL, STATUS or SCRATCH
     - OKAY
     - Performed.
   * - Write of ROWS0 or ROWS1, and from release 1.1 of MARKED0 or
       MARKED1, before release 1.6
     - OKAY
     - Ignored.

The read-only write is decided from the address phase alone, in the slave's
own clock domain, so it gets ERROR in the cycles of an address outside the
map: one wait state while the slave decodes, then the two cycles of ERROR. An
access of the wrong size or alignment takes the same cycles. It never waits for the core-side handshake. That holds while the core is in
reset, while an earlier core-side access is still returning its handshake, and
in the first cycle after either reset ends, where the fabric reset adds its
own wait states (section Fabric reset alone).

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 10 16 42

   * - Address
     - Name
     - Side
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - fabric
     - RO
     - 0x46410701 in 1.0, 0x46410702 in 1.1 to 1.5, 0x46410703 in 1.6,
       0x46410704 in 1.7
     - Bits 31:16 are 0x4641, bits 15:8 are ``KEYS``, bits 7:0 are the
       revision, 0x01 in release 1.0, 0x02 in releases 1.1 to 1.5, 0x03 in
       release 1.6 and 0x04 in release 1.7.
   * - 0x04
     - CTRL
     - core
     - RW
     - 0x00000000
     - Bit 0 ``gate_open`` forces every clock gate of the cluster open for
       the power-virus run. Other bits read 0.
   * - 0x08
     - STATUS
     - core
     - RW1C
     - 0x00000000
     - Sticky event bits, listed below. Other bits read 0.
   * - 0x0C
     - ROWS0
     - core
     - RO
     - 0x00000000
     - m words that have left east row 0, modulo 2^32.
   * - 0x10
     - ROWS1
     - core
     - RO
     - 0x00000000
     - m words that have left east row 1, modulo 2^32.
   * - 0x14
     - SCRATCH
     - core
     - RW
     - 0x00000000
     - Any value. It has no effect on the design.
   * - 0x18
     - MARKED0
     - core
     - RO
     - 0x00000000
     - Release 1.1 only. Rows that have left east row 0 marked, modulo 2^32.
   * - 0x1C
     - MARKED1
     - core
     - RO
     - 0x00000000
     - Release 1.1 only. Rows that have left east row 1 marked, modulo 2^32.

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Name
     - Set by
   * - 7:0
     - fault
     - ``status_fault`` of tile (R, C), bit 4R+C.
   * - 15:8
     - nan
     - ``status_nan`` of tile (R, C), bit 8+4R+C.
   * - 17:16
     - zero_sum
     - The normalizer of east row r, bit 16+r.

A STATUS bit is set by its event and cleared by writing 1 to it. Writing 0
leaves it unchanged. A write to a register marked RO is ignored with OKAY
before release 1.6 and answered with ERROR from release 1.6, as the table of
responses gives. A row counter counts every m word (``s_valid`` with
``s_first``) at its east pins, whatever its count or mark.

Marked-row counters (release 1.1)
---------------------------------

MARKEDr counts the rows that leave east row r marked. It counts a cycle in
which a word is at the east pins of row r with ``east_o_valid`` and
``east_o_mark`` high, if an m word (``east_s_valid`` and ``east_s_first``
high) was at the same pins exactly 75 cycles earlier. That is the spacing from
a row's m word at phase 68 to its output word 63 at phase 143, which is
(``PHASE_O`` + 63) minus ``PHASE_M``. Every lane crosses the cluster with the
same latency, so the spacing holds at the east pins for every row, whatever
its count. The counter holds its new value from the second core cycle after
the one in which word 63 is at the pins, as ROWS0 and ROWS1 do after an m
word.

A row is therefore counted at most once, on its output word 63, whatever its
count (0, 1 or more) and wherever the mark was set. The mark may come from a
tile of this cluster, from this east edge's normalizer for a zero sum, or from
the west, set by an upstream cluster or by the feeder. The cluster never clears
a mark, so a row that arrives marked is counted when it leaves, and a marked
row is counted again by every cluster it crosses after that. MARKEDr counts
marked rows leaving the cluster, not rows marked in it.

A mark on any other output word is not counted, because no m word is 75 cycles
before it while rows keep their phases. A row whose word 63 is missing at the
east pins (valid low) is not counted either, since its mark is not seen there.
That includes a zero-sum row, which still sets its STATUS bit. A stray m word,
at a phase that belongs to no row, opens a window of its own and is counted
only if a valid marked o word is at the pins at its end.

.. list-table:: Examples, each on its own, with ``T`` = 0 as in the stream example
   :header-rows: 1
   :widths: 36 32 32

   * - Row at the west pins
     - At the east pins
     - Registers
   * - Count 2 on row 0. The key block it meets at tile (0, 1) is short, so
       that tile marks it.
     - m word with count 1 in cycle 93, marked word 63 in cycle 168.
     - ROWS0 counts it from cycle 95 and MARKED0 from cycle 170. STATUS
       bit 1 is set. The next cluster counts the row again when it leaves
       there.
   * - Count 1 on row 1, first pass, every slot empty (mask all zero), so l
       stays +0.
     - m word in cycle 96. Every output word is +0 and the normalizer marks
       word 63, which leaves in cycle 171.
     - ROWS1 and MARKED1 count one each. STATUS bit 17 (zero_sum) is set.
   * - Count 0 on row 0, marked upstream.
     - Unchanged, marked word 63 in cycle 168.
     - ROWS0 and MARKED0 count one each.
   * - Count 1 on row 0, output word 63 missing (``west_o_valid`` low at
       phase 143).
     - m word in cycle 93, no word in cycle 168.
     - ROWS0 counts one and MARKED0 does not. STATUS bits 0 to 3 are set,
       because each tile sees word 63 missing in its fold.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Event and write-1-to-clear of the same STATUS bit in one core cycle
     - The bit stays set.
   * - Events of several tiles or rows in one cycle
     - Each sets its own bit. The order is free.
   * - Read of STATUS, ROWS0 or ROWS1, or in release 1.1 of MARKED0 or
       MARKED1, while it changes
     - The value the register holds in the core cycle in which the core
       performs the access. That cycle lies between the address phase and
       the response, so a testbench accepts any value the register held in
       that interval.
   * - Increment of ROWS0 or ROWS1, or in release 1.1 of MARKED0 or
       MARKED1, and core reset in one cycle
     - The counter is cleared.
   * - Write of CTRL while streams flow
     - Takes effect in the core cycle of the access and changes power only.
   * - Address phase of a core-side access while the previous core-side
       access is still returning its handshake to idle
     - Held with ``ahb_hreadyout`` low until the handshake is idle.
       Accesses are performed in bus order.
   * - Write of a read-only register while the previous core-side access is
       still returning its handshake to idle (release 1.6)
     - ERROR in the cycles of an address outside the map, without waiting
       for the handshake. The handshake completes as usual and the core
       never sees the refused write.
   * - Write of a read-only register while the core is in reset
       (release 1.6)
     - ERROR, as in every other case, with no effect.
   * - Core reset while an access waits
     - ERROR. A write may or may not have been performed, but the core reset
       leaves the register at its reset value either way.
   * - Fabric reset while an access waits
     - The transfer is lost with the bus. A write may or may not be
       performed. If it is, it uses its own address and data, so the
       register holds either its old value or the written one.


Resets
======

Both resets are active low and asynchronous at the pins, and each domain can
be reset while the other runs. A pulse must last at least one cycle of its own
clock, and both clocks run during reset. No port accepts a transfer while the
logic behind it is in reset.

Core reset alone
----------------

The core's internal reset begins when ``rst_n`` falls and ends between 18 and
24 ``clk`` cycles after ``rst_n`` rises, because the synchronizer takes two or
three cycles and the reset is then stretched by at least 16 cycles.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Port or resource
     - While the core is in reset
     - After
   * - Stream inputs
     - Ignored, valid taken as 0.
     - Accepted from the first cycle after the internal reset ends.
   * - Stream outputs
     - Valid low from the second ``clk`` edge after ``rst_n`` falls.
     - Only words that entered after the reset. A row with a count of 1 or
       more that straddled the end of the reset is marked, with
       ``status_fault``, by each tile that does not fold it.
   * - CTRL, STATUS, ROWS0, ROWS1, SCRATCH
     - Reset values.
     - Reset values until written or counted.
   * - MARKED0, MARKED1 (release 1.1)
     - Reset values, and the 75 cycles of m words that each east edge
       remembers are cleared.
     - 0 until counted. No word after the reset is paired with an m word
       from before it.
   * - AHB access to a core-side register
     - ERROR, including a transfer that was already waiting.
     - ERROR while the slave still sees the core in reset, then normal.
   * - AHB read of ID, and before release 1.6 also a write
     - OKAY.
     - OKAY.
   * - AHB write to a read-only register (release 1.6)
     - ERROR, in the cycles of an address outside the map.
     - ERROR, in the same cycles, from the first cycle after the reset.

A core-side access whose address phase lies between the fall of ``rst_n`` and
8 ``hclk`` cycles after its rise gets ERROR. One whose address phase comes 16
``hclk`` cycles or more after the rise completes normally, and one in between
may get either. In every case the access completes, and an access from this
window that is answered with ERROR has no effect. The core acts only on a
request raised after its reset has ended, so a request that was refused during
the reset is never performed later.

Fabric reset alone
------------------

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Port or resource
     - While ``hresetn`` is low at the pin
     - After
   * - AHB port
     - ``ahb_hreadyout`` high at once, as it comes from the pin.
       ``ahb_hresp`` is decoded from the slave's state, so it keeps its value
       (high in the middle of an ERROR) until the first ``hclk`` edge after
       ``hresetn`` falls and is low from then on. The master is in reset and
       drives IDLE, and nothing is accepted.
     - See the release window below.
   * - Waiting core-side access
     - Lost with the bus. The core drops its acknowledge.
     -
   * - Core-side registers
     - Kept.
     - Kept.
   * - Streams, status events, row counters, and in release 1.1 MARKED0
       and MARKED1
     - Unaffected.
     - Unaffected.

The slave's synchronized reset ends two to three ``hclk`` cycles after
``hresetn`` rises. An address phase in that window is captured by registers
that this reset does not clear. The slave holds ``ahb_hreadyout`` low until
its reset has ended and then completes the transfer as usual, so an access in
the first cycle after ``hresetn`` rises is neither lost nor answered early.
In release 1.6 a write to a read-only register in that cycle waits in the
same way, two or three cycles, and then gets ERROR with no effect.
