Interface
=========

The retimer takes block motion vectors for three fields from the motion estimator, follows 12 candidate
trajectories per output block through them, and sends one 64-bit result per 8x8 block to the picture
interpolator in raster order. This document gives what is seen at the ports and in the ring registers. It is
the reference for the testbench and the reference model.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 0.943 ns
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, synchronized inside
   * - ``in_tdata``
     - in
     - 128
     - ``clk``
     - four vector records, record k in bits 32k+31 to 32k
   * - ``in_tvalid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``in_tready``
     - out
     - 1
     - ``clk``
     - beat taken when high together with ``in_tvalid``
   * - ``in_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a field row
   * - ``in_tuser``
     - in
     - 3
     - ``clk``
     - bits 1 to 0 field (0 past, 1 current, 2 next), bit 2 start of frame
   * - ``out_tdata``
     - out
     - 64
     - ``clk``
     - one result
   * - ``out_tvalid``
     - out
     - 1
     - ``clk``
     - result valid
   * - ``out_tready``
     - in
     - 1
     - ``clk``
     - result taken when high together with ``out_tvalid``
   * - ``out_tlast``
     - out
     - 1
     - ``clk``
     - last result of a block row
   * - ``out_tuser``
     - out
     - 1
     - ``clk``
     - first result of a frame
   * - ``ring_clk``
     - in
     - 1
     - 
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - ring reset, active low, synchronized inside
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring byte valid, to the next node
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte, to the next node
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - 
     - test mode, bypasses the reset synchronizers, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - 
     - scan chain inputs (chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``)
   * - ``scan_out``
     - out
     - 8
     - 
     - scan chain outputs, low in the RTL until the chains are stitched

Both streams follow AXI4-Stream. A source holds its data and sideband stable while valid is high and ready is
low. Ready may depend on valid in neither direction.

Record formats
--------------

Vector record (32 bits), as sent by the motion estimator and stored in the field banks. Vectors are in quarter
pixels and give the motion from a field to the next one.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - ``vx``
     - horizontal vector, signed, quarter pixels
   * - 19:11
     - ``vy``
     - vertical vector, signed, quarter pixels
   * - 27:20
     - ``conf``
     - confidence, unsigned, 255 is certain
   * - 28
     - ``valid``
     - the record holds a vector
   * - 29
     - ``covered``
     - the block is covered in the following field
   * - 30
     - ``uncovered``
     - the block is uncovered from the preceding field
   * - 31
     - 
     - ignored

Result (64 bits), one per output block.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - ``vx``
     - trajectory vector of the surviving candidate (``v0`` below), horizontal
   * - 19:11
     - ``vy``
     - trajectory vector, vertical
   * - 30:20
     - ``px``
     - horizontal displacement at the interpolated instant, signed quarter pixels
   * - 39:31
     - ``py``
     - vertical displacement at the interpolated instant
   * - 47:40
     - ``conf``
     - lowest confidence of the three records of the chain
   * - 55:48
     - ``cost``
     - chain cost divided by 16, saturated at 255
   * - 59:56
     - ``cand``
     - candidate number, 0 to 11
   * - 60
     - ``foreground``
     - 1 for foreground, 0 for background
   * - 61
     - ``chain_valid``
     - a candidate with three valid records was found
   * - 62
     - ``covered``
     - ``covered`` flag of the surviving candidate's current-field record
   * - 63
     - ``uncovered``
     - ``uncovered`` flag of the surviving candidate's current-field record

When no candidate of a block has three valid records, the result is all zeros.

Survivor (128 bits), written by a lane into the trajectory buffer and read by the layer unit. It is internal
and given here because the memory BIST and the layer unit depend on it. The low half goes to the low macro of
a pair and the high half to the high macro.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - the result, with bit 60 (``foreground``) zero
   * - 75:64
     - chain cost, 12 bits, saturated at 4095
   * - 77:76
     - ``covered`` and ``uncovered`` of the current-field record
   * - 79:78
     - ``covered`` and ``uncovered`` of the next-field record
   * - 81:80
     - ``covered`` and ``uncovered`` of the past-field record
   * - 127:82
     - zero

Input stream
------------

A frame is sent as rows of blocks, and each row as three field rows in the order past, current, next (field
numbers 0, 1 and 2). A field row holds the stripe's stored width ``S = W + 2M`` records (``W`` output
columns and ``M`` margin columns on each side, from the ring registers) in ``ceil(S/4)`` beats. Beat ``i``
carries the records of stored columns ``4i`` to ``4i+3``. Records beyond ``S`` in the last beat are stored but
never read. ``in_tlast`` is high on the last beat of each field row, and ``in_tuser[2]`` on the first beat of
the frame (row 0, field 0, beat 0).

``in_tready`` is low while the core is in reset, until the core holds a register set, at a start of frame
while the memory BIST is pending or running, and while the band has no room. Band room follows from the lookup window. Row ``w`` of
a frame (all three of its field rows) is taken only after the lanes have finished output rows 0 to ``w-5``,
because row ``w`` overwrites the band slot of row ``w-8``. The first beat of a frame is taken only after the
lanes have finished every row of the previous frame.

After reset, after the last row of a frame and after a BIST run, the ingest waits for a start of frame.
There the committed register set that has reached the core is adopted for the new frame.

Malformed input is handled as follows. The flags are sticky in ``STATUS`` until the next core reset.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Flag
   * - a beat while waiting for a start of frame without ``in_tuser[2]``, or with a field other than 0
     - taken and dropped with its ``in_tlast``
     - ``bad_beat``
   * - ``in_tuser[2]`` on a beat inside a frame
     - taken and dropped with its ``in_tlast``, the frame goes on
     - ``bad_beat``
   * - field number other than the one expected next
     - taken and dropped with its ``in_tlast``, the frame goes on
     - ``bad_beat``
   * - ``in_tlast`` before the last beat of a field row (short row)
     - the beat is stored, the rest of the field row is written with zero records, the next beat starts the
       next field row
     - ``short_row``
   * - no ``in_tlast`` on the last beat of a field row
     - the field row ends there as if ``in_tlast`` had been high
     - ``missing_last``

Zero records are invalid, so a short row makes every chain that touches its missing part invalid.

Output stream
-------------

Each frame gives ``H x W`` results in raster order: block rows 0 to ``H-1``, and in each row output columns 0
to ``W-1``. ``out_tlast`` marks column ``W-1``, and ``out_tuser`` marks row 0 column 0. Output column ``j``
is stored column ``c = M + j``. A stall of ``out_tready`` of any length loses no result. The lanes wait for
the trajectory buffer, the ingest waits for the lanes, and ``in_tready`` falls.

Function
--------

The lookups of output block ``(r, c)`` stay inside a window. Rows are clamped to ``[max(r-3, 0), min(r+3,
H-1)]``. Columns are clamped to ``[lo, hi]``, where ``lo = max(c-M, M if the stripe is at the picture's left
edge, else 0)`` and ``hi = min(c+M, M+W-1 if the stripe is at the picture's right edge, else 2M+W-1)``.
``clamp`` below means this window.

Candidate ``k`` starts at the offset ``(dx, dy)`` from the output block, and adds ``pen`` to its cost.

.. list-table::
   :header-rows: 1

   * - k
     - dx, dy
     - pen
   * - 0
     - 0, 0
     - 0
   * - 1, 2, 3, 4
     - -1, 0; +1, 0; 0, -1; 0, +1
     - 8
   * - 5, 6, 7, 8
     - -1, -1; +1, -1; -1, +1; +1, +1
     - 16
   * - 9, 10
     - -2, 0; +2, 0
     - 24
   * - 11
     - 0, 0, with its vector taken as zero
     - 32

Each candidate is a chain of three lookups.

1. Current field at ``P1 = clamp(c+dx, r+dy)``, giving record ``A``. The trajectory vector is ``v0 = A.v``,
   or zero for candidate 11.
2. Next field at ``P2 = clamp(x1 + ((4 + (v0x >>> 2)) >>> 3), y1 + ((4 + (v0y >>> 2)) >>> 3))``, giving
   record ``B``.
3. Past field at ``P3 = clamp(x1 + ((4 - (Bx >>> 2)) >>> 3), y1 + ((4 - (By >>> 2)) >>> 3))``, giving
   record ``C``.

``>>>`` is an arithmetic shift, rounding towards minus infinity, and ``(x1, y1)`` is ``P1``. Each formula is
the block that holds the pixel at the block centre moved by the vector in whole pixels.

The chain is valid when ``A``, ``B`` and ``C`` are valid. Its cost is

``cost = min(4095, |v0x-Bx| + |v0y-By| + |v0x-Cx| + |v0y-Cy| + ((255-A.conf) >> 2) + 64 n + pen)``

where ``n`` counts the set ``covered`` and ``uncovered`` flags of ``B`` and ``C`` (0 to 4). The surviving
candidate of a block is the valid chain of lowest cost, and of equal costs the one with the lower ``k``.

The result of the surviving candidate holds ``v0``, the displacement ``px = (v0x * phase) >>> 6`` and ``py =
(v0y * phase) >>> 6`` with the 6-bit phase as an unsigned number, the lowest of the three confidences,
``min(255, cost >> 4)``, ``k`` and ``A``'s occlusion flags. The block is foreground when its chain is valid,
``cost >> 4`` is at most ``COST_LIMIT``, the lowest confidence is at least ``CONF_LIMIT``, and none of the
six occlusion flags of ``A``, ``B`` and ``C`` is set. With ``ignore_past_flags`` set (release 1.2) in a frame
whose ``PHASE`` is 32 or more (bit 5 set, release 1.3), the flags of the past field's record ``C`` no longer
veto foreground, and only the four flags of ``A`` and ``B`` count. In frames with ``PHASE`` below 32 they veto
as before, whatever the bit. The interpolated instant then lies nearer the next field, where the past field's
flags say least about it. A block takes the bit and the phase of one committed set, the set that its row was
started with. The result's fields, its occlusion flags included, are the same under every setting.

Stored data are addressed by field, band slot and stored column. Slot is ``row mod 8`` with rows counted from
the frame's row 0. Bank is bit 2 of the column, word address is ``{slot, column[7:3]}`` and the record in the
word is ``column[1:0]``.

Register ring
-------------

The ring carries packets of three bytes, sent on consecutive ``ring_clk`` cycles with ``ring_in_valid`` high.
A packet that is cut short by ``ring_in_valid`` falling is dropped. It changes no register, and what leaves of
it on ``ring_out_*`` is free. Packets may follow one another without an idle cycle. Every packet leaves on ``ring_out_*``
exactly two ``ring_clk`` cycles after it arrived, in the same cycles relative to each other.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Meaning
   * - 0
     - 7:6
     - command: 0 none, 1 write, 2 read, 3 response
   * - 0
     - 5:0
     - node address; the retimer is node 1
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - data

A write or read addressed to node 1 leaves as a response, with byte 0 set to 0xC1 and byte 1 kept, and byte 2
set to the register's value after the write. Every other packet passes unchanged. Writes to read-only or unused addresses change nothing, and unused
addresses read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - read
     - 0x5A
     - block identifier
   * - 0x01
     - ``CONTROL``
     - write
     - 0
     - bit 0 ``commit``, bit 1 ``bist_start``, reads as zero. ``commit`` and ``bist_start`` may be written
       together. A ``bist_start`` while a test is pending or running joins it, or starts another after it.
   * - 0x02
     - ``WIDTH``
     - read, write
     - 239
     - output width ``W`` minus one
   * - 0x03
     - ``MARGIN``
     - read, write
     - 0x08
     - bits 3:0 margin ``M``, bit 4 left picture edge, bit 5 right picture edge
   * - 0x04
     - ``HEIGHT_LOW``
     - read, write
     - 0x1C
     - frame height ``H`` in block rows, bits 7:0
   * - 0x05
     - ``HEIGHT_HIGH``
     - read, write
     - 0x02
     - frame height, bits 9:8
   * - 0x06
     - ``PHASE``
     - read, write
     - 0x20
     - bits 5:0, the interpolated instant in 64ths of a field period
   * - 0x07
     - ``COST_LIMIT``
     - read, write
     - 0x20
     - foreground cost limit
   * - 0x08
     - ``CONF_LIMIT``
     - read, write
     - 0x40
     - foreground confidence limit
   * - 0x09
     - ``LAYER_CONTROL``
     - read, write
     - 0
     - bit 0 ``ignore_past_flags`` (release 1.2), bits 7:1 read as zero
   * - 0x10
     - ``STATUS``
     - read
     - 
     - bit 0 core in reset, bit 1 set in transit, from a commit until the core has taken the set, which waits
       for the end of a core reset, bit 2 BIST pending or running, bit 3 BIST done, bit 4 BIST
       failed, bit 5 ``short_row``, bit 6 ``missing_last``, bit 7 ``bad_beat``
   * - 0x11
     - ``BIST_FAIL_LOW``
     - read
     - 0
     - failed macros 0 to 7
   * - 0x12
     - ``BIST_FAIL_HIGH``
     - read
     - 0
     - bits 1:0 failed macros 8 and 9, bit 7 last commit refused
   * - 0x13
     - ``LANES``
     - read
     - 
     - number of trajectory lanes
   * - 0x14
     - ``REVISION``
     - read
     - 0x20
     - revision of the block (release 1.2): 0x12 in release 1.2, 0x13 in release 1.3, 0x20 in the sources of
       release 2.0

Bits that a register does not name read as zero, and writes to them are ignored.

Registers 0x02 to 0x09 are shadows. Writing ``commit`` copies them into the committed set and sends that set
to the core. The core adopts it at the next start of frame, so the frame in progress keeps its set and a
multi-byte value never arrives torn. A commit written while the previous set is still in transit is carried
out when the core has acknowledged that set. Such a commit copies the shadow registers, and is refused or not,
when it is carried out, so shadows written before then join it. A commit of a set with ``W + 2M > 256`` or ``H = 0`` is refused:
nothing is sent and ``BIST_FAIL_HIGH`` bit 7 is set until the next accepted commit.

``REVISION`` reads 0x20 in the sources of release 2.0, which keep release 1.3's function (0x13 in release 1.3,
0x12 in release 1.2), and ``ID`` stays 0x5A. Each bit of ``REVISION`` is taken from one of a
pair of tie cells, one high and one low, placed side by side, so that a later revision can be set by a change
of metal and vias alone.

Macro numbers for the BIST are 0 and 1 for the past field's banks 0 and 1, 2 and 3 for the current field, 4
and 5 for the next field, 6 and 7 for the low and high macros of trajectory pair 0, and 8 and 9 for pair 1.
``bist_start`` is taken when the core is idle: the ingest waits for a start of frame, every row of the last
frame has been output and the output stream is empty. Until then the BIST is pending, ``in_tready`` stays low
at the next start of frame, and results of the frame in progress are all delivered. The test writes and reads
every word of all ten macros. When it ends, bit 3 is set, bits 4 and the fail bits give the outcome, the band
is empty and the ingest waits for a start of frame. Bits 3 and 4 and the fail registers hold until the next
``bist_start`` or core reset.

Resets
------

The core reset alone clears the band, the lanes, the trajectory buffer's state, the output stream and the
error flags, and discards the core's register set. ``out_tvalid`` and ``in_tready`` are low while it is
asserted. After it, the ring node sends the committed set again, whatever the length of the reset pulse, and
``in_tready`` stays low until the set has arrived. Output restarts with the next frame.

The first frame after a core reset runs the set committed before the reset or one committed during it. Frames
that start once ``STATUS`` bit 1 reads 0 run the last committed set.

A BIST request that has not started stays pending through a core reset. A test that has started is abandoned,
and ``STATUS`` bits 2 to 4 read 0, but one that started less than three ``ring_clk`` cycles before the reset may
run again.

The ring reset alone sets the ring registers to their reset values and ``ring_out_valid`` low. The core keeps
its register set and goes on with the frame in progress, ignoring the ring while it is in reset. Status is
sent again after the ring reset. A ``bist_start`` taken before a ring reset runs, and its outcome is sent again
after the reset.

A core reset that follows a ring reset, with no commit between, leaves the core with the ring's committed set,
which the ring reset has set to the reset values of registers 0x02 to 0x09 (``ignore_past_flags`` 0). The set
that the core held before is lost. The first frame after the core reset runs with the reset values, and a new
commit takes effect at the start of frame that follows it.

Both resets are synchronized by two flip-flops. A domain's ready and valid outputs are low from the second
rising edge of its clock after the reset port falls, and its logic is reset from the third. Transfers taken
on the first two edges are discarded with the rest of the state. Logic leaves reset on the third rising edge
after the port rises. A ring byte sampled on that edge is taken, and earlier ones are dropped.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - an ingest write and a lane read on one bank
     - never on one band slot; the lanes go first and the ingest is served within 8 cycles, with
       ``in_tready`` low while its write waits; the order is free and the data are the same
   * - two lanes on one bank
     - both are queued and served one a cycle; the order is free and the data are the same
   * - two banks answering one lane
     - the lane takes up to two records a cycle and the rest wait in their bank; the order is free
   * - two lanes writing survivors
     - one write a cycle into a pair; the order is free and each lands at its own column
   * - a ring write during a frame
     - changes only the shadow registers; a commit takes effect at the next start of frame
   * - a BIST request during traffic
     - waits until the core is idle; no result is lost or added
   * - a commit while a set is in transit
     - carried out after the acknowledgement
