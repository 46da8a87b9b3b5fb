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
