First routed pass (run r1)
==========================

Run r1 carried the placed database of run p8 (RTL of 11e4965, placed setup -310 ps) through scan
stitching, the clock tree, global and detailed routing, fill and GDS, and then through a full
sign-off run, so that every class of miss is known before the netlist meets timing. The stage
scripts are those of the commit that records this run. Setup repair was left out of the tree and
routing stages, since the netlist misses by far more than repair can recover; hold was repaired at
both corners.

Scan chains
-----------

Stitching by location gave 15 chains of 1,594 or 1,595 flops in ``clk`` and one of 81 in
``apb_clk``. ``scan_en`` reaches the SE pins through the buffer chain that placement repair built
(2.6 ns to the last flop). Neither sign-off mode times that path, since both hold ``scan_en`` by case
analysis, but the flow leaves it free for the hold repair of the shift paths, and the first tree
stage then stopped on it::

    0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -2636.029 | -34690.9 | ... | 30022 | u_stream_engine.b_op[509]$_DFFE_PP_/SE

The tree and routing stages now set it false in the flow. The shift mode's own timing is judged by
sign-off.

``scripts/scan_shift.sh`` on the netlist written from the global-route database (``SCAN_NETLIST``)
shifted through every chain::

    chain 0: 1594 flops, 202 bits compared, 0 wrong
    ...
    chain 15: 81 flops, 1715 bits compared, 0 wrong
    PASS scan shift through 16 chains

Clock tree
----------

The tree builder made 1,430 buffers for the 23,921 ``clk`` sinks (8 or 9 buffers deep) and 15 for
the 87 ``apb_clk`` sinks. The first attempt hung each macro's clock pin on the branch net above the
leaf buffer nearest the macro's origin. With placement parasitics that meant up to 130 um of wire from the
branch driver, and the pins were clocked late, not early::

    clkbuf_7_43__f_clk/Y (BUFx12f)     14   124.5 fF   130.4   344.0
    u_stream_engine.u_conn.u_macro/rclk            322.9 ps slew   485.1 ps

Each macro now has a BUFx12f of its own beside its clock pin, fed from the net one level above the
leaf buffer nearest the pin.

.. list-table::
   :header-rows: 1

   * - macro clocking
     - macro clock arrival (ps)
     - slew at the macro pin (ps)
     - hold endpoints
     - hold buffers
   * - branch net, nearest to the macro's origin
     - 373 to 485
     - 84 to 323
     - 2,505
     - 5,435
   * - own tap buffer, nearest to the pin
     - 299 at the worst setup pair
     - not measured separately
     - 1,288
     - 1,010

The register leaves arrive between about 300 and 395 ps, so the clock tree still has close to
100 ps of skew across the die (setup skew of the worst pair 109 ps in ``clk``, 72 ps in
``apb_clk``). Shorter branch nets and more fan-out per level are the next change to the tree.

Global routing
--------------

The first global route, with 20% of M4 to M7 held back, kept its overflow after 20 iterations and
went into a second round. Two-iteration probes on the same clock-tree database showed where it lay:
every overflowed gcell sits in horizontal stripes over the two middle payload macros. The macros
block M1 to M4, so M6 is the only horizontal layer above them, and the write bus to the east pair
and the read bus of the west pair both cross there.

.. list-table::
   :header-rows: 1

   * - adjustment M2 / M3 / M4 to M7
     - overflowed gcells after two iterations
     - M4
     - M6
   * - 0.35 / 0.30 / 0.20
     - 7,443
     - 5,169
     - 1,329
   * - 0.35 / 0.30 / 0.10
     - 1,337
     - 975
     - 362
   * - 0.35 / 0.30 / 0.00
     - 141
     - 67
     - 74
   * - 0.20 / 0.20 / 0.00
     - 203
     - 183
     - 20

.. image:: img/grt_r1_congestion.png

With 0.35, 0.30 and no adjustment above M3, the stage routed 216,609 nets without overflow in 11
iterations (8 minutes)::

    M2  1271738  622381  48.94%  0 / 0 / 0
    M4  2136920  597183  27.95%  0 / 0 / 0
    M6  1812182  338619  18.69%  0 / 0 / 0
    Total       11309924  2874715  25.42%  0 / 0 / 0

Repair after the route added 1,121 buffers on 609 nets with slew misses and 152 hold buffers; the
incremental routes that followed reported no congestion. Estimated from the global routes, setup
is -334.6 ps (TNS -674 ns) and hold +2.3 ps. The kit has no antenna diode cell (GRT-0246), so no
antenna repair is possible in the flow.

Detailed routing
----------------

Detailed routing did not finish. Pin access took about 15 minutes on eight threads, and the first
iteration then grew the router's memory far faster than its progress::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:04:19, memory = 19757.07 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:08:08, memory = 33584.35 (MB).

At that rate the iteration would need several times the machine's 47 GB, so the run was stopped at
36 GB, twice: once with the router's maze log (the first suspect) and once without it, with the same
figures. A third start with glibc's arenas limited to two (``MALLOC_ARENA_MAX=2``), in case the growth
was allocator fragmentation across threads, ran pin access at half the speed and was stopped in it.
The cause is not found yet. The next runs measure the growth at two threads, to tell a per-thread
cost from one that follows the routed share, and look at the nets that the first iteration holds.

Not run
-------

Fill, the final database, the GDS, the sign-off run and the project's own layout checks on a final
database were not reached. The scan shift simulation ran on the global-route netlist and the layout
figures on the clock-tree database::

    ok   utilization 57.3% (cells 27128 um2, macros 13514 um2, core less keep-out 70928 um2)
    info die outline at 52%: 328.536 x 252.720 um, 83028 um2
    ok   SLVT 7.1% of 224210 cells, limit 28%
    ok   hold buffers 0.27% of cell area (74 um2), limit 10%
    ok   port registers: 2546, insertion delay 245.9 to 454.2 ps, skew 208.3 ps
    MISS B0 exposure: 1719 hold endpoints and 5435 slew pins at 10 ps and 75 ps, budget 6726 instances (3% of 224222)

The hold-buffer figure counts the tree stage's 1,010 buffers only; the 152 of the routing stage
came later. The port-register skew and the B0 exposure are open: the tree needs less skew, and
placement repair must leave fewer nets above 75 ps of transition.
