Workload throughput and latency
===============================

The first bench that passed all eleven runs (commit 371bb3b's RTL with two headers per beat)
measured 195.7 Gb/s on the workload against the goal of 400, and 31 cycles on the latency run
against 15. Probes in a copy of the bench (not committed) counted, over the 10,845 cycles of the
workload:

.. list-table::
   :header-rows: 1

   * - where
     - cycles stalling the unit above
   * - walker stalls ingress
     - 5,636
   * - payload writer stalls the walker
     - 5,612, of which 3,955 with no cell offered
   * - stream engine stalls the writer
     - 2,251
   * - release stalls the stream engine
     - 254

The pool held 72 free cells on average, so cells were held up in the release engine. The wait
queue was busy 98% of the time while 1.2 of the 16 channels were busy. The payload writer always
tried bank 0 first, so a long frame's own writes kept winning its bank's macros over the release
engine's reads of the same frame.

Fixes (commit 7389cdb): the writer tries the bank it wrote last as the second choice, so writes
alternate banks, and an idle release engine takes the channel that is being appended in the same
cycle. The bench then returned credit for egress seen after ``rst_n`` fell, for records that the
reset clears, and ``core_reset`` failed on an unexpected ``PROTOCOL`` event; the bench no longer
returns credit for such egress.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - goal
   * - ``bench_sustained_gbps``
     - 195.7
     - 265.3
     - 400
   * - ``bench_latency_cycles``
     - 31
     - 20
     - 15

Both goals are still missed. The limit now sits at the stream engine's input, which takes one part
per cycle and lets credit returns take turns with beats. The latency is the sum of the stages in
the specification's pipeline table: the walker takes five cycles and the stream engine six.

Stall causes after the pipeline changes
---------------------------------------

The later RTL (commit 802b471) measured 263.6 Gb/s and 20 cycles. We probed a copy of the bench
again (not committed) over the workload's figure window of 8,022 cycles, in which 3,903 ingress
beats carry 241,611 bytes. At one beat per cycle that traffic would give 539 Gb/s, so the workload
itself can reach 400 Gb/s. Of the beats that reached the stream engine, 212 of 4,029 (5%) carried
two parts and 125 ingress beats held two headers and were taken twice by the walker.

Ingress stalled in 4,070 cycles, and in nearly all of them the stall came down from the stream
engine's input, where a waiting beat was held back as follows:

.. list-table::
   :header-rows: 1

   * - cause at the stream engine's input
     - 802b471
     - wait queue drained
     - credit pairs
   * - credit operation took the lookup
     - 3,034
     - 1,558
     - 781
   * - lookup waits for a possible slot free ahead (credit or stream end)
     - 668
     - 782
     - 788
   * - second part of a beat in the split
     - 152
     - 145
     - 130
   * - frame start cut off behind a stream end
     - 59
     - 59
     - 59
   * - release engine not ready
     - 56
     - 57
     - 28
   * - compare redone
     - 1
     - 20
     - 9
   * - ingress stall cycles in all
     - 4,070
     - 2,723
     - 1,875
   * - ``bench_sustained_gbps``
     - 263.6
     - 316.8
     - 361.5

The payload writer never waited for cells or macros, and the walker held its beats for re-takes in
about 200 to 270 cycles in each run. Credit returns were the real cost, and they came from the
release engine: 3,268 returns arrived in the window, one per egress turn, and 2,865 of them only two
cycles after the one before, which is as fast as the bench returns credit. Egress turns were 73
bytes long on average because 2,761 of the 4,221 cells had passed through the wait queue. Once the
wait queue held a cell, every append joined it, so each cell needed two updates of the release
engine's one per cycle, and the queue never emptied again. The release engine then ran at half a
cell per cycle, every channel ran dry after each cell, and each dry turn brought one more credit
return to the stream engine.

The first fix lets the wait queue empty before any append joins it (commit cc9b2ae); the wait queue
then took 4 cells in the window, and the turns grew so that 1,630 returns came back. The second fix
puts returns of one slot that come within three cycles into one credit operation. Alone it lost
throughput (242.9 Gb/s), because the faster input pushed the release engine into its half-rate state
and emptied the pool. With both, 915 returns came back as 790 credit operations.

Both goals are still missed. What remains is one credit operation per egress turn of another slot,
and the lookups that wait up to four cycles behind a stream end or a credit return of their
connection. A lookup that has no frame start could skip that wait; we tried it in the probe copy and
it gave 364.7 Gb/s, too little for a change to the pipeline model. The latency of 20 cycles is
unchanged: ingress 1, walker 5, payload write 1, stream engine 6, release 2, payload read 3,
realigner 1 and egress 1, traced cycle by cycle on a one-beat frame.

Changes to the first return of a pair were tried by hand in a copy of the RTL, against the credit
run: each was caught once that run had its cases for a first return that frees the slot, on a
closed slot, at the largest window, above a lowered initial window, and a frame just past the
connection credit afterwards. A first return that frees the slot while the pair's record comes from
the result ahead of it in the pipeline is not reached by any case. Its select is the one the sum for
the pair already uses. The pipeline model was not extended to pairs, and no synthesis or placement
has been run on the new stream engine.

Lookup waits, side returns and the release skid
-----------------------------------------------

At 4d424b9 the workload measured 361.5 Gb/s with 1,875 ingress stall cycles. We probed a copy of
the bench again (not committed) over the figure window. The two large causes at the stream engine's
input were 781 cycles in which a credit operation took the lookup and 792 cycles in which a lookup
waited for a possible slot free ahead. Of the waits, 704 held a frame start and 108 had a credit
operation ahead, so nearly all of them came from stream ends. In the workload every stream of a
connection opens before any ends, so the frame behind a stream end always found its own slot by tag
and never needed the free.

The first change (commit 34b5cb4) makes a lookup wait only when the free can change it: a frame
start that finds no open slot by its tag, or a part that finds a slot that an operation ahead may
free. The waits fell to 9 cycles, and the figure rose to 396.2 Gb/s. The outcome of every lookup is
the one it had before, so the bench shows the change only by its rate: the latency run now sends
eight packets with three stream ends each and allows one stall for each beat with two parts (24).
The old rule stalled 90 cycles there.

For the credit operations we weighed the two ways of taking them off the engine's input:

- A credit operation beside a part, on the bank that the part does not use. The record banks have
  the ports for it, but the connection record does not. It has one read and one write port, and a
  part and a credit of different connections would need two of each. Restricted to the part's own
  connection, the probe found a part within eight cycles after only 8 of 692 returns.
- Returns held per slot and applied in idle cycles or in the slot's next update. After the first
  change the lookup stage was idle in 34 cycles of the window, and a part of the returned slot came
  within eight cycles after only 3 of 692 returns.

Neither pays in this workload. What the probe did find is that 128 of 692 returns came within six
cycles of a return of another slot of the same connection in the other bank. The second change
(commit d5d2015, Icarus forms in 0c93aa1) lets such a return ride in the credit operation as a side
return, read and written through the other bank's ports. This is the first option restricted to
one connection and to credit operations, which keeps to one access of the connection record. In
the workload 100 operations carried a side return, and credit operations fell from 692 to 592. The
same commit adds the release skid, which lets the engine hand on one output while the release
engine is not ready.

.. list-table::
   :header-rows: 1

   * - cause at the stream engine's input (cycles)
     - 4d424b9
     - 34b5cb4
     - 0c93aa1
   * - credit operation took the lookup
     - 781
     - 669
     - 571
   * - lookup waits for a possible slot free ahead
     - 792
     - 9
     - 6
   * - second part of a beat in the split
     - 130
     - 146
     - 147
   * - frame start cut off behind a stream end
     - 59
     - 59
     - 59
   * - pipeline stalled (release engine not ready)
     - 37
     - 356 (355)
     - 408 (407)
   * - credit returns, credit operations
     - 915, 790
     - 692, 692
     - 692, 592
   * - ingress stall cycles in all
     - 1,875
     - 1,364
     - 1,315
   * - ``bench_sustained_gbps``
     - 361.5
     - 396.2
     - 398.2

The goal of 400 Gb/s is still missed, and the limit has moved to the release engine. In the cycles
in which its append queue was full, the head of the wait queue waited for a channel while all 16
were busy, and egress was valid in 86% of them. These stalls come in runs of 9 to 32 cycles, so a
skid of one output gains little. The credit operations' gain went mostly into them: the 98 cycles
that credit operations no longer took became 2.0 Gb/s. As a bound, a copy of the RTL that took credit
operations only when no beat waited measured 416.8 Gb/s, and 406.1 with the old lookup waits. That
copy leaves returns waiting until ingress ends, so it shows only what the credit operations still
cost. Holding returns longer for side returns (4 to 15 cycles in place of 3) moved the figure
between 398.2 and 401.5 Gb/s without a trend, so the hold stays at three cycles. The latency run
still measures 20 cycles.

The new orders of events are in the credit run: a side return on an open slot, on a closed slot,
one that frees its slot, one that saturates the window, a part of the side slot just ahead of the
credit operation and just behind it, and a credit operation whose own slot is the side slot of the
one ahead. Hand-made mutants of each wait, of the side sum into the connection credit, of the side
free and of the bypass removal each failed the credit run. The pipeline model now has side returns
and keeps results in the bypass until a newer one arrives, as the RTL does. It passes, and it fails
without the side waits or without the bypass removal. The stream engine alone was read into Yosys and synthesized to
its generic gates, at 4d424b9 and at 0c93aa1, outside the flow: 23,442 and 25,247 cells, 5,007 and
5,564 flops, and a longest path of 102 AND levels in both, from the update into the newest result.
That is no timing figure. The block's flow has not run on this RTL, so the placed timing of the
lookup's new wait logic and of the side record path is unknown.

Payload reads lost to writes
----------------------------

At 05b5292 the workload measured 398.2 Gb/s. We probed a copy of the RTL (not committed) over the
figure window of 5,311 cycles. The release engine had a cell to take in 5,289 of them and took
4,221 cells, so it was busy from the first cell to the last. It took nothing in 1,068 cycles, 992 of
them because all four tokens were waiting for their payload reads. A read lost its macro to a
payload write in 1,011 cycles and was repeated in the next, and since the engine never idled, each
loss cost a cycle of the whole window. Behind that deficit the channels filled: all 16 were busy in
801 cycles, and ``rel_ready`` was low in 529, in 400 of them with every channel busy. The last egress
beat left 75 cycles after the last append, so the release engine set the end of the window.

More channels do not remove the deficit. Copies of the RTL, each run once on the workload (not
committed), gave:

.. list-table::
   :header-rows: 1

   * - copy
     - ``sustained_gbps``
     - what the probe showed
   * - 05b5292 as it is
     - 398.2
     - 1,011 reads lost, all 16 channels busy in 801 cycles
   * - 32 channels
     - 397.8
     - 997 reads lost, all 32 channels busy in 647 cycles
   * - payload macros with a read port beside the write port
     - 403.8
     - no read lost, at most 3 channels busy, 1,413 turns against 692, so twice the credit returns
       and the stream engine's input sets the limit
   * - writer avoids the bank being read
     - 379.7
     - consecutive reads are mostly in different banks, so this aims at the next read
   * - writer avoids the bank being read only after a lost read
     - 403.4
     - 962 reads lost
   * - writer avoids the bank of the next read, taken from the release engine's issue logic
     - 407.7
     - 138 reads lost, 1,316 turns, the stream engine's input sets the limit

The fix (commit ed44168) changes only which bank the payload writer tries first. It reads the
request registers at the macros (``pay_rd_en``). After a read that lost, the writer tries the other
bank, because the read is repeated. After any other read it tries the bank being read, because in
the probe a read that was not lost was followed by one in the other bank in 3,855 of 4,233 cases.
With no read it keeps the old order and tries the bank not written last first. When only one bank
will do, the writer takes it, and writes still win the macros over reads. The choice starts from
flops. The exact next read would have needed a path from the release engine's issue logic into the
writer's bank choice, and in the copy above it gained less, because with few reads lost the turns
grew short again.

.. list-table::
   :header-rows: 1

   * - figure window
     - 05b5292
     - ed44168
   * - cycles
     - 5,311
     - 5,119
   * - reads lost to writes
     - 1,011
     - 828
   * - release engine took no cell
     - 1,068
     - 876
   * - ``rel_ready`` low
     - 529
     - 318
   * - all 16 channels busy
     - 801
     - 450
   * - ingress stall cycles
     - 1,315
     - 1,146
   * - ``bench_sustained_gbps``
     - 398.2
     - 413.1

After the fix, a read that was not lost was followed by one in the other bank in 3,285 of 4,198
cases. Of the 828 reads still lost, 685 came right after a read in the same bank, where the writer
had aimed at that bank, and 23 were repeats of a lost read. The workload generator with seeds 1 to 5 in
place of 8 (vectors not committed) gave 402.3, 399.8, 401.2, 397.7 and 401.6 Gb/s at 05b5292 and
413.0, 410.9, 412.6, 409.1 and 410.1 at ed44168.

``make bench`` at ed44168 (``signoff run signoff/potoo_fdm.toml --only lock,design,bench,mutants,coverage``,
on four cores) passed 16 of 16 bench items, caught 28 of 30 mutants with two proved equivalent and
20 of 20 in control logic, and covered 99.2% of lines and branches. The two survivors are the ones
already listed. It reported::

    figures: bench_sustained_gbps=413.1 bench_latency_cycles=20

The latency run still measures 20 cycles. ``make formal``, ``make reset-xcheck`` (906 samples, all
known), ``make model-check`` and ``make vectors-check`` passed. The reference model has no banks, so
the vectors did not change.

We read the RTL into Yosys outside the flow (``read_slang``, the macros as black boxes) and
synthesized it to generic gates:

.. list-table::
   :header-rows: 1

   * - generic cells
     - 05b5292
     - ed44168
   * - writer alone, ``synth -flatten``
     - 2,699 (1,190 flops)
     - 2,704 (1,190 flops)
   * - block, ``synth -flatten``
     - 144,173
     - 144,510
   * - block, hierarchy kept: writer
     - 2,696
     - 2,670
   * - block, hierarchy kept: release engine
     - 21,375
     - 21,375
   * - block, hierarchy kept: frame walker
     - 58,626
     - 58,732
   * - block, hierarchy kept: all
     - 146,997
     - 147,077

The frame walker's RTL did not change, so differences of about a hundred cells between these two
runs are the synthesis's own spread. The flow has not run on this RTL. The request registers stand
beside their macros, so the placed timing of their new path into the writer's bank choice is
unknown.

Latency of 15 cycles
--------------------

At 21eb449 the latency run measured 20 cycles for every frame against the interface note's 15. The
specification's latency budget reaches 15 with three changes, which we made one at a time and
measured with the quick Verilator build of the bench (the same sources and switches as
``make bench``) and its ``+verbose`` latency lines. The frames are HTTP/2 DATA frames of 1, 40,
100, 700 and 1,500 bytes on connection 50 (new stream 3, then stream 3 three times, then new
stream 1) and QUIC STREAM frames of 1, 50 and 600 bytes on connection 51 (new stream 0).

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - latency per frame (cycles)
     - ``bench_latency_cycles``
     - workload (Gb/s)
   * - 21eb449
     - none
     - 20 20 20 20 20, 20 20 20
     - 20
     - 413.1
   * - d76b01b
     - lookup beside the payload write
     - 19 19 19 20 20, 19 19 20
     - 20
     - 413.1
   * - 4316438
     - hand-off from the compare stage, open streams only
     - 19 15 15 16 20, 19 15 16
     - 20
     - 413.1
   * - 4c37a46
     - ``STREAM_OPEN`` at the split, new streams handed over too
     - 15 15 15 16 16, 15 15 16
     - 16
     - 410.3
   * - dbfdd62
     - writer's bank away from a hand-off read
     - 15 15 15 15 15, 15 15 15
     - 15
     - 412.4

Frames longer than a beat stayed one cycle above the rest after the hand-off. A probe of the run
showed the first read of such a frame losing its macro to the payload write of the frame's fifth
beat at T+11, and being repeated a cycle later. The writer chose that write's bank a cycle before
from the reads at the macros, which did not yet show the hand-off read, so it now takes the stream
engine's read request as its first preference. New streams stayed at 19 and 20 until their open
moved to the split, because a slot's first cell waits for its open events to leave the event port.

The bench's new cases were seen to fail on broken copies of the RTL before they were committed:
without the output-stage condition of review row B1 the latency run failed with ``egress slot 200
byte 0 of segment 3155 is b7, expected ca``, with a hand-off in a cycle in which the part stays
(row B2) it failed at segment 3179, without the split's wait for the ports of a side return runs
``slot_reuse`` and ``workload`` failed (``drain 40 timed out: slot 5 has no WINDOW_UPDATE`` and the
watchdog), and without the writer's preference the latency limit failed with ``latency 16 cycles
where the limit is 15``. With the open at the split and without the merged wait for a slot's old
end beat, run ``reopen`` failed with ``STREAM_OPEN of slot 115 before the last egress beat of its
previous stream``, so review row B3 rests on that wait.

``make bench`` (``signoff run ... --only lock,design,bench,mutants,coverage``), ``make formal``,
``make reset-xcheck``, ``make model-check`` and ``make vectors-check`` passed at d76b01b, 4316438,
e5c205d, the merge of the RTL fixes (bb30e20) and 17e7d90, with 16 of 16 bench items, 27 of 30
mutants caught (two more proved equivalent) and 20 of 20 in control logic. The three survivors are
those listed in pending. At 17e7d90 ``make bench`` reported::

    figures: bench_sustained_gbps=412.4 bench_latency_cycles=15

Commits 4c37a46 and dbfdd62 were measured only with the quick build, and the routing lock held
``make bench`` to one thread for the last run. A first ``make
reset-xcheck`` of the lookup change failed in Icarus (``netmisc.cc:382: failed assertion``) on a
member assignment to an element of a packed struct array, which was rewritten through a local
variable before the commit. ``make model`` passed at 215ecf9 (reassembly 4.73 M states in 62 s,
stream pipeline 2.64 M states in 159 s, four threads).

None of this RTL has been synthesized or placed. The routing lock held during the last checks, so
no synthesis was run for cell counts. Four new paths are untimed: the stream engine's stall into
the payload writer's output and skid enables (the move that frees the writer's output register),
the early read valid into the writer's bank preference, the split's open events into the event
queue's first two ports, and the in-order decision beside ``d_pre``.
