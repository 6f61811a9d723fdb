===================
Ieper-DEC interface
===================

You feed ``ieper_dec`` records in protocol-buffer wire format on a 256-bit
AXI4-Stream and receive their field values as 64-bit columns on a 512-bit
AXI4-Stream. You load the schema and read the counters through a 32-bit
four-phase register port on its own clock. This document gives everything that
is visible at the ports of ``ieper_dec`` and of the hardened lane ``dec_lane``.
Constants named here are those of ``ieper_dec_pkg``.

Top-level ports
===============

=================  ===  =====  ===========  ====  =============================
Port               Dir  Width  Clock        Edge  Use
=================  ===  =====  ===========  ====  =============================
``clk``            in   1                   West  Core clock, 943 ps
``rst_n``          in   1      async        West  Core reset, active low
``reg_clk``        in   1                   West  Register clock, 5 ns,
                                                  asynchronous to ``clk``
``reg_rst_n``      in   1      async        West  Register-domain reset, active
                                                  low
``s_axis_tdata``   in   256    ``clk``      West  Record bytes, byte 0 at
                                                  ``[7:0]``
``s_axis_tkeep``   in   32     ``clk``      West  Valid bytes
``s_axis_tlast``   in   1      ``clk``      West  Last beat of an input batch
``s_axis_tvalid``  in   1      ``clk``      West
``s_axis_tready``  out  1      ``clk``      West
``m_axis_tdata``   out  512    ``clk``      East  One chunk, word w at
                                                  ``[64w+63:64w]``
``m_axis_tuser``   out  16     ``clk``      East  Lane, stream and word count
``m_axis_tlast``   out  1      ``clk``      East  Last beat of an output batch
``m_axis_tvalid``  out  1      ``clk``      East
``m_axis_tready``  in   1      ``clk``      East
``reg_req``        in   1      ``reg_clk``  West  Access request
``reg_we``         in   1      ``reg_clk``  West  1 for a write
``reg_addr``       in   8      ``reg_clk``  West  Word address
``reg_wdata``      in   32     ``reg_clk``  West  Write data
``reg_ack``        out  1      ``reg_clk``  West  Access acknowledge
``reg_rdata``      out  32     ``reg_clk``  West  Read data, valid while
                                                  ``reg_ack`` is high
``scan_en``        in   1                   West  Scan shift enable, also the
                                                  clock gates' test enable
``test_mode``      in   1                   West  Holds the reset synchronizers
                                                  released
``scan_in``        in   5                   West  Chains 0 to 3 on ``clk``,
                                                  chain 4 on ``reg_clk``
``scan_out``       out  5                   West  Driven once scan is inserted,
                                                  0 in the RTL
=================  ===  =====  ===========  ====  =============================

In ``func`` you must hold ``scan_en`` and ``test_mode`` at 0. The timing
budgets of these ports are given in the Ieper-DEC specification, section Edge
budgets.

Record input
============

The input follows AXI4-Stream. A beat is taken at a rising edge of ``clk`` with
``s_axis_tvalid`` and ``s_axis_tready`` both high. ``s_axis_tkeep`` must be all
ones on all beats except one with ``s_axis_tlast``, where it marks bytes 0 to k
(k from 0 to 31). Bytes outside ``s_axis_tkeep`` are ignored.

The stream is a sequence of records. Each record is a length prefix varint L of
one to three bytes followed by L bytes of fields, and it may start at any byte
and cross beats. ``s_axis_tlast`` ends an input batch. An empty record (L = 0)
is valid.

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - Input
     - Outcome
     - Counted in
   * - Prefix plus L at most 2,016 bytes
     - Decoded whole by one lane
     - ``RECORDS_ACCEPTED``
   * - Prefix plus L over 2,016 bytes
     - Skipped by its length
     - ``RECORDS_DROPPED``
   * - Record still open at ``s_axis_tlast``
     - Dropped, the batch ends
     - ``RECORDS_DROPPED``
   * - Framing fault, where the third prefix byte has its continuation bit
       set, or L = 0 with a prefix longer than one byte
     - Input discarded up to and including the next ``s_axis_tlast``, which
       ends the batch
     - ``RECORDS_DROPPED``, once

A dropped record closes the open segment, so the records before it are decoded
as a segment of their own. A batch that holds only a cut record still ends with
four batch-end index chunks.

``s_axis_tready`` is low while the next ingress buffer in turn is not free,
while a commit has stopped the input, and during a core reset (see Reset
behaviour). A source that pauses with ``s_axis_tvalid`` low for 16 consecutive
cycles between records lets the open segment close, so its records are decoded
without waiting for more input. A pause of 15 cycles closes nothing, and neither
does a pause in mid-record.

Column output
=============

The output follows AXI4-Stream. Each beat is one chunk, and the data, user and
last signals are held while ``m_axis_tvalid`` is high and ``m_axis_tready`` is
low. Nothing is lost while ``m_axis_tready`` is low. ``m_axis_tvalid`` does not
depend on ``m_axis_tready`` within a cycle.

=====================  ================================================
``m_axis_tuser`` bits  Field
=====================  ================================================
``[1:0]``              Lane, 0 to 3
``[6:2]``              Stream: 0 to 15 column, 16 string heap, 17 index
``[10:7]``             Count of valid 64-bit words, 0 to 8
``[15:11]``            0
=====================  ================================================

Words beyond the count are 0.

Chunk kinds
-----------

===============  =======  ======  =============================================
Chunk            Stream   Count   Content
===============  =======  ======  =============================================
Value chunk      0 to 15  1 to 8  Word w holds value 8k + w of the column in
                                  this lane and batch. Only the last chunk of a
                                  column in a batch can hold fewer than 8.
Heap chunk       16       1 to 8  Byte b of heap chunk k holds heap byte 64k +
                                  b of this lane and batch, at ``[8b+7:8b]``.
                                  The last chunk of a batch has a count of
                                  ceil(bytes / 8), and its pad bytes are 0.
Segment index    17       5       Sent at the end of each segment, see below
Batch-end index  17       5       Sent after the lane's last chunk of a batch,
                                  see below
Closing beat     17       0       Lane 0, data 0, ``m_axis_tlast`` 1
                                  (``m_axis_tuser`` = 0x0044), sent only after
                                  a core reset, see Reset behaviour
===============  =======  ======  =============================================

A string field gives its column a descriptor with the heap offset at
``[63:32]`` and the length in bytes at ``[31:0]``. The heap offset is the
position of the string's first byte in the lane's heap stream, counted from 0
at the start of each batch. An empty string gives a descriptor with length 0,
the current heap position as its offset, and no heap bytes.

======  =======================================================================
Word    Segment index chunk
======  =======================================================================
0       ``[15:0]`` segment number in this lane and batch (0, 1, 2 and so on,
        modulo 65,536), ``[16]`` 0, ``[47:32]`` heap bytes of this segment,
        other bits 0
1 to 4  Value count of column c in this segment, 16 bits in word 1 + c / 4
        starting at bit 16 x (c mod 4)
5 to 7  0
======  =======================================================================

The value and heap byte counts of a segment are kept in 12 bits, which a segment
of at most 2,048 bytes cannot exceed, so the upper 4 bits of each 16-bit field
are 0.

======  =======================================================================
Word    Batch-end index chunk
======  =======================================================================
0       ``[15:0]`` number of segments this lane had in the batch (modulo
        65,536), ``[16]`` 1, other bits 0
1 to 7  0
======  =======================================================================

Order
-----

Within a batch, segment s (counted from 0) was decoded by lane s mod 4 as that
lane's segment s / 4. You put records back in order from this and from the
counts in the segment index chunks. The block guarantees the following order:

- Every beat of batch n precedes every beat of batch n+1.
- A batch ends with exactly four batch-end index chunks, one per lane, in a free
  order. The last of the four carries ``m_axis_tlast``. Each lane's batch-end
  index follows all of that lane's other chunks of the batch.
- The chunks of one lane and one stream arrive in stream order.
- Between the streams of one lane the order is free, except that the
  batch-end sequence (partial chunks in column order, then the heap chunk, then
  the batch-end index) comes last.
- The order between chunks of different lanes is free.

When a column has no pending values at a batch end, no chunk is sent for it. A
batch in which a lane received no segment still gets that lane's batch-end index
with a segment count of 0.

Schema and decoding
===================

Schema entry
------------

=====  ========================================================================
Bits   Field
=====  ========================================================================
27     Valid
26:12  Field number. 0 never matches.
11:8   Column, 0 to 15
7:5    Kind, see below
4:3    Promotion. For kinds 0 and 3 it is 0 for the raw 64 bits, 1 to
       sign-extend bits 31:0, 2 for zigzag and 3 to zero-extend bits 31:0. For
       kinds 4 and 5 bit 3 selects sign extension, otherwise zero extension.
       Other kinds ignore it.
2:0    Reserved, write 0
=====  ========================================================================

====  ===============  ==================  ====================================
Kind  Name             Wire type expected  Value written to the column
====  ===============  ==================  ====================================
0     Varint           0                   Low 64 bits of the varint, promoted
1     Fixed64          1                   8 bytes, little-endian
2     String or bytes  2                   Descriptor, payload to the heap
3     Packed varint    2                   Each element, promoted as kind 0
4     Fixed32          5                   4 bytes, little-endian, zero- or
                                           sign-extended
5     Packed fixed32   2                   Each element, as kind 4
6     Packed fixed64   2                   Each element, as kind 1
7     Reserved                             The entry never matches
====  ===============  ==================  ====================================

Zigzag is the 64-bit form, (v >> 1) ^ -(v & 1), which also decodes 32-bit
zigzag values. A field is matched against the valid entries of the active table,
and the entry with the lowest index wins. An entry of kind 7 never matches, so
a later entry with the same field number can. Field numbers above 32,767 match
no entry. The values of one column keep their order in the stream.

Errors
------

Each error is counted once in the lane's ``LANE_ERRORS`` register.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Field
     - Outcome
   * - Number matches no valid entry
     - Skipped by its length, no error
   * - Wire type differs from the entry's
     - Skipped by its length, one error
   * - Wire type 3, 4, 6 or 7, field number 0, a tag longer than 5 bytes or a
       varint longer than 10 bytes
     - One error, the rest of the record is skipped
   * - A field that runs past the record end
     - One error, nothing of that field is written, the rest of the record is
       skipped
   * - A packed element that runs past the end of its field
     - One error, the rest of the record is skipped
   * - Packed fixed array whose length is not a multiple of 4 or 8
     - One error, no element of it is written, the rest of the record is
       skipped

A field counts one error, however many of these faults it has. Values
written before a fault stay, including earlier elements of the same packed
array.

Register port
=============

Handshake
---------

Each access is a four-phase handshake on ``reg_clk``:

#. You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   stable.
#. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high.
#. You drop ``reg_req``. The address, direction and data must stay stable until
   this point.
#. The block drops ``reg_ack``. You may raise ``reg_req`` for the next access
   after that.

One access is in progress at a time, so two accesses to one register are always
performed in the order you issue them. An access takes several cycles of both
clocks, and a commit is acknowledged only when its load is done.

Register map
------------

============  ====================  ======  =========  ========================
Address       Name                  Access  Reset      Content
============  ====================  ======  =========  ========================
0x00 to 0x1F  ``SCHEMA0[n]``        RW      kept       Half 0, entry n, bits
                                                       27:0
0x20 to 0x3F  ``SCHEMA1[n]``        RW      kept       Half 1, entry n, bits
                                                       27:0
0x40          ``COMMIT``            RW      0          A write commits the half
                                                       in bit 0. A read returns
                                                       the active half in bit
                                                       0.
0x41          ``STATUS``            RO      see below  Status bits
0x42          ``RECORDS_ACCEPTED``  RW      0          Records taken whole,
                                                       counted as each one
                                                       completes. Any write
                                                       clears it.
0x43          ``RECORDS_DROPPED``   RW      0          Records dropped. Any
                                                       write clears it.
0x44 to 0x47  ``LANE_ERRORS[k]``    RW      0          Errors found by lane k.
                                                       Any write clears it.
Others                                                 Read 0, writes ignored,
                                                       acknowledged
============  ====================  ======  =========  ========================

Unused bits read 0, and writes to them are ignored. The counters are 32 bits
wide and wrap. Records and errors counted in the cycle of a clearing write are
kept, so the count after the write starts from them. A lane passes on at most
one error per cycle and holds up to 255 more, so ``LANE_ERRORS`` counts low
when a lane's backlog of errors would exceed 255.

===  ================  ========================================================
Bit  ``STATUS`` field  Meaning
===  ================  ========================================================
0    Active half       Half loaded in the lane tables. 0 after a core reset.
1    Lanes idle        All lanes have decoded all items they were sent.
2    Lanes drained     All lanes are idle and hold no value, no full flush
                       buffer and no request.
3    Discarding        The splitter is discarding input after a core reset or a
                       framing fault.
4    Batch open        The splitter has taken a beat, or the held rest of
                       one, since the last batch end. Cleared by
                       ``s_axis_tlast`` and by the batch end of a commit. It
                       stays 0 during the discard that follows a core reset.
===  ================  ========================================================

After a core reset ``STATUS`` reads 0 in bits 0 and 4, 1 in bits 1 and 2
once the lanes are out of reset, and bit 3 as the discard rule of Reset
behaviour sets it.

The schema store keeps its contents through both resets, but holds no defined
value after power-up. You must write all 32 entries of a half before you commit
it for the first time.

Commit
------

A write to ``COMMIT`` makes the half in bit 0 active. The block takes in the
rest of the record that is open at the input, ends the batch if one is open,
waits until the lanes have decoded everything before it, loads the half into all
four lane tables and then acknowledges. Input resumes with the rest of the beat
in which the open record ended, as the start of a new batch. Committing the
active half again reloads it. After a core reset the lane tables are empty and
no field is known until you commit again.

A commit needs the input and output to move. It completes only after the open
record has arrived in full, and only after the lanes have decoded all earlier
records, which output backpressure can delay.

Reset behaviour
===============

Edges are rising edges of the named clock, counted from the first edge after the
reset input changes. A release that falls within the synchronizer's recovery
window adds one edge. You must hold ``rst_n`` low for at least 8 cycles of
``clk`` and ``reg_rst_n`` for at least 8 cycles of ``reg_clk``, and for a
power-on clear both must be low together for at least 8 cycles of ``reg_clk``.

===================  ==========================================================
Event                Behaviour at the ports
===================  ==========================================================
``rst_n`` falls      ``s_axis_tready`` is low from just after edge 2 of
                     ``clk``. A beat taken at edge 1 or 2 is lost with the rest
                     of the data in flight. ``m_axis_tvalid`` is low from just
                     after edge 3, and a beat still offered then is withdrawn
                     without transfer. A register access whose ``reg_ack`` has
                     not risen waits.
``rst_n`` rises      ``s_axis_tready`` rises just after edge 7 of ``clk``, when
                     the lanes' own reset registers release, unless an
                     interrupted commit is being performed again. If a beat
                     without ``s_axis_tlast`` had been accepted since the last
                     one, input up to and including the next
                     ``s_axis_tlast`` is discarded and counted as one dropped
                     record, and that ``s_axis_tlast`` ends no batch. If a beat
                     without ``m_axis_tlast`` had been sent since the last one,
                     the first output beat is the closing beat, sent without
                     waiting for input. A waiting or interrupted register
                     access is performed once and acknowledged once.
``reg_rst_n`` falls  ``reg_ack`` is low from just after edge 3 of ``reg_clk``.
                     The access in progress is withdrawn. The record input and
                     column output continue.
``reg_rst_n`` rises  The front end takes a request once the core has finished
                     any access that was withdrawn. A ``reg_req`` raised in the
                     first cycle after the release is served then, and
                     acknowledged once.
Both low together    Power-on clear. No discard and no closing beat follow.
===================  ==========================================================

A core reset clears the counters, the active half, the lane tables and all data
in flight. A batch that ends with the closing beat was cut by a core reset and
is incomplete. A register reset changes nothing in the core domain.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Commit and records arriving at the same time
     - The order is free. The batch splits at a record boundary at or after the
       end of the record open when the commit is taken. Every record is decoded
       whole with one schema, the old one before the split and the new one
       after. To split at an exact record, stop the input before the commit.
   * - Commit and ``s_axis_tlast``
     - If the record open at the commit ends at the last valid byte of a beat
       with ``s_axis_tlast``, that beat ends the batch and the commit adds no
       batch end. If bytes follow the record in that beat, they and the
       ``s_axis_tlast`` belong to the next batch. A commit adds a batch end
       only when a beat, or the held rest of one, has been taken since the last
       batch end.
   * - Commit and the discard after a framing fault
     - The commit waits for the ``s_axis_tlast`` that ends the discard, and adds
       no batch end of its own.
   * - Commit and register accesses on the schema store
     - They cannot meet, because one access is in progress at a time and the
       commit is acknowledged after its load.
   * - Write to an entry of the active half
     - The store is updated, and the lane tables keep the old entry until you
       commit that half again.
   * - Commit and core reset
     - The commit is performed again after the reset and acknowledged once. The
       named half is active afterwards. A commit that meets the discard after a
       core reset is performed without waiting for input, and the discard goes
       on after it.
   * - Commit and register reset
     - The request is withdrawn. The commit is performed if the core had taken
       it, and otherwise not. No stale acknowledge reaches a later access.
       Read ``COMMIT`` or commit again, which is harmless.
   * - Any access and core reset
     - Performed after the reset, with the state that the reset left, and
       acknowledged once. A read of a counter returns the count since the
       reset.
   * - Any access and register reset
     - Withdrawn, and performed or not. Any write of the map can be repeated
       without harm.
   * - Clearing write and counting in the same cycle
     - The counts of that cycle are kept.
   * - Flush grants and ``m_axis_tready`` low
     - No grant without a free output entry. Chunks already granted wait in the
       output FIFO, and nothing is lost.
   * - Four lanes requesting the merger
     - Round robin, at most one grant per cycle and one per two cycles per lane.
       The order across lanes is free.
   * - Batch ends of the four lanes
     - A lane that has sent its batch-end index gets no grant until all four
       have, and the last of the four carries ``m_axis_tlast``.

Lane ports
==========

All ``dec_lane`` ports are on the lane's south edge and clocked by ``clk``.
Each input passes a port register inside the lane before any logic, and each
output comes straight from a register. The top registers the lane ports on its
side as well.

====================  ===  =====  ==========================================
Port                  Dir  Width  Use
====================  ===  =====  ==========================================
``clk``               in   1      Core clock
``rst_n``             in   1      Synchronous reset, active low
``ing_valid``         in   1      An item this cycle
``ing_data``          in   128    16 bytes, byte b at ``[8b+7:8b]``
``ing_sop``           in   1      First item of a segment
``ing_eop``           in   1      Last item of a segment
``ing_offset``        in   4      First valid byte
``ing_bytes``         in   5      Number of valid bytes
``ing_batch_end``     in   1      The item is a batch-end marker
``ing_credit``        out  1      One queue entry freed
``fl_req``            out  1      One flush buffer filled
``fl_req_stream``     out  5      Stream of the requested chunk
``fl_req_batch_end``  out  1      The requested chunk is the batch-end index
``fl_valid``          out  1      A half on ``fl_data`` this cycle
``fl_data``           out  256    Half of a chunk, word 0 at ``[63:0]``
``fl_stream``         out  5      Stream of the chunk
``fl_count``          out  4      Valid words in the chunk
``fl_half``           out  1      0 for words 0 to 3, 1 for words 4 to 7
``fl_grant``          in   1      One grant
``sch_we``            in   1      Write one table entry
``sch_index``         in   5      Entry written
``sch_entry``         in   28     Entry value
``ctl_idle``          out  1      Lane idle
``ctl_drained``       out  1      Lane drained
``ctl_error``         out  1      One error
``scan_en``           in   1      Scan shift enable
``scan_in``           in   4      Chains 0 to 3
``scan_out``          out  4      Driven once scan is inserted, 0 in the RTL
====================  ===  =====  ==========================================

Ingress
-------

The top sends at most one item per cycle, with ``ing_valid`` high. An item is a
data beat or a batch-end marker.

- A data beat has ``ing_batch_end`` 0. Its valid bytes are ``ing_data`` bytes
  ``ing_offset`` to ``ing_offset + ing_bytes - 1``, with ``ing_bytes`` from 1
  to 16 and ``ing_offset + ing_bytes`` at most 16. ``ing_offset`` is nonzero
  only on the first beat of a segment. ``ing_sop`` marks the first beat and
  ``ing_eop`` the last, and both can be set on one beat. A segment starts at a
  length prefix and ends at a record end.
- A batch-end marker has ``ing_batch_end`` 1, ``ing_bytes`` 0, and ``ing_sop``
  and ``ing_eop`` 0. It follows the last segment of a batch in this lane, or
  stands alone when the lane had none.

Every item costs one credit. The top starts with ``LANE_QUEUE_DEPTH`` (8)
credits per lane after reset and never sends an item without one. The lane
pulses ``ing_credit`` for one cycle for each queue entry that it frees, and it
takes items up to its queue depth while it is held. The credit loop, from the
lane's pop of an item to the queue write of the item sent on its credit, takes
8 cycles, which 8 credits cover at one item per cycle.

Flush
-----

When a flush buffer is filled, the lane pulses ``fl_req`` for exactly one cycle
with ``fl_req_stream`` and ``fl_req_batch_end``. At most two requests per lane
are outstanding. The merger answers each request with one ``fl_grant`` pulse of
one cycle, in the order of the requests, and grants to one lane are at least
two cycles apart.

When ``fl_grant`` is high at the lane's pin in cycle g, the lane drives half 0
in cycle g + 2 and half 1 in cycle g + 3, with ``fl_valid`` high,
``fl_half`` 0 and then 1, and ``fl_stream`` and ``fl_count`` on both halves.
Nothing else is sent between the two halves, and ``fl_valid`` is low in all
other cycles. ``fl_count`` is 1 to 8 for value and heap chunks and 5 for index
chunks. The flush sequence at a batch end sends the full chunks still waiting,
then the partial chunks of columns 0 to 15 in order, then the partial heap
chunk, then the batch-end index.

Schema load
-----------

``sch_we`` high for one cycle writes ``sch_entry`` into entry ``sch_index`` of
the lane's table. The top loads the 32 entries in consecutive cycles and only
while all lanes are idle. A lane reset clears all entries to invalid.

Status
------

``ctl_idle`` is high when the ingress queue is empty, the decode front end and
the store pipeline hold nothing and no string or packed array is open, so the
lane has consumed all items it was sent, markers included. ``ctl_idle`` falls
no later than the cycle after an item reaches the lane's port register.
``ctl_drained`` is high when the lane is idle, every column region and the heap
are empty, and both flush buffers are empty with no request outstanding.
``ctl_error`` pulses once per error, at most once per cycle.

Lane reset
----------

The lane registers ``rst_n`` once. Its outputs take their reset values from
the second edge at which ``rst_n`` is low: ``ing_credit``, ``fl_req``,
``fl_valid`` and ``ctl_error`` are 0, and ``ctl_idle`` and ``ctl_drained`` are
1. The other flush outputs carry meaning only with ``fl_req`` or ``fl_valid``.
The top sends no item and no grant while a lane is in reset, and it ignores
``ing_credit`` and ``fl_req`` until all lanes are out of reset.
