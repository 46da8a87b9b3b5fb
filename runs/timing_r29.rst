r28 and r29: the payload pairs by half
======================================

Runs r28 and r29 place the RTL of 87f977b on the outline of 0d9fe5f, from one synthesis, with the
stages of dadbb5e. r28 keeps the floorplan of r27, a facing pair of payload macros per bank. r29
takes the floorplan of 95fbba2, in which each pair holds one half of both banks (macros 0 and 2 in
the west pair, 1 and 3 in the east one). Both placed on seven threads side by side. Figures are
the stages' own reports, placement estimates at the slow corner.

Cause
-----

r27's global-route stage needed 60 congestion iterations (158.6 minutes) to bring the overflow
to 22, all of it horizontal over the two inner payload macros (r27's run record). Only M6 runs
horizontally over a macro, and the macro's 256 read pins lie in its lower 37 um. With a pair per
bank, three buses crossed the inner macros: both write halves, since ``pay_wr_data`` gives the
same half to macro ``m`` and ``m + 2``, and bank 0's 512 read bits, which meet bank 1's in the
release engine's bank select. With a pair per half, each write half ends in one channel and each
bank select has both of its inputs in that channel, so only one write half and one half of the
selected read data cross the inner macros, and neither is tied to the read pins' height.

Synthesis and placement
-----------------------

Synthesis took 11.7 minutes and gave 529,783 cells, as in r27. Both floorplans read 52.0%.
r28 reproduces r27's placement on seven threads to the printed figure (72,140 buffers in the first
timing-driven repair, -638.41 ps, TNS -3,728.9 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - r28 (pairs by bank)
     - r29 (pairs by half)
   * - placement, minutes
     - 62.7
     - 62.1
   * - HPWL after detailed placement, um
     - 3,858,752
     - 3,783,991
   * - design area, um2
     - 92,959
     - 92,882
   * - worst setup slack, ps
     - -638.4
     - -618.5
   * - TNS, ns
     - -3,728.9
     - -3,191.9
   * - floorplan check
     - one miss: a clock gate 21.4 um from its sinks
     - every item passes, worst clock gate 14.4 um from its sinks
   * - global route, two congestion iterations: overflow
     - 6,032 (M4 4,857, M6 987, M2 188)
     - 155 (M4 117, M6 38)
   * - wirelength of that route, um
     - 5,397,984
     - 5,288,047

The two-iteration routes are analysis runs on the placed databases (clock net not yet built, M2 to
M7, the layer adjustments of the global-route stage), 2.6 and 2.2 minutes on two threads. Their
congestion, in red over the layout, is in ``img/grt2_r28.png`` and ``img/grt2_r29.png``: r28 has
r27's picture, the inner macros' lower halves full, and r29 has a few lines over the two inner
macros.

r29's worst paths are r27's families: ``floor_write`` into ``b_floor_hit`` (-618.5 ps), the
floors' write bypass into ``wk_floor`` (-462.0 ps) and ``job_bank`` into ``job_refund_bytes``
(-410.9 ps). The floorplan change does not touch them.

A full global route of r29's placed database with the stage's 30 iterations (analysis run, four
threads) ended without overflow after seven extra iterations, in 49.3 minutes::

  M4             5258321       1865749           35.48%             0 /  0 /  0
  M6             3962058        528530           13.34%             0 /  0 /  0
  Total         26391816       7461190           28.27%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 5305773 um
  [INFO GRT-0303] Global routing runtime = 00:49:19

Most of those minutes went to the router's three-dimensional maze phase after the extra iterations
(a stack sample stood in ``FastRouteCore::mazeRouteMSMDOrder3D``). This route has no clock tree,
so it is not the stage's figure. Picture of r29's placement: ``img/place_r29.png``.

Tree stage
----------

r29's tree stage (``4_cts.log``, eight threads) took 41.4 minutes::

  clk leaf buffers: 3091, 3091 of them free of clock gates
  port taps: 9 of 9 groups
  [INFO RSZ-0038] Inserted 20934 buffers in 10165 nets.
  worst slack min -191.7
  worst slack max -752.6
  tns max -7197022.5
  clk port registers: 1990, mean 526.6 ps at SS (all registers 497.0)
  earliest u_release.skid_data[16]$_DFF_P_ -55.6 ps, latest u_ingress.skid_data[118]$_DFF_P_ +39.5 ps from that mean

The built tree reads -752.6 ps (r27: -844.8 ps) and hold -191.7 ps (r27: -136.6 ps), estimates.
The earliest port register is 55.6 ps before the mean, over the 45.7 ps limit; the latest is
within it.

Setup repair
------------

The first start of the setup stage (``4_cts_setup.log``, stages of 06465d5) repaired the worst
fifth of the endpoints in 65.2 minutes::

  [INFO RSZ-0099] Repairing 8327 out of 41638 (20.00%) violating endpoints...
      final |      86 |    5383 |      206 |      9 |   266 |    +0.0% | -448.381 |  -574660.6 | -5287607.5 |  38327 | u_stream_engine.b_floor_hit\[1\]$_DFF_P_/D
  [WARNING RSZ-0062] Unable to repair all setup violations.

So -752.6 ps became -448.4 ps (TNS -5,287.6 ns), the floors' match still the worst endpoint
(r27: -473.5 ps at the same point). Its useful skew then stopped::

  [WARNING STA-0363] pin 'credit_ready' not found.
  Error: cts_setup.tcl, 85 Empty command name ""

The output port ``credit_ready`` had become one of the failing endpoints that the useful skew
reads, and the script took every endpoint for a register pin. No database was written. 72d842d
skips ports there, and the stage was started again from ``4_cts_tree.odb``. The second start
(72d842d, eight threads, beside the analysis run below) repeated the repair to the same final row
in 73.5 minutes, and its useful skew ended the stage at 82.0 minutes::

  useful skew round 1: 1697 buffers, 9346 registers
  useful skew round 2: 2159 buffers, 8670 registers
  useful skew round 3: 2488 buffers, 7820 registers
  worst slack max -413.9
  tns max -4840016.0

So r29 leaves its setup stage at -413.9 ps (TNS -4,840.0 ns) against r27's -431.4 ps (TNS
-4,198.5 ns), estimates. Its hold stage had just started when the runs on the machine were stopped, so
r29 has no ``4_cts.odb``.

Detailed-routing memory
-----------------------

r27's analysis run of the routing stage's settings grew past 42 GB within the first tenth or so of
its first iteration. A common cause of such growth is glibc's heap keeping freed memory when its
mmap threshold rises with large frees, so a second analysis run fixed that threshold
(``MALLOC_MMAP_THRESHOLD_=131072``). It ran the stage's first step (workers of 16 gcells) on seven
threads, beside r29's setup repair, on a two-iteration global route of r29's ``4_cts_tree.odb``
(overflow 175)::

  [INFO DRT-0267] cpu time = 04:05:35, elapsed time = 00:36:48, memory = 3843.92 (MB), peak = 4244.88 (MB)
  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 10% with 0 violations.
      elapsed time = 00:12:47, memory = 28843.32 (MB).

Resident memory went from 11.1 GB at the start of the iteration to 29.3 GB 13 minutes later,
about 1.4 GB a minute, and the run was stopped there to keep the setup repair beside it alive. So
the fixed threshold does not stop the growth, which agrees with the router keeping every finished
worker of a batch until the batch ends. At this rate the first batch, a quarter of the die, does
not fit 47 GB. Whether smaller workers with the router's cap on workers per batch fit was not
tried; the router's Tcl command has no setting for the batch size.
