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
