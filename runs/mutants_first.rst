First mutant runs
=================

The first mutant runs stopped before any mutant: with no mutant on, ten of eleven bench runs failed
on the RTL as the mutant harness reads it, always with a slot's ``STREAM_OPEN`` carrying another
frame's stream ID::

    error run: with no mutant on, run test=frames of potoo_fdm_tb does not pass on the RTL as Yosys
    reads it: BENCH FAIL unexpected event 2 value 5 on slot 7 (test frames, cycle 1708)

The plain RTL passed every run, also with random initial values, and so did each unit read by
Yosys alone and a netlist of the whole design written by Yosys after ``techmap``. The harness's
netlist held three indexed part-selects with a negative signed offset. They came from one RTL line
in the stream engine that writes a slot's tag at a variable offset::

    b_word_routed.tags[7*slot_index +: 7] = tag[k];

Yosys lowers such a write to a shift with a negated, signed offset, and Verilator reads the printed
form wrongly (for offsets 1 to 3 it shifts right instead of left), so the tags of slots 1 to 3 were
stored in slot 0's bits. The write is now a loop over the four slots with constant offsets
(commit df31d04), and the same was done for the close path.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - all modules (85% needed)
     - control logic (70% needed)
   * - before the fix
     - 6703414
     - stopped before the first mutant
     - stopped
   * - after the fix
     - df31d04
     - 24 of 30 (80%)
     - 13 of 20 (65%)

Both scores are short. The survivors include a frame-end bit that only frames of 16 KB and more
reach, an ARM that would clear the parked header of every connection, 4- and 8-byte QUIC varint
encodings, a connection compare bit that only connections 32 apart separate, and the release engine's
round-robin choice. Each gets a directed test; the design is not changed for them.

Directed cases were then added for the survivors (commit d2d108c): QUIC varints in every encoding
at every lane, a 20,000-byte DATA frame, ARM of one connection while others have parked headers,
connections 32 apart at their credit limits, and ARM and CLOSE with held data. Four more mutants
were caught over all modules and two in control logic:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - all modules (85% needed)
     - control logic (70% needed)
   * - m2
     - d2d108c
     - 26 of 30 (87%)
     - 15 of 20 (75%)

Still surviving: the release engine's round-robin pick (two mutants; the interface note fixes no
order between slots that a test could hold), a group compare in the cell pool, one varint decode
case of the walker, two stream-engine stage registers, one bank-choice bit of the payload writer,
the APB bridge's finish condition and one lane's frame-end flag of the walker.

A probe written for these cases found a fault that no run holds yet: a QUIC frame whose LEN is
below 2^16 but whose data runs past the packet's end across beats is delivered, where the
interface note says the rest of the packet is skipped with ``PROTOCOL``. It is listed in
``signoff/pending`` (``quic_len_overrun``).

After the timing rounds
-----------------------

The RTL changes of the timing rounds moved the draw, and new stimulus was written for each survivor
from the specification: QUIC offsets of 4 MiB and above 2^31, walk ends and varints across the beat
end at every lane, back-to-back APB accesses, ARM with a parked header on every connection, a pool
run dry under two-part beats, release rounds of 1, 2, 3, 6, 10 and 15 ready channels, and bursts of
short packets on all 64 connections with the event port ready one cycle in eight. That stimulus
found three faults of the RTL (rows L2 to L4 of the review table), which were fixed before the cases
joined the bench.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - all modules (85% needed)
     - control logic (70% needed)
   * - m3
     - 1829374 (new stimulus, RTL of 3c981c7)
     - 30 of 30
     - 20 of 20
   * - m4
     - 11e4965
     - 28 of 30
     - 19 of 20
   * - m5
     - e3ff8ed
     - 28 of 30
     - 17 of 20

Still surviving at 11e4965: two mutants of the walker's per-position flag for a QUIC frame that ends
inside the last beat (``fend[8:6] == 3'd0`` at position 19), which the header check may mask, and
one of the release engine (``from_fetch`` stuck at 0 in ``head_take``), whose channel head is never
valid while its successor fetch is in flight. Neither was shown to be equivalent; they stay listed
here.

At e3ff8ed three more survive in control logic: the event queue's guard against writing over stored
events when more than 24 of its 32 entries are full (``distance < free_entries`` stuck at 1), which
no run reaches because no run stalls ``event_ready`` under a burst of events, and the payload
writer's ``!skid_valid`` stuck at 0, which sends every beat through the skid copy and costs
throughput but no data, so only a figure would show it. Both need new stimulus.

Stimulus for the survivors of e3ff8ed
-------------------------------------

New stimulus was written for the five survivors from the interface note's rate and event rules.
Run m6 draws the same mutants as m5, since the RTL is unchanged.

- Event queue guard. ``slot_reuse`` now ends with one packet on each of the 64 connections that opens
  four streams, each ``STREAM_OPEN`` with a refund or a ``STREAM_OPEN_HI`` beside it and a control
  frame between them, while the host takes one event in 16. The walker's events enter the FIFO a
  cycle after the space flag that let them go, so with 22 entries full and stream-engine events in
  the same cycle the guard is needed. Without it the oldest entries are overwritten::

      BENCH FAIL egress of slot 130 before its STREAM_OPEN_HI (test slot_reuse, cycle 19541)

- Walker end flag at position 19 (both mutants). Without the flag a packet whose last frame ends at
  the packet end is taken once more with no header, which costs one cycle and no data. The latency
  run now checks the rate the interface note gives: a beat with one part or none is taken in one
  cycle on an idle block, and with one header per cycle a one-beat packet of two STREAM frames takes
  two. Each group of 32 such packets, with the second LEN at one lane from 14 to 61, may stall
  ingress for 32 cycles. The RTL stalls 27, the mutants 54::

      BENCH FAIL ingress stalled 54 cycles where one beat per cycle allows 32 (test latency, cycle 1691)

- Payload writer skid select. The drawn mutant removes only the outcome in which no part of the beat
  has data bytes, which takes two valid empty parts (an empty frame whose header crosses into the
  beat, and the next frame). Such a beat then spends one more cycle in the payload writer, but the
  stream engine spends two cycles on its two parts in any case, so no rate changes. Only the latency
  of such a frame's stream end grows, from 21 to 22 cycles, and the documents give no figure for it
  (the 20 cycles of the specification are those of the latency run's frames). It stays a survivor.
- Release engine ``from_fetch`` term: equivalent. A successor fetch for a channel is in flight only
  after the walk took one of its cells, and that take writes the head invalid, either as the taken
  fetched word or as the cleared head registers. An append loads the head registers of a free channel
  only, and the channel in service is busy. So the head is never valid while a fetch is in flight,
  and ``head_take`` does not depend on the term. ``make formal``, which is part of CI, proves this
  invariant on the release engine alone, with every input and the link macros' read data free
  (SymbiYosys with ``abc pdr``, about 30 s), and then checks that a reachable property on the same
  setup fails with a trace (BMC, step 5). The harness's own proof stops after about a minute, so the
  mutant is still counted as a survivor.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - all modules (85% needed)
     - control logic (70% needed)
   * - m5
     - e3ff8ed
     - 28 of 30
     - 17 of 20
   * - m6
     - new stimulus, RTL of e3ff8ed
     - 30 of 30
     - 18 of 20

The bench now takes 5.2 s of simulation for its 11 runs (3.6 s before), against the limit of 40 s.
Line and branch coverage are unchanged at 99% and 98.8%.

Two faults that no bench run held before are kept in the run ``reopen``, which is not in the bench
list because it fails on the current RTL. The first was known from reasoning, the second was found
while the rate stimulus was written:

- A slot closed and opened again while its first ``STREAM_OPEN`` waits in the event FIFO (the host
  holds ``event_ready`` low) loses its hold when that first event leaves, so the new stream's bytes
  leave before its own ``STREAM_OPEN``::

      BENCH FAIL egress of slot 104 before its STREAM_OPEN (test reopen, cycle 773)

  The QUIC form fails the same way on slot 108 (cycle 805 with the HTTP/2 case left out).
- Review row L5: a new stream whose frame shares a beat with the empty END_STREAM frame that freed the
  connection's last slot is dropped with ``NO_SLOT``. With the cases before it left out, the run fails
  at cycle 605 (``unexpected event 6 on connection 28 stream 0 value 00000009``).

A packet whose first frame ends in its first beat and whose later beats carry no data bytes (QUIC
PADDING or another frame type, or a skipped HTTP/2 frame) also stalls ingress for one cycle at the
walker, about six beats in. The interface note gives one beat per cycle, so this is a small loss of
rate. The rate checks leave that pattern out, and its cause is not yet known.

After the fifth round
---------------------

Run m7 (d7102b1) draws new mutants, since the walker, stream engine, realigner, event queue and
release engine changed: 29 of 30 caught in all modules, with one more proved equivalent by the
harness, and 19 of 20 in control logic. The survivors are the payload writer's skid select, as
before, and the release engine's ``!from_fetch`` term in ``issue_direct``, which the head invariant
of ``make formal`` makes redundant (``from_fetch`` and ``head_valid`` are never both high), so no
stimulus can tell it. Line and branch coverage over the twelve runs are 99.1% and 99.0%.

At e05307a
----------

Run m8 (e05307a) draws new mutants again: 28 of 30 caught in all modules, with one more proved
equivalent by the harness, and 19 of 20 in control logic. The release engine's ``!from_fetch`` term
and the payload writer's skid select survive as before. The new survivor is in the walker's look-ahead
for HTTP/2, where ``!fill[l+9]`` (the pad-length byte of a PADDED header is missing) is stuck at 0 in
``view_end``. We argue below that it cannot be seen at the ports, so no stimulus can catch it;
the argument is not a proof:

- ``fill`` is low only past the packet end, because only the last beat of a packet may be partial.
- In a packet's last beat (``s0_last``) the header's frame ends at ``h2_sum``, at least nine bytes
  after the lane and so at or past ``s0_count``. If that is inside the beat, the walk-end term
  ``h2_sum >= s0_count`` sets ``view_end`` anyway. If not, ``view_region`` is not 0, so no header
  follows in this beat and the continuation table ``lane_cont`` is clear. The only use left is
  ``st_none``, and the next pass is a packet start, which does not read it.
- In an earlier beat the missing byte lies in the look-ahead, so the beat after it is the packet's
  short last beat, and ``h2_sum`` is past 64. The next lane that the loop holds (``st_lane``) is then
  at or past that beat's ``s1_limit``, or the next header is two or more beats on, so that beat finds
  no header with ``st_none`` low either.

The same holds for ``!fill[l+8]`` of a header without PADDED. Both readings were checked in a
differential simulation of the walker against a copy with the mutation, comparing every output on
every cycle (Verilator, 39 random HTTP/2 byte streams on four connections cut mostly right after a
header's ninth byte, random back-pressure on every port). It walked 28,491 headers whose end flag
differed, 3,582 of them in a beat whose look-ahead is a short last beat, and no output differed. With
the walk-end term removed instead, the same simulation failed within its first packets. This
simulation is not kept in the repository, and no formal proof of the equivalence was made.

At 7df2633
----------

The cell pool's offer window of 1bf3f29 brought a new survivor in the draw of 7eed368: its bypass
of the pick written in the same cycle (``write_slot == slot`` inverted, bank 0, window entry 3).
That entry is offered only when a bank's writer took two cells in the cycle before, the ring then
held three entries with the fourth being written, and two cells are taken again. No bench run
reached it, because the writer puts both cells of a beat into one bank only when the other bank
offers nothing, and under backlog the ring stayed at two entries. The pool run now ends with two
rounds, with egress stopped, in which one bank is dried by beats whose two parts fall in one
half while other connections send two-beat packets of 55-byte frames. The mutant is caught there
(``test=pool``), and applied by hand to a scratch copy it fails the new pool run at segment 722
(bank 0) and 980 (bank 1), while the old vectors pass. The draw then gives 28 of 30 caught with two
more proved equivalent, and 20 of 20 in control logic. The walker's fill term and the release
engine's ``!from_fetch`` term survive as above.

At fb37c86
----------

The survivor ``entry_full`` (the last-lane compare inverted) is drawn in one entry of the link
write queues, the ninth and last entry of bank 1's queue (``entry_full[1][8]``). An inversion there
changes an output only when the walk finds a queued word in that entry and the word is checked with
less than 64 bytes of its turn left. A cell that starts at lane 0 and fits the room then ends the
turn before itself, and in the rounds below it leaves as a turn of its own, ahead of the next slot's
turn. No run of the
bench reached the queued fit at low room in any entry, so we added rounds to the run ``dense`` in
which it does, at entry 0:

- Slot 56 stores a 6,000-byte frame with egress stopped, and the round-robin check is armed for its
  bytes alone, so every turn of slot 60 must be followed by one of slot 56.
- Slot 60 then sends a frame whose first segment leaves 63 bytes of its first turn, followed by
  segments of 3 bytes, which arrive 5 cycles apart. Its turn catches up with them while their link
  words are still queued. A gap of 0 to 15 cycles before the frame moves the cycle in which it
  catches up, and three of the 16 rounds reach the queued fit.

On scratch copies of the RTL the rounds tell the inversion from the design:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``dense``
   * - as committed
     - BENCH PASS
   * - compare inverted in every entry of both queues
     - ``BENCH FAIL slot 60 starts another turn while slot 56 waits with bytes since its last (test dense, cycle 12458)``
   * - inverted in entry 0 of bank 1 alone
     - fails the same way at cycle 13961
   * - inverted in entry 8 of bank 1 alone, as drawn
     - BENCH PASS, as do the other 11 runs

The drawn entry holds a word only when bank 1's queue has five live entries, which the ready and
room flags still allow, and two held-chain link writes and an update's splice enter it in one
cycle. The walk must then take the spliced cell in the next cycle, with under 64 bytes of its turn
left, and the held chain must start with a short cell at lane 0. Counted in every cycle of the 12
runs, neither queue ever held more than five entries (bank 1 at most four). With free inputs the
release engine alone reaches the case in 21 cycles (SymbiYosys BMC), so it is not equivalent, but
we found no stimulus through the ports. That check and the per-cycle counts are not kept in the
repository.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - all modules (85% needed)
     - control logic (70% needed)
   * - m10
     - fb37c86
     - 27 of 30 (two more proved equivalent by the harness)
     - 20 of 20

The 12 runs take 4.8 s of simulation, and line and branch coverage stay at 99.2%. The survivors are
the three of 17e7d90: the walker's fill term in ``view_end``, the release engine's ``!from_fetch``
term in ``issue_direct`` and ``entry_full[1][8]``.

At 0ae7daf
----------

The draw of 0ae7daf left three survivors. Each was applied by hand to a scratch copy of the RTL
and run against the bench and extra stimulus. The RTL is not changed for any of them.

- Release engine, ``!from_fetch`` inverted in ``issue_direct``. The earlier reading of this term
  as redundant holds only for a stuck-at-1 fault. The head invariant of ``make formal`` says that
  ``from_fetch`` and ``head_valid`` are never both high, so the inverted term makes ``issue_direct``
  constant 0. A cell taken from a channel's head is then read one cycle after its take, from the
  token queue, instead of in the cycle of the take. That costs a cycle on the normal path and is
  seen at the ports: the workload run gives 408.3 Gb/s against 410.6, and a part on the normal path
  of an idle block leaves egress 20 cycles after its ingress beat instead of 19. The specification
  (Pipeline, example 1) gives 19, and its old figure of 20 for this path was stale. The latency run
  now sends an empty END_STREAM frame, a QUIC part at ``E`` with a range held behind it and an empty
  FIN after its figure, and fails a part over 19 cycles. Each of the three takes 19 cycles on the
  RTL. The mutant fails the run::

      BENCH FAIL latency 20 cycles where the limit is 19 (test latency, cycle 1272)

- Stream engine, ``d_lane.valid`` stuck at 1 in ``is_credit``. The event queue's output register
  loads the stream engine's first event port whenever ``event_ready`` is high and nothing is
  stored, so the data of an idle event port follows that port in every such cycle. A bubble in the
  update stage keeps the fields of the lane ahead of it, and with the fault a bubble behind a credit
  operation drives the credit operation's event data onto that port. With ``event_valid`` low the
  mutant shows other values on ``event_code``, ``event_conn``, ``event_stream`` and
  ``event_value`` in every one of the 12 runs (``frames``: 2,469 of 15,581 idle cycles, first at
  cycle 2310 with ``event_code`` 0xC and ``event_conn`` 1 where the RTL shows 0). Compared cycle by
  cycle in ``frames``, ``slot_reuse``, ``workload`` and ``core_reset``, every other port value, and
  the event data whenever ``event_valid`` is high, are the same. The earlier note that the
  runs give the same event outputs in every cycle, valid or not, was wrong. The interface gives no
  value for the data of an idle port, and the RTL's own idle data follows internal ports (codes 0x1
  and 0xC appear there too), so no check from the documents can tell the two, and since the outputs
  differ the mutant cannot be proved equivalent either. It stays a survivor.

- Walker, ``!fill[l+9]`` stuck at 0 in ``view_end``. ``s0_fill`` is forced high in every beat but
  a packet's last, whatever ``tkeep`` says, so the term can only matter in a last beat or in the
  look-ahead, as argued at e05307a. Four more scratch runs of about 1,060 beats each, with padded
  and plain HTTP/2 headers starting at lanes 40 to 63 on four connections, packets cut at random
  (never between a padded header and its pad-length byte, whose outcome the reference model leaves
  open) and ingress gaps of 0 to 3 cycles before any beat, gave the same port values in every cycle
  for the RTL and the mutant (21,384 cycles). A Yosys equivalence of the walker against the mutated
  copy (``equiv_make``, ``equiv_simple -seq 2``) had proved 16,388 of 53,455 points when it was
  stopped after 20 minutes. ``equiv_induct -seq 1``, with the clock gates written as enables and
  the connection macro as its model, failed its joint induction step, then proved 21,921 of 55,626
  points one at a time and failed 88, all bits of ``view_end`` and of its copy ``lane_end``, before
  its limit of 25 minutes. The mutant's own ``view_end`` differs, and the masking further on rests
  on facts of reachable states that an induction from any pair of equal states does not have. It
  stays a survivor, argued and not proven.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - all modules (85% needed)
     - control logic (70% needed)
   * - m11
     - 1590822 (RTL of 0ae7daf)
     - 29 of 30 (one more proved equivalent by the harness)
     - 19 of 20

Run m11 is ``signoff run signoff/potoo_fdm.toml -j 2 --only lock,design,bench,mutants,coverage``
on 1590822. It passed 16 of 16 bench items with 410.6 Gb/s and 15 cycles, and line and branch
coverage stay at 99.26% and 99.16%. The lock check had nothing to compare (N/A). The survivors
are the walker's fill term and the stream engine's ``is_credit``.
