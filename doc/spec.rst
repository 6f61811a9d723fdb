=======================
Ieper-DEC specification
=======================

Ieper-DEC is the columnar decoder of the analytics ingest chip. It takes
records in protocol-buffer wire format from a 256-bit AXI4-Stream at one beat
per cycle, resolves each field through a writer-to-reader schema, and writes
the values as 64-bit columns to a 512-bit AXI4-Stream. A splitter at the top
follows the length prefixes and deals whole records to four identical decode
lanes. Each lane decodes up to three fields per cycle (``FIELD_SLOTS``), maps
each field to one of 16 columns, promotes the value to 64 bits and stores it in
that column's region. Full chunks of eight values leave through a merger.

The block is built in ASAP7 at 1.06 GHz (943 ps). One hardened lane
(``dec_lane``) fills all four seats of the top (``ieper_dec``). The chip carries
eight of these decoders, 32 lanes per die, and lane area is die cost. The ports,
encodings and register map are given in the Ieper-DEC interface document.

Levels and size
===============

=====  =============  ===================  ==================  ===============
Level  Module         Planned size         First synthesis     Instances
=====  =============  ===================  ==================  ===============
Top    ``ieper_dec``  15,000 cells,        About 40,000 cells  1
                      9 SRAMs              besides the lanes
Lane   ``dec_lane``   27,000 cells,        About 53,000 to     ``u_lane0`` to
                      6 SRAMs each         64,000 cells        ``u_lane3``,
                                                               west to east
=====  =============  ===================  ==================  ===============

The lane size is set mainly by ``FIELD_SLOTS``, the number of fields a lane
decodes per cycle. It is a constant of ``ieper_dec_pkg`` (accepted 3 to 5),
because the hardened lane is instantiated without parameter overrides. It was
fixed after the first synthesis at the value whose lane cell count comes nearest
the planned 27,000. The decode front end measured 45,360 cells at three slots,
52,180 at four and 60,318 at five, and the store 15,171, so every setting lies
above 27,000 and three slots come nearest. ``FIELD_SLOTS`` is therefore 3.

The planned sizes are corrected to these measurements, never padded or cut.
The top's 40,000 cells besides the lanes divide into ``record_ingress``
(29,037), the merger (9,202), schema control (1,538) and the register front end
(94). The plan's top figure had left out the splitter's boundary tables and the
merger's output FIFO. The final
cell counts of both levels are given in the flow's run records, and the
outlines derived from them below follow the same rules as the plan.

Throughput
----------

A field takes at least two bytes, so a 32-byte input beat holds at most 16
fields. The 512-bit output carries eight 64-bit values per cycle, which limits
field-dense throughput to eight values per cycle. Four lanes with three slots
decode up to 12 fields per cycle, which is above that limit. Index chunks and
the partial chunks at a batch end take some output beats. The field-dense
workload must therefore deliver at least 7,600 values per 1,000 cycles, which
is 95% of the output limit.

Data flow
=========

Records and batches
-------------------

A record is a varint length prefix L of up to three bytes, followed by L bytes
of fields. A record of up to 2,016 bytes, prefix included, is accepted and
dealt whole to one lane. The limit follows from the ingress buffer. A segment
fills one buffer of 64 words of 32 bytes (2,048 bytes), and beats are stored as
they arrived, so a record can start at any of the 32 byte positions of the
first word. A record that starts at byte 31 must still fit, which leaves 2,048
- 32 = 2,016 bytes. Longer records, records cut by ``s_axis_tlast`` and framing
faults are dropped and counted.

A batch is the run of records between two batch ends. Each accepted
``s_axis_tlast`` ends a batch, and so does a commit that finds a batch open.
Every output beat of batch n precedes every beat of batch n+1, and the last beat
of a batch carries ``m_axis_tlast``.

Splitter and ingress buffers
----------------------------

The splitter registers each input beat and finds every record boundary in it,
so short records do not slow the input (R4). It decodes a length prefix at each
of the 32 byte positions and builds next-record tables by pointer doubling in
pipeline stages ahead of the loop. The only loop is the offset of the first
record start in the next beat, which is a register and a 32-way select.

Consecutive records are grouped into segments. A segment is the content of one
ingress buffer, and segments are dealt to the lanes in strict round-robin
order, starting at lane 0 after reset and at the start of each batch. Each beat
is written as it arrived into the buffers of all segments that it touches, and
the top does not realign bytes. A segment closes only at a record end (R12), in
these cases:

- the next record does not fit in the buffer,
- at ``s_axis_tlast``,
- at a commit, after the open record has been taken in,
- when a record is dropped (oversized, cut by ``s_axis_tlast`` or a framing
  fault),
- after 16 consecutive cycles with ``s_axis_tvalid`` low at the input while no
  record is open.

The idle rule keeps records from waiting in an open segment while the source
pauses. It counts cycles at the input port, so a pause of 15 cycles never
closes a segment and pauses of 16 or more do. A pause inside a record closes
nothing. Because only the last record that starts in a beat can overflow a
segment, closing takes one check per beat. After the last segment of a batch, a
batch-end marker goes to each lane, in order with the segments of that lane.

The ``s_axis_tlast`` that ends the discard after a framing fault also ends the
batch. A batch that holds only a cut record still ends with four batch-end
index chunks. The one exception is the discard that follows a core reset, whose
``s_axis_tlast`` ends no batch (see Core reset alone).

Each lane has two ``fakeram7_64x256`` buffers used as a ping-pong pair. While
the splitter fills one, the lane's reader drains the other at 128 bits per cycle
over the ingress bus, against credits from the lane. The splitter holds
``s_axis_tready`` low whenever the next buffer in turn is not free. Because the
dealing order is strict, a lane that falls behind (on long strings, for example)
holds the input for all four. This keeps the segment order that the host uses
to put records back in sequence.

The lane's ingress queue holds 8 items (``LANE_QUEUE_DEPTH``), and each reader
starts with 8 credits. A credit spent on an item is usable again 8 cycles
later: the lane pops the item, registers the credit at its output, the top
registers it, the counter takes it, the reader's issue register sends the next
item, the lane's port register takes it, the queue writes it, and the entry can
be read. Eight items therefore cover the loop at one item per cycle, and the
reader is not held by credits while the lane keeps up. The readers ignore
``ing_credit`` until ``lanes_ready`` (see Reset structure).

Lane pipeline
-------------

The lane is split into a decode front end (``lane_decode``) and a store
(``lane_store``). An item takes about 9 cycles from ``ing_valid`` at the lane
pins to the front end's result group.

====================  ========================================================
Stage                 Work
====================  ========================================================
Port register         Registers the 128-bit item at the lane boundary.
Ingress queue         Holds 8 items, appends the valid bytes and presents the
                      next 16-byte unit with the bytes after it.
Byte decoder          Decodes a tag, a bare varint and a length prefix
                      speculatively at each of the 16 bytes of the unit.
Record framer         Marks the record starts from the length prefixes, up to
                      three per 16-byte unit.
Boundary finder (2)   Builds for each of the 16 window starts the next window
                      start and up to ``FIELD_SLOTS`` field starts, with rows
                      for field mode and for packed mode. Packed fixed arrays
                      step by 4 or 8 bytes.
Window                The window start register selects its row, and the next
                      window start is resolved in one cycle. The carry unit
                      clips the row.
Extraction            The offset network copies the bytes of each field (tag
                      and value, up to 15 bytes) into its slot.
Lookup                Matches each field number against the 32 table entries,
                      checks the wire type, assembles the value and registers
                      the result group.
Promotion             ``FIELD_SLOTS`` units apply zigzag, sign extension or
                      widening.
Bank crossbar         Routes each value to its bank through the shared bank
                      write queue.
====================  ========================================================

Records are framed ahead of the rows, so a window continues past any number of
record ends, and the length prefixes take no field slot. One-field records
therefore do not cost a cycle each (R4). A unit with more than three record
starts stalls the framer for extra steps. No field may cross a record end, and
one that would is malformed. A field is taken only when it starts in the low 16
bytes of the 32-byte span (the window).

Whether a length-delimited field is a string, a packed array or a field to skip
is known only at the lookup. Every length-delimited field, unknown ones
included, therefore holds the window until the lookup has decided (R2). This
costs 3 cycles for each such field, not for each element, and the queue keeps
its bytes until they are accepted. The requirements' next-window start in one
cycle is therefore not met on length-delimited fields, which take 2 cycles
more. The window then continues in string or packed mode from the payload
start, or past the payload. A packed varint array takes up to 2 elements per
window and one extra cycle per 16 bytes. A packed fixed64 array takes up to 2
elements per window and a packed fixed32 array up to ``FIELD_SLOTS``. The carry unit holds a string or packed array that is still
open at the window's end, with its remaining length, column and kind.

String bytes go to the heap at up to 16 bytes per cycle through an alignment
register. The string's column receives a 64-bit descriptor of heap offset and
length, which is emitted at the lookup, ahead of the string's heap bytes.
Skipped fields are passed over by their length, however long. The segment end
is reported when the window leaves the last unit of the segment.

Value storage
-------------

Value i of column c (i counted from the start of the batch in this lane) is
stored in bank (i + c) mod 4, row 8c + ((i >> 2) mod 8). A row of the four banks
therefore holds four consecutive values of one column, rotated by c, and
columns that advance together fall in different banks (R1). Each column region
holds 32 values (8 rows, 4 chunks), and the 16 regions fill the 128 rows of the
four ``fakeregfile_128x64`` value banks. A region's space is freed one cycle
after its last row has been read for a flush.

Values of colliding columns wait in one bank write queue shared by the four
banks, which holds three groups. Each bank writes its oldest waiting entry in
every cycle. The store holds the decoder as soon as any bank has more than 3
entries waiting, because the hold stops the decoder two groups late and the
queue must take those groups as well.

The heap is two more ``fakeregfile_128x64`` banks used as 128 rows of 16 bytes
(2 KB), bank 0 holding bytes 0 to 7 and bank 1 bytes 8 to 15 of each row. The
last heap row of a batch is padded with zero bytes.

Backpressure
------------

Column regions apply backpressure between a high and a low watermark, as in the
"BP load balance" scheme of "Internal Backpressure for Onboard
Crosspoint-Buffered Switches with Port Multiplexing", section 3.2. A region at
or above 16 values holds the lane until it has fallen to 8 values or below. The
heap holds at 1,024 bytes and releases at 512. The hold is a register in
``lane_store`` and acts through the clock gates of the window, extraction and
lookup stages. When it is set in one cycle, ``lane_decode`` presents no value
group in the next.

Unlike the reference scheme, the hold stops the whole lane and not only the
traffic of the full region. A window carries fields of all columns in stream
order, and the values of one column must keep that order. The lane also holds
on a full bank write queue and while an index chunk waits (see Flush and
segment index).

A region's fill count includes a value from the cycle in which ``lane_store``
takes it from the front end until its chunk has been copied into a flush
buffer. The hold acts on registered flags for 16 and 8 values (1,024 and 512
bytes), one group after the count crosses, so at most three groups enter from
the cycle in which the count was last 15 or less. A region then holds at most
15 + 3 x ``FIELD_SLOTS`` = 24 values (30 at five slots), within its 32. The heap
holds at most 1,023 + 3 x 16 = 1,071 bytes of its 2,048. The gap of 8 values
between the watermarks is one chunk, so a held lane resumes once a chunk has
left rather than toggling the hold on each value.

A held lane stops returning credits, its reader stops, its buffers fill, and
``s_axis_tready`` falls. Output backpressure on ``m_axis_tready`` reaches the
input this way and nothing is lost.

Flush and segment index
-----------------------

When a chunk is full (8 values, or 64 heap bytes), the lane copies it,
unrotated, into one of two 512-bit flush buffers at the flush pins. It raises a
one-cycle ``fl_req`` in the cycle after the last write to the buffer (R14).
After a grant it sends the buffer as two 256-bit halves on consecutive cycles,
so a chunk holds the flush bus for two cycles (R3). One further chunk waits
staged in the copy pipeline, and a buffer is refilled from the cycle its grant
arrives. With the merger's 4 cycles from request to grant, a buffer's round
trip is 6 cycles, and the two buffers give one chunk per 3 cycles per lane
against the one per 4 cycles that a lane needs at the output limit.

At the end of each segment the lane sends an index chunk (stream 17) with the
segment number, the value count of each column and the heap byte count. The
host uses it to split the streams of a lane by segment and to put the segments
back in order. The counts are frozen while an index chunk waits for a flush
buffer, and the decoder is held meanwhile.

A batch-end marker starts the batch-end sequence: the full chunks still
waiting, then the partial chunks of columns 0 to 15, then the partial heap
chunk, then the batch-end index chunk. The per-batch counts restart once that
index chunk is in a flush buffer.

Merger
------

The merger sits at the strip's center. It keeps a flush input register and a
request queue of two for each lane, and an output FIFO of 512-bit entries that
also assembles the halves. It grants at most one chunk per cycle and at most
one per two cycles to each lane, round robin among the lanes with queued
requests, and only when an output entry is reserved for the chunk. Under
backpressure no grant is given without a free entry, so nothing is lost.
The merger ignores lane requests until ``lanes_ready``.

The FIFO has six entries, a depth set by the flush bound (see Timing plan).
With ``m_axis_tready`` high, the output sends one chunk per cycle, and a chunk
that waited behind six others would leave later than 6 cycles after its grant.
Because each entry is reserved at the grant, at most five chunks are ever ahead
of a new one, and the bound holds after a period of backpressure as well. Six
entries also cover the five cycles from grant to output at one grant per cycle,
so they do not limit throughput.

After a lane's batch-end index the merger grants that lane nothing until all
four lanes have sent theirs, and it sets ``m_axis_tlast`` on the last of the
four (R5).

Schema store, commit and register port
--------------------------------------

A ``fakeram7_64x28`` at the top holds two halves of 32 entries, addressed as
{half, entry}. You can write entries of either half at any time, and the lane
tables change only at a commit. A commit names the half to make active, which
makes performing it twice harmless (R7). It runs these steps:

#. The splitter takes in the rest of the open record, closes the segment at its
   end and stops. The rest of that beat is held.
#. If a batch is open, the commit ends it as ``s_axis_tlast`` would (R6).
#. Once the splitter reports ``stopped``, the sequencer waits until
   ``ingress_empty`` (all eight ingress buffers empty and all batch-end markers
   sent), ``ctl_idle`` of all four lanes and ``lanes_ready`` have held together
   for 4 consecutive cycles.
#. It reads the 32 entries of the named half and broadcasts them to the four
   lane tables, then sets the active half.
#. It drops ``stop_req`` once the last entry is in the lane tables. The
   splitter resumes with the held rest of the beat as the start of a new batch,
   and the commit is acknowledged.

The quiet window of 4 cycles covers an item still on its way from a reader to
a lane. A lane's ``ctl_idle`` falls no later than the cycle after an item
reaches its port register, so such an item shows up within the window. No
chunk therefore mixes two schemas. The lanes do not need to be drained for a
commit, only idle, because their partial chunks leave at the batch end that the
commit itself causes. The store's single port serves register accesses and the
broadcast. They cannot meet there, because the register port carries one access
at a time and a commit is acknowledged only after its broadcast.

The register front end runs on ``reg_clk``. It captures the address, direction
and data into ``reg_clk`` flops when it forwards a request, and the request
crosses to the core through ``sync_2ff``. The core samples the captured fields
when the synchronized request rises, since the handshake holds them stable. Its
acknowledge returns the same way with the read data held, and the front end
registers ``reg_rdata`` and raises ``reg_ack``. The core exports a ``busy``
level, set when it takes a request and cleared after its acknowledge has fallen
(R8). The front end's synchronizer for ``busy`` resets to 1, and after a
register reset the front end forwards no request until ``busy`` reads 0.

Memories
========

======================  =====  =====  ============  ======  ===================
Macro                   Level  Count  Size (um)     Power   Use
======================  =====  =====  ============  ======  ===================
``fakeregfile_128x64``  Lane   6      8.36 x 33.6   2.5 mW  Four value banks,
                                                            two heap banks
``fakeram7_64x256``     Top    8      33.25 x 46.8  4 mW    Ingress buffers,
                                                            two per lane
``fakeram7_64x28``      Top    1      14.63 x 6.0   0.5 mW  Schema store
======================  =====  =====  ============  ======  ===================

The register files are 1R1W and the other two macros 1RW. The power column is
the figure assumed for each macro in the IR-drop analysis.

Each macro is used through a wrapper in ``rtl/common`` (``sram_64x256``,
``sram_64x28``, ``regfile_128x64``). The PDK ships no usable simulation model
for these macros, and the project keeps its own in ``macros/``, synchronous
with a read latency of one cycle. The register file reads the old contents when
it reads and writes one address in the same cycle. None of the macros has a
GDS, so DRC and LVS treat them as black boxes. All macro pins are on the left
edge in M4, and the macros obstruct M1 to M4. Macro outputs are registered
before they cross a wire of any length. The only timing view of these macros is
typical, so all SRAM timing figures in this project are estimates.

Clocks, resets and modes
========================

Clocks
------

========  ===========  =============================  =========
Clock     Port         ``func``                       ``shift``
========  ===========  =============================  =========
Core      ``clk``      943 ps (1.06 GHz)              10 ns
Register  ``reg_clk``  5 ns, asynchronous to ``clk``  10 ns
========  ===========  =============================  =========

``reg_clk`` clocks only the register front end, which holds the register
port's handshake and read data. Everything else runs on ``clk``. ``reg_clk``
may stop while no register access is in progress, and the block decodes on.
Uncertainty is 28 ps for setup and 8 ps for hold in both modes. The two clocks
meet only in the register handshake, through ``sync_2ff`` on the request,
acknowledge and ``busy``, with the captured address, data and read data held
stable by the protocol.

Modes
-----

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift``, both are 1 and both clocks run at 100 MHz. The design has full scan
and clock gating. Clock gates are the ``clock_gate`` wrapper around the PDK's
``ICGx1_ASAP7_75t_R``, with ``scan_en`` as the test enable. ``test_mode`` holds
the reset synchronizers released.

Each scan chain stays in one clock domain, and no chain ends on a
synchronizer's first stage. The lane has four chains. The top has five, listed
below. In the RTL the top threads ``scan_in[k]`` through chain k of the four
lanes in order and ties ``scan_out`` to 0, and the flow stitches the chains
after placement.

=========  ===========  =======================================================
Top chain  Clock        Path
=========  ===========  =======================================================
0 to 3     ``clk``      ``scan_in[k]``, chain k of ``u_lane0`` to ``u_lane3``,
                        top ``clk`` flops, ``scan_out[k]``
4          ``reg_clk``  ``scan_in[4]``, register front end, ``scan_out[4]``
=========  ===========  =======================================================

Clock trees
-----------

The flow builds the trees in its own clock tree stage. Every clock gate that
drives more than 20 registers is cloned next to each group of at most 20 of
them, split by location, and each clone (``ICGx4``) drives its registers
directly. The tree builder then balances the gates and the free registers from
the clock port, so a gate takes the clock only its own delay ahead of its
registers and its enable loses no more than that. The memories' clock pins are
taken off the tree while it is built and are then hung on the nearest register
leaf.

At the top, each lane's clock pin must lead the top's registers by the lane's
own insertion delay, which the lane's slow view gives as its clock tree path.
The lane pins are also taken off the tree. Each gets a branch of its own from
the clock port, with a ``BUFx12`` repeater every 60 um, and then ``BUFx2``
delay buffers at the pin until its arrival plus the insertion delay meets the
mean arrival at the top's registers.

Reset structure
---------------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Each
passes through a ``reset_sync`` in the domain that uses it. The synchronizer
has two asynchronously cleared flops followed by two plain flops, and all
functional resets and the ``s_axis_tready`` gate come from the last flop. Both
assertion and release therefore reach the logic at a clock edge (R13).
Functional flops take this as a synchronous reset, because no ASAP7 scan flop
has an asynchronous reset, and datapath registers that need no reset have none.

===================  =================================  ====================
Signal               Source                             Resets
===================  =================================  ====================
``core_rst_n``       ``rst_n``, ``reset_sync`` on       Core logic of the
                     ``clk``                            top
Lane ``rst_n``       ``core_rst_n``, two register       Each lane, which
                     stages (``LANE_RESET_STAGES``)     registers it once
                                                        more inside
``reg_rst_n_sync``   ``reg_rst_n``, ``reset_sync`` on   Register front end
                     ``reg_clk``
``reg_rst_in_core``  ``reg_rst_n``, ``reset_sync`` on   Only used to form
                     ``clk``                            ``power_on_clear``
``power_on_clear``   ``core_rst_n`` and                 Core side of the
                     ``reg_rst_in_core`` both asserted  register handshake,
                                                        ``in_batch``,
                                                        ``out_open``
===================  =================================  ====================

A reset reaches the top's logic two clock edges after it is asserted and leaves
it four edges after it is released. The lanes enter and leave reset three cycles
after the top, because of the two lane reset stages and the register inside the
lane. Until its own reset acts, a lane can still send a credit or a flush
request that its reset then voids. To avoid counting these, the readers ignore
``ing_credit`` and the merger ignores ``fl_req`` until ``lanes_ready``, a flop
that is cleared by the core reset and set in the cycle in which the lanes' own
reset registers release. ``s_axis_tready`` is held low until then as well. The
minimum reset pulses are given in the Ieper-DEC interface document, section
Reset behaviour.

Core reset alone
----------------

A reset of the core domain while ``reg_rst_n`` stays high does the following.

- The splitter, buffer pointers, readers, lanes, merger, counters and the active
  half are cleared. The lane tables become empty, and no field is known
  until the next commit. The SRAM contents are kept but are not trusted.
- ``s_axis_tready`` is gated by the synchronizer's output. It falls when the
  reset reaches the logic and stays low until the lanes are out of reset.
- If ``in_batch`` is set (a beat without ``s_axis_tlast`` was accepted since
  the last one), the splitter discards input up to and including the next
  ``s_axis_tlast`` and counts one dropped record, because the stream may resume
  in mid-record. That ``s_axis_tlast`` ends no batch. Otherwise the next beat
  is taken as the start of a batch (R15).
- If ``out_open`` is set (a beat without ``m_axis_tlast`` was sent since the
  last one), the merger's first beat is a closing beat with a count of 0 and
  ``m_axis_tlast``, which closes the batch that the reset cut (R15).
- The core side of the register handshake is cleared only by
  ``power_on_clear``. An access cut off by the core reset is performed again
  once the reset ends and is acknowledged once (R7, R16).

Register reset alone
--------------------

A reset of the register domain while ``rst_n`` stays high returns the front end
to idle and drops ``reg_ack``. The request to the core is withdrawn. An access
that the core has already taken completes there, the core sees the request low,
drops its acknowledge and clears ``busy``. Because the front end's ``busy``
synchronizer resets to 1 and it forwards nothing until ``busy`` reads 0, the
acknowledge of the old access is never taken for a new one (R8, R16). The core
domain, its counters and the data path are not affected.

Both resets together clear everything, including ``in_batch``, ``out_open`` and
the handshake, and the block starts as from power-up. The port-level timing of
each case is given in the Ieper-DEC interface document, section Reset behaviour.

Floorplan
=========

Lane
----

The lane outline is a rectangle 1.5 times as tall as wide at exactly 48%
starting utilization, counting cells and macros over the core. It is computed by
the floorplan stage from the synthesized area. The plan below derives it from
the planned 27,000 cells with an estimate of 0.14 um\ :sup:`2` per cell.

==========================================  ===================
Quantity                                    Planned value
==========================================  ===================
Standard cells, 27,000 x 0.14 um\ :sup:`2`  3,780 um\ :sup:`2`
Six macros, 6 x 8.36 x 33.6 um              1,685 um\ :sup:`2`
Core at 48%, 5,465 / 0.48                   11,386 um\ :sup:`2`
Width, square root of 11,386 / 1.5          87.1 um
Height, 1.5 x width                         130.7 um
==========================================  ===================

The first synthesis measured the lane at about twice the planned cells (see
Levels and size), and the floorplan stage derives the outline from the measured
area by the same steps. The lane is therefore larger
than 87.1 x 130.7 um, and the top grows with it. The final outlines of both
levels are given in the flow's run records. The figures below that depend on
the lane outline (the center channel, the edge tracks, the die, the strip and
the power densities) are those of the plan and follow from the run records'
outlines by the same rules.

The six macros stand in two columns of three against the west and east edges,
running down from the north edge, with pins facing the center. The east column
is placed as drawn (R0), and the west column is mirrored (MY) so that its
left-edge pins face east. Three macros stack to 3 x 33.6 = 100.8 um, and two
pin-access gaps of about 2.5 um leave a south band of about 25 um (R10). The
center channel is 87.1 - 2 x 8.36 = 70.4 um wide, or about 65 um inside the
halos. The value banks take the four southern slots and the heap the two
northern ones.

The ingress queue, boundary finder and window control sit near the ingress pins
in the south band and the center channel. The crossbar sits between the bank
columns, and the flush buffers sit at the flush pins.

All lane signal pins are on the south edge in M5 (R11). The 87.1 um edge offers
1,815 M5 tracks at 0.048 um. The ingress group (``ing_*``, ``sch_*``, ``clk``,
``rst_n`` and the scan ports) takes the west half with 187 pins, and the flush
group (``fl_*``, ``ctl_*``) the east half with 278, each on about 907 tracks.
Each group is ordered by the data flow.

Top
---

The lanes stand in a row along the north edge with 10 um channels (the limit is
12 um). Their row is 4 x 87.1 + 3 x 10 = 378.5 um, and a margin of 3.75 um at
each end gives a die about 386 um wide. Lanes 0 and 1 are placed as drawn.
Lanes 2 and 3 are mirrored (MY), which turns all four flush groups toward the
center.

A mirrored lane must still put its M5 pins on the top's M5 tracks, which lie at
0.012 um plus multiples of 0.048 um. A lane placed as drawn at x = X keeps its
pins on track when X is a multiple of 0.048 um. A mirrored lane of width W
maps a pin at 0.012 + 0.048n to X + W - 0.012 - 0.048n, so it is on track when
X + W is 0.024 um above a multiple of 0.048 um. The floorplan script checks
both and stops on a miss.

The strip below the lanes holds each lane's two ingress buffers side by side
under that lane, pins facing a reader column between them. The left buffer of
each pair is mirrored. Two buffers take 2 x 33.25 = 66.5 um of the lane's
87.1 um, which leaves a reader column of 20.6 um. Below the buffers runs a logic
band with the splitter, register port and schema store at the west, the write
bus to the eight buffers along it, the merger at the center and the output
stage toward the east.

The strip's height is set by the buffers and by the horizontal buses, not by
cell area. At the planned 15,000 cells the top's cells and nine macros fill
about 37% of the strip, and the measured 40,000 cells raise this share without
setting the height.
The worst vertical cut lies just east of the merger, and about 1,430 wires cross
it:

===========================================  ===========
Bus                                          Wires
===========================================  ===========
Flush groups of lanes 2 and 3, 2 x 275       550
Output bus to the east edge (``m_axis_*``)   531
Write bus to the buffers of lanes 2 and 3    270
Schema broadcast, status and reader control  about 80
Total                                        about 1,430
===========================================  ===========

M4 (0.048 um pitch) and M6 (0.064 um) run horizontally. M6 can also run over
the buffers, which obstruct only M1 to M4, and gives 731 tracks across the
46.8 um buffer row. To keep the buses at or below 60% of the M4 and M6 tracks,
the band must add (1,430 / 0.6 - 731) / (1/0.048 + 1/0.064) = 45.4 um. The plan
gives it 54.5 um, and the rest is kept for the buffer halos and the merger's
local wiring. The strip is therefore 46.8 + 54.5 = 101.3 um tall, the die about
130.7 + 101.3 = 232 um, and the buses take about 53% of the tracks at the worst
cut.

The outer lanes' flush groups are about 124 um from the center horizontally,
against 27 um for the inner lanes. With some 74 um down to the middle of the
logic band, an outer flush bus is about 200 um long and an inner one about
100 um.

Top pins are placed on the strip's part of the edges, below the lanes, where
101 um gives 2,110 M4 tracks. The west edge holds 382 pins (``s_axis_*``,
``reg_*``, clocks, resets and test pins), and the east edge holds the 531
``m_axis_*`` pins.

Routing and power layers
------------------------

=====  ====================  ==================================================
Level  Signals               Power
=====  ====================  ==================================================
Lane   M2 to M6, pins on M5  M1 rails, M5 and M6 straps, supply pins on M6,
                             straps over the macros' M4 pins
Top    M2 to M7              M8 and M9 straps with vias to the lanes' M6 supply
                             pins and to the strip's own grid
=====  ====================  ==================================================

Timing plan
===========

Corners and derates
-------------------

Setup is signed off at SS (0.63 V, 100 C), and hold at SS and FF, with extracted
parasitics. Cells and nets get 5% derates, early and late, and the SRAMs 10%
because their only view is typical. At most 28% of cells may be SLVT. Port
budgets count from the mean clock arrival at the registers.

Edge budgets
------------

===========================  ====  ===========  ==============  ========
Interface                    Edge  Clock        External delay  Inside
===========================  ====  ===========  ==============  ========
Record input (DMA)           West  ``clk``      400 ps          515 ps
Column output (host fabric)  East  ``clk``      470 ps          445 ps
Register port (management)   West  ``reg_clk``  2.5 ns          2,472 ps
Scan ports in ``shift``      West  both         3 ns            6,972 ps
===========================  ====  ===========  ==============  ========

Each external delay applies to inputs and outputs alike. The time left inside
the block is the period less the external delay and the 28 ps setup
uncertainty (943 - 400 - 28 = 515 ps at the west edge, for example).

Data ports are timed with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load. The
input and output registers sit at their edge.

``m_axis_tready`` is taken into registers at the east edge in the cycle it
arrives, and reaches only the valid flag, the select of the output bank and
the output FIFO's read control. The output register is built as two banks.
The bank that is not shown takes the head beat whenever one is ready, and an
accepted beat only turns the select to it, so the 524 data and tag flops never
wait for the port. The ports see the same beats in the same cycles as from a
single output register, and the flush bound below is unchanged.

Lane port budget
----------------

Lane ports are registered on both sides of the boundary. The first budget
gives the lane 35% of the period between its pins and its registers and the top
65% for the wires to the strip.

=====================================================  ======  ==========
Side                                                   Share   Less 28 ps
=====================================================  ======  ==========
Lane, pin to port register or register to pin          330 ps  302 ps
Top, lane pin to top register or top register to pin   613 ps  585 ps
=====================================================  ======  ==========

In the lane constraints this is an input and output delay of 613 ps on all
lane ports. The same split applies in ``shift`` at 10 ns. The budget is one set
for all four seats, and the outer lanes' 200 um flush wires must fit in the
top's 585 ps like the inner lanes' 100 um.

The requirements ask for the set to be rebudgeted once, from flat timing of the
assembled top with extracted parasitics of both levels. For each port group
(ingress, credit, flush data and request, grant, schema load, status, test), the
boundary is to move to where the worst of the four instances leaves equal slack
on both sides of the lane pins, again as one set for all four seats with no
per-instance exception, and slack per port group and per instance is to be
recorded before and after. This rebudget has not been made. Every layout and
sign-off of the lane uses the first budget above, and no second budget exists.

Flush bound
-----------

With ``m_axis_tready`` high from the grant on, a chunk must be in the top's
output register within 6 cycles of its grant.

=====  =====================================================
Cycle  Step
=====  =====================================================
0      Grant register at the merger
1      Lane port register takes ``fl_grant``
2, 3   Lane flush register sends the two halves
3, 4   Top input register at the center takes them
5      Output register holds the chunk
6      Spare, for a register on the route from an outer lane
=====  =====================================================

The top-side registers of the flush interface are therefore the merger's grant
register and its input registers at the center, and the wires to and from the
lane pins cross in the top's share of the lane budget. If a trial route shows
that an outer lane's flush data needs a register on the way, it uses the spare
cycle (``ROUTE_STAGES_OUTER`` = 1 of ``flush_merger``). The merger then delays
the inner lanes' grants by a cycle as well, and every chunk takes 6 cycles. The
grant wire gets no such register, since a second one would exceed the bound.

The placed stub top showed the outer lanes' flush data arriving with +498 ps of
slack, so ``ROUTE_STAGES_OUTER`` is 0 as built. A chunk is then in the output
register 5 cycles after its grant while ``m_axis_tready`` stays high, and 6
cycles when ``m_axis_tready`` was low just before the grant (R21). An
assertion in the merger and the bench checker of ``flow/checks`` hold every
chunk to the bound.

Critical paths
--------------

The hardest loop is the window start in the window stage, which must close in
one cycle. The per-byte decode, the record framing and the row tables are data
only and are pipelined ahead of the loop, and the loop itself is a register and
a 16-way select with a clip. A hand estimate puts it at about 500 ps of the
915 ps available. The splitter's
loop is the same shape with a 32-way select.

The wire-bound paths are the offset network (a 32-byte span to ``FIELD_SLOTS``
slots of 15 bytes) and the crossbar to the bank columns. At the top, the long
paths are the write bus to the eight buffers (the length of the strip), the
flush buses from the outer lanes, and the output bus to the east edge. The write
bus has a register stage of its own. The others get one where a trial route
shows the need, within the flush bound's spare cycle for the flush buses.

Exceptions
----------

Each exception carries a written reason in its constraint file. The handshake
crossings and the asynchronous reset inputs are bounded with
``set_max_delay -ignore_clock_latency`` at one core period (943 ps), with
``set_false_path -hold``. The bound is safe because the handshake holds the
captured fields stable for at least two cycles of the receiving clock before
they are sampled. ``scan_en`` and ``test_mode`` are held by case analysis in
each mode. No blanket false path or clock group is used.

Power and IR drop
=================

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The lane is allowed 1.0% (6.3 mV at 0.63 V) and the top 2.0%
(12.6 mV). The grid is analyzed with the SRAM powers of the Memories table and
the logic power from the activity of the field-dense workload run.

=====================  =======================  ===================
Area                   SRAM power               SRAM power density
=====================  =======================  ===================
Lane, 87.1 x 130.7 um  6 x 2.5 = 15 mW          1.3 W/mm\ :sup:`2`
Strip, 386 x 101.3 um  8 x 4 + 0.5 = 32.5 mW    0.83 W/mm\ :sup:`2`
Die, 386 x 232 um      4 x 15 + 32.5 = 92.5 mW  1.0 W/mm\ :sup:`2`
=====================  =======================  ===================

The areas are those of the planned outlines, and the larger measured outlines
lower the densities. At these densities a grid fed over whole straps would hide
most of the drop,
so the top is fed at source points on M9 at a stated bump pitch. The pitch and
the points are given in the top's run records.

Verification
============

A Python reference model decodes the same inputs to the same output beats.
Order across different (lane, stream) pairs depends on timing and is not
predicted, while the order within a pair, the batch boundaries and the register
values are. The model's vector generator writes the expected results of every
run to ``tests/cases``, where the vector formats and checking rules are given.
The self-checking testbench drives ``ieper_dec`` at its ports and has these
runs:

=====================  ========================================================
Run                    Content
=====================  ========================================================
``workload``           Field-dense stream (one to fifteen columns in column
                       order, colliding columns, records shorter than a beat).
                       Prints ``FIGURE values_per_kcycle N`` and gives the
                       activity for power.
``strings``            String and packed schemas across windows, heap chunks
                       and descriptors, long tags and varints at every byte
                       of a unit, segments ending at every byte offset
``errors``             Malformed, oversized and cut records, a framing fault,
                       unknown fields, wire type mismatches, field numbers
                       wider than 15 bits, fields running past their record,
                       counters
``backpressure``       Random ``m_axis_tready`` with long low periods
``commit``             Commit in mid-traffic, with the source paused inside a
                       record, while an oversized record is skipped, and with
                       the source stopped at a record end behind a blocked
                       output
``core_reset``         Core reset alone in mid-batch and between batches, with
                       a register access in the first cycle after it
``reg_reset``          Register reset alone in mid-traffic, with an access in
                       the first cycle after it
``commit_core_reset``  Core reset during a commit, and during a commit in
                       mid-batch with no input to end the discard
``commit_reg_reset``   Register reset during a commit
``idle``               Source pauses inside and outside records
``registers``          Register map, counters, unmapped addresses, committing
                       the active half
``dropped``            ``STATUS`` during the discard after a framing fault,
                       records cut by ``s_axis_tlast`` in the beat after they
                       overflow their segment, random batches that each end in
                       a cut record
=====================  ========================================================

The merger's assertion checks the flush bound in all runs, and the bench
asserts the reset, handshake and stability rules of the Ieper-DEC interface
document at the ports. The state of each run is kept in the Ieper-DEC design
review.

The project's own checks cover what sign-off does not measure. ``make
own-checks`` runs them all, and each exits nonzero on a miss or when it cannot
run.

=========================  ====================================================
Check                      What fails it
=========================  ====================================================
``scan_shift.py``          A chain that is broken, mixes clocks, ends on a
                           synchronizer's first stage, differs from another
                           chain of its clock by more than one flop (lanes
                           included), or shifts any bit wrong in a Verilator
                           simulation of the final netlist
``four_state.sh``          Any control output that is unknown or floating
                           after reset, in Icarus from unknown flops, on the
                           RTL and on the synthesized netlists
``target_checks.sh``       A chunk that is not in the output register 6 cycles
                           after its grant while ``m_axis_tready`` is high, a
                           field window whose next start is not taken in the
                           next cycle, or a length-delimited field after whose
                           stop the window waits more than one cycle for the
                           lookup's verdict, over all bench runs
``flat_timing.tcl``        Negative setup or hold slack in any mode and corner
                           of both levels timed flat, each lane with its own
                           SPEF, reported per lane port group and instance
``slvt_share.tcl``         More than 28% SLVT cells in a level or in total
``check_floorplan.tcl``    Utilization, outline, pin sides, channels, macro
                           orientation and keep-outs, routing layers, straps
                           and chains off the floorplan targets
=========================  ====================================================

The window check covers field windows. String, packed and skip windows are
held by their documented stalls and are not checked by it.

Figures and where they are measured
===================================

The first synthesis and the bench have run, and the flow's run records give
the measured figures of each stage. The remaining figures are still plans.

=================================  ==============  ============================
Figure                             Plan            Measured by
=================================  ==============  ============================
Lane cells and ``FIELD_SLOTS``     27,000, 4       Lane synthesis, about 53,000
                                                   to 64,000 cells at 3
SLVT share of cells                At most 28%     Synthesis, then each routed
                                                   level
Top cells besides the lanes        15,000          Top synthesis, about 40,000
Lane outline and utilization       87.1 x 130.7    Lane floorplan and
                                   um, 48%         ``flow/check_floorplan.tcl``
Die size and strip height          386 x 232 um,   Top floorplan
                                   101.3 um
Setup and hold slack               At least 0 ps   Placement first, then
                                                   routing and sign-off
Port slack of both budgets         At least 0 ps   Flat timing of the routed
                                                   levels, per group and
                                                   instance
Static IR drop                     1.0% lane,      Sign-off of each level
                                   2.0% top
Field-dense throughput             7,600 values    ``workload`` run, 7,693
                                   per 1,000
                                   cycles
Flush bound                        6 cycles        Merger assertion and bench
                                                   checker, all runs, 6 cycles
                                                   at most
=================================  ==============  ============================
