Fifth full build, scan chains from their pins and the ECO routing from guides (r8)
==================================================================================

Run r8 is the flow of 05b5292 in a clean clone. Its RTL is that of f39381b (credit side returns),
before the payload writer's bank choice, the ``rtl`` fixes and the latency budget. Each scan chain
starts at the flop nearest its ``scan_in`` pin, and the clock-tree stage has the port taps of
ac1fa9d. It ran at twelve threads throughout, with the routing stages alone on the machine.

.. list-table::
   :header-rows: 1

   * - stage
     - r8
     - r7
   * - synthesis
     - 190,804 cells, 4 minutes
     - 191,952 cells, 3 minutes
   * - placement and stitching
     - 67 minutes (other runs beside it); 15 chains of 1,775 or 1,776 flops and one of 80
     - 57 minutes; 15 chains of 1,738 or 1,739 flops and one of 80
   * - clock tree
     - 30 minutes; 14 of 132 branch buffers moved; four port taps; repair from -126.7 to +10.0 ps; 1,826 hold buffers
     - 9 minutes; 15 of 134 branch buffers moved; repair to +10.1 ps; 1,691 hold buffers
   * - global route
     - 23 minutes; no overflow, 2,029,088 um; -51.7 ps, TNS -16.7 ns; 380 hold buffers
     - no overflow, 2,062,346 um; -115.2 ps, TNS -18.6 ns; 398 hold buffers
   * - detailed route
     - 72 minutes, peak 42.9 GB, 1,656,388 um, 2 markers left, no antenna violation
     - 84 minutes, peak 42.7 GB, 1,683,268 um, 1 marker left
   * - ECO repair (extracted, functional mode)
     - -69.7 ps, TNS -5.4 ns before; +5.0 ps after (estimate); 286 slew violations, 147 buffers; 320 hold buffers; 470 cells added, 1,425 nets ripped up
     - -145.2 ps, TNS -23.0 ns before; -26.3 ps after (estimate); 412 cells added
   * - ECO routing (whole design from guides)
     - 73 minutes, peak 44.5 GB, 1,661,891 um, 2 markers, no antenna violation; -28.0 ps, TNS -0.17 ns, hold +8.0 ps (stage's extraction, functional mode); 421 pins over 100 ps
     - stopped for memory at 48.9 GB (incremental mode)

The repair's own lines::

    worst slack max -69.7
    tns max -5358.9
    [INFO RSZ-0034] Found 286 slew violations.
    [INFO RSZ-0038] Inserted 147 buffers in 286 nets.
    final |  0 |  404 |  0 |  3 |  38 | +0.0% |  5.015 | -9050.4 |  0.0 |  0 | u_stream_engine.d_pre\[159\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 320 hold buffers.
    eco: 470 cells added, 1425 nets ripped up

Scan chains
-----------

Each chain now starts on the flop nearest its ``scan_in`` pin, and the family that led r7 at
global route (-115.2 ps, scan inputs of chains that started far from their pins) is gone. The
hops from that first flop to the chain's run of bands, and from the run to the end flop beside
``scan_out``, are register-to-register paths that the functional mode times at the full period,
since the scan flop's scan-input check does not depend on the enable. Two such hops lead the routed
database:

.. list-table::
   :header-rows: 1

   * - family (routed, extracted, functional mode, SS)
     - worst (ps)
     - endpoints
   * - ``u_payload_write.pay_wr_data`` to ``u_frame_walker.conn_next`` (scan hop)
     - -69.7
     - 1
   * - ``u_cell_pool.pick_valid`` to ``u_cell_pool.room_after``
     - -47.2
     - 2
   * - ``u_frame_walker.conn_next`` to ``u_regs.ack_rdata`` (scan hop to the chain end)
     - -46.6
     - 1
   * - ``u_stream_engine.p_last`` to ``u_stream_engine.d_pre``
     - -36.1
     - 10
   * - ``u_frame_walker.s0_data`` to ``u_frame_walker.s1_cont``
     - -34.1
     - 27
   * - ``u_frame_walker.s1_cont`` to ``u_frame_walker.s1_data``
     - -27.0
     - 184

The table comes from a timing run on the routed database with the ECO stage's extracted
parasitics, grouped by start and end register. The out_tready, event_ready and release families
of r7 are not among the worst.

Port registers
--------------

The clock-tree stage hung 4 groups of late port registers on taps of their own. Each moved from
15.5 to 24.0 ps after the clock's mean to 9.9 to 10.7 ps (placement estimate).

ECO routing
-----------

The ECO routing stage removed every signal wire and routed the design again from the guides that
the repair's incremental global route had updated. It completed in 73 minutes with a peak of
44.5 GB, 1.6 GB above the routing stage and 3 GB below the machine's memory, with nothing else
running. Its own report::

    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0267] cpu time = 00:00:03, elapsed time = 00:00:02, memory = 38182.36 (MB), peak = 44458.36 (MB)
    worst slack max -28.0
    worst slack min 8.0
    tns max -169.2

The two markers are the routing stage's kind: M4 spacing to the obstruction of a macro edge at
x = 116.8 um (y = 170.2 um), and one short of a signal net to VSS on M4 at (56.4, 118.2) um, which
the routing stage did not have.

Setup moved from +5.0 ps by the repair's estimate to -28.0 ps once routed again, which is the gap
between the repair's view of the old wires and the new routing. Slew did not improve: 399 pins over
100 ps before the repair, 421 after the new routing, worst ``wire82891/A`` at 313 ps. Most are
repeaters (``wire*``, ``place*``) and scan-enable pins of the payload writer's registers. Four are
clock-tree buffer inputs: the root ``clkbuf_0_clk/A`` at 127.4 ps, ``clkbuf_7_23__f_clk/A`` and
``clkbuf_7_64__f_clk/A`` (branch buffers that the tree stage moved to their leaves) at 125.3 and
113.9 ps, and ``clkbuf_reset_core_sync/A`` at 100.4 ps. The repair buffers the old wires, and a
whole new routing of long nets undoes part of it, so slew has to be repaired on the final routing
or held with margin before it.

.. image:: img/route_r8.png

The picture shows r8's routed database before the ECO stage, with cell outlines and M6.

Own checks
----------

On the final database, ``make scan-shift`` passed (201 or 202 bits through each ``clk`` chain and
1,897 through chain 15, none wrong), and ``make layout-figures`` met every figure::

    ok   utilization 57.8% (cells 28991 um2, macros 13514 um2, core less keep-out 73537 um2)
    ok   SLVT 11.1% of 236756 cells, limit 28%
    ok   hold buffers 0.64% of cell area (184 um2), limit 10%
    ok   B0 exposure: 0 hold endpoints and 2853 slew pins at 10 ps and 75 ps, budget 7103 instances (3% of 236768)

Sign-off
--------

``signoff run signoff/potoo_fdm.toml --only routing,antenna,slack,clocks,electrical,parasitics,corners,placement,macros``
ran on the final database in r8's clone and was stopped for time after the functional mode at FF
and SS. Placement passed, antenna is not applicable (the kit has no antenna rules), and the routing
check had not finished. From the functional mode's reports:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
     - pins over 100 ps slew
   * - SS
     - -28.0 (5 endpoints)
     - +25.8
     - 422
   * - FF
     - +211.7
     - +12.5
     - worst 246 ps

The SS violators::

    -0.0280 u_payload_write.pay_wr_data[313]$_DFFE_PN_ -> u_frame_walker.conn_next[0][10]$_DFFE_PP_
    -0.0199 u_frame_walker.s0_data[336]$_DFFE_PP_ -> u_frame_walker.s1_cont[26]$_DFFE_PP_
    -0.0170 u_frame_walker.s0_data[336]$_DFFE_PP_ -> u_frame_walker.s1_region[69]$_DFFE_PP_
    -0.0153 u_frame_walker.s0_data[336]$_DFFE_PP_ -> u_frame_walker.s1_region[47]$_DFFE_PP_
    -0.0090 u_frame_walker.conn_next[2][9]$_DFFE_PP_ -> u_regs.ack_rdata[2]$_SDFFCE_PP0P_

Sign-off's SS figure equals the ECO routing stage's own (-28.0 ps).

Not run
-------

- A full ``make signoff``. Of the groups above, routing, clocks, electrical, TT and the shift
  mode did not finish, and the rest (equivalence, gate-level bench, DRC, LVS, power, IR drop)
  were not started.
- B0 on r8's final database, and the hand-off views.
- The RTL on main after 05b5292 (throughput, latency, the ``rtl`` fixes) in any layout.
