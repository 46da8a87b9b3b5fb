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
