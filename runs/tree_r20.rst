r20: tree stage with the port-register moves in passes
======================================================

We took r20's placement (a9b48e2, ``timing_r19.rst``) through scan stitching and the tree stage of
b2261d1 on four threads. Stitching took 36 minutes. The tree stage reached the end of its setup
repair after 103 minutes and then stopped on a Tcl error. A comment in the script file had been
reworded while the stage was running, and the code was otherwise that of b2261d1. OpenROAD reads
its script as it goes, so the next command was read from a shifted offset (``can't read
"skeold"``). A second run of the same commit from a frozen copy of the scripts was started
afterwards and had not finished when this record was written, so no ``4_cts.odb`` exists yet.
Figures are placement estimates at SS in the functional mode.

Cause
-----

The clone raising and the port taps timed the whole design again for every try. Each try was an
``estimate_parasitics -placement`` followed by a full timing update, and on r20 one such update
takes about two minutes. r20 has 48 clones with port registers more than 30 ps late and 10 leaves
with late port registers. The raising tried 108 nets for those clones and the taps tried 20, so
one update per try comes to about 128 updates, or over four hours.

Fix
---

- Each step now moves every one of its groups one level up in the same pass. Then it estimates
  the parasitics and updates the timing once, reads each group's mean arrival and keeps the
  groups that came nearer the mean.
- A group that stops goes back to its best net, or to its leaf, before the next pass. That is
  what the one-at-a-time loop did.
- The groups' arrivals on their leaves are read once, before any tap is made. Because all groups
  move together, a try now sees the other groups' loads at their current level, not at their
  final one. This is the one change in what the steps decide.
- The stage prints the time at the end of each step. After its hold repair it reports hold, setup
  and the spread of the clk port registers about their own mean.

Result
------

The tree stage split 125 clock gates into 1,041 clones and built the tree over 31,493 clk sinks
and 1,582 leaf buffers (1,811 clock buffers, depth 10). Other cells added were 12 macro taps,
2 reset taps, 14 feed repeaters and 88 buffers from ``repair_clock_nets``. Nineteen of the 144
branch buffers were moved, and 33 leaves of mostly gates were fed one level higher::

  port registers: 2023, late on 10 leaves and 48 clock gates
  clock gates raised to level 1: 48 tried, 48 nearer the mean
  clock gates raised to level 2: 48 tried, 12 nearer the mean
  clock gates raised to level 3: 12 tried, 1 nearer the mean
  clock gates raised for late port registers: 48 of 48
  late port registers below a clock gate before the raise: 1288, latest u_ingress.skid_user\[16\]$_DFF_P_ at 51.0 ps
  port taps, level 1: 10 tried, 10 still nearer the mean
  port taps, level 2: 10 tried, 0 still nearer the mean
  port taps: 4 of 10 groups

The raised clones hang on six nets and leave their late registers between -15.3 and +23.0 ps of
the clock's mean. The four taps that were kept stand at 13.9 to 38.5 ps, and the six groups that
went back to their leaves stand at 16.9 to 25.4 ps. All of these are group means, not single
registers. The stage's skew report followed::

  Clock clk
   506.95 source latency u_ingress.skid_open[7]$_SDFFCE_PN0P_/CLK ^
  -294.02 target latency u_ingress.g_gate[4].u_skid_gate.u_icg_clone1/CLK ^
   200.74 setup skew
   371.83 source latency u_ingress.ig_data[416]$_DFF_P_/CLK ^
  -557.17 target latency u_frame_walker.ig_skid_data[416]$_DFF_P_/CLK ^
  -235.87 hold skew
  clk period_min = 1168.56 fmax = 855.76

``repair_design`` found 6,423 slew violations. It inserted 11,594 buffers in 5,412 nets and
resized 1,326 cells. The setup repair started at -231.7 ps on 17,335 endpoints and ended at
-20.2 ps::

         0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -231.711 |   -59593.3 |  -791902.0 |  17335 | u_stream_engine.g_slot_id\[2\].id\[0\]$_DFFE_PP_/D
      final |     128 |    5571 |      387 |     22 |   202 |    +0.1% |  -20.217 |   -11090.1 |    -5072.7 |   1891 | u_stream_engine.hand_valid$_SDFF_PP0_/D

.. list-table::
   :header-rows: 1

   * - step (minutes)
     - start
     - length
   * - read, gate split, tree, clones hung, macro taps
     - 0.0
     - 2.0
   * - apb_clk leaves, branches, reset taps, feeds, root wire
     - 2.0
     - 0.8
   * - constraints after the tree (clock means)
     - 2.8
     - 2.7
   * - port registers found and measured
     - 5.5
     - 2.0
   * - clone raising, three passes
     - 7.5
     - 5.7
   * - port taps, one read and two passes
     - 13.2
     - 6.2
   * - skew report and ``repair_design``
     - 19.4
     - 3.8
   * - setup repair
     - 23.2
     - 79.8

.. list-table::
   :header-rows: 1

   * - clone raising and port taps on r20
     - one try at a time
     - one pass per level (this run)
   * - timing updates
     - 128 tries, plus a read for each group
     - 6 (3 passes, 1 read, 2 passes)
   * - time
     - about 4 hours (128 updates at about 2 minutes)
     - 11.9 minutes

The second run made the same decisions at every pass and took 5.8 and 6.5 minutes for the two
steps.

Unchecked
---------

- The old loop was not run on r20. Its time is the number of tries in this run multiplied by the
  time of one pass, so it is an estimate. Its decisions on r20 may also differ from those above.
- The useful skew, hold repair, detailed placement and the closing reports have not run. There
  is no hold figure, no port-register spread after the repairs and no ``4_cts.odb``. The closing
  report was run once on ``3_stitch.odb``, before any tree, only to see that it runs.
- The setup repair now takes 80 of the stage's 103 minutes, so it is the next step to shorten.
- Nothing here was routed or signed off.
