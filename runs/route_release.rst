Full build and sign-off from a clean checkout (run r4)
=====================================================

Run r4 is the first ``make signoff`` that built every result, synthesis to GDS, in a clean checkout
with an empty build folder, and then ran the full sign-off with ``--record`` and the project's own
layout checks. Its RTL is that of 79f32d1 (the stream engine of 185e025 and the core-ready crossing
fix), which no earlier layout run had carried.

The checkout was cloned at 09bee73 and built through the clock tree; the global-route stage was
then stopped (below), its script changed in b79111f, the checkout pulled to b79111f and
``make signoff`` started again. The build reruns a stage only when the content of its inputs
changes (``scripts/stamp.sh``), and b79111f changes only ``flow/global_route.tcl``, so synthesis to
the clock tree were reused unchanged and every later stage was built by b79111f. All figures below
are of that build, at twelve threads.

Fixes carried from r3
---------------------

Run r3 showed three layout faults at the core's south pins, which stand in the gap between the two
payload pairs:

- The gap was 12.96 um, which after the macros' halos left row pieces under the 10.8 um that the
  tap rule keeps, so it had no rows at all. The clock, reset and scan nets ran 85 um up the gap
  unbuffered; the core reset synchronizer stood 150 um from ``rst_n`` (recovery -95 ps, with 112 ps
  of wire in the budget), and each scan output was driven by its chain's last flop through a
  repeater outside the gap (363 ps of slew on ``scan_out[8]``, -64 ps on ``scan_out[14]`` in shift).
  The gap is now 21.6 um, with rows of 17.28 um.
- The cells on ``rst_n`` and ``apb_rst_n`` (both synchronizer stages and the test-mode bypass gate
  of each domain) are held at their pins through global placement, so that their fanout is drawn
  to them, and then legalized there.
- Each scan output takes a buffer of its own at its pin (``scan_out_buffer_N``), and the clock-tree
  stage's repair drives the wire up to it.

and two margins:

- On r3's final database, the placement estimate read 78 to 100 ps of slew on repeater inputs
  where sign-off's extracted wires at SS read 140 to 154 ps (``place73707/A``: 99.6 against
  154.2 ps; ``wire83533/A``: 80.4 against 151.5 ps). The clock-tree stage's repair now aims at 65%
  of the 100 ps limit (``repair_design -slew_margin 35``).
- Hold is repaired with 10 ps of margin in place of 5, since r3's shift paths lost 8 ps of it
  between global routing and sign-off.

A quick placement of 09bee73 (CI mode) was checked before the run: the floorplan check passed, the
synchronizers and the 16 port buffers legalized within 1.5 um of their pins, and
``signoff run --early`` passed.

Placement and clock tree
------------------------

The timing-driven placement with repair, then the placed estimate at SS (the endpoint script of
the earlier records)::

    worst slack max -153.82
    tns max -10552.85

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst (ps)
   * - ``u_stream_engine.p_rec[]``
     - 42
     - -153.8
   * - ``u_regs.ack_rdata[]``
     - 32
     - -153.6
   * - ``u_stream_engine.p_carries[]``
     - 3
     - -150.9
   * - ``u_regs.held_wdata[]``
     - 30
     - -84.5
   * - ``u_stream_engine.p_limit_up[]``
     - 10
     - -78.6
   * - ``u_frame_walker.wk_data[]``
     - 161
     - -25.7

The record paths are those of p12: 240 ps of macro clock-to-output, 68 ps of bank select, then
about 250 ps in six wire repeaters (``BUFx12f`` to ``BUFx24``, 45 to 58 ps each) before the record
sums, which the placer puts on the far side of the stream engine from the record macros. The
register file's read path is new at the top: the held address decodes into a read multiplexer whose
sources lie across the die, through 14 repeaters, into ``ack_rdata``. Both need an RTL change (a
register at the record macros' outputs, and a read multiplexer split over two cycles, which the
four-phase handshake allows); neither is in this run.

The tree builder made 1,498 buffers for ``clk`` (8 levels at least) and 13 for ``apb_clk``; 18
macro clock pins hang on 12 tap buffers. Reported skews: 69 and 120 ps (setup), 67 and 137 ps
(hold). The repair after the tree, with the slew margin, found 5,424 slew misses and inserted 10,318
repeaters in 4,565 nets; hold repair inserted 1,499 buffers for 1,383 endpoints.

The stopped global-route repair
-------------------------------

With the same 35% margin in the global-route stage (09bee73), its ``repair_design`` printed its
first line and nothing more for 45 minutes, on one core::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
    ---------------------------------------------------------------------
            0 |     +0.0% |       0 |       0 |             0 |    226880

A stack of the running process showed why: with wire parasitics from the global routes, every
repeater that the repair adds reroutes its nets before the next slew is computed::

    #1  grt::FastRouteCore::getOverflow2Dmaze(int*, int*) ()
    #4  grt::GlobalRouter::updateDirtyRoutes(bool) ()
    #5  est::EstimateParasitics::ensureWireParasitic(sta::Pin const*, sta::Net const*) ()
    #6  rsz::Resizer::resizeToTargetSlew(sta::Pin const*) ()
    #7  rsz::RepairDesign::makeRepeater(...)

r3's stage, without the margin, repaired 167 nets there in under a minute. The stage was stopped,
and the global-route repair runs without the margin again (b79111f); the margin stays in the
clock-tree stage, where the estimate comes from placement. The rerun repaired 419 nets with 800
repeaters.

Global and detailed routing
---------------------------

The global route ended with no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1296833        658516           50.78%             0 /  0 /  0
    M3             1946489        910642           46.78%             0 /  0 /  0
    M4             2188275        643773           29.42%             0 /  0 /  0
    M5             2404737        395167           16.43%             0 /  0 /  0
    M6             1843848        345020           18.71%             0 /  0 /  0
    M7             1867494         44783            2.40%             0 /  0 /  0
    Total         11547676       2997901           25.96%             0 /  0 /  0

The routing stage (``flow/detail_route.tcl``, as in r2) finished in 62 minutes on twelve threads
with no marker left, and peaked at 42.1 GB::

    [INFO DRT-0199]   Number of violations = 58451.    (iteration 0, 21.7 minutes)
    [INFO DRT-0199]   Number of violations = 13844.    (iteration 1, 23.4 minutes)
    [INFO DRT-0199]   Number of violations = 492.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 1741640 um.
    Total number of vias = 2354495.

Fill, the final database and the GDS took two minutes.

.. image:: img/route_r4.png

The picture shows the routed database before fill, with cell outlines and the M6 layer, as for r2.
The gap between the payload pairs at the middle of the south edge now holds rows.

Sign-off run
------------

``make signoff`` ran ``signoff run signoff/potoo_fdm.toml --record`` in full (both modes, three
corners, every group). Passed outright: lock, bench (16 of 16), design, structure, placement, equiv
(every register equal to the synthesized netlist), coverage, mutants, gatesim (24 of 24: all bench
runs on the synthesized and the final netlist), drc, lvs, grid, parasitics and corners. The
faults that broke r2's gate-level bench, equivalence and power are gone.

Four checks failed only on their pending rows, written from r2, since nothing under them fails now:
``rtl`` (every compare point equal to the RTL, one of 79,055 resting on 20,000 random cycles:
``u_frame_walker.far_beats[19]``), ``crossings`` (the core-ready fix of 79f32d1), ``power`` and
``ir``. Those rows are removed. r2's 557 unproved registers against the RTL followed from the fought
scan outputs, whose flops also feed the design.

The real misses:

.. list-table::
   :header-rows: 1

   * - check
     - r4
     - r3 (groups run alone)
   * - setup, func, SS
     - -218.7 ps, 2,978 of 52,346 endpoints, TNS -127.4 ns; worst ``u_regs.u_req_sync.q`` to
       ``u_regs.held_wdata[25]``
     - -232 ps (walker ``s0_data`` to ``s1_cont``)
   * - recovery, func, SS
     - met, +80 ps at ``u_reset_ctrl.u_core_sync.stage2``
     - -95 ps
   * - output setup, func
     - -734 ps at SS on ``scan_out[9]`` (16 ports), -383 TT, -184 FF
     - -64 ps
   * - removal and hold, shift
     - ``rst_n`` removal -108.8 ps at SS on the core synchronizer; hold -25 to -45 ps into
       ``u_reset_ctrl.core_rst_stage``
     - met
   * - hold, func
     - met at every corner
     - -3.0 ps at FF on five shift paths
   * - slew
     - 405 pins over 100 ps at SS (125 TT, 89 FF); worst ``wire96036/A`` 198 ps and the
       ``apb_prdata`` flops' clock pins at up to 184 ps
     - 909 pins, worst ``scan_out[8]`` 363 ps
   * - size
     - 173,890 cells, buffers and ties aside, against 144,000
     - 173,270 (r2)

Three findings decide the next run:

- The scan outputs got worse, not better. The port buffers legalized at the pins, but the tree
  stage's repair, aiming at 65 ps of slew, drove each long net from a chain's last flop to its port
  buffer with about 40 ``BUFx2`` repeaters at 22 to 30 ps each (``wire93289`` to ``wire93317`` on
  ``scan_out[8]`` at global route). The flow repairs no setup, so nothing rebuilt those chains. The
  fix is in the stitching: chains that end near the south pins, so that the net is short, or a
  bounded setup repair on these ports.
- With the core synchronizer at its pin, ``rst_n`` reaches it in shift mode through a short wire
  while its leaf clock comes late, and the shift SDC gives ``rst_n`` a minimum input delay of 0 ps
  from the mean clock arrival; the flow repairs only the functional SDC, where ``rst_n`` has no hold
  relation. A hold repair on the shift SDC, or a reasoned statement of ``rst_n`` in shift mode, is
  next.
- The setup misses are the RTL's: the register file's written data and read multiplexer cross the
  die, and the record sums lie far from the record macros; placed, the same netlist read -153.8 ps.

The project's own checks
------------------------

The run ended ``SIGNOFF FAIL``: 19 checks passed; rtl, crossings, power and ir failed only on
their stale rows; clocks failed on the ``apb_prdata`` flops' clock slew (179 ps, 45 pins) and on
the port skew of ``u_reset_ctrl.core_rst`` (57 ps against 45.7); size, slack, electrical and goals
stay open. The figures are recorded in ``runs/signoff.csv``. The project's own checks
(``make own-checks``: scan shift on the final netlist, layout figures with the B0 exposure, the
four-state reset run) were still running when the record was first written. The layout figures
stopped with the session and were run again on the same final database (``make layout-figures
reset-xcheck`` in the same checkout); all three passed, and their pending rows are removed::

    PASS scan shift through 16 chains
    ok   utilization 58.2% (cells 28517 um2, macros 13514 um2, core less keep-out 72221 um2)
    info die outline at 52%: 334.152 x 257.040 um, 85890 um2
    ok   SLVT 11.0% of 235465 cells, limit 28%
    ok   hold buffers 0.47% of cell area (133 um2), limit 10%
    ok   port registers: 1961, insertion delay 179.5 to 372.2 ps, skew 192.7 ps
    ok   B0 exposure: 6 hold endpoints and 3661 slew pins at 10 ps and 75 ps, budget 7064 instances (3% of 235477)
    RESET XCHECK PASS: 906 clk samples, every control output known

The port-register skew of 192.7 ps is the spread of the tree's arrivals over every register that
touches a port; sign-off judges each against the mean arrival and failed one (``core_rst``). The
B0 exposure counts each slew pin as one instance to add or resize, which is an upper bound.
