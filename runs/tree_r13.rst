Run r13: tree and global-route stages of the 15-cycle RTL
=========================================================

Run r13 (RTL and flow of 3a41764) took its placement (``runs/timing_r13.rst``) through the
tree stage and the global-route stage, the first gated design to reach global routing. The tree
stage ran on 10 threads in 44 minutes, the global-route stage on 12 threads in 116 minutes at a
peak of 5.8 GB. Detailed routing was not started, because the global-route stage ended 121.2 ps
short of setup.

.. image:: img/grt_r13.png

Figures
-------

Functional mode at SS, each stage's own report (placement parasitics in the tree stage, global
routes in the global-route stage).

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - cells added
   * - tree built, before repair
     - -182.6 on 1,906 endpoints
     - -109.1 on 6,941 endpoints (scan inputs)
     - 8,446 repeaters by ``repair_design``
   * - tree stage, setup repair
     - -20.6 on 43 endpoints
     -
     - 289 buffers, 3,077 cells resized
   * - tree stage, hold repair
     -
     - +10.0
     - 11,322 hold buffers
   * - global route, ``repair_design -slew_margin 20``
     - -67.8 on 3,098 endpoints
     - -56.6 on 2,082 endpoints
     - 873 buffers in 465 nets
   * - global route, setup repair (30 ps margin)
     - -13.2 (rst_n), every clk path met
     -
     - 552 buffers, 3,984 cells resized
   * - global route, hold repair (10 ps margin)
     - -121.2, TNS -6.13 ns
     - +6.6
     - 2,824 hold buffers

Global routing had no overflow (24.8% of the capacity used, 1,956,646 um). The clock tree hung
1,028 gate clones, and 29 leaves of mostly gates were fed one level higher. Four port taps moved
their groups to -12.5 to +15.2 ps from the mean, and 689 gated port registers stayed on their
leaves, the latest 38.4 ps after the mean (estimate).

Cause
-----

The hold repair of the global-route stage undid the setup repair. Its buffers sit on the driver
side of nets that fan out to both hold-critical and setup-critical loads. The worst setup path
after the stage (-121.6 ps, placement estimate on ``5_1_grt.odb``) runs from the walker's
``wk_parts[298]`` to ``u_payload_write.pay_wr_addr[24]`` through six hold buffers, 210 ps of them::

  452.3  u_frame_walker.wk_parts[298]$_DFF_P_/CLK   (gate clone 11, leaf clkbuf_6_26_0_clk)
  549.0  hold95105/Y, hold85776/Y                   (on the register's QN net)
  730.3  hold95311/Y ... 922.7 hold95314/Y          (between the bank-choice gates)
 1366.2  u_payload_write.pay_wr_addr[24]$_SDFF_PP0_/D, required 1244.6

``hold95105`` was put on the register's output net for a scan hop into ``wk_parts[124]/SI``,
whose clock comes from clone 15 of the same gate through a further leaf buffer: at FF the two
clones' registers are clocked at 251.8 and 316.2 ps. After the repair that hop holds by 29.7 ps
and the functional loads behind ``hold95311`` by 39.1 ps, so the buffers are more than the
violations needed once the estimate moves from global routes to placement parasitics.

Two causes follow. The clones of one gate are hung at different depths of the tree, so the scan
hops between them need hold buffers, and the repair places those on the shared driver net rather
than at the scan input. The repair is also allowed to break setup (``-allow_setup_violations``).
The fixes to try next, in this order, are a delay cell at each violating scan input ahead of the
hold repair (``insert_buffer -load_pins``), the hold repair without leave to break setup, and the
clones of one gate on leaves of one level.

The rst_n endpoint is the port's bound into the test-mode bypass gate, which 86e4d78 takes out
of the bound, together with the input buffer.

Not run
-------

Detailed routing, the ECO stage, sign-off and the shift mode's timing of r13. The
clock-arrival figures of the port registers are estimates from the tree stage.
