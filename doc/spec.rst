Potoo-FDM specification
=======================

Potoo-FDM is the HTTP/2 and QUIC frame demultiplexer with per-stream reassembly of a 400G SmartNIC.
It runs on one core clock ``clk`` of 1.09375 GHz (914 ps, seven times the 156.25 MHz SerDes
reference) and a 100 MHz register clock ``apb_clk``. What is seen at the ports is in the Potoo-FDM
interface note. This note gives the units, the record formats, the pipeline and the clocking.

Data flow
---------

Data flows west to east through these units:

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - ingress
     - ``pfdm_ingress``
     - skid register; ``in_tready`` low in reset, in the sweep, while disabled, and under backpressure
   * - frame walker
     - ``pfdm_frame_walker``
     - finds frame starts, splits each beat into payload parts, parks split HTTP/2 headers
   * - header extractors
     - ``pfdm_header_extract``
     - ``HEADERS_PER_BEAT`` copies: byte-select a header from any lane and decode it
   * - payload writer, cell pool
     - ``pfdm_payload_write``, ``pfdm_cell_pool``
     - one cell per part, written unshifted; free bitmap with a prefetch per bank
   * - stream engine
     - ``pfdm_stream_engine``
     - slot lookup, stream-record and connection-credit update, placement decision
   * - release engine
     - ``pfdm_release``
     - 16 channels of in-order cells served round-robin, held-chain splices, link writes
   * - realigner
     - ``pfdm_realign``
     - packs the partial cells of a turn into full egress beats
   * - credit, events
     - ``pfdm_credit``, ``pfdm_event_queue``
     - credit-return port; one event FIFO for every source
   * - registers
     - ``pfdm_apb_bridge``, ``pfdm_regs``
     - APB slave and four-phase crossing; register file in the ``clk`` domain
   * - resets
     - ``pfdm_reset_ctrl``
     - reset synchronizers and the record sweep

Payload parts
-------------

A part is one frame's data bytes within one beat (``part_t``). A beat gives at most
``HEADERS_PER_BEAT + 1`` parts: the tail of the frame that was open at the beat's start, then one
part for each frame header that starts in the beat. A beat with more headers than extractors is
taken again on the next cycle from where it stopped. Each part carries its lanes, the stream ID,
the QUIC stream offset, and at its frame's start the frame length and the HTTP/2 refund. A part
with no data bytes (``last < first``) is still passed on when it starts or ends a frame, so that
credit and stream end are handled.

A frame whose data starts in the next beat gets its start part in that beat. A TCP packet that
ends right after a DATA frame's 9-byte header or its pad-length byte has no such beat, so the
walker passes the frame's start as a part without data bytes in the packet's last beat. The slot
lookup, the checks against ``W`` and ``C`` and the refund therefore never wait for the
connection's next packet. The bench run ``credit`` ends packets there in five positions (mid-beat,
lane 63, alone in the last beat, behind a parked header, on a new stream) and fails when a refund
is missing before the rest of the frame is sent, or when a credit return that comes between the
two packets lets the frame in.

Cells
-----

The payload memory holds 512 cells of 64 bytes in two banks of 256. Cell ``n`` is in bank ``n[8]``,
row ``n[7:0]``. Each bank is two macros, the low half (lanes 0 to 31) and the high half (lanes 32
to 63), so the four macros are four write ports. A part is written unshifted into a new cell, so
it writes only the halves that its lanes touch. The writer takes cells from the pool's prefetch of
the bank whose needed macros are free this cycle. Writes win the macros over release reads, and a
release read that loses is repeated from its request register in the next cycle. A beat
whose parts need more macros than are free, or more cells than the pool offers, stalls one cycle.
An empty part takes a cell only when it ends a stream. The bench run ``pool`` sends beats with two
such parts, with each bank tried first in turn, then lets the pool run dry with egress stopped and
reads ``FREE`` as 0, so a cell that the writer takes and does not link shows there.

Where both banks would do, the writer first tries the bank that the release engine's next read is
least likely to need, judged from the read at the macros in the cycle of the choice. After a read
that lost to a write it tries the other bank, because that read is repeated. After any other read
it tries the bank being read, because consecutive reads are mostly in different banks. With no read it
tries the bank that it did not write last.

The payload is written before the stream engine decides, so a part that the engine drops returns
its cell to the pool. The pool counts held cells for ``HELD_QUOTA``. The quota register is clamped
to 384, so at least 128 cells stay for in-order data, and out-of-order data can never take the cells
that the gap it waits for needs.

Link words
----------

The cell-link memory has one 34-bit word per cell (``link_t``), in the cell's bank. A cell's word
describes its successor: next cell, the successor's lanes, frame end and stream end, its slot and
whether it came from a held chain. Appending cell ``b`` after the tail ``a`` is one write of word
``a``, with no read. The head's own descriptor is kept where the chain's head is kept: in a release
channel, the wait queue, or the stream record for a held chain. Link writes go into a short queue
per bank; release reads have priority over the queue, and search it for a newer word of the same
cell. The search marks the newest queued word of the cell in a hit register, and keeps beside it a
register of its own that says whether any word was found, so the read data's select starts at a
flop (run r20: -46.1 ps from the hit register to itself). ``make formal`` proves that this flag
equals the OR of the hit register in every cycle after reset.

Stream record
-------------

Two parity banks (slot bit 0), each two 128x64 macros (the record's two halves), hold the 256
128-bit records (``stream_rec_t``).

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``open``, ``ended``, ``dropping``
     - 3
     - slot in use, stream end seen, HTTP/2 frame in progress being dropped
   * - ``spare``
     - 5
     - unused, written as 0
   * - ``expected``
     - 32
     - next in-order offset ``E``
   * - ``window``
     - 24
     - ``W``, the credit limit less ``E`` and, for HTTP/2, less the rest of the frame in progress
   * - ``held_start``, ``held_len``
     - 16, 16
     - held range from ``E``; ``held_len`` 0 means none
   * - ``held_head``, ``held_tail``, ``held_desc``
     - 9, 9, 14
     - held chain and the head's descriptor

``ended`` is set when the part that carries END_STREAM or FIN is accepted, in order or into the held
range. QUIC connection credit is charged up to the highest accepted offset, gap bytes included, and
dropped bytes cost nothing. The window is kept relative to ``E`` rather than as an absolute
limit, which makes room for the held chain's head descriptor. A window is at most 2^24 - 1 bytes. The
stream ID is not in the record but in the slot ID table.

A CLOSE gives back what the stream still owes the connection, ``INIT_STREAM_CREDIT`` less the
window (or nothing when the window is larger) plus ``held_start + held_len``. HTTP/2 charges ``C``
and the window together for a whole frame at its start. The update subtracts the part's
``charge`` (frame length less the refund) from both, and only a frame's first part has a nonzero
charge, because the walker passes the frame length and the refund with the start alone. The refund
is therefore exact between the packets of a frame as well, and the frame's rest then finds no open
slot and is dropped. QUIC charges each part as it is accepted, so a frame cut by its packet's end
owes nothing beyond its parts. The close job registers the refund from the record that it reads
while it discards the held chain, selecting the bank by its own copy of the slot's low bit, and
adds it in its write of the connection word, one sum from flops that saturates at 2^32 - 1. A slot
that is not open reads as zero and gets nothing.

The bench run ``credit`` closes a QUIC slot with a held range, an HTTP/2 slot with unreturned bytes
and one whose host returned more than was delivered, and a free slot. It also closes HTTP/2 slots
between the packets of a frame (cut in its padded data after a return, and at its data start with
the rest in two packets) and a QUIC slot after a frame without LEN and a frame whose LEN runs past
its packet. After each it checks the next stream's credit to the byte. Three of the HTTP/2 frames
carry END_STREAM in their rest, which must end nothing: one closed with its first part stored behind
stalled egress and the rest ending in the beat of a new stream, one closed with the connection's
other slots open and followed by a new frame of the closed stream, which opens it again, and a
padded one.

Connection records
------------------

Two 64x64 macros hold one 64-bit half per owner. The stream-engine half (``conn_se_t``) holds an
``open`` and a ``finished`` bit for each of the connection's four slots and the connection credit
``C``, and leaves 24 bits unused. The walker half holds the state of the frame open at the end of
the connection's last packet or, after a split header, up to eight parked header bytes. The open frame's start part has always been passed on by then. The open-frame
word has these fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:40
     - bytes from the packet end to the next frame header
   * - 39:32
     - bytes from the frame's data end to the next header (the padding left)
   * - 31
     - END_STREAM
   * - 30:0
     - stream ID, written as zero when no data bytes follow

Data bytes follow when the stream ID is not zero and the first count is larger than the second. A
DATA frame that delivers has a stream ID other than zero, so no flag of its own is needed, and the
word has room for the 24-bit count. A TCP packet start is compared with where the connection's last
packet ended: the next header less that count, or, after a split header, the next header plus the
parked bytes. ``ARM`` and the sweep write the word as zero. The offset of each connection's
next frame header, its sync state and the parked byte count are kept in registers in the walker,
because they are read at every packet start and do not fit beside the parked bytes. They are read
when a beat is taken, and the copy waits with the beat, updated by every later arm, write-back and
desync of its connection, so the decode reads no register array. The bench run ``reopen`` arms a
connection while first beats of other connections wait in the hold stage and in the skid entry, and
while the walker takes one into the hold stage, and every packet must pass whole.

A desync found at the decode reaches the sync register one cycle later. Every reader bypasses
that pending write (the copy of a beat being taken, and the copy used at the decode), so no packet
sees the old state. For TCP this is also covered because a packet start waits until the earlier
packets of its connection have left the walker.

Slot ID table
-------------

A slot is found by the whole stream ID, 31 bits for HTTP/2 and 62 for QUIC. Neither context memory
has room for it. HTTP/2 leaves the record's held-range fields unused, but a QUIC stream uses all of
its record except five spare bits, and the connection half has 24 bits left, six per slot. We
therefore keep the IDs in flops beside the lookup:

- 256 entries of 62 bits, 15,872 flops, each entry loaded by an enable rather than a clock gate,
  because the gates' clones hung about 80 ps late in the clock tree (run r17);
- a part that opens a slot writes its ID from the split stage, in the cycle after its lookup;
- the four entries of a connection are read by a 64-to-1 select a cycle before the beat can reach
  the lookup, at the walker's s3 connection, into copies that load with the walker's output and
  skid registers, and the beat skid keeps a third copy, so the select has a cycle of its own;
- each copy takes the split's writes of its own connection, so at intake it equals the table, and
  an assertion in the testbench compares it with a direct read in every cycle with a beat;
- a beat's parts are compared with the four entries of their connection in the cycle that the beat
  enters the lookup, with the split's writes of that cycle taken in, and the lookup reads the
  registered matches (four per part);
- the operation that moves from the lookup into the split as a beat enters writes the table a cycle
  too late for that compare, so the beat's parts are also compared with that operation's parts at
  the same edge, and in its first lookup cycle those matches stand for the slots that the operation
  opened. A beat that waits in the lookup carries its matches over.

A part matches an open slot when the slot's open bit and its registered match are both set, so the
connection word, which the macro gives late in the cycle, meets one gate per slot and no compare.

The ``finished`` bit of a slot is set when the update frees it, which needs an ended stream. It
reaches every younger connection word of the same connection as the cleared ``open`` bit does, and
is cleared by the slot's next allocation, by ``ARM``, by ``CLOSE`` and by the sweep. A part that finds
no open slot but a ``finished`` slot with its ID goes on without a slot. Its cell returns to the pool,
``DROPS`` counts it and no event is raised, as for any part of a frame that has no slot. Such a frame
start waits in the lookup for the frees ahead of it like any start without a slot, so a resend right
behind its stream's end finds the bit set. Frame order holds within a beat too. The earlier parts
of a beat take the lowest free slots, so a later part's remembered slot is gone exactly when the
free slots below it are fewer than the earlier parts that opened a slot. The lookup compares those
two counts beside the allocation rather than behind it. The bench run ``slot_reuse`` has that case, and fails
when the counts are left out.

Ended-stream floors
-------------------

A slot's ``finished`` bit is lost when a new stream takes the slot, so each connection also keeps
the floors of the interface note: for each of the four ID classes a valid flag, the 60-bit index of
the newest ended stream (stream ID bits 61:2) and sixteen marks below it. That is 308 flops per
connection and 19,712 in all, again in flops on enables, because the connection half has only 24
bits to spare.

- A record compares the freed stream's index with the newest over the whole 60 bits, and a
  subtraction gives the distance, whose low four bits give the mark. A stream above the newest
  becomes the newest, and the old newest with its marks shifts into the marks by the distance, or
  out of them when the distance is over sixteen. Since the floors keep a set of ended streams, cut
  off sixteen below the newest, two records give the same floors in either order. The paired record of a result's
  two frees forms the newest after the pair from three compares side by side (each index against
  the newest, and the two against each other) and the marks from the chosen newest's distances,
  with no record in series.
- The new floors are formed from the newest result in the cycle in which the connection word is
  written, and registered, and the floors and their copies take them a cycle later, so that the
  two records and the fan-out of the write to 19,712 flops take a cycle each. A record of the same
  connection in between takes its floors from that register. The update's operation takes its connection's
  floors and the four slots' whole IDs from copies read over two cycles
  by the split's and the read stage's connection, as the slot ID table is read for the lookup. A
  part frees its own stream, whose ID it carries. A credit operation frees its slot, its side slot
  or both, and the side's stream goes first when its return came between the two returns of a
  pair whose second one freed the slot, so the order is that of the returns.
- The lookup compares its parts with the floors at intake, from copies loaded with the walker's
  s2 and s3 connections like the ID table's, and registers one match per part. A part that waits
  in the lookup is compared again in every cycle with the floors as they will be at the next
  edge. The decision only adds that match to the ``finished`` term of the slot allocation.
- A frame start without an open slot already waits for the frees of its connection ahead of it.
  It also waits for the two cycles until the record of such a free is written. Otherwise a new
  stream that takes the freed slot and a frame of the freed stream right behind it would find
  neither the slot's memory nor the record. The bench run ``slot_reuse`` sends that case behind a
  host's return, and fails when the wait is left out.
- ``ARM`` and the sweep write a connection's floors as zero. Every copy takes the writes of its own
  connection, and assertions in the testbench compare each copy, the lookup's matches and the keys
  of every free with a direct read of the floors and the ID table.

The record of a free is never needed by a part that is not a frame start, because such a part
goes on without a slot whether or not its stream has ended.

With their copies, record registers and the record's slot keys the floors hold about 30,400 flops
(19,712 in the floors, 26 copies and registers of a connection's 308 bits, and 2,666 in the keys of
62 bits). Most of the logic that they add is the three two-cycle reads (the lookup's floors, the
record's floors and the record's slot IDs). The flow's synthesis gives 529,783 cells for the whole
design (run r27), 123,329 more than with the floors over 32-bit indices and eight marks (r26).

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - work
   * - ingress
     - 1
     - skid register
   * - walker
     - 5
     - look-ahead hold, per-lane next-start decode, the header-selection loop, extraction, part build
   * - payload write
     - 0
     - cell allocation and payload write, beside the stream engine's lookup
   * - stream engine
     - 4
     - slot lookup, part split, stream record read, compare with the hand-off and the payload read
       request (the update and output stages follow off the path)
   * - release
     - 0
     - token for the handed-over cell, beside the macro read
   * - payload read
     - 3
     - read request register, macro read, output register
   * - realign
     - 1
     - rotate
   * - egress
     - 1
     - merge into the output register

The plan allowed 14 cycles from ingress to egress for an in-order frame on an idle block. The walker
needs one more cycle than planned for its look-ahead, the stream engine two more for its split and
compare stages, which keep its update loop short, and the payload read one more for its request
register. The table adds up to 15 cycles for a part that the compare stage hands to an idle release
engine (Latency budget). A part that takes the normal path on an idle block is decided by the
update at T+11 and appended by the output stage at T+12. It reaches the channel at T+13 and is
taken from the channel's head at T+14, and its payload read is chosen in the cycle of that take,
so its first egress beat leaves at T+19 (example 1), 19 cycles in all. Empty stream ends always
take this path, and so does a part at ``E`` of a stream that holds a range.

The bench run ``latency`` measures from the ingress transfer to the first egress transfer, and
fails a frame that takes more than 15 cycles. Every frame of the run, of a new or an open stream,
takes 15. After its figure the run sends three parts on the normal path (an empty END_STREAM
frame, a QUIC part at ``E`` with a range held behind it, and an empty FIN) and fails one that takes
more than 19 cycles. Each takes 19.

The walker's first stage computes, for a header starting at each of the 64 lanes, where the next
frame would start, with one beat of look-ahead for headers that cross the beat. The loop stage then
only selects among those values, so the beat-to-beat loop is one 64:1 select per header. The same
stage also registers, for each lane, whether the beat must be taken again after the headers from
that lane, so the re-take decision is one lookup. The loop stage also selects each header's byte
window, so the extraction starts from a register.

A QUIC frame whose data runs past the packet is refused at its header when the packet ends in the
header's beat or in the next one, which the look-ahead shows, or when its LEN is 2^16 or more. A
frame that reaches further is only found at the packet's last beat, after the parts in the beats
before it have been passed on without a frame end. The stream engine has checked those parts
against the declared end, and it drops every part of a frame behind one that overran.

A QUIC frame without LEN is checked against offset 2^32 at each of its parts in the part build, at
the header's beat and at every later beat. The test is whether bits 31:8 of the part's offset are
all ones and the low byte plus the part's byte count carries, so no 32-bit add joins the build's
paths. The part that reaches 2^32 is replaced by the ``PROTOCOL`` event, and the rest of the packet
is skipped.

The walker's ready to the ingress and its own stage advance come from registers. A beat taken
while the hold stage stays goes to a skid entry, which then also gives the look-ahead, and a beat
built while the output register is stalled goes to an output skid entry. A beat built while
``ev_space`` is low keeps its events in the event register and sends them when ``ev_space``
returns, and the walker builds no further beat until then. None of this adds a cycle when the
walker is not stalled. The hold and decode registers load whenever their stage is free,
and the connection compares of the start wait are registered a cycle ahead, so the enable of the
wide decode registers carries only the stage states and the re-take decision. The loop and
extract registers load from copies of their stage's free flag, which are formed a cycle ahead, and
the loop stage selects the first header window with copies of a lane register.

The stream engine takes one part or one credit operation per cycle. A beat with several parts
therefore spends several cycles in the engine, and credit operations take turns with beats at its
input. Each of the two inputs has a skid register, so its ready is a flop and a transfer accepted
while the lookup stage is full waits there without a lost cycle.

The lookup register keeps only what the lookup reads itself: the flags of the parts, the
connection and the slots of a credit operation. The rest of the beat or credit operation waits
in one of two lookup banks. The bank that the lookup does not use loads the intake's beat and the
credit hold in every cycle with an input, and a load of the lookup only turns a bank flop to it, so
the lookup's take drives some 50 enables instead of some 400. The bank flop has a copy for each part
and one for the credit fields, each driving its own selects.

The split register's wide fields load on a clock gate whenever the split is free, whether or not
the lookup's beat moves, and only its valid bit and part mask follow the move. Whether the split
will be free is registered a cycle ahead, from the split's remaining parts and end wait, or from the
lookup's routes for a beat that moves in, so the lookup's move and the split's wide load start at
that flop and not at the split's pick. An assertion checks the flag in every cycle in which the
split holds an operation, and the bench run ``reopen`` holds a beat in the lookup while a new
stream's part waits in the split for the old stream's end beat, which a flag that missed the wait
would let overwrite the part. A beat that moves in can leave the split in its first cycle only
with a lone part, so the flag takes that part's route, which the lookup forms beside the
allocation of a whole beat. The connection macro's read data is still the flag's latest input.

Credit returns reach the lookup through the credit hold. An operation costs the engine a whole
cycle however few bytes it brings, and the host returns credit for every egress turn, so in the
workload run a return came every two or three cycles. The hold therefore gathers up to three
returns of one connection into one credit operation:

- a first return, for slot ``s``;
- a second return of ``s``, which makes a pair;
- one return of another slot of the connection whose record is in the other bank, the side return.

A side return joins only while neither the lookup nor the split holds a beat of its connection.
A side return holds back the later beats and credit operations of its slot until its record is
written (see below), and a host that returns credit as bytes leave egress usually returns for a
slot whose stream is still sending, so a side return that joined then cost more cycles than it
saved.

A return that fits none of these places waits in the credit skid. The hold is offered to the lookup
once all three places are taken, once a return waits in the credit skid, or after three cycles.
An offered hold takes no further return, which waits in the credit skid instead, so the hold's
registers load on flops and the port alone and not on the lookup's take, which comes late in the
cycle. That cost the workload run 2.4 Gb/s (410.6 against 413.0). The bench run ``latency``
returns eight pairs of a first and a side return while a long frame of another connection comes in
at one beat per cycle, and fails when ingress stalls more than once per pair.
The operation adds every return to its slot's window and to the connection credit and raises a
``WINDOW_UPDATE`` for each. The first return of a pair takes the event port that ``STREAM_OPEN_HI``
takes for a part, the side return the port of ``STREAM_OPEN``, and the side slot's ``SLOT_FREE`` the
port of a part's second event.

The side record is read in the cycle that the main record is read, through the other bank's read
port, and written back beside it through the other bank's write port. Only its upper half, which
holds the flags and the window, is carried and written. The connection record has one read and one
write port, and an operation reads and writes it once, so every return of an operation must belong
to one connection. A return does not ride with a part of its connection either, because the part's
credit check sits in the update loop, which the extra sum would lengthen.

The side record passes no bypass. A credit operation with a side return waits in the lookup while
an older operation that uses the side slot has not left the update, or left it in the last cycle,
so the record that it reads from the memory is current. A later operation that uses the side slot
waits in the lookup in the same way behind the side return, so it reads the record that the side
return wrote. When the side result leaves the update, the older results of the side slot are taken
out of the record bypass, since the memory then holds a newer record. Both waits are rare, because
a side return joins only while its connection has no beat in the lookup or the split.

A pair must end as two returns would. When the first return alone brings the window of an ended
stream with nothing held back to ``INIT_STREAM_CREDIT``, it frees the slot, and the second finds the
slot closed and raises ``PROTOCOL``. The split stage therefore forms the window at which that happens
(``INIT_STREAM_CREDIT`` less the first return, or anything from there up when the initial window is
at its largest, since the window saturates there), and the compare stage only compares the record's
window with it, beside the sums for the pair. When the first return frees the slot, only that return
is added to the connection credit. A side return for a slot that is not open raises ``PROTOCOL``
and changes nothing, and one that brings the window of an ended stream with nothing held back to
``INIT_STREAM_CREDIT`` frees its slot. The compare stage forms the side record's new upper half and
the bytes that the operation adds to the connection credit, those of the returns that found their
slot open, so the update adds one registered sum as for a single return. The record-read stage turns the record read from the macro into
absolute limit and held-range offsets except for the carries into their upper bits. Those are
applied in the compare stage from upper bits of the expected offset that were incremented and
registered beside the record, because the macro's read data arrives late in the cycle. For the
same reason the bank is selected by a flop of the read stage that is loaded with the read, and the
low sums are formed in four-bit parts whose carries are found by lookahead. The limit is completed
in the read stage. The held range leaves it as parts with and without a carry in, beside the
carries into them, and the compare stage selects them. A record
that one of the three newest results has not yet written to the macro is taken from that result. It
is chosen in the read stage, registered beside the macro data and selected in the compare stage.
The write-back is compressed into a register first, so the macro's write data comes from flops and
a result reaches the memory two cycles after it leaves the update. The update
stage is the critical loop. It takes the record from the RAM or from the younger results still in flight,
and it compares and sums against the window and the connection credit from values that the compare
stage has already formed for each possible source. When the operation ahead of a QUIC part on the
same slot is not an in-order delivery, the compare stage's prediction is wrong and the part waits
one cycle to be compared again. The connection half of the current packet's connection stays in a
register while its packets follow each other, so a second packet of one connection sees the first
one's credit, and a credit return for that connection is applied in the same update stage. A lookup
takes the connection half from that register, else from the newest in-flight write-back, else from
the memory, because a connection that was left and taken up again may still be writing back.
A lookup waits while an older operation of its connection that may free a slot (a stream end or a
credit return) is ahead of the update, if one of its parts is a frame start that finds no open slot,
or if a part finds a slot that such an operation may free. A new stream then takes the
lowest free slot, and no part matches a slot about to close. Any other lookup goes on at once, and
its connection word takes the frees of the operations ahead as they leave the update, as every word
in flight does. The open bits are taken from the word from the bypass. An operation of the connection
ahead always sends the lookup to the bypass, so the macro's late read data never reaches the enables
of the stage. A frame start behind a stream end in the same beat is split off and looked up after
that end, for the same reason.

A credit operation can free its slot only when the slot's stream has ended, and a host that returns
credit as bytes leave egress sends most returns for a stream that is still receiving. The engine
therefore keeps one bit per slot (``stream_ended``), set when a part that ends the slot's stream leaves
the split and cleared when a part that opens the slot leaves it. A credit operation counts as a
possible free only when that bit is set as it moves into the split, or when a part that ends its
slot's stream leaves the split in that same cycle. Every part that can end the stream before the
operation's update has left the split by then, so the bit can only err towards a wait. An assertion
in the update checks that every credit operation that frees its slot was marked. The mark is a
flop carried with the operation, and it joins the lookup's wait logic where the operation's valid
bit did, so it adds no logic level to the lookup stage. The bench run ``credit`` returns every
byte of a QUIC stream beside the packet with its FIN frame and a resend of its first bytes, in 36
rounds from 16 cycles ahead of the packet's beat to 19 cycles behind it. In one round (3 cycles
behind) the FIN part leaves the split as the credit operation moves in, and without the same-cycle
term the resend is looked up ahead of the free and raises ``NO_SLOT``. The range is wide so that a
change of depth in the credit or ingress path still meets that cycle. In copies of the RTL of
c135f72 whose credit unit holds the run's returns 6 or 14 cycles longer, or whose hold is offered
at once, the same-cycle round moved to 3 and 11 cycles ahead and 6 cycles behind.

A stream end may free its slot before its end cell has left egress: an empty END_STREAM part frees
the slot in its own update when every earlier byte has been returned, and a return can free it
while an empty end cell waits for a turn of its own. The engine therefore keeps one bit per slot
(``ending``), set when the update hands the stream's end cell to the release engine, alone or at the
tail of a spliced held chain, and cleared one cycle after the egress beat with ``stream_end`` of that
slot has been transferred. The lookup allocates as before, and a part that opens a stream in a slot
whose bit is set waits in the split stage until it clears, so the new ``STREAM_OPEN`` is raised after
the old stream's last beat has left. The wait holds every operation behind it. It never lasts past
the old end beat, which needs nothing more from the stream engine: its cell has left the update
(the release skid drains on its own), and its slot's open events were raised long before. Core reset and the sweep clear the bits.

The lookup and the split each keep the four ``ending`` and ``closing`` bits of their own connection
in registers, loaded a cycle ahead from the bits' next state for the connection that the stage will
hold. The split's free flag therefore reads flops, where it read a 64-to-1 select by the split's
and the lookup's connections (run r19: -70.3 ps into ``r_free``). Only the intake selects from the
256 bits, for the beat's and the credit hold's connections, and the credit pick chooses last.
Assertions compare the registers with a direct select in every cycle.

ARM and CLOSE leave the stored in-order cells of the streams that they close to the release engine,
which sends them as usual. They may have no end beat to clear the slot's bit, so the job sets the
bit of every open slot that it clears, and a second bit (``closing``) beside it. Both clear at the
old stream's end beat, if one is stored, or in the first cycle in which the release engine (append
queue to output register) and the realigner report from registers that they hold no byte. The job
runs on an empty pipeline, so the stream's cells are all in the release engine by then, and no cell
of the slot enters while its bit is set. A new stream's part in such a slot waits in the split until
egress has sent every cell ahead of it, and ingress and credit returns wait behind it. The cells
are not discarded instead, because they may sit in the wait queue among other slots' cells or be
part of a turn already in the realigner. The bench run ``reopen`` closes an HTTP/2 and a QUIC slot
and arms an HTTP/2 connection again while egress is stalled with a frame of 1,300 to 1,500 bytes
stored, and fails without the job's bits.

The split reads its connection's four bits from a register, loaded from the lookup's connection
when a beat moves into the split and from its own connection otherwise, with a bit that clears in
that cycle already cleared. The register misses a bit set in the cycle before, which is safe only
because of the lookup's wait. A part that opens a stream leaves the lookup after every older
operation of its connection that may free a slot has left the update, and the old stream's end cell
is handed over no later than the update that frees the slot, so the bit is set by the time the
register is loaded for the part. There is no cycle to spare: in a copy of the RTL of 910aa9d whose
register takes a newly set bit one cycle later, the bench run ``reopen`` fails. An assertion in the
stream engine compares the register with the bits for every part with a new slot in the split, and
it is the only check of this rule. It fails in that copy and in no run of the RTL, and any change
to the lookup's wait must keep it passing.

The engine's output stage hands appends and link writes to the release engine, and events, cell
frees and the held count to their own units. When the release engine is not ready, an output with
an append or a link write leaves them in the release skid and the engine goes on, and only an
output that finds the skid full stalls it. The skid goes first when the release engine is ready
again, beside the next output, since the release engine takes two of each per cycle. An output
without an append or a link write, such as a credit operation, never waits for the release engine.

The event queue takes every source's events into an input register first, and compacts them into
its 32 entries in the next cycle, so that no cycle holds both a source's event select and the
compaction. An event is written to an entry one cycle later than before, but it can leave the port
no later, because the output register takes the first event of the input register whenever the
entries are empty. An arriving ``STREAM_OPEN`` that finds the entries and the input register empty
still passes straight to the output register, so the open events of a new stream leave the port at
T+10 and T+11 as before (Latency budget). Every event leaves the port in the same cycle as with the
entries written at arrival, so the event order of the interface note is unchanged.

The input register is counted in the space rule. ``ev_space`` is a register and the sources send
one cycle after they see it, so a cycle in which they may send is charged with a full eight events.
The queue counts the events in its entries and its input register exactly, and charges the events
arriving now and in each of the next two cycles as eight. While the sources may send, the flag
therefore stays high with at most 8 events stored, where 16 were allowed before. With this rule
alone the workload run measured 413.0 Gb/s, as before.

Operations leave the update in the order in which they leave the lookup, and each sees the results
of all before it. Returns of one slot keep the order of their transfers. A return and a beat that
reach the engine within a few cycles of each other may pass in either order, but a frame that
enters after a return's ``WINDOW_UPDATE`` has left the event port is checked against the return,
since the return's update came first.

Release
-------

A release channel holds one slot's chain of in-order cells (head, head descriptor, tail). The
stream engine's appends go to the slot's channel or a free channel, else to the wait queue, a chain
of cells in arrival order whose words carry their slot. Cells leave the wait queue in order, each to
its slot's channel or a free one, so a slot's bytes never overtake each other. Channels are served
round-robin, one cell per cycle. A turn ends at a frame end, before 1,024 bytes would be passed, or
when the channel runs dry; a channel that runs dry is freed at once. At a turn end the next busy channel after the current one
in channel order takes the next turn, and a channel with cells left counts itself last. When less
than 64 bytes of the turn are left, a cell that arrives from the link memory is taken at once only
if its last lane is below the room left, and a full cell ends the turn at once. Any other cell
waits one cycle in the channel's head registers, where its byte count is compared with the room,
so that no byte count is formed in the cycle of the link read. A held chain that delivery reaches is spliced behind the appended cell in one link
write. Every cell read out returns to the pool.

The release engine makes one update per cycle, an append or a wait-queue move. While the wait queue
holds cells, its moves go first, and only an append to a busy channel of its slot that takes no
cells from the queue may pass them. Every other append waits in the append queue until the wait
queue is empty, so the queue holds one append at a time (a cell, or a cell with a held chain spliced
behind it). Appends used to join a busy queue, which costs each of them a second update. Once
appends came more often than every other cycle the queue never emptied again, and the workload run
spent most of its time in that state at half a cell per cycle.

A cell's payload read is chosen in the cycle of its take, or later from the queue of taken cells,
and waits in a request register beside each payload macro, so the macro pins start at flops. The
output register has a skid entry, so a one-cycle stall of the realigner costs no read. Data that
finds both full is dropped, and the reads start again from that cell one cycle later. The
realigner forms its ready again from the next states of its terms and registers one copy for each
64-bit slice of the output register, so the 512 enables start at flops beside them and not at the
realigner's skid flag (run r6: -96.5 ps on that path). ``make formal`` proves that the copies equal
the ready in every cycle.

A slot's cells may be taken before its ``STREAM_OPEN`` (and ``STREAM_OPEN_HI``) has left the event
port, so that a new stream on an idle block loses no cycle. Such a cell waits before the output
register, and its payload read is repeated until the event queue reports from a register that the
slot's last open event has left. A slot that was freed and opened again while its first
``STREAM_OPEN`` waited has a second one queued, and the queue reports only the last of them. While
the host keeps the event port stalled, release output stalls with it.

Latency budget
--------------

The interface note allows 15 cycles from the first ingress beat of an in-order frame on an idle
block to its first egress beat. The budget below reaches 15 with two changes to the pipeline and the
move of one event, which the RTL has. The budget keeps no spare cycle, so each change must close
timing for the block to meet the limit.

In the table, T is the cycle of the ingress transfer and T+n the cycle in which the frame sits in a
stage's register. The frame is one beat long, its stream is open or new, and egress and the event
port are ready.

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 74

   * - stage
     - now
     - budget
     - cycles in the budget
   * - ingress
     - 1
     - 1
     - T+1 skid register
   * - walker
     - 5
     - 5
     - T+2 look-ahead hold, T+3 per-lane next-start decode, T+4 header-selection loop and window
       select, T+5 header extraction, T+6 part build into the output register
   * - payload write
     - 1
     - 0
     - T+7 macro write from the writer's registers, beside the stream engine's lookup
   * - stream engine
     - 6
     - 4
     - T+7 lookup (connection word, slot match, slot allocation), T+8 split (cell numbers joined,
       ``STREAM_OPEN`` formed), T+9 record read and open register, T+10 compare with the in-order
       decision and the payload read request
   * - release
     - 2
     - 0
     - T+11 channel and read token for the handed-over cell, beside the macro read
   * - payload read
     - 3
     - 3
     - T+11 request register and macro read, T+12 read data captured, T+13 output register
   * - realign
     - 1
     - 1
     - T+14 rotate
   * - egress
     - 1
     - 1
     - T+15 merge into the output register
   * - total
     - 20
     - 15
     -

The update and the output stage still process the frame at T+11 and T+12, off the latency path.
The changed stages keep these rules:

- Ordering. Within a slot, cells reach the release engine in pipeline order and events leave in the
  order of their causes. A part goes to the release engine early only when nothing that appends is
  ahead of it in either engine.
- Credit and window. A part goes early only when its record and its connection credit are values
  that no operation still ahead of it can lower. Its update charges it as before, four cycles
  before its first byte can reach egress.
- Slot lifetime. A handed-over cell belongs to an open slot, which cannot be freed before the host
  has returned credit for the cell's bytes, and the host sees those bytes only on egress. An empty
  stream-end part still frees its slot in its own update, whether or not the part is handed over,
  but the part that opens the slot's next stream waits in the split stage until the old end beat
  has left egress (Pipeline), which also covers an open raised at the split (below).
- ``STREAM_OPEN`` leaves before any other event or egress byte of its slot, and after every event
  of the slot's previous stream.

Payload write beside the lookup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The walker's output register feeds the payload writer and the stream engine's intake together, and
moves on only when both take the beat. Both readies are flops. The engine starts the
connection-record read from the walker's connection field, so its lookup at T+7 runs in the cycle
in which the writer's registers write the payload macros. The cell numbers join the parts when the
beat moves from the lookup into the split, from the writer's output register. The writer reads a
kept copy of the parts' valid, lane and end fields, which loads with the output register, since
in r17 the engine's compares held the shared flops 11 repeaters away from the writer.

- A beat that the writer needs a second cycle for (more macros or cells than are free) waits in the
  lookup until the writer's output register holds all its parts. The lookup sees this through the
  writer's output valid, which is a flop. The RTL keeps one flop rather than a copy beside the
  engine, because registers that synthesis merges with their copies fail the sign-off comparison
  with the RTL (run r6). The walker holds meanwhile, as it does now.
- A beat without parts never enters the lookup, so the writer keeps no cell numbers for it.
- A beat that the intake puts behind a credit operation waits in the engine's beat skid. The
  writer's output register is released by the split, not by the intake, so it keeps the cell
  numbers until the beat arrives.
- A beat that the lookup cuts behind a stream end moves into the split in two steps. Only the step
  that takes the beat's last part releases the writer's output register, because the rest joins
  its cell numbers when it moves, after it has waited for the end to leave the update.
- The cell is written at the end of T+7 and read at T+11 at the earliest. A part that the engine
  drops still returns its cell, because the cell number reaches the engine before the update.

No logic moves from one cycle into another. The lookup's move into the split gains one term, the
writer's output valid. The move that takes a beat's last part also frees the writer's output
register, so the engine's stall reaches the writer's output and skid enables in the same cycle.

That take (``pw_ready``) comes from the lookup's hazards late in the cycle, across the die from the
writer, and run r19 read -149.8 ps into the writer's ``wk_ready``. The writer now registers its next
skid valid, ready, written parts, output valid and cell numbers twice, once for an output register
that is taken (or empty) and once for one that is kept, and the take, registered in the engine,
selects between the two in the next cycle. ``wk_ready`` has its own pair and select copy, since its
loads sit toward the walker. An assertion compares the selected state in every cycle with
registers loaded with ``pw_ready`` as before.

Early hand-off from the compare stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On an idle release engine, a part that the compare stage finds in order goes to the release engine
from the compare stage, two cycles ahead of the update's decision, and its payload read starts at
once. The update still writes the record, charges the credits and raises the events, but it appends
nothing for such a part.

The compare stage hands a part over only in a cycle in which the part moves on into the update,
and only when all of these hold in that cycle:

- The part carries a cell and starts exactly at ``E`` of a record that is open with a matching ID
  check, or of the slot that its lookup has just allocated.
- The record holds no range and is not dropping an HTTP/2 frame.
- An HTTP/2 frame start fits ``W`` and ``C``. A QUIC part ends within the limit, with no duplicate
  bytes at its start, and its charge fits ``C``.
- The update stage holds no part and no operation of the part's slot, and is not being redone.
- The output stage holds no append or link write, and the release skid is empty. Neither of them
  passed an append or a link write to the release engine in the cycle before.
- The release engine reports itself idle, by a flop that is set when no channel is busy, the append
  and wait queues are empty and no read token is outstanding. No part was handed over in the two
  cycles before, whose hand-offs that flop does not yet show.

The payload read is requested at the end of the compare cycle whenever the part has a cell and the
last three conditions hold, before the in-order decision is known, and also in a cycle in which
the part stays in the compare stage. A read changes nothing, so its data is ignored when the
decision is no or the part did not move on. The request registers load the cell number from the
compare stage's lane register, and the read valid is formed from flops alone, so the compares stay
out of the paths to the macros.

In the next cycle the decision, held in a register beside the compare stage, reaches the release
engine. The engine makes the cell's read token, which adopts the read already under way, and marks
it as the last of its turn. A channel would hold the cell as a chain of its own and run dry at
once, as for every one-cell chain, so the RTL makes the token without one. The read data arrives
at T+12 and is captured when the output register has room and the slot's open events
have left the event port. Otherwise the token's read is repeated, as for any read that is not
captured. A payload write that takes the read's macro at T+11 delays the read by one cycle, as it
does any read. The frame's next beat is written at T+11, so the payload writer puts that write in
the bank other than that of the requested read whenever both banks offer cells. It sees the
request through the stream engine's read valid and the cell's bank bit, and that preference comes
ahead of the one for the release engine's reads.

The hazards and how the budget handles them:

- Overturned decision. The update cannot reach another outcome, because nothing that could change
  the part's record or connection credit is ahead of it. Operations of its slot or connection that
  have left the update reach the compare stage through the result bypass, as now. A credit
  operation in the update only raises ``W`` and ``C``, so a part that passes against the older values
  passes against the newer ones, and a part that fails only because a return is not yet added takes
  the normal path and is checked against the return in its update (example 1). An assertion in
  the stream engine checks that the update's decision for a handed-over part is an append of the
  same cell with the same descriptor, so a bench run fails when it fires.
- Order of appends. The handed-over cell is the only cell in flight to the release engine, so it
  overtakes nothing. The next part of any slot finds the engine busy and takes the normal path.
  The idle flop is formed from the engine's registers, so an append that entered the append queue
  in the cycle before is not yet in it. Without the condition on that cycle, a part three cycles
  behind an appended part of its slot (example 1 at ``C`` = 30, with a second frame of stream 1
  three cycles behind F) would be handed over at T+13 and leave at T+18, one cycle ahead of F.
- Stall. While ``ev_space`` is low the whole engine holds, and a part can stay in the compare stage
  for many cycles. Handed over there, its cell would be read and captured, the engine would show
  itself idle again four cycles later, and the same part would be handed over a second time, so
  its bytes would leave twice and its cell would return to the pool twice. The hand-off therefore
  happens only in the cycle in which the part moves on.
- Credit return before the charge. The update charges the part at T+11 and its bytes leave at T+15,
  so the host cannot return credit for bytes that the record has not yet charged.
- Reset. A core reset clears the token, the channel and the record together.

The read counts as the token's read only if the decision reaches the release engine in the cycle
of the macro access, which it always does, since both follow the compare cycle. A read whose
decision is no is never tied to a token, and its data is dropped on arrival. A read that loses its
macro to a write stays in the request registers, and a decision of yes then keeps it there as the
token's read, while a no clears it.

The RTL narrows the conditions in one place. A part without data bytes (an empty stream end) always
takes the normal path.

The read valid reaches the payload writer's preference and the cell pool's takes in the same cycle,
so the compare stage's own conditions and the update stage's blocking term (a part, or an operation
of the part's slot) are registered as the two stages load, and the valid is an AND of flops (run
r19: -68.9 ps from the update's slot into ``u_cell_pool.take_hot``). The release engine reads the
handed part's slot from a copy of the update's slot register, kept apart in synthesis, which sits
beside its 256-to-1 select of the open events (run r19: -106.5 ps into ``u_release.tokens``).

STREAM_OPEN at the split
~~~~~~~~~~~~~~~~~~~~~~~~

A slot's first cell waits before the output register until the slot's last open event has left the
event port (Release). Raised at the update, the open events would leave the port at T+14 and T+15,
and the first egress beat of a new stream would leave at T+18 or later. The allocation is decided
in the lookup, so the split forms ``STREAM_OPEN`` (and ``STREAM_OPEN_HI`` for QUIC) in the cycle in
which the part leaves it, and an open register beside the split sends them to the event queue one
cycle later. The register keeps the split's advance, which carries the lookup's operation, off the
event queue's entries and the release engine's open bits (Timing of the changed cycles).

The event queue passes a ``STREAM_OPEN`` that finds it empty straight to its output register and
still writes it to its entry, which the pop then skips, so the register costs no cycle on an idle
block. There the open register holds the events at T+9, ``STREAM_OPEN`` enters the queue's output
register at the end of T+9 and ``STREAM_OPEN_HI`` waits one cycle in its entry, and they leave the
port at T+10 and T+11. The release engine's open bit for the slot is set from the open register's
port at T+10, one cycle before the token is made, and the last open event is reported sent at T+11
for HTTP/2 and at T+12 for QUIC, in time for the capture at T+12. QUIC has no spare cycle here. An
open that finds an event queued takes the normal path through the entries, one cycle later than
the pass-through. In a copy of the RTL of 910aa9d without the pass-through, the bench run
``latency`` fails with a frame at 18 cycles.

- The events depend on the lookup's allocation alone, as now. A new stream is announced even when
  its first frame is then refused.
- The open register drives the stream engine's first two event ports, which the output stage
  uses for the side and pair returns of a credit operation and the close job for its event. When
  the open register and the output stage both hold events for those ports, the open goes first and
  the whole pipeline holds for that cycle. A close job starts only on an empty pipeline and raises
  its event at least four cycles later, so it never meets the open register.
- The event queue keeps its ports and its space rule. The open register sends only in the cycle
  after an advance that ``ev_space`` allowed, like the walker's event register, and the rule already
  charges a full set of ports for such a cycle.
- The queue's input network takes the open register's two ports first, so an open that finds the
  queue empty is its first lane and lands at the read pointer. The walker's events of the same
  cycle now enter behind it. They name no slot, so no order that the interface note gives changes.
- Only the stream engine's first event port carries ``STREAM_OPEN``. The pass-through, the queue's
  check for a second open of a slot and the release engine's open bits all look at that port
  alone, and nothing checks that no other source raises the code.
- A frame start that finds no open slot waits in the lookup until every older operation of its
  connection that may free a slot has left the update, so a ``SLOT_FREE`` and the events before it
  enter the queue at least two cycles before the open register sends the open (example 2). The
  split moves only with the whole pipeline, so a stalled output stage stops it too.
- The events of the opening frame itself come from its update, after the open. The order between
  slots is free (interface note, Events).
- The open leaves four cycles earlier than when the update raised it. When an empty stream-end
  part frees the slot that a new stream then takes, the new ``STREAM_OPEN`` leaves the event port
  four cycles after the end part's update, and the old stream's end beat leaves egress eight
  cycles after it on the normal path, or four when the part is handed over. Raised at the update,
  the open left in the cycle of the end beat. The wait in the split stage for the slot's end beat
  keeps the open behind it, at the cost of those cycles for such a stream. Review row B3 therefore
  no longer occurs. With the open at the split and without that wait, the bench run ``reopen``
  fails with a ``STREAM_OPEN`` ahead of the old stream's last egress beat.

Timing of the changed cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No stage is merged. New logic lands in the cycles below, and the figures are the nearest families in
the run records of r6 (sign-off at SS) and r7 (global route). Both runs miss setup, so the new logic
must not lengthen a failing family.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - cycle
     - logic added
     - nearest figure
   * - lookup (T+7)
     - connection read from the walker's output register, the split's advance from a local copy of
       the writer's valid
     - r6: ``u_stream_engine.last`` and its record stages -65.7 ps from ``u_event_queue.ev_space``
   * - split (T+8)
     - open events formed from the split register with a select between its two parts into the open
       register, the connection's four ending bits read from a register, and the part picked from
       the mask flops alone
     - r9: -410.5 ps from ``u_stream_engine.r_op`` into ``u_event_queue.entries``, with the open
       raised straight onto the event ports (below)
   * - open register (T+9)
     - one 2:1 select at two event-queue ports, the hold when the output stage uses them, and in the
       queue the pass-through of an open into its output register
     - r6: ``u_event_queue.entries`` -19.7 ps from ``ev_space``. r7: ``read_ptr``, ``event_value``,
       ``count`` -40.2 ps from ``event_ready``. Both start at the queue's own flags, not at the port
       data.
   * - compare (T+10)
     - in-order decision into a new register beside ``d_pre``, and the read request into the payload
       request registers as one more input of the issue select, from the lane's cell number and a
       valid formed from flops. The same valid and bank bit set the payload writer's preferred bank.
     - r7: ``u_stream_engine.d_pre`` -28.1 ps from ``p_same``. No family on the read requests in r6
       or r7. r5 had the writer's bank choice after the cell pool's offer among its worst paths, and
       the new term enters only the preference, which selects between two finished choices
       (below).
   * - macro read (T+11)
     - token from the decision register, and the decision marking the read in flight
     - r7: ``u_release.eff_chan``, ``eff_onehot``, ``free_onehot`` -38.2 ps from
       ``walk_fetch_chan``, the next-channel logic, which the hand-off does not pass through
   * - capture (T+12)
     - nothing, because the capture sees the decision through the read-in-flight flop
     - r6: ``u_release.ra_data`` -96.5 ps from ``u_realign.skid_valid``, the 512-bit enable, which
       gains no term

The in-order decision reads the compare stage's registered record and connection word. It needs
none of the selects of a record chained from the update, which the condition on the update stage
excludes, so its cone is shorter than the one into ``d_pre``. The 512-bit output register of the
payload read still loads whenever it is free.

Run r9 placed the RTL with the open raised at the split in the cycle of the advance and read
-410.5 ps at SS after placement. Every failing family started at the lookup register ``r_op``,
about 600 ps to the split's advance and another 600 ps through the queue's write selection, and
ended in the queue's entries, count, ``ev_space`` and ``open_sent`` and in the release engine's
open bits. The open register and the pass-through take that path apart and have not been placed.
In a unit synthesis at 19c2182 (Yosys with ``read_slang`` and ABC at SS, timed in OpenSTA at 914 ps
with 27 ps of uncertainty, no wires) no path runs from ``r_op`` to an event port, the latest event
port is 350.6 ps from the open register, and the worst path into the entries across both units
comes to about 825 ps where it was about 1,093 ps at 230935c.

Run r11 placed the RTL of 3bd9455 and read -187.1 ps at SS after placement. Its worst families ran
from the compare stage's lane register (``early_high``) into the payload writer's cell numbers,
macro addresses and enables, and on to the cell pool's take registers at about -51 ps. The path
passed the hand-off's read valid, which sets the writer's preference, and then the whole bank
choice, because the preference ordered the pick among the bank assignments ahead of the run length
and the cell selects (about 1,050 ps over 30 cells). The writer now forms its pick, cell numbers,
takes and macro enables and addresses for both preferred banks, from its own registers, the
walker's output register and the pool's offer, and the preference selects between the two just
before the registers and the pool's take. No choice changes. A Yosys equivalence proof
(``equiv_make``, ``equiv_simple``, ``equiv_induct``) of the writer against its RTL at 3bd9455,
with both clock gates written as enables, found all 8,328 compared signals equal.

We synthesized the top before and after the change (``make synth``, 169,017 and 167,744 cells) and
timed both netlists in OpenSTA at SS with the functional SDC, ideal clocks and no wires. The latest
path from ``early_high`` into each group of registers:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - registers
     - 3bd9455 (ps)
     - after (ps)
   * - ``u_payload_write.written_cell``
     - 544.3
     - 441.7
   * - ``u_payload_write.pay_wr_addr``
     - 548.1
     - 457.7
   * - ``u_payload_write.pw_cell``
     - 539.4
     - 449.1
   * - ``u_payload_write.pay_wr_en``
     - 541.8
     - 437.4
   * - ``u_payload_write.last_bank``
     - 500.2
     - 446.9
   * - ``u_cell_pool.take_hot``
     - 489.8
     - 436.3
   * - ``u_cell_pool.take_q``
     - 484.6
     - 437.2

The read valid is still formed from the compare and update stages' flops in the stream engine,
which the change leaves alone. From any start, the latest paths into these registers now come to
564 to 603 ps (549 to 612 ps before), from the walker's output register and the pool's take
registers through the choice after the offer, and from the update stage's ``d_fix`` through the
read valid. The change has not been placed.

Candidates not taken
~~~~~~~~~~~~~~~~~~~~

Two more changes were judged and not taken. The budget reaches 15 without them because the early
hand-off also starts the payload read at the compare stage, one cycle more than taking the chain in
its append cycle would give.

For the estimates below we synthesized the walker and the realigner alone at 05b5292 (Yosys with
``read_slang``, ABC on the LVT cells at SS with a 914 ps target), buffered them with OpenROAD's
``repair_design`` at zero wire load and timed them at 914 ps with 27 ps of uncertainty, without
placement. The walker came to 60,544 cells.

- Walker loop and extraction in one cycle. The window select reached the loop register at 388.6 ps,
  and the extraction reached the extract register at 694.0 ps from its clock (175.8 ps of slack). In
  one cycle they come to about 1,017 ps against 870 ps, some 150 ps short before any wire. One
  header per beat only removed the second header's select from the loop, and the extraction does
  not shorten with it. The part build is no better partner (747.3 ps into the output register). r6
  and r7 list no loop or extract register among their failing families, and r6's worst walker
  family (``s1_cont``, ``s1_end``, -47.0 ps from ``s0_more``) is in the decode cycle.
- Payload read data into the rotate. A cell is written unshifted, so a frame's first cell nearly
  always needs a rotate (the data of an HTTP/2 frame whose header starts a beat begin at lane 9),
  and a bypass for cells without one would not serve the latency frame. A bypass whenever the output
  register is free puts the macro's read data (218 ps from its clock in the typical-only model), the
  bank select and the rotate (228.7 ps from its inputs, 417.2 ps for the shift amount) in one
  cycle, with the wire from the payload row to the realigner on top and the bypass choice made a
  cycle ahead. r6's worst family ends at the release engine's output register (above), and r7's
  worst after the scan inputs at the realigner's (``u_realign.out_tdata``, -61.7 ps from
  ``out_tready``). The logic alone would fit, so this change is the reserve if a change of the
  budget misses timing at placement.

Example 1: a credit return ahead of a hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Connection 5 has ``C`` = 30. Slot 20 holds HTTP/2 stream 1, open, with ``E`` = 4,000 and ``W`` =
60,000. The host returns 500 bytes for slot 21 of the same connection (R, no side return), and the
engine takes R one cycle ahead of frame F, a one-beat DATA frame of stream 1 with 40 bytes. The
release engine is idle.

.. list-table::
   :header-rows: 1
   :widths: 8 38 24 30

   * - cycle
     - F
     - R
     - release engine and payload read
   * - T+6
     - taken by the writer and the intake
     - lookup
     -
   * - T+7
     - lookup, connection word from R
     - split
     -
   * - T+8
     - split, cell number joined
     - record read
     -
   * - T+9
     - record read
     - compare
     -
   * - T+10
     - compare: 40 is above ``C`` = 30, so F is not handed over. The read is requested.
     - update: ``C`` = 530
     -
   * - T+11
     - update: ``C`` = 530 from R's result, F accepted, ``C`` = 490, ``W`` = 59,960, append
     - output: ``WINDOW_UPDATE``
     - macro read, decision no, so the data is ignored
   * - T+12
     - output: append
     -
     -
   * - T+13 to T+19
     -
     -
     - channel, take, request register, capture, output register, rotate, egress at T+19

With ``C`` = 1,200 the compare passes, F is handed over at T+10 and leaves at T+15, and its update at
T+11 finds ``C`` = 1,700 and charges 40, the same outcome. If the operation ahead were a 40-byte DATA
frame of slot 21 with ``C`` = 60, F would pass a compare against 60 while that frame's update leaves
20. The update stage then holds a part, so F is not handed over, and its update drops it with
``CONN_OVERRUN``. This is the case that the condition on the update stage exists for.

Example 2: a new stream in a slot freed just ahead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slot 22 of connection 5 holds QUIC stream 8, which has ended. Its bytes have left egress, and the
host has returned all of their credit but 300 bytes. Slots 20, 21 and 23 are in use. R returns the
300 bytes, and N, a one-beat STREAM frame of the new stream 12 at offset 0, reaches the lookup one
cycle behind R. The event queue is empty and the event port ready. Cycles count from R's lookup.

.. list-table::
   :header-rows: 1
   :widths: 8 28 32 16 16

   * - cycle
     - R
     - N
     - event port
     - release engine
   * - t
     - lookup
     -
     -
     -
   * - t+1
     - split
     - lookup: no open slot of its stream, and R may free one, so N waits
     -
     -
   * - t+2 to t+3
     - record read, compare
     - waits
     -
     -
   * - t+4
     - update: ``W`` back at ``INIT_STREAM_CREDIT``, stream ended, nothing held, slot 22 freed
     - waits
     -
     -
   * - t+5
     - output: ``WINDOW_UPDATE``, ``SLOT_FREE`` into the queue
     - lookup: the free reaches its connection word from R's result, slot 22 taken
     -
     -
   * - t+6
     -
     - split: ``STREAM_OPEN`` and ``STREAM_OPEN_HI`` formed
     -
     -
   * - t+7
     -
     - record read, open register: ``STREAM_OPEN`` and ``STREAM_OPEN_HI`` into the queue behind
       ``SLOT_FREE``
     - ``WINDOW_UPDATE``
     -
   * - t+8
     -
     - compare: new record, in order, handed over, read requested
     - ``SLOT_FREE``
     - open bit of slot 22 set
   * - t+9
     -
     - update
     - ``STREAM_OPEN``
     - channel and token, held for the open events, and the macro read
   * - t+10
     -
     - output
     - ``STREAM_OPEN_HI``
     - data not captured, read repeated
   * - t+11 to t+16
     -
     -
     -
     - open events reported sent, request register, capture, output register, rotate, egress at
       t+16

The host sees the old stream's ``SLOT_FREE`` before the new stream's ``STREAM_OPEN``, and both open
events before slot 22's first egress byte. Had the open been raised in the lookup cycle (t+5), it
would have entered the queue in the cycle of ``SLOT_FREE`` on a port ahead of it, and left first.
The split is the first stage at which the open always enters later, and the open register adds a
cycle. The queue is not empty at t+7, so the open takes its entry and leaves at t+9, as it did when
the split raised it at t+6.

Verification
~~~~~~~~~~~~

The RTL of the budget needs these bench cases beside the latency run at 15 cycles for a new HTTP/2
stream, a new QUIC stream and an open stream:

- Example 1 at both values of ``C``, and a part behind a part of its connection in the update.
- Back-to-back frames of two slots, of which only the first is handed over.
- Example 2 with the event port held, and a new stream whose open register meets a credit
  operation's side return at the output stage.
- A beat that the writer needs two cycles for, while the lookup holds it.
- A payload write that takes the macro of a requested read at T+11.
- Example 1 at ``C`` = 30 with a second one-beat frame of stream 1 three cycles behind F, which
  must take the normal path.
- The event port held until ``ev_space`` falls while an in-order part of an open stream waits in
  the compare stage on an idle release engine, so that the part is handed over once.
- The beat of an empty stream end and a new stream's start, cut in the lookup while the writer
  takes the next beat.

The bench run ``latency`` holds the cases that the RTL so far needs:

- Back-to-back one-beat frames of two slots, of which only the first is handed over.
- A part behind a part of its connection in the update: an empty DATA frame and a frame of an open
  stream in one beat, with a third frame of that stream three cycles behind the second. This is
  the case of example 1 at ``C`` = 30 with the refusal by the compare replaced by the part in the
  update, since the order of a credit return and a beat that meet within a few cycles is free and
  the reference model cannot fix it. The run fails without the condition on the output stage's
  last cycle.
- The event port held until the engine stalls with parts of an open stream in the compare stage.
  The run fails when a part may be handed over in a cycle in which it stays.
- Frames longer than a beat, whose first read loses its macro to a payload write.

Beats that the writer needs two cycles for come in the run ``pool``, and beats cut in the lookup
while the writer takes the next beat in ``reopen``, ``slot_reuse``, ``dense`` and ``latency``.
The latency run fails a frame over 15 cycles, which covers a new HTTP/2 stream, a new QUIC stream
and an open stream. A new stream whose open register meets a side or pair return at the output
stage comes once in ``split_headers`` and twice in ``workload``, counted in a copy of the RTL of
910aa9d with a counter on the hold (``slot_reuse``, which had 17 such meetings with the open raised
at the split, now has none). In a copy without the hold, ``split_headers`` fails with a return that
never gets its ``WINDOW_UPDATE`` and ``workload`` ends at its watchdog, and the other runs pass.
Example 1 with a credit return and example 2 are not built, for the reason above: in both, the
order of a return and a beat decides the outcome.

The stream-record pipeline model has the hand-off. Its stage ahead of the update hands a one-part
entry that it finds in order to the release engine, which is cut to its output stage, append
queue, channel, decision register and tokens, with the idle flag registered from them. Only the
cells of slot 0 enter it, and each carries the number of older cells of its slot still on their
way, so a token made out of order fails an assertion. The update asserts that a handed-over part is
accepted, and a second hand-off of one entry fails too. The event port may stall the pipeline
for up to five cycles, only from a cycle in which a one-part entry of slot 0 waits ahead of an
empty update, and no input comes during a stall. Leaving the other slots' cells out lets the idle
flag rise sooner, so it adds hand-offs and hides none. The model passes (Murphi models, below).
Without the condition on the output stage's last cycle it fails with a slot's cells out of order,
and with a hand-off in a cycle in which the part stays it fails with a part handed over twice
(constants ``HAND_AFTER_OUTPUT`` and ``HAND_ON_MOVE``, Murphi models below). The model has no
slot allocation and no events, so it leaves out the hand-off of a part whose slot its lookup has
just allocated and the open at the split.

Murphi models
-------------

``make model`` checks two Murphi models with rumur, each within the script's limit of 300 s. Each
rule that a model decides has a constant, and after each model the script builds one copy per
constant with that constant false. Every copy must stop with the error that the script lists for
it, so a copy that passes, runs out of time or stops with another error fails the target. The
stream-record pipeline model is described with the hand-off above. It has both banks, two parts per
beat, credit operations with side returns and the bypasses of the update, but no slot allocation,
so the ``finished`` and ``ending`` bits, the ended-stream floors, the lookup's wait for pending
frees and the credit mark are not in it.

The reassembly model follows one connection of two slots through the peer, the payload writer, the
stream engine, one release channel with the wait queue and the link write queue, and the host. A
unit stands for one cell. Streams are three units long, the window is three units, the connection
credit three, the held quota one cell and the pool three cells. With a window as long as the
stream, one stream can hold a range of two units and have three cells in the release engine at
once, which the wait-queue and quota rules need, and the connection credit, below the two windows
together, is the limit that binds. The connection is HTTP/2 or QUIC, chosen at the start:

- a QUIC peer sends any offset within its limits, in any order, and may resend at the receiver's
  expected offset;
- an HTTP/2 peer sends every byte once and in order, and may send the second unit of a two-unit
  frame in a later packet. The frame charges ``C`` and the window at its start. Frames of the two
  slots may interleave, which TCP would not allow, so this only adds orders;
- software may close a slot that has no packet in flight, so an HTTP/2 slot may be closed between
  the packets of a frame. The frame's rest then comes anyway and is dropped. The stream's stored
  in-order cells still leave, and the slot's next open waits until the release engine and egress
  are empty;
- a freed slot remembers its stream and discards that stream's late frames;
- one slot in a run takes a second stream, one unit long, after its first has been freed or
  closed. Sent earlier, the design would give the stream another slot, which the model does not
  have;
- the release engine takes appends by the rule of the Release section: while the wait queue holds
  cells, an append goes only to its slot's busy channel, and only when that channel took none of
  those cells. Any other append waits, so the wait queue holds one append at a time. Moves from
  the wait queue do not go first, which only adds orders.

Besides the ownership, chain order, quota, in-order egress and deadlock checks, it checks that the
connection credit plus the charge of the open streams (``INIT_STREAM_CREDIT`` less the window, plus
the held range with its gap) always equals ``INIT_CONN_CREDIT``, that the host sees no byte of a
stream after its slot's next ``STREAM_OPEN``, and that a freed or closed stream never opens again.
Its covers reach a late frame of a stream whose slot is free, the rest of a frame with END_STREAM
after ``CLOSE``, and a next open that waits while the closed stream's bytes are on egress.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time on two threads
     - result
   * - reassembly
     - 4,287,204
     - 15,677,380
     - 76 s
     - pass
   * - stream-record pipeline
     - 2,635,791
     - 21,218,228
     - 158 s
     - pass

Both rows come from ``MODEL_THREADS=2 make model`` at 98d9f87. The window was two units before,
with a connection credit and pool of four, and the copies without the wait-queue or the quota rule
passed (6.7 M states in 191 s), because no stream could have three cells in the release engine or
a held range of two. A window of three with the credit and pool left at four gave 26.0 M states in
719 s (with the earlier append rule, which let appends join a busy wait queue), so both were cut to
three. The second stream is one unit long to stay within the limit: with three units, at the window
of two, the model ran past 37 M states in 900 s. The copies of the reassembly model with one
constant false give:

.. list-table::
   :header-rows: 1

   * - constant
     - rule
     - result when false
   * - ``DRY_ENDS_TURN``
     - a channel that runs dry ends its turn
     - deadlock: an HTTP/2 slot closed between a frame's packets leaves a turn open that no frame
       end closes, and the next open waits for it (6,754 states)
   * - ``QUEUE_FIRST``
     - an append passes a busy wait queue only to its slot's channel, and only when that channel
       took none of the queue's cells
     - a QUIC gap filler goes to the wait queue with the held unit spliced behind it, the filler
       takes the freed channel, and the stream's next unit is appended behind it, ahead of the held
       unit: the chain-order assertion fails (160,296 states)
   * - ``QUOTA_ON_EXTEND``
     - extending a held range also needs the quota
     - a QUIC stream holds one unit and the next unit extends the range to two cells against a
       quota of one, and the quota invariant fails (713 states)
   * - ``REMEMBER_ENDED``
     - a freed slot discards late frames of its stream
     - a QUIC resend behind the stream's end opens the freed slot again. The invariant on freed
       streams fails (751,381 states), or, when a thread meets it first, the peer's
       connection-credit assertion, since the resend is charged again
   * - ``OPEN_AFTER_DRAIN``
     - the next open after ``CLOSE`` waits for the release engine and egress
     - a cell of the closed stream reaches egress after the next open, and the invariant on the
       host's view fails (2,117 states)
   * - ``REFUND_HELD``
     - ``CLOSE`` refunds the held range with its gap
     - the credit check fails at the ``CLOSE`` of a slot with a held unit (100 states)
   * - ``H2_WINDOW_AT_START``
     - HTTP/2 lowers the window for a whole frame at its start
     - the credit check fails at the first part of a two-unit frame (83 states)

The state counts of the copies are from the same run, and with two threads they change from run
to run. The bench had no case of the wait-queue or the quota rule. The bench run ``quic_reorder``
now sends both counterexamples, and fails on copies of the RTL without the release engine's
``chan_waited`` term in ``append_own`` or without the quota on a prepend or append to a held range.
The copies of the pipeline model give:

.. list-table::
   :header-rows: 1

   * - constant
     - rule
     - result when false
   * - ``CONN_BYPASS``
     - the connection half comes from the in-flight write-backs too, not only the register
     - the connection credit differs from the reference (3,256 states)
   * - ``SIDE_WAITS``
     - side returns wait for writes of their slot, and later users wait for them
     - a part's outcome differs from the reference (1,184,884 states)
   * - ``SIDE_UNBYPASS``
     - a side write takes older results of its slot out of the bypass
     - a part's outcome differs from the reference (2,309,369 states)
   * - ``HAND_AFTER_OUTPUT``
     - no hand-off while the output stage holds an append or held one in the last cycle
     - cells of slot 0 reach the release engine's tokens out of order (174,482 states)
   * - ``HAND_ON_MOVE``
     - a hand-off only in a cycle in which the part moves on into the update
     - a part is handed over twice (143,728 states)

The reassembly model has one release channel, and no ARM, no overrun, no padding and no empty
stream end. A slot is therefore freed only after its last beat has left, and the wait of a new
stream behind a freed slot's end beat is not checked. It also leaves out a late frame of an ended
stream whose slot a new stream has taken, which the design opens again as the interface note
states (Streams and slots).

Sizes
-----

``HEADERS_PER_BEAT`` is 1. The first synthesis gave 181,549 cells at two headers per beat and
166,757 at one, both far above the planned 48,000, and the workload rate hardly changed (195.7 and
188.6 Gb/s at the time), so the smaller setting was taken. Most cells are in the walker's per-lane
decode of 64 lanes and in the stream engine.

The outline is sized from 52% utilization, counted as standard cells with every scan flop at its
SDFH size plus the macros, over the core less the keep-out, in a 1.3:1 rectangle with a 2.16 um
margin from die to core. With 68,135 um2 of cells (synthesis of 87f977b) and 13,514 um2 of macros
that gives a die of 463.320 x 356.400 um. The keep-out is a 36th of the outline. The band between
the payload row (top at 86.2 um) and the keep-out (from 207.6 um) is 121 um tall at this size, not
the 18 um of the plan's smaller outline. Its part under the keep-out carries the soft placement
blockage.

The payload row keeps the plan's two facing pairs around channels of 32.4 um, but a pair holds one
half of both banks (macros 0 and 2 in the west pair, 1 and 3 in the east one) instead of one bank.
Both macros of a half take the same write data, and the release engine's bank select joins the two
macros of a half, so each write half and each half of the read bus start and end in one channel.
With a pair per bank, both write halves and bank 0's 512 read bits crossed the other pair, where
M6 is the only horizontal layer over the macros: run r27 needed 60 congestion iterations of global
routing to bring the overflow to 22, all of it over the two inner macros.

The four stream-context macros stand east of the keep-out, as a facing pair of columns just past
its east edge, and the two link macros move east to 0.82 of the width to make room. The
architecture note puts the context macros west of the keep-out, but the placer puts the stream
engine's pipeline east of it, between the release engine, the event pins and the link macros, so
the record read crossed the keep-out: in run r4 about 260 ps of the 914 ps went to repeaters
between the record macros and the compare stage (record read -153.8 ps after placement). The same
netlist placed with the macros east met on that path by 76.6 ps (run e1).

The held-cell quota is clamped to 384 of the 512 cells, so 128 cells always remain for in-order data.

Clocks and resets
-----------------

``clk`` is an ideal port from the MAC-locked PLL. ``apb_clk`` is asynchronous to it. Each domain
has a reset synchronizer that asserts asynchronously and releases on the second edge. In the ``clk``
domain two plain flops behind it give the synchronous reset (``core_rst``) that every other flop
and the port handshakes use, so that assertion is synchronous too. The second flop is kept as one
copy per unit, each placed with its unit, because as one flop it drove the whole block and its
fanout tree took 300 ps of the cycle in run r4.

Three flops of the register crossing take a synchronizer output as an asynchronous clear instead:
the bridge's request level and ``apb_pready`` (APB reset) and the core's ready level (core reset).
A reset shorter than a cycle then still ends the transfer that it cuts before the next edge. With
a clear two edges late, a cut transfer could raise ``apb_pready`` with its answer, which the next
access took as its own. These flops and the synchronizer stages are the only flops with an
asynchronous reset, and they stay off the scan chains. In scan, ``test_mode`` passes the raw reset
through.

APB requests cross to the ``clk`` domain by a four-phase handshake through ``pfdm_sync``. The held
address, write data and read data are not reset. Each reset clears its own side of the handshake and
reaches the other side through that side's synchronizer. The core acts only on a request that it has
seen low since its reset, so a request level left high by an APB reset is never taken as a new
write. A transfer cut by either reset ends with ``apb_pslverr``. The register file copies the held
request into flops beside the synchronizer in the cycle it takes the request, copies it again in
the next cycle into flops beside the control registers, decodes and writes or reads in the third,
and registers the answer in the fourth. The synchronizer stands at the south pins and the control
registers beside the units they drive, so each of these steps has one crossing of the block to
itself (run r4 missed 219 ps when capture and decode shared one cycle). This costs three core
cycles per access, which is small next to the handshake.

After a core reset the sweep clears the stream records, connection records and channel state for
128 cycles, all banks in parallel, with the ports still closed. Every connection is then out of
sync until software arms it.

Clock gates
~~~~~~~~~~~

A register group of 16 flops or more that loads on one enable takes its clock from a gate
(``pfdm_clock_gate``, the ICGx1 cell) instead of a hold multiplexer on every flop. The gate's enable
is the group's load condition and its test enable is ``scan_en``, so every gate is open while the
chains shift. The gated groups are the wide data, skid and pipeline registers:

=================  =====  ======  ============================================================
unit               gates  flops   groups
=================  =====  ======  ============================================================
frame walker       40     4,512   ingress skid, loop (s2) and extract (s3) stage slices, output
                                  and output skid slices, open-frame and write-back registers
stream engine      11     4,514   x, p and d stage lanes, results, beat and credit skids,
                                  output stage, release skid, job read data, lookup banks, split
realigner          5      1,791   rotate data, rotate fields, flush fields, output register, skid
event queue        33     2,000   one gate per FIFO entry, input register
ingress            18     1,248   output and skid registers, one gate per 64-bit slice and one
                                  for keep, last and user
release engine     16     1,070   output and skid slices with their tokens
payload writer     2      538     skid fields with the write data, cell numbers
total              121    14,044  of 26,267 flops in the synthesized netlist
=================  =====  ======  ============================================================

The event queue's input register (one gate, 400 flops), and the stream engine's lookup banks and
split register (three gates, 708 and 521 flops in the engine's own synthesis), were gated after that
synthesis and are not in the total.

These enables already start at flops or one or two gates after them, because the wide loads were
given per-slice copies of their stage flags for fanout. Each copy now drives one gate, so every
slice keeps its own gate and its own subtree. A gate samples its enable before the rising edge at
its own clock pin, which stands a subtree ahead of its flops, so an enable loses that much of the
cycle. The egress ready is the latest of them (``out_tready`` into the realigner's output
register) and now drives one gate where it drove 586 enables.

Some registers keep their enable multiplexers:

- The walker's decode and hold registers (s0 and s1, about 2,300 flops). Their enables carry the
  header loop's re-take decision, and that loop closes in one cycle (review row R6) with no room
  for the subtree.
- The lookup register (48 flops). It loads on the lookup's take, the latest enable of the engine,
  which a gate would have to sample a subtree ahead of the flops.
- The update's record and sums. They load a second value on another condition (the update's
  redo), so their multiplexer stays anyway.
- The realigner's held bytes, which have an enable per byte.
- Valid bits that a reset clears. A gated flop sees no edge while its gate is closed, so these stay
  on the free clock beside their gated group (``x_valid`` beside ``x_lane_load``, for example).
- Groups under 16 flops, and registers that load in every cycle.

Verilator reports MULTIDRIVEN for five vectors whose slices load on gates of their own: the
ingress and walker output data, the walker's loop-stage windows, the release engine's output data
and the event queue's entries. The warning is raised per vector, not per bit. Every bit of these
has exactly one driver, and every gated clock is ``clk`` through one gate, so the warning marks no
crossing and no contention. Verilator simulates such a vector correctly, only with fewer
optimizations, and synthesis makes separate flops of the slices.

Clock tree
~~~~~~~~~~

The tree is built by the flow's tree builder on LVT buffers up to BUFx12f, with clusters of 20 sinks
within 40 um, and its wires are estimated on M5 (19 ohm/um, where the platform's default is 51). The
SRAM clock pins are taken off the clock net before the tree is built, since the builder would give
the macros a tree of their own. Afterwards every macro gets a BUFx12f of its own beside its clock
pin, fed from the net one level above the leaf buffer nearest that pin, so each macro is clocked
about one buffer ahead of the registers around it. This is the hold plan at the SRAM inputs (review
row R7): the registers that drive a macro take the later leaf, which covers most of the 50 ps of
hold that every macro input needs, and the SRAM read paths gain the same amount of setup. The write
side paths lose it, which the macro inputs' own slack must cover. Hold is then repaired with 10 ps
over the uncertainty, so that the B0 limit of 10 ps reopens few paths. On the clock-tree database of
run r1 this needed 1,010 hold buffers for 1,288 endpoints (0.27% of cell area); the first tree, which
hung the macros on branch nets without a buffer, clocked them 40 to 140 ps late and needed 5,435.

The builder finds the clock gates itself, builds a tree below each, and clocks the gates from a tree
of their own, as it would macros. The macro and reset taps are fed only from leaves with no gate
above them, because a tap below a gate would stop with that gate's enable. A late port register
below a gate keeps its leaf, because a tap inside a gated tree only loads the gate's nets (the
ingress output registers went from 37.7 to 51.7 ps after the mean clock arrival with one), and a tap
that brings no group nearer the mean is taken out again.

Two placement steps follow the builder. The ``apb_clk`` leaf buffers are moved to the middle of
their flops, which lie in two groups at the south pins, and every buffer that drives leaf buffers
is moved to the centre of its loads when it stands more than 20 um away. The builder had left such
buffers across a macro from their leaves (run r5: 251 ps at ten leaf inputs behind the third
payload macro). The reset synchronizers get a tap one level ahead of the leaves, like the macros.

Test
----

Scan is full scan, synchronizer stages aside, with 16 chains (0 to 14 in ``clk``, 15 in ``apb_clk``).
Scan flops are SDFH (QN output, no reset), swapped in after synthesis and stitched by placement.
Clock gates are the ICG cell behind ``pfdm_clock_gate``, with the test enable tied to ``scan_en``,
so in shift every gated flop is clocked.
While the tester shifts, ``test_mode`` and ``scan_en`` are high and both resets are held released
(``rst_n`` and ``apb_rst_n`` high), so the shift mode's timing treats both reset ports as
constant. In that mode the synchronizers are bypassed and every functional D input is deselected,
so no shifted bit depends on when a reset edge arrives. Each chain starts on the flop nearest its
``scan_in`` pin and ends on the flop nearest its ``scan_out`` pin. The test pins of chains 0 to 14
share one gap on the south edge, so the ``clk`` flops are divided into 15 sectors of equal count
by their angle about those pins, and each chain walks out through one half of its sector and back
through the other. The functional mode still times every scan input at the full period, since the
flop's setup check on that pin holds whatever ``scan_en`` is, and with the chains as slabs of rows
the hops to and from the far slabs crossed up to 280 um.

Hand-off views
--------------

The block is handed to chip integration as the views below, which ``make views`` writes from the
final database into ``build/flow/views``. The Liberty models are of the functional mode, which
holds ``scan_en`` and ``test_mode`` low, so these two ports have no arcs. Scan shift has no model.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - abstract
     - ``potoo_fdm.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - parasitics
     - ``potoo_fdm.spef``
     - OpenRCX with the kit's rules, one extraction corner for every timing corner
   * - timing
     - ``potoo_fdm_slow.lib``, ``potoo_fdm_typical.lib``, ``potoo_fdm_fast.lib``
     - ``write_timing_model`` at SS, TT and FF, one session a corner
   * - netlist
     - ``potoo_fdm.v``
     - the final stage, without supplies or fillers
   * - layout
     - ``potoo_fdm.gds``
     - the flow's GDS merge
   * - constraints
     - ``potoo_fdm.func.sdc``, ``potoo_fdm.shift.sdc``
     - the mode SDCs as committed

Abstract
~~~~~~~~

On r5's database the abstract is 317.682 x 244.35 um with 1,412 signal pins: 626 on M4 at the
west edge, 667 on M4 at the east edge and 119 on M5 at the south edge. VDD and VSS are the 29 M7
straps of each net. M1 to M7 are obstructed over the block, so the top crosses it on M8 and M9
and joins the supplies with V7. The obstruction ends at the top of the block's own shapes, 2.1 um
below the north edge, so that strip is open on every layer. The block has no shape there. The
thermal keep-out is not cut out of the abstract.

Timing models
~~~~~~~~~~~~~

Each model is written in an OpenROAD session that has loaded only its corner's cell views, with
the SPEF read and the clock tree propagated. With several corners in one session the fast model
takes the slow corner's clock-to-output. The models read the functional SDC without its driving
cells, because ``write_timing_model`` counts the clock port's driver into every arc and a data
input's into that input's arcs, which the top then counts again. With the driving cells kept,
the FF model of run r5's database hid 8 to 14 ps of hold at every ingress pin. The SDC's 5%
derates are in the arcs, so the top must not derate the block's instance again.

The SRAMs have typical views only, read at every corner with 10% derates, so every arc that passes
through a macro is an estimate at every corner. The models list VDD and VSS as plain input pins
without a supply attribute. A top must read the models with propagated clocks. With an ideal
clock OpenSTA moves the arcs by the model's clock-tree delay, and gave a clock-to-output of 75 ps
in place of 466 ps.

On r5's database the models read as follows, against the port budgets moved from the block's
mean clock arrival (287.0 ps at SS, 190.2 ps at FF) to its clock pin. A setup arc must stay under
887 ps less the input budget and the mean arrival, a hold arc under the mean arrival less 5 ps,
and a clock-to-output under 887 ps less the output budget plus the mean arrival. Clock-to-output
is read at a 5 fF load.

.. list-table::
   :header-rows: 1

   * - arc
     - SS
     - budget at SS
     - FF
     - budget at FF
   * - ``clk`` insertion, min to max
     - 242 to 391 ps
     -
     - 159 to 279 ps
     -
   * - setup, worst ingress input
     - 1.4 ps
     - 235 ps
     - -43.4 ps
     - 332 ps
   * - hold, worst ingress input
     - 210.6 ps
     - 282 ps
     - 155.5 ps
     - 185 ps
   * - setup, ``out_tready``
     - 77.1 ps
     - 140 ps
     - 17.4 ps
     - 237 ps
   * - clock-to-output, worst egress output
     - 522.7 ps
     - 714 ps
     - 313.2 ps
     - 617 ps
   * - clock-to-output, ``credit_ready``
     - 605.6 ps
     - 764 ps
     - 370.1 ps
     - 667 ps

We compared the models with flat timing of the block under the same port constraints, in a top
that holds only the block:

- At the ``clk`` inputs the models read 22 to 32 ps more setup slack and 21 to 24 ps more hold
  slack than flat timing at SS, and 13 to 19 and 13 to 15 ps at FF.
- Each output has one clock-to-output table, the late one, so a hold check at the receiver reads
  53 to 100 ps better than flat timing at SS and 30 to 71 ps at FF. Output setup reads 8 to 16 ps
  (SS) and 7 to 12 ps (FF) better.

The models therefore serve floorplanning and budgeting of the top. Its sign-off must time the
block flat from the netlist and the SPEF. The SDCs give the port budgets against the mean clock
arrival through the sign-off command's SDC helper, which they source.
