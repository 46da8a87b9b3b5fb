Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete
cases through it. The table keeps every fault that held, with its fix and the test or run that shows
it. Rows R1 to R12 come from the review of the plan. Rows S1 to S4 were found while the
specification was written, row M1 by the Murphi models, and rows C1 to C6 come from a second review of the plan. Rows
L1 to L8 were found after the first placement, by new bench stimulus and by probes of the workload. Rows B1 to B4
come from a review of the 15-cycle latency budget of the specification, whose cycle counts were worked
against the RTL and the run records. The RTL follows the budget. A row whose cover is not built or
not yet passing says so.

Severity: high means lost or wrong data or a hang, medium a missed target, low a cost.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 16 HTTP/2 connections with 16 KB frames in 1,460-byte segments fill every release channel with
       partial frames; the 17th stream waits, the pool fills and ingress stalls behind the bytes that
       would complete them.
     - high
     - A turn also ends when its channel runs dry, and the channel is freed at once. The held quota
       is clamped to 384 of 512 cells.
     - bench run ``pool``; reassembly model (deadlock without the dry-channel rule)
   * - R2
     - Connection credit read at packet start and written back later lets a second packet of the
       connection read a stale value, and a credit return mid-packet is erased by the write-back.
     - high
     - The stream engine alone owns the connection credit, keeps the current connection's half in a
       register across packets, and applies credit returns in the same update stage.
     - bench run ``credit``; stream-record pipeline model
   * - R3
     - A slot chosen by two stream-number bits makes streams 1 and 9 collide, and a late credit for
       the old stream lifts the new one's window.
     - high
     - Slots are taken dynamically by tag; a slot is reused only after the stream ended, nothing is
       held and every delivered byte was credited back.
     - bench run ``slot_reuse``
   * - R4
     - Padding is charged but never returned, and a QUIC resend of accepted bytes is charged twice.
     - high
     - QUIC charges only bytes above the highest offset seen; HTTP/2 padding is refunded at once as a
       window update.
     - bench run ``credit``
   * - R5
     - Link writes win over release reads, which holds the sustained rate near 330 Gb/s.
     - medium
     - Link writes queue per bank and drain into idle cycles; reads go first and search the queue.
     - bench run ``workload`` (``FIGURE sustained_gbps``)
   * - R6
     - The walker's beat-to-beat loop needs two serial 64:1 selects of a decoded length plus adds,
       about 1.0 ns.
     - medium
     - The stage before the loop decodes the next frame start for a header at every lane; the loop
       only selects.
     - placed timing at the slow corner, missed (see the run records); bench run ``dense``
   * - R7
     - About 1,600 SRAM inputs need 50 ps of hold each, some 8,000 hold buffers, near the 10% area
       limit.
     - medium
     - Registers that drive SRAM inputs take a later clock leaf: each macro has its own tap buffer,
       fed one level above the register leaf nearest its clock pin. Hold is repaired with 5 ps of
       margin.
     - run r1 (placed database of p8): 1,010 hold buffers for 1,288 endpoints after the tree, 0.27%
       of cell area, and 152 more after global routing; not yet run on the current netlist
   * - R8
     - A beat with two frame starts has three payload parts, which two bank ports cannot write.
     - medium
     - Each macro has its own address and enable, so the four macros are four write ports.
     - bench run ``dense``
   * - R9
     - The 18 um band between the payload row and the keep-out has fewer horizontal tracks than the
       write bus alone.
     - medium
     - Both 512-bit buses route on M5 to M7 over the payload row; the band keeps control nets under a
       soft placement blockage. Over the macros M6 is the only horizontal layer, since the macros
       block M1 to M4, so the global router keeps the full capacity of M4 to M7.
     - run r1: global route of 216,609 nets without overflow; with 20% of M4 to M7 held back, 7,443
       gcells overflowed in stripes over the two middle payload macros (congestion map in the run
       record)
   * - R10
     - After a core reset every slot reads open with a stale tag, and a TCP connection that was
       mid-frame parses payload as headers.
     - high
     - A 128-cycle sweep clears every record with the ports closed; every connection is then out of
       sync until software arms it.
     - bench run ``core_reset``
   * - R11
     - One-sided resets break the four-phase crossing: a false write of 0, or a read of 0 without
       an error.
     - high
     - Held address, data and read data are not reset; each reset clears its side of the handshake;
       the core acts only on a request seen low since its reset; an interrupted transfer ends with
       ``apb_pslverr``.
     - bench runs ``core_reset`` and ``apb_reset``
   * - R12
     - The scan flop has no reset, and stitching by location could end a chain on a synchronizer.
     - medium
     - Functional flops reset synchronously; only synchronizer stages have an asynchronous reset and
       stay off the chains.
     - not run yet: scan shift simulation through every chain
   * - S1
     - Eight parked header bytes and the 32-bit next-header offset do not fit in the 64-bit walker
       half of the connection record.
     - high
     - The next-header offset, sync state and parked count move to registers in the walker; the
       record keeps the open frame's state or the parked bytes.
     - bench run ``split_headers``
   * - S2
     - With appends written as one link word, the head of a held chain needs its descriptor stored,
       and the 128-bit record has no room beside an absolute credit limit.
     - medium
     - The record keeps the window relative to the expected offset (24 bits), which frees room for
       the held head's descriptor.
     - bench run ``quic_reorder``
   * - S3
     - QUIC PADDING frames are one byte each, so a padded packet would take one header slot per byte.
     - medium
     - PADDING ends the walk of its packet; the QUIC engine must place padding only at a packet's end.
     - bench run ``frames``
   * - S4
     - A cell of a stream that gets a channel while older cells of that stream still wait in the
       wait queue would overtake them.
     - high
     - While the wait queue holds any cell, every new append goes to it as well.
     - bench run ``quic_reorder`` (a gap filler whose held chain waits in the wait queue, with the
       stream's next part behind it); reassembly model (chain out of stream order without the rule)
   * - C1
     - Egress and events carry only the slot, so the host cannot tell which stream ID a slot holds.
     - high
     - ``STREAM_OPEN`` (and ``STREAM_OPEN_HI`` for QUIC) gives the full stream ID before any other
       event or egress byte of the slot.
     - bench runs ``frames`` and ``slot_reuse`` (egress and events of a slot only after its ``STREAM_OPEN``)
   * - C2
     - Slots are matched on 12 bits of the stream ID, so two open streams whose IDs agree in those
       bits are confused, or a frame is refused while other slots are free.
     - high
     - Fixed. Each slot's whole stream ID sits in a table of flops beside the connection words and
       is compared with each part's ID as its beat enters the lookup.
     - bench runs ``frames``, ``slot_reuse``, ``quic_reorder`` and ``reopen``
   * - C3
     - A late QUIC resend of a finished stream, after its slot was freed, opens the stream again and
       delivers its bytes twice.
     - high
     - Fixed. A slot freed at its stream's end keeps that stream's ID until a new stream takes it,
       and each connection keeps per ID class its newest ended stream by its whole index with
       sixteen marks below it, so a later frame of an ended stream is discarded without an event.
       A stream that has not reached the block opens unless it lies more than sixteen streams
       below its class's newest ended stream (interface note, Streams and slots).
     - bench runs ``quic_reorder``, ``reopen`` and ``slot_reuse``
   * - C4
     - Discarding ingress up to the first ``in_tlast`` after every core reset loses the first packet
       of a connection armed after the reset.
     - high
     - No blanket discard: every connection is out of sync after the reset, so only packets of
       connections not yet armed are dropped, and the first packet after arming is taken whole.
     - bench run ``core_reset``
   * - C5
     - A reset that asserts asynchronously into flops that are reset through their D inputs lets
       some flops of a handshake clear before others.
     - high
     - Two plain flops follow each reset synchronizer, and only their output resets logic and gates
       the ports, so assertion is synchronous as well.
     - bench runs ``core_reset`` and ``apb_reset``; sign-off crossings not run yet
   * - C6
     - After a core reset, live QUIC streams restart from a cleared record and hang waiting for
       bytes that were already delivered.
     - high
     - QUIC connections are out of sync after a core reset too, and their packets are dropped with
       ``OUT_OF_SYNC`` until software arms them again.
     - bench run ``core_reset``
   * - M1
     - A frame on connection A, then an operation on connection B, then a frame on A: the connection
       register has moved to B while A's half is still being written back, so A's second frame reads
       the old credit and two frames pass against credit for one.
     - high
     - The lookup takes the connection half from the register, else from the newest of the in-flight
       write-backs, else from the memory.
     - stream-record pipeline model (wrong result without the bypass); bench run ``credit``
   * - L1
     - Every ready between units was combinational: the release engine's queue count set ``rel_ready``,
       which moved the stream engine, the payload writer's ready, the walker's stages and the ingress
       register enables in one cycle, about 40 gate levels across the die. Placed setup was -400 ps on
       the ingress and event-queue registers.
     - medium
     - Every ready, space or stall signal between units comes from a flop, with a skid entry behind
       each input that needs one, bypassed when empty so that no cycle of latency is added.
     - placement runs p5 and p6 (no cross-unit chain among the worst paths); every bench run
   * - L2
     - 64 connections send short packets back to back while the host returns credit: the event port
       runs at one event every one to two cycles, and a slot's bytes leave on egress while its
       ``STREAM_OPEN`` still waits in the event FIFO.
     - high
     - The release engine keeps a bit per slot while its open event is queued and holds that slot's
       cells ahead of the output register until the event has left the port. The event queue reports
       an open event only when no newer ``STREAM_OPEN`` of its slot is queued, because a slot can be
       freed and opened again while its first event still waits.
     - bench runs ``slot_reuse`` (TCP and QUIC bursts, event port ready one cycle in eight) and
       ``reopen`` (a slot closed and opened again with the event port held)
   * - L3
     - A turn of one cycle ends while another channel has bytes: the next pick leaves out the channel
       whose turn just ended, so it is skipped for a whole round.
     - medium
     - At every turn end the next busy channel after the current one is picked from the busy bits of
       that cycle, with the current channel last.
     - bench run ``dense`` (rounds of 1, 2, 3, 6, 10 and 15 ready channels)
   * - L4
     - A QUIC STREAM frame whose length runs past the packet end is delivered, where the interface
       note requires ``PROTOCOL`` and the rest of the packet skipped.
     - medium
     - The walker refuses the frame at its header when the packet end is in view (the header's beat
       or the next). A packet that ends two or more beats later is only known at its end, so the
       frame's earlier beats are passed on first; the interface note states this.
     - directed cases outside the bench; the probe ``quic_len_overrun`` of the vector generator
   * - L5
     - An empty DATA frame with END_STREAM opens a connection's last free slot and frees it at once.
       Its header crosses into the next beat, so its part shares that beat with the next frame's, and
       the next frame starts a new stream. The new stream's lookup does not see the freed slot, and
       the frame is dropped with ``NO_SLOT`` (with another slot free, it takes a higher slot than the
       lowest free one).
     - high
     - When a frame start follows a stream end in one beat, the lookup passes on the parts up to
       that end and keeps the rest as a beat of its own. The rest then waits in the lookup stage
       until the end has left the update, as a beat behind a possible free already did.
     - bench run ``reopen``
   * - L6
     - In the workload every lookup behind a stream end of its connection waited for the end to
       leave the update, though its frame found its own open slot by tag (792 cycles), and every
       credit operation took a cycle of the lookup (781 cycles): 361.5 Gb/s against 400.
     - medium
     - A lookup waits only when a pending free can change it: a frame start that finds no open
       slot, or a part that finds a slot about to close. A return of the connection's slot in the
       other bank rides in the credit operation as a side return, read and written through that
       bank's ports with no bypass, behind waits for the side slot.
     - bench runs ``latency`` (rate behind stream ends and behind side returns), ``reopen`` (both
       waits), ``credit`` (side returns, their waits and the bypass removal) and ``workload``
       (398.2 Gb/s, still below the goal until row L7); stream-record pipeline model (wrong result
       without the side waits or the bypass removal)
   * - L7
     - In the workload the release engine's payload reads lost their macro to a payload write in
       1,011 cycles. The engine was busy from the first cell to the last, so each loss cost a cycle,
       its channels filled, and its append queue held up the stream engine: 398.2 Gb/s against 400.
       Twice as many channels gave 397.8.
     - medium
     - Where both banks would do, the payload writer first tries the bank that the next read is
       least likely to need, judged from the read at the macros. That is the other bank after a
       read that lost, and the bank being read after any other read.
     - bench run ``workload`` (413.1 Gb/s)
   * - L8
     - An empty END_STREAM frame of a stream whose bytes have all been returned frees the slot in its
       own update while its end cell is still in the release engine. A new stream of the connection
       takes the slot, and its ``STREAM_OPEN`` reaches the host before the old stream's end beat, so
       the host can take that end for the new stream's.
     - high
     - The stream engine marks a slot when its end cell goes to the release engine and clears the
       mark when the egress beat that ends the stream has left. A part that opens a stream in a
       marked slot waits in the split stage.
     - bench run ``reopen``, which checks every ``STREAM_OPEN`` against the egress of the slot's
       previous stream (fails on the RTL before the fix, slot 115 at cycle 1625)
   * - B1
     - Example 1 of the latency budget at ``C`` = 30, with a second one-beat DATA frame G of stream 1
       whose ingress transfer comes three cycles after F's. F is refused by the compare and appended
       by its output stage at T+12. G reaches the compare at T+13 with empty update and output
       stages, an empty release skid and no hand-off in the two cycles before. The idle flop was
       formed from the release engine's state at T+12, before F's append entered the append queue,
       so G is handed over. G's bytes leave egress at T+18 and F's at T+19, out of order on slot 20,
       and both cells become tokens at T+14.
     - high
     - The hand-off also requires that neither the output stage nor the release skid passed an
       append or a link write to the release engine in the cycle before. The budget now states it.
     - bench run ``latency``: a part behind an empty part in the update, with a third frame three
       cycles behind it on an idle block (fails without the condition); stream-record pipeline
       model (fails without it)
   * - B2
     - The host holds ``event_ready`` low until 13 events are queued, so ``ev_space`` falls and the
       stream engine stalls with an in-order part of an open stream in the compare stage and the
       release engine idle. The conditions hold, and the part is handed over at cycle c while it stays
       in the compare stage. Its cell is read and captured by c+2 and the engine is idle again at c+4,
       with no hand-off in the two cycles before, so the same part is handed over a second time. Its
       bytes leave egress twice and its cell returns to the pool twice.
     - high
     - A part is handed over only in a cycle in which it moves from the compare stage into the
       update. A stalled part may still request its read, which is dropped as for a decision of no.
       The budget now states it.
     - bench run ``latency``: event port held until the engine stalls with parts of an open stream
       in the compare stage (fails with a hand-off in a cycle in which the part stays);
       stream-record pipeline model (fails the same way)
   * - B3
     - A one-beat frame of slot 21 is handed over, then an empty DATA frame with END_STREAM of stream 1
       in slot 20 (every byte credited back), then a DATA frame of the new stream 3 of the same
       connection, one beat each. The end part takes the normal path because of the hand-off just
       ahead, and its update at T+11 frees slot 20. Stream 3 takes the slot in its lookup at T+12,
       and the split's ``STREAM_OPEN`` leaves the event port at T+15, four cycles before the old
       stream's end beat leaves egress at T+19. Raised at the update, as in the RTL, the open would
       leave in the cycle of the end beat. The host takes stream 1's end for stream 3's.
     - high
     - The part that opens the new stream waits in the split stage until the old stream's end beat
       has left egress (row L8), so an open raised at the split leaves after that beat. The budget
       gives the four cycles.
     - bench run ``reopen`` checks the order (row L8); with the open at the split and without the
       wait it fails (``STREAM_OPEN`` of slot 115 ahead of the old stream's last egress beat)
   * - B4
     - The beat of row L5 (an empty END_STREAM part, then the start of a new stream) is cut in the
       lookup. Its first part moves into the split, which releases the writer's output register, and
       the writer loads the next beat's cell numbers there while the rest waits in the lookup for the
       end to leave the update. When the rest moves into the split it joins the next beat's cell
       number, so the new stream delivers another part's bytes and its own cell is never returned.
     - high
     - The writer's output register is released by the move that takes the beat's last part, so the
       rest keeps its cell numbers. The budget now states it.
     - bench runs ``reopen`` (the L5 beat), ``slot_reuse``, ``dense`` and ``latency``, which cut
       beats in the lookup while the writer takes the next beat
