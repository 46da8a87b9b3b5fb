Layout stages past placement, first trial
=========================================

The stages after placement (scan stitching, clock tree, global routing) were first run on the placed
database of run p4 (commit 7c1c1e5, 167,899 cells, setup -508 ps), to find what breaks before a
netlist that meets timing reaches them. Setup repair was left out of this trial because the netlist
misses by far more than repair can recover; hold repair ran with ``-allow_setup_violations``. The
scripts are ``flow/scan_stitch.tcl``, ``flow/cts.tcl`` and ``flow/global_route.tcl`` as committed in
11bc0d5, except for those two repair lines.

Scan chains
-----------

The stitching stage ordered the 20,937 scan flops by location in bands of 5.4 um and cut the clk
flops into 15 chains, with the apb_clk flops in chain 16::

    scan chain 0: 1390 flops
    ...
    scan chain 14: 1391 flops
    scan chain 15: 81 flops

``scripts/scan_shift.sh`` built the netlist written after the clock tree in Verilator (15 minutes of
compile) and shifted 200 random bits through every chain::

    chain 0: 1390 flops, 202 bits compared, 0 wrong
    ...
    chain 15: 81 flops, 1511 bits compared, 0 wrong
    PASS scan shift through 16 chains

Run again with every chain length one longer than the stitched list (``SCAN_LENGTH_OFFSET=1``), it
fails as it must::

    chain 14: 1392 flops, 201 bits compared, 110 wrong
    chain 15: 82 flops, 1511 bits compared, 764 wrong
    FAIL scan shift: 16 chains wrong

Clock tree
----------

The first attempt stopped in the tree builder::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx4_ASAP7_75t_R.

The tree is now built with ``-dont_use_dummy_load``. The 18 macro clock pins were taken off the net
before the tree and hung one buffer above a nearby register leaf afterwards. The first version of that
search also looked at apb_clk leaves and put one payload macro on the APB tree; the leaves are now
traced back to the clk port before they are used (that fix has not been run yet).

.. list-table::
   :header-rows: 1

   * - tree settings
     - clock buffers
     - clk latency (ps)
     - setup skew of the worst pair (ps)
   * - clusters of 20 within 40 um, BUFx4 to BUFx12f (committed)
     - 1,291
     - 310 to 433 at the worst pair
     - 125
   * - clusters of 16 within 30 um, ``-balance_levels``
     - 1,554
     - 181 to 495
     - 187
   * - BUFx8 to BUFx16f, BUFx24 root, ``-balance_levels``
     - 1,291
     - 202 to 446
     - 126

Neither variant beat the committed settings, so they stay. The tree is too slow and too skewed for a
914 ps clock: the 512-bit registers of the walker sit on the latest leaves. The clock path of one of
them shows why::

     1   28.2  116.5   73.4   73.4 ^ clk (in)
     2   16.6   28.7   41.7  115.0 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
     ...  six more BUFx12f, each driving two buffers, about 30 ps each
     7   68.0   60.3   26.4  330.4 ^ clkbuf_7_15__f_clk/Y (BUFx12f_ASAP7_75t_L)
    20   16.1   37.8   99.6  430.0 ^ clkbuf_leaf_127_clk/Y (BUFx8_ASAP7_75t_L)
                38.4    2.6  432.6 ^ u_frame_walker.s0_data[113]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

The builder made a binary tree of nine levels, every BUFx12f driving only two loads, and the last
branch net carries 68 fF of wire to its seven leaf buffers, which costs about 70 ps. A tree with more
fan-out per level and shorter branch nets is the next step. Hold repair then found
1,792 endpoints and inserted 4,238 hold buffers (1.25% of cell area).

``scripts/layout_figures.tcl`` on the clock-tree database (parasitics estimated from placement)::

    ok   utilization 58.9% (cells 25462 um2, macros 13514 um2, core less keep-out 66148 um2)
    ok   SLVT 4.3% of 217163 cells, limit 28%
    ok   hold buffers 1.25% of cell area (317 um2), limit 10%
    ok   port registers: 2539, insertion delay 231.7 to 443.6 ps, skew 211.9 ps
    ok   B0 exposure: 1265 hold endpoints and 4421 slew pins at 10 ps and 75 ps, budget 6515 instances (3% of 217175)

Global routing
--------------

Pin access alone took 25 minutes on six threads. Global routing did not converge: 30 extra
iterations left overflow, and the router then dropped the clock's non-default rule and started a
second round::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 30/30
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk
    [INFO GRT-0102] Start extra iteration 17/30

The run was stopped there, 2 hours 40 minutes after it started, so no overflow figure or congestion
report was written. The capacity left after the layer adjustments of ``flow/global_route.tcl`` (0.50
on M2, 0.40 on M3, 0.25 above) was::

    M2   Horizontal  1945247   927564   52.32%
    M3   Vertical    2551248  1451782   43.10%
    M4   Horizontal  1955428  1455664   25.56%
    M5   Vertical    2181403  1600226   26.64%

At 217,000 cells (after repair, the clock tree and hold buffers) on a die of 302.6 x 232.7 um, 58.9%
utilized, the design does not route as placed. The next attempt must start from a netlist that meets
timing, so that repair adds fewer buffers, read the congestion map with ``-allow_congestion``, and
only then decide on the adjustments and on the floorplan.

What was not run
----------------

Detailed routing, fill, GDS and the sign-off run were not reached in this trial.
