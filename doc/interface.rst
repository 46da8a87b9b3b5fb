Potoo-FDM interface
===================

Potoo-FDM sits between the NIC's TCP and QUIC offload engines and host DMA. It takes decrypted
payload on a 512-bit AXI4-Stream, finds the HTTP/2 and QUIC STREAM frames in it, checks each frame
against its stream's record and credit, and releases every stream's bytes in order on a second
512-bit AXI4-Stream. This note gives what is seen at the ports and registers. Cycle counts are in
`clk` cycles (914 ps).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.09375 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - register clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - scan control, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - scan chains 0 to 14 in ``clk``, chain 15 in ``apb_clk``
   * - ``in_tvalid``, ``in_tready``, ``in_tdata``, ``in_tkeep``, ``in_tlast``, ``in_tuser``
     - in (``in_tready`` out)
     - 1, 1, 512, 64, 1, 47
     - ``clk``
     - ingress AXI4-Stream
   * - ``out_tvalid``, ``out_tready``, ``out_tdata``, ``out_tkeep``, ``out_tlast``, ``out_tuser``
     - out (``out_tready`` in)
     - 1, 1, 512, 64, 1, 10
     - ``clk``
     - egress AXI4-Stream
   * - ``credit_valid``, ``credit_ready``, ``credit_stream``, ``credit_bytes``
     - in (``credit_ready`` out)
     - 1, 1, 8, 16
     - ``clk``
     - consumed-byte credit from host DMA
   * - ``event_valid``, ``event_ready``, ``event_code``, ``event_conn``, ``event_stream``, ``event_value``
     - out (``event_ready`` in)
     - 1, 1, 4, 6, 8, 32
     - ``clk``
     - events to the host
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - APB3 slave
     - 1, 1, 1, 12, 32, 32, 1, 1
     - ``apb_clk``
     - registers

Byte lane ``k`` of a beat is ``tdata[8k+7:8k]``. On both streams ``tkeep`` is contiguous from lane 0,
and only the last beat of a packet may be partial. A transfer takes place on a cycle with valid and
ready both high, and valid, once high, stays high with its data unchanged until the transfer.

Ingress
-------

``in_tuser`` is ``{proto, conn[5:0], stream[7:0], offset[31:0]}`` with ``proto`` in bit 46.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``proto``
     - 46
     - 0 HTTP/2 over TCP, 1 QUIC
   * - ``conn``
     - 45:40
     - connection slot
   * - ``stream``
     - 39:32
     - stream-slot group in bits 7:2, which must equal ``conn``; bits 1:0 are 0
   * - ``offset``
     - 31:0
     - TCP: offset of the beat's first byte in the connection's delivered byte stream. QUIC: offset in the packet

An AXI packet (up to ``in_tlast``) is one transport delivery of one connection: an in-order TCP
segment payload, or the frames of one decrypted QUIC packet. ``tuser`` is the same on every beat of a
packet except ``offset``, which grows by 64 per beat. A QUIC packet starts at offset 0 and never
spans two AXI packets. TCP segments of one connection arrive in order and without overlap, so a gap
between two packets of a connection shows lost bytes.

Each connection is in sync or out of sync. After a core reset every connection is out of sync.
Software puts a connection in sync by writing ``ARM``, which for TCP also sets the offset of the
connection's next HTTP/2 frame header. A packet of a connection that is out of sync is dropped
whole with one ``OUT_OF_SYNC`` event (value = first beat's offset). A TCP packet must start at the
byte after the last packet of its connection that was not dropped, and the first packet after
``ARM`` at ``ARM_OFFSET``. One that starts anywhere else, inside a frame as well as at or beyond a
header, puts the connection out of sync and is dropped the same way, so no byte is delivered at a
wrong stream offset. Two kinds of packet are dropped whole with a ``PROTOCOL`` event (value = first
beat's offset) instead: one whose ``stream`` group is not ``conn``, in either state, and one of a
connection in sync whose ``proto`` is not the one that ``ARM`` set. Neither changes the connection's
state, and for TCP its next packet then shows the loss.

HTTP/2 frames
~~~~~~~~~~~~~

The TCP byte stream from the armed offset is a sequence of HTTP/2 frames with the 9-byte header of
the HTTP/2 specification, section 4.1 (length 24, type 8, flags 8, reserved bit and stream ID 31). A
header may be split across beats and across packets; the walker parks up to 8 header bytes per
connection.

- DATA (type 0) on a stream other than 0: its data bytes go to the stream. With PADDED (flag 0x8)
  the first payload byte is the pad length, and neither it nor the padding is delivered. END_STREAM
  (flag 0x1) ends the stream after this frame.
- DATA on stream 0, or a PADDED DATA frame whose pad length is not below its length or whose length
  is 0 (it then has no pad-length byte): skipped with a ``PROTOCOL`` event (value = frame length).
- Every other type: skipped whole with a ``FRAME_SKIPPED`` event, value ``{type, flags, length[15:0]}``,
  ``event_stream`` 0. The host sees control frames through its own path from the TCP engine.

QUIC frames
~~~~~~~~~~~

A QUIC packet is a sequence of frames of the QUIC transport specification, section 12.4, with
variable-length integers of section 16.

- STREAM (types 0x08 to 0x0f, section 19.8): stream ID, then offset if OFF (0x04), then length if LEN
  (0x02), then data. Without LEN the data runs to the packet's end. FIN (0x01) gives the final size.
- PADDING (0x00): it and the rest of the packet are ignored, with no event. The QUIC engine must put
  padding only at a packet's end.
- Every other type: the rest of the packet is skipped with one ``QUIC_OTHER`` event (value = bits
  31:0 of the type). STREAM and PADDING are recognized only in their one-byte encodings, so a longer
  encoding of their types also gives ``QUIC_OTHER``.
- A frame whose type, header or LEN runs past the packet's end, or whose end offset is 2^32 or more:
  the rest of the packet is skipped with a ``PROTOCOL`` event (value 0). A frame with LEN whose end
  offset is 2^32 or more is found at its header, and nothing of it is passed on.

A frame whose LEN runs past the packet's end is found at its header when LEN is 2^16 or more or the
packet ends in the beat of the frame's type byte or in the next beat, and then nothing of it is passed
on. Otherwise it is found at the packet's last beat, and the frame's bytes in the beats before that
one are passed on first as the parts of a frame of the declared length (checked, charged and placed
as below). FIN is not taken, and the last byte passed on ends no frame on egress. The ``PROTOCOL``
event is a connection event, so it is not ordered against the slot's events.

The end of a frame without LEN is found only at the packet's last beat, so its parts are passed on
beat by beat, and the 2^32 rule is applied to each part's end offset. The first part that reaches
2^32 is not passed on, and the rest of the packet is skipped with the ``PROTOCOL`` event. When that
part is the frame's first, nothing of the frame is passed on and no slot is opened for it. Otherwise
the parts before it are passed on first, each checked against the window with its own end offset,
so a first part that ends below 2^32 raises ``STREAM_OVERRUN`` when it passes ``E + W``, and the
``PROTOCOL`` event follows. As for a cut frame, FIN is not taken and the last byte passed on ends no
frame on egress.

Streams and slots
~~~~~~~~~~~~~~~~~

Connection ``c`` owns slots ``4c`` to ``4c+3``. A frame finds its slot by the whole stream ID (31
bits for HTTP/2, 62 bits for QUIC, type bits included). A frame that starts a stream with no slot
takes the lowest free slot of its connection and raises ``STREAM_OPEN`` (value = stream ID bits
31:0), and for QUIC then ``STREAM_OPEN_HI`` (value = bits 61:32), before any other event or egress
byte of that slot. Two new streams in one beat take slots in frame order. A frame that finds no free
slot is dropped with ``NO_SLOT`` (value = stream ID bits 31:0) and charges no credit.

A slot is freed, with ``SLOT_FREE``, when its stream has ended (END_STREAM or FIN seen), no data is
held, and the host has returned credit for every delivered byte (the window is back at
``INIT_STREAM_CREDIT``). ``CLOSE`` frees a slot at once. The block does not check for frames that
come after their stream's end while the slot is open (HTTP/2 DATA after END_STREAM, QUIC bytes past
the final size). They are charged and placed as usual, and their bytes leave on the slot after the
stream end.

A stream whose slot has been freed this way has ended at the block. A frame of that stream is then
discarded without an event and charges no credit, since every byte of the stream has been delivered
and returned. For QUIC this is a late resend, which the QUIC transport specification (section 2.2)
lets a receiver discard. For HTTP/2 it is DATA on a closed stream (HTTP/2 specification, section
5.1), because TCP itself never delivers a byte twice. The block knows such a stream in two ways:

- the freed slot remembers its stream until a new stream takes the slot (in frame order, also
  within one beat), or ``ARM`` or ``CLOSE`` clears it;
- the connection's floors keep, for each ID class (stream ID bits 1:0), the index ``N`` of its
  newest ended stream and sixteen marks below it, over the stream index ``i`` (ID bits 61:2). A
  stream of the class has ended when ``i = N``, when ``N - 16 <= i < N`` and its mark is set, or
  when ``i < N - 16``.

Indices are compared over their whole 60 bits. A class has no ``N`` until its first stream ends
there.

When a slot is freed, its stream is recorded in the connection's floors. A stream above ``N``
becomes the new ``N``, and the marks move with it, so that the old ``N`` and its marks keep their
places if they are within sixteen of the new one. A stream one to sixteen below ``N`` sets its
mark, and one further below is covered already. Every freed stream is therefore covered from its
free on. ``ARM`` and a core reset clear the connection's floors, and ``CLOSE`` records nothing.

A stream that has not reached the block has not ended there, and its first frame opens it as long
as its index is ``N - 16`` or more. A first frame that the network holds back behind up to sixteen
later streams of its class, each ended and returned, therefore opens its stream, and so does a new
stream any distance above ``N``. The floors keep a bounded set, so a stream that lies more than
sixteen streams below its class's ``N`` and has not reached the block is taken as ended: its first
frame, if it still comes, is discarded without an event and the stream never opens. That needs the
frame to be held back behind seventeen later streams of its class that each ended and were
returned, by the network or by a ``NO_SLOT`` drop whose resend comes only then, or a peer that
opens a stream below one that it opened more than sixteen streams further up and that has ended. A
stream that is open in a slot is found by its slot first, whatever the floors say, so a stream may
stay open for as long as its peer keeps it while later streams end.

A freed slot may report ``SLOT_FREE`` while the last egress beat of its stream is still stored, for
example after an empty END_STREAM frame when every earlier byte has been returned. The
``STREAM_OPEN`` of the slot's next stream is only raised after that beat has been transferred on
egress, so the host never sees a slot opened again ahead of the end of its previous stream. Every
frame and credit return behind the new stream waits meanwhile, of every connection.

Credit and reassembly
~~~~~~~~~~~~~~~~~~~~~

Every slot has an expected offset ``E`` (bytes delivered in order), a window ``W`` (the peer may
send up to offset ``E + W``), and at most one held out-of-order range. The connection has a credit
``C``. A stream opens with ``E = 0`` and ``W = INIT_STREAM_CREDIT``; ``ARM`` sets
``C = INIT_CONN_CREDIT``.

HTTP/2 frames are in order. A DATA frame of length ``F`` (padding included) is accepted if
``F <= W`` and ``F <= C``, else it is dropped whole with ``STREAM_OVERRUN`` or ``CONN_OVERRUN``
(value = ``F``), the stream check first. When a PADDED frame is accepted, its pad length plus one is
refunded at once with a ``WINDOW_UPDATE`` event of that value. The data bytes ``D`` then lower both
``W`` and ``C`` at once, for the whole frame, even when its data comes in later packets.

A QUIC STREAM frame covers stream offsets ``[o, o + n)`` and reaches the stream engine as one part
per beat. Bytes past ``E + W`` are an overrun. The first part of a frame with LEN is checked with the
frame's end offset, and every other part with its own end offset, because only that part carries the
frame length. A part whose checked end is past ``E + W`` raises ``STREAM_OVERRUN`` with that end as
value, its bytes up to ``E + W`` are still placed, and the rest of the frame is dropped. Only bytes
above the stream's highest offset seen so far are charged to ``C``. A part that would take ``C``
below zero is dropped with the rest of its frame, with ``CONN_OVERRUN`` (value as for
``STREAM_OVERRUN``). A resend of accepted bytes costs nothing. Each part is then placed:

- bytes below ``E`` are duplicates and are discarded without an event;
- bytes from ``E`` on are delivered, up to the start of the held range;
- when delivery reaches the held range, the range is delivered with it, and bytes of the part past
  the range's end are dropped with a ``DROPPED`` event (value = those bytes);
- a part beyond ``E`` starts a held range if none exists, or extends the held range when it abuts
  its start or end, in both cases only while fewer than ``HELD_QUOTA`` cells are held in the whole
  block and the range ends at most 65,535 bytes past ``E``;
- any other part beyond ``E`` (a second gap, an overlap with the held range, or either limit
  reached) is dropped whole for resend with a ``DROPPED`` event (value = byte count), as the TCP
  engine of "Hosting a blog on an FPGA" (section "Getting to a TCP Echo Server") drops out-of-order
  segments.

A FIN part that ends exactly at ``E`` (empty, or duplicates only) ends a stream that has not ended,
and the FIN of an ended stream is discarded as a duplicate. An empty FIN part beyond ``E`` is
dropped with ``DROPPED`` (value 0), and the stream ends when the FIN comes again at ``E``.

Credit return
~~~~~~~~~~~~~

A transfer on the credit port returns ``credit_bytes`` for slot ``credit_stream``. It adds to ``W``
of the slot and to ``C`` of its connection and raises ``WINDOW_UPDATE`` (value = ``credit_bytes``).
A return for a slot that is not open raises ``PROTOCOL`` (value = bytes) and changes nothing. The
window saturates at 2^24 - 1. That ``PROTOCOL`` names the slot in ``event_stream`` but is a
connection event, so it is not ordered against the slot's own events. When the first of two close
returns frees the slot, the second one's ``PROTOCOL`` can leave ahead of the ``SLOT_FREE``.

``CLOSE`` gives ``C`` back every byte that the stream was charged and that the host has not
returned. The refund is ``INIT_STREAM_CREDIT`` less ``W``, or nothing when ``W`` is larger, plus for
QUIC the bytes from ``E`` to the end of the held range, gap included. It covers delivered bytes
whether they left egress before the ``CLOSE`` or leave after it, so the host returns no credit for
the stream afterwards. Such a return finds the slot free and raises ``PROTOCOL``, or counts for the
slot's next stream once that has opened. The refund assumes that ``INIT_STREAM_CREDIT`` has not
changed since the stream opened, as the freeing of a slot does.

A ``CLOSE`` may fall between two packets of an HTTP/2 DATA frame. The refund then includes the data
bytes of the frame that have not yet arrived, and when they arrive they find no slot and are dropped
without an event. The bytes stored before the ``CLOSE`` leave egress with no frame end.

Returns of one slot take effect in the order of their transfers. A return and a frame of its
connection that arrive within a few cycles of each other meet in either order, but a frame whose
first beat is taken after the return's ``WINDOW_UPDATE`` has left the event port is checked against
a window and a connection credit that include the return.

Egress
------

``out_tuser`` is ``{stream_end, frame_end, stream[7:0]}``. An egress packet is one release turn of
one slot. A turn takes whole cells of the slot's in-order bytes (a cell holds one frame's bytes of
one ingress beat) up to the end of a frame, up to the last cell that keeps the turn within 1,024
bytes, or until the slot's release channel runs dry, whichever comes first. Every beat but the last
of a turn carries 64 bytes. On the last beat, ``frame_end`` is 1 if the turn ended at a frame's last
data byte and ``stream_end`` is 1 if that frame ended the stream. A stream end with no data bytes
comes as a beat with ``tkeep`` all zero and ``frame_end`` 1. Within one slot, bytes leave in stream
order; the order between slots is free. Sixteen slots are served round-robin, and a slot's bytes are
never held back by ``out_tready`` of another slot's turn longer than that turn. A new slot's first
beat waits until its open events have been taken on the event port, so a host that holds
``event_ready`` low can stall egress.

Events
------

.. list-table::
   :header-rows: 1

   * - code
     - name
     - ``event_stream``
     - ``event_value``
   * - 0x1
     - ``WINDOW_UPDATE``
     - slot
     - bytes the peer may send more, on the stream and on the connection
   * - 0x2
     - ``STREAM_OPEN``
     - slot
     - stream ID bits 31:0
   * - 0x3
     - ``STREAM_OPEN_HI``
     - slot
     - stream ID bits 61:32 (QUIC only)
   * - 0x4
     - ``STREAM_OVERRUN``
     - slot
     - frame length (HTTP/2), checked end offset (QUIC)
   * - 0x5
     - ``CONN_OVERRUN``
     - slot
     - as ``STREAM_OVERRUN``
   * - 0x6
     - ``NO_SLOT``
     - 0
     - stream ID bits 31:0
   * - 0x7
     - ``DROPPED``
     - slot
     - bytes dropped for resend
   * - 0x8
     - ``OUT_OF_SYNC``
     - 0
     - offset of the dropped packet's first beat
   * - 0x9
     - ``FRAME_SKIPPED``
     - 0
     - ``{type, flags, length[15:0]}``
   * - 0xA
     - ``QUIC_OTHER``
     - 0
     - frame type bits 31:0
   * - 0xB
     - ``SLOT_FREE``
     - slot
     - 0
   * - 0xC
     - ``PROTOCOL``
     - slot for a credit return, else 0
     - as stated above

``event_conn`` is the connection in every event. No event is dropped: when the event FIFO (32
entries) cannot take the worst case of one cycle, ingress and credit return stall. Events of one
slot leave in the order of their causes; the order between slots and connections is free.

Registers
---------

Registers are 32-bit words on APB3 at ``apb_paddr`` (byte address, bits 1:0 ignored). A transfer
crosses into the ``clk`` domain and takes several ``apb_clk`` cycles (``apb_pready`` low meanwhile).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50464D31
     -
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``enable``: ingress is accepted only while 1
   * - 0x008
     - ``STATUS``
     - RO
     -
     - bit 0 arm or close in progress
   * - 0x00C
     - ``INIT_STREAM_CREDIT``
     - RW
     - 65535
     - bits 23:0, window of a new stream of any connection. A slot is freed against the current
       value, so write it only while every slot is free
   * - 0x010
     - ``INIT_CONN_CREDIT``
     - RW
     - 65535
     - bits 31:0, connection credit set by ``ARM``
   * - 0x014
     - ``HELD_QUOTA``
     - RW
     - 256
     - bits 8:0, cells that held ranges may take; a write whose 32-bit value is above 384 stores 384
   * - 0x018
     - ``ARM_OFFSET``
     - RW
     - 0
     - bits 31:0, TCP offset of the next frame header for ``ARM``
   * - 0x01C
     - ``ARM``
     - WO
     -
     - bits 5:0 connection, bit 8 proto. Puts the connection in sync, clears its parked header, its
       four slots and held data, and sets its credit to ``INIT_CONN_CREDIT``. In-order bytes of its
       streams that are already stored still leave egress, and a ``STREAM_OPEN`` on a slot that was
       open waits as after ``CLOSE``. It raises no ``SLOT_FREE``
   * - 0x020
     - ``CLOSE``
     - WO
     -
     - bits 7:0 slot. Frees the slot and discards its held data, with ``SLOT_FREE``, and gives the
       stream's charge back to the connection credit (Credit return). In-order bytes of the stream
       that are already stored are not discarded and still leave egress. The slot's next
       ``STREAM_OPEN`` waits until egress has sent every in-order byte stored ahead of it, so it
       follows them, and ingress and credit returns wait behind it. A ``CLOSE`` of a free slot
       raises no event and changes no credit. It only makes the slot forget its ended stream
   * - 0x030
     - ``FRAMES``
     - RO
     - 0
     - frame starts of an open slot that pass the window and connection-credit checks
   * - 0x034
     - ``DROPS``
     - RO
     - 0
     - parts (one frame's bytes in one beat) that the stream engine refuses whole, duplicates
       included. A refused HTTP/2 DATA or QUIC STREAM frame that is empty, or whose header or pad
       length ends its packet, counts one part with no data bytes besides any parts with data bytes.
       Frames and packets that the walker skips or drops are not counted
   * - 0x038
     - ``PACKETS``
     - RO
     - 0
     - ingress packets, each counted at its first beat, dropped packets included
   * - 0x03C
     - ``HELD``
     - RO
     -
     - cells held now
   * - 0x040
     - ``FREE``
     - RO
     -
     - free cells now

An access to any other address, and every access during a core reset or the sweep after it, ends
with ``apb_pslverr``; a write then changes nothing and a read returns 0. A write to a read-only
register, and a read of ``ARM`` or ``CLOSE``, end without ``apb_pslverr``. The write changes nothing
and the read returns 0. Counters wrap. ``ARM`` and ``CLOSE`` complete in the ``clk`` domain before
``apb_pready`` rises, and software must not arm a connection, or close a slot, while its packets are
in flight.

Resets
------

Each domain has its own reset, asserted asynchronously and released synchronously.

A core reset (``rst_n`` low) closes every ``clk`` port within four cycles, because the reset
passes a synchronizer, two flops and the port registers before it reaches them: ``in_tready`` and ``credit_ready`` are
low, and ``out_tvalid`` and ``event_valid`` fall, also in mid-packet. Egress that leaves in those
cycles belongs to records that the reset clears, and its credit must not be returned. After ``rst_n`` rises the block
clears every stream, connection and link record for 128 cycles with the ports still closed, and
answers APB with ``apb_pslverr`` until then. Afterwards every connection is out of sync, every slot
is free, every cell is in the pool, the event FIFO is empty, and the registers hold their reset
values. Because every connection is out of sync, any packet that was cut by the reset is dropped up
to its ``in_tlast``; the first packet of a connection armed after the reset is accepted whole.

An APB reset (``apb_rst_n`` low) alone leaves traffic running and the registers unchanged. A
transfer that a reset of either domain interrupts ends with ``apb_pslverr`` if the APB side is still
out of reset, and is never carried out as a false write. A core reset interrupts a transfer only if
``rst_n`` falls before the ``apb_clk`` edge two cycles ahead of the one at which ``apb_pready``
rises. After that edge the answer is already crossing, and the transfer completes normally. An
access in the first cycle after either reset ends is answered normally (after the sweep, for a core
reset), however short the reset.

Latency and rate
----------------

An in-order frame on an idle block (nothing else in flight, and no data of another frame in the
frame's first beat) leaves its first egress beat at most 15 cycles after its first ingress beat. Two
kinds of in-order part take the stream engine's normal path instead and leave after 19 cycles: an
empty stream end (END_STREAM or FIN with no payload), and a part at ``E`` of a stream that holds an
out-of-order range. The block takes at most one beat and one frame header per cycle.
``HEADERS_PER_BEAT`` (one in this design) sets the number of header extractors, but more extractors
would not raise the rate of DATA and STREAM frames, because the stream engine takes one part per
cycle.

The block must sustain 400 Gb/s of ingress bytes (``in_tkeep`` lanes) on the following mix, counted
over 25,000 cycles that start 3,000 cycles after its first ingress beat:

- four HTTP/2 and four QUIC connections, each with four streams of up to 200,000 bytes;
- HTTP/2 byte streams in TCP segments of 1,460 bytes, carrying DATA frames of 256 to 16,384 bytes,
  10% of them padded, with 2% control frames, and 5% of streams ended by an empty END_STREAM frame;
- QUIC packets of 1,200 to 1,452 bytes carrying STREAM frames of 256 to 1,400 bytes, 30% of them
  without LEN;
- one frame in twenty of 64 bytes or less;
- ``in_tvalid`` always high, and ``out_tready`` and ``event_ready`` always high;
- a host that owes credit for every byte as it leaves egress and returns, for each slot, all that
  the slot owes as soon as its previous return has been taken, so that returns of one slot or of
  different slots can be transferred on consecutive cycles (about one return in 2.6 cycles);
- ``INIT_STREAM_CREDIT`` and ``INIT_CONN_CREDIT`` large enough that no frame waits for a return.
