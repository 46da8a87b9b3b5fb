Incremental ECO routing on r10's repair
=======================================

The ECO routing stage routed the whole design again from guides, and on r10 that took setup from
+20.0 ps (the repair's estimate) to -155.0 ps with 680 pins over the slew limit, because the
untouched nets were routed differently. The stage now keeps the wires of every net that the
repair left alone and routes only the nets without wires (4,420 on r10: the 3,533 that the repair
ripped up, the nets of its new cells and a few that never had wires), in the router's incremental mode (ripup mode 3) for the
first two steps and in its marker repair after that. A kept net whose pin loses its access point
(DRT-1231) is ripped up too and the routing started again. The thread count is pinned at 6.

We ran it on r10's ``5_3_eco.odb`` (hard links in a build folder of its own) through ORFS::

    cd /opt/orfs/flow && /usr/bin/time -v make DESIGN_CONFIG=.../flow/config.mk \
      WORK_HOME=<build>/flow NUM_CORES=6 DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
      run RUN_SCRIPT=.../flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route

Each run was stopped by a watch on the job's resident memory at 28 GB, the limit beside the other
layout runs, in the first routing step. No run reached the routed database or the report.

Memory
------

Pin access took 12 minutes at 6 threads, and the router held 7.1 GB when its first step began.
From there memory rose with every worker finished in a batch, fell back to about 19 GB when a
batch ended, and rose again in the next::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:01:31, memory = 18494.48 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:04:04, memory = 23318.74 (MB).
        Completing 30% with 1391 violations.
        elapsed time = 00:08:41, memory = 23827.30 (MB).
        Completing 40% with 1391 violations.
        elapsed time = 00:11:37, memory = 25697.86 (MB).

.. list-table::
   :header-rows: 1

   * - run
     - workers (gcells)
     - first step reached
     - router's memory
     - peak of the job
   * - full routing from guides (r10, 14 threads)
     - 11
     - complete, 65 minutes in all, 4 markers
     - 37.1 GB after the first step
     - 46.9 GB
   * - incremental, 6 threads
     - 11
     - about 15%, stopped after 3.6 minutes
     - 20.3 GB at 10%
     - 28.4 GB
   * - incremental, 6 threads
     - 40
     - 40 to 50%, stopped after about 12 minutes
     - 25.7 GB at 40%
     - 28.3 GB
   * - incremental, 6 threads, ``MALLOC_MMAP_THRESHOLD_=1048576``
     - 40
     - 40 to 50%, stopped after about 11 minutes
     - 25.3 GB at 40%
     - 28.2 GB

The router builds a worker over every part of the die in its first step, also in incremental
mode, and keeps the workers of a batch until the batch ends. A batch is one of four
checkerboard classes, a quarter of the die, or 1,024 workers if there are more. With workers of
11 gcells the job grew by about 0.63 MB for every square micron of worker box, the 2 um margin
round each box included, which projects to about 40 GB for the step. Workers of 40 gcells carry
less margin (about 28,000 um2 a batch against 53,000), and their first batch peaked at 25.8 GB.
The second batch started from 19 GB, not from 7 GB, and passed 28 GB. A smaller mmap threshold
for the allocator did not change that (26.6 GB for the first batch, 19.1 GB between batches), so
the memory between batches seems to be held by the router rather than lost to the allocator. Workers smaller
than 11 gcells only add margin until the 1,024 limit caps a batch (about 33,000 um2 at 3
gcells). By this measure no size brings the step under about 24 GB on this die.

Results
-------

.. list-table::
   :header-rows: 1

   * - 
     - ECO repair (estimate)
     - full routing (r10)
     - incremental routing
   * - setup at SS
     - +20.0 ps
     - -155.0 ps, TNS -0.45 ns
     - not reached
   * - hold
     - 
     - +8.0 ps
     - not reached
   * - pins over 100 ps
     - 
     - 680
     - not reached
   * - markers
     - 
     - 4
     - 1,391 at 30% of the first step
   * - time
     - 15 minutes
     - 65 minutes at 14 threads
     - stopped after 18 to 26 minutes in all

Not checked
-----------

- No run finished, so the script's steps after the first (the incremental second step, the
  marker repair at workers of 40 gcells), the DRT-1231 restart, the count of kept nets that the
  marker repair rerouted, the antenna check, the extraction and the stage's report have not run
  on this design. The DRT-1231 restart has never been seen to act.
- Whether the worst paths after routing run through new or kept nets is open.
- The first step's peak with the machine to itself is not known. The trend of the second batch
  points to 30 to 32 GB at 40 gcells, below the full routing's 46.9 GB, but that is not measured.
- Thread counts other than 6 were not tried on this database.
