First placement
===============

The netlist of run s4 (commit 6703414, one header per beat, 165,646 cells) was taken through the
floorplan, grid, scan-flop swap and placement stages of the flow at commit 93f7c0d, twice: once in
the CI mode, without timing-driven placement or repair, and once with timing-driven global
placement and ``repair_design``. Setup is estimated from placement at the slow corner with the
functional SDC (27 ps uncertainty, 5% derates, ideal clocks); there is no clock tree yet.

.. image:: img/place.png

The die is 300.8 x 231.4 um at 51.9% utilization (20,412 um2 of cells with scan flops and 13,514 um2
of macros over 65,377 um2 of core less keep-out). The keep-out lies at x 110.3 to 160.5 and y 134.7
to 173.6 um. The floorplan check passes on both databases, and ``signoff run --early`` on the CI
database passes lock, placement (taps), sdc, constrained and exceptions, with 45,330 timed
endpoints and 14 exceptions.

.. list-table::
   :header-rows: 1

   * - run
     - mode
     - WNS (ps)
     - TNS (ns)
     - cell area (um2)
     - utilization
     - time
   * - p1
     - CI: placement only
     - -2,189
     - -22,104
     - 22,667
     - 51%
     - 10.5 min from floorplan
   * - p2
     - timing-driven, ``repair_design``
     - -632
     - -4,846
     - 37,782 with macros
     - 56%
     - 74 min from floorplan

Run p2 misses the target of -46 ps by 586 ps, so the trial netlist does not meet the placed timing
of the plan. The worst paths, from the report::

    Startpoint: out_tready (input port clocked by clk)
    Endpoint: g_payload[0].u_sram.u_macro
       460.00  460.00 ^ input external delay
      1468.70 ^ g_payload[0].u_sram.u_macro/ce_in (fakeram7_256x256)
      -631.70   slack (VIOLATED)

    Startpoint: _309197_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_frame_walker.conn_sync[14]$_SDFFCE_PP0P_
      -626.06   slack (VIOLATED)

The first is an RTL fault: ``out_tready`` reaches the payload macros' enables through the realigner's
ready and the release engine's read select, about 1 ns of logic behind a 460 ps input budget. The
egress needs a registered ready (a skid stage in the realigner's output) so that the release engine
never sees ``out_tready`` in the same cycle. The second family is the walker's packet-start check,
which reads the connection's stored next-header offset and subtracts the packet offset before it
updates the sync state, as the unplaced timing of the walker had shown (-509 ps). Both need RTL
changes; no repair setting closes 600 ps. Timing repair (``repair_timing``), the clock tree and
routing were not run.

Slew: 50 pins miss the 100 ps limit after ``repair_design``, by at most 20 ps.

Run p4 placed commit 7c1c1e5, which carries the realigner's egress skid register, the same way as
p2 (85 minutes of placement). Setup at the slow corner improved from -632 to -508 ps (TNS -3,777 ns),
and the ``out_tready`` path is gone from the top of the report. The worst paths now end at the
walker's connection sync flags::

    Endpoint: u_frame_walker.conn_sync[*]
      -507.67   slack (VIOLATED)

36 pins miss the data transition limit, by up to 35 ps. 10.6% of the cells are SLVT. The walker's
packet-start check must be restructured before timing repair is worth running.
