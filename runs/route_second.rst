Second routed pass (run r2)
===========================

Run r2 carried the sixth-round RTL (commit 1327fe0, placed as p11) through scan stitching, the
clock tree, global and detailed routing, fill and GDS, and then through a full sign-off run. The
stage scripts are those of the commit that records this run. As in r1, setup was not repaired after
placement, because the netlist still misses by more than repair recovers, and hold was repaired at
both corners.

Detailed routing memory
-----------------------

Run r1 stopped in the router's first iteration at 36 GB, with the memory rising faster than the
progress. Four probes on one database (the CI placement of 1327fe0 with its own tree and a global
route, 554 x 426 gcells, pin access saved once) found the cause. The memory follows the number of
workers started, not the thread count, and falls back only when a batch ends::

    4 threads, workers of 7 gcells:   Completing 10% with 0 violations.
                                      elapsed time = 00:05:58, memory = 20513.57 (MB).
    r1, 8 threads, 7 gcells:          elapsed time = 00:04:19, memory = 19757.07 (MB).

.. list-table::
   :header-rows: 1

   * - probe
     - worker size (gcells)
     - workers started
     - memory (GB)
     - per worker (MB)
   * - c (verbose 2, 4 threads)
     - 7
     - 0, 201, 289
     - 5.0, 11.2, 14.1
     - 32
   * - d (verbose 2, 4 threads)
     - 11
     - 18, 94
     - 6.2, 9.2
     - 39.5

The router keeps each finished worker until its batch ends, and a batch takes up to 1,024 workers of
one quarter of the die (every other worker in x and y). Fitted to the two sizes, a worker holds
about 25 MB whatever its size, plus 0.27 MB per square micron of its box. With workers of 7 gcells
a quarter has 1,220 workers, so its first batch of 1,024 needs about 38 GB on top of the 5 GB of
the database. With workers of 11 gcells a quarter has about 500, one batch each, and about 25 GB.
The thread count does not change this, and neither did the maze log or glibc's arena limit in r1.

The routing stage now runs the router's iterations one by one (``-single_step_dr`` and
``drt::step_dr``) with workers of 11 gcells: two iterations that reroute every net, at offsets 0
and -5, then four that reroute only around violations, at offsets 0, -3, -6 and -9, with the
router's own costs for each kind.

With these steps the router finished on the placed database of p11 on twelve threads in 55 minutes,
including 4 minutes of pin access, and peaked at 41.5 GB::

    [INFO DRT-0199]   Number of violations = 55895.    (iteration 0, 18.6 minutes)
    [INFO DRT-0199]   Number of violations = 13212.    (iteration 1, 19.1 minutes)
    [INFO DRT-0199]   Number of violations = 390.
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 1686982 um.
    Total number of vias = 2261197.
    [INFO ANT-0002] Found 0 net violations.

The fifth step stopped early with no violation left, so the sixth was not needed.

.. image:: img/route_r2.png

The picture shows the routed database before fill, with cell outlines and the M6 layer (straps
and signal wires); the corners of the core hold no cells, because global placement spreads the
cells to a density of 0.60.

Clock tree and global routing
-----------------------------

The tree builder made 1,497 buffers for the 25,270 ``clk`` sinks (9 levels) and 9 for the 86
``apb_clk`` sinks; the macros hang on their own tap buffers as in r1. The tree stage reported setup
skews of 36 and 103 ps. Hold repair after the tree added 597 buffers. Global routing ran its extra
iterations against overflow, and its repair added 528 repeaters on 297 slew misses and 148 hold
buffers; the final overflow figure was not kept, because the stopped rebuild described below
overwrote the stage's log. Legalizing the repair stopped once on the CI database of the same netlist::

    [INFO DPL-0035]  wire37784
    [ERROR DPL-0036] Detailed placement failed.

A repeater on a net across the keep-out lands in its middle, 27 um from the nearest row, beyond
the legalizer's default reach of 100 rows; the tree and routing stages now allow 300 rows.

Sign-off run
------------

``make signoff`` built fill, the final database and the GDS (under two minutes) and ran the full
sign-off with ``--record`` (59 minutes, ``runs/signoff.csv``). It ended ``SIGNOFF FAIL`` because fourteen
checks passed outright under pending rows that had been written before any routed database
existed: placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, clocks, sdc,
constrained, exceptions and record. Those rows are removed. The real misses:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - gatesim
     - 16 of 24; all 8 bench runs fail on the final netlist, all pass on the synthesized one
     - scan outputs with two drivers (below)
   * - equiv
     - 2 of 25,356 registers differ (``u_apb_bridge.req_wdata[6]``, ``u_frame_walker.wk_parts[73]``)
     - the same
   * - structure
     - 16 scan outputs with drivers that can fight; ``apb_paddr[1:0]`` unread
     - the same; the byte offset is not decoded by design
   * - power, ir
     - not measured: the workload fails on the final netlist
     - the same
   * - crossings
     - 2 unlisted crossings into the core-ready synchronizer
     - a gate of ``core_rst`` and ``sweep_active`` fed it
   * - rtl
     - 557 of 25,794 registers not proved against the RTL
     - 550 unmatched by name, 5 undecided, the 2 above
   * - slack
     - setup at SS -260 ps; recovery -155 ps; ``scan_out[3]`` -49 ps; hold at FF -1.5 ps
     - record bank select; reset synchronizer far from ``rst_n``
   * - electrical
     - 795 pins over 100 ps at SS, worst ``scan_out[13]`` at 263 ps
     - the fought scan output nets, then long repeater chains
   * - size, goals
     - 173,270 cells; 263.6 Gb/s and 20 cycles
     - unchanged, architectural

The scan outputs were the largest single fault. Placement inserts an output buffer on every port,
also on the ``scan_out`` ports that the RTL ties low, and the stitching stage removed a tie only
when it drove the port directly. The output buffer stayed on the old net, which kept the port's
name, so the written netlist drove each port twice::

    BUFx2_ASAP7_75t_L output80599 (.A(net80576),
       .Y(scan_out[15]));
    ...
    assign scan_out[15] = \scan_out[15]83720 ;

The database itself is sound (the buffer only drove a dangling net), but every tool that reads the
netlist joined the two drivers, and the chain ends read their own fed-back state through the fought
net. Stitching now removes the whole buffer tree back to the tie (7e7b23f); run p12 is the first to
carry it. The crossing is fixed in the RTL by a flop of its own for the level that the APB side
synchronizes (79f32d1), and the unread address bits are listed as allowed with their reason.

The worst setup paths are those that p11 showed at placement, 50 ps worse after routing::

    setup/func/SS: -0.26044 ns, u_stream_engine.read_bank$_DFF_P_/QN to
      u_stream_engine.p_rec[43]$_DFFE_PP_/D; 2353 of 52330 endpoints miss, by 74.82 ns in all

The recovery miss comes from the reset input's budget: ``rst_n`` arrives 457 ps after the mean clock
arrival, so the bound of one period leaves about 60 ps of wire to the synchronizer, and placement
put the synchronizer 280 ps of repeaters away. The next floorplan has to hold the two reset
synchronizers beside their pins.

Own checks
----------

``make -k own-checks`` did not run after the sign-off: the stitching script had changed since the
stage was built, so make began to rebuild from stitching, and it was stopped. The layout figures ran
by hand on the final database::

    ok   utilization 56.8% (cells 27496 um2, macros 13514 um2, core less keep-out 72221 um2)
    info die outline at 52%: 329.940 x 253.800 um, 83739 um2
    ok   SLVT 13.3% of 223206 cells, limit 28%
    ok   hold buffers 0.20% of cell area (54 um2), limit 10%
    ok   port registers: 1961, insertion delay 100.8 to 209.9 ps, skew 109.2 ps
    ok   B0 exposure: 331 hold endpoints and 0 slew pins at 10 ps and 75 ps, budget 15227 instances (3% of 507587)

The last line is wrong in two ways. No slew pin over 75 ps cannot be right where sign-off finds 795
over 100 ps: the script extracted the wires but never read them into the timer, so every net kept
no wire load. It also counted the 284,369 fill cells as instances. The script now reads the
extracted SPEF for each corner and counts cells and macros only; it has not yet run on a final
database. The scan shift simulation was not run on this netlist, whose scan outputs are fought.

Run r3: the fixed stitching on p12
----------------------------------

Run r3 carried the placement p12 (185e025) through the corrected stitching, the tree, global and
detailed routing (56 minutes on twelve threads, peak 41.8 GB) and fill to a GDS. The router left one
marker after its sixth step::

    [INFO DRT-0199]   Number of violations = 55101.
    [INFO DRT-0199]   Number of violations = 13265.
    [INFO DRT-0199]   Number of violations = 469.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 1.
    violation type: Metal Spacing
        srcs: net:_135388_ net:VDD
        bbox = (89.0970, 224.3530) - (89.1000, 224.3870) on Layer M3

There was no time in the session for a full sign-off run, so only some groups ran on it
(``signoff run --only``, not recorded). The gate-level bench now passes all 24 runs on both netlists,
and every register of the final netlist matches the synthesized one, so the fought scan outputs
were the whole cause of those misses in r2. Structure still lists the unread ``apb_paddr[1:0]`` and
crossings the core-ready synchronizer, because r3's netlist and configuration predate 79f32d1.
Placement, SDC, constraints and exceptions pass. Timing and slew at sign-off:

.. list-table::
   :header-rows: 1

   * - item
     - r2 (p11)
     - r3 (p12)
   * - setup at SS
     - -260 ps, 2,353 endpoints, -74.8 ns
     - -232 ps, 2,078 endpoints, -53.7 ns
   * - worst setup path
     - record bank select to record sums
     - walker ``s0_data`` to ``s1_cont``
   * - recovery at SS (``rst_n``)
     - -155 ps
     - -95 ps
   * - scan outputs, setup at SS
     - -49 ps
     - -64 ps
   * - hold at FF
     - -1.5 ps, one shift path
     - -3.0 ps, five shift paths
   * - pins over 100 ps at SS
     - 795, worst ``scan_out[13]`` 263 ps
     - 909, worst ``scan_out[8]`` 363 ps

The record select fix moved the worst path to the walker. Without the output buffers, each scan
output is now driven by its chain's last flop across the die with no repeater, which is the worst
slew; the chains' last flops need to lie near their pins, or the ports need a buffer of their own.
The routing check had not finished when the session ended and was stopped.
