Placement after the ready chains were cut
=========================================

Run p4 (commit 7c1c1e5) placed at -508 ps of setup with 13,361 failing endpoints. The failing
registers were spread over every unit, most of them at -300 to -450 ps, and the worst paths did not
end in deep logic of one unit. They crossed several::

    Startpoint: u_frame_walker.wk_parts[148]$_SDFFCE_PP0P_
    Endpoint: u_ingress.skid_data[100]$_DFFE_PP_
       ... 36 gates ...
      -336.0   slack (VIOLATED)

    Startpoint: u_release.link_count[3]$_SDFF_PP0_
    Endpoint: u_event_queue.entries[5]$_DFFE_PN_
       ... 38 gates ...
      -331.9   slack (VIOLATED)

Every ready between units was combinational. The release engine's queue count set ``rel_ready``,
which moved the stream engine, whose input ready moved the payload writer, whose ready moved the
walker's four stages and the ingress register enables, all in one cycle. That is row L1 of the
review table.

Fix
---

Every ready, space or stall signal between units now comes from a flop (commits 3d690e3, 1b90d21,
09a1590, faa2ffa and the rest of that round). Where the receiver must take a transfer in the cycle
after it dropped its ready, a skid entry holds it; the entry is bypassed when empty, so no cycle of
latency is added. The sustained figure went from 265.3 to 267.0 Gb/s, and latency stayed at 20
cycles. With the skid entries and their selects the cell count rose from 167,899 to 180,935.

A second round worked on the logic inside the units with a unit timing script that maps adders and
cells as the flow does. The release engine's link walk was rebuilt with its candidate checks made
from the head registers and from the fetched word in parallel and selected last, and with parallel
round-robin picks. The walker selects the header window one stage earlier, works out the QUIC frame
end at every byte position, and forms the re-take hit per lane source.

Results
-------

Setup at the slow corner after timing-driven placement and ``repair_design``, functional SDC
(27 ps uncertainty, 5% derates, ideal clocks).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - cells (synthesis)
     - die (um)
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
   * - p4
     - 7c1c1e5
     - 167,899
     - 302.6 x 232.7
     - -508
     - -3,777
     - 13,361
   * - p5
     - 3c981c7 (ready chains cut)
     - 180,935
     - 310.0 x 238.4
     - -396
     - -1,326
     - 9,969
   * - p6
     - 3328631 (second round)
     - 184,229
     - 312.1 x 240.0
     - -232
     - -342
     - 4,895
   * - p8
     - 11e4965 (ordering fixes, split record sums)
     - 186,943
     - 313.1 x 240.8
     - -310
     - -370
     - 4,779
   * - p9
     - e3ff8ed (fourth round)
     - 184,526
     - 313.5 x 241.1
     - -227
     - -24.4
     - 699
   * - p10
     - d7102b1 (fifth round)
     - 189,771
     - 316.3 x 243.3
     - -185
     - -100.1
     - 2,501

.. image:: img/place_p6.png

Worst families in p6, from the endpoint report::

    g_payload[].u_sram.u_macro/addr_in[]         25    -231.9
    u_frame_walker.s2_window[][]                200    -226.3
    u_payload_write.pw_parts[]                   18    -192.6
    u_frame_walker.s1_next[]                    369    -191.2
    u_stream_engine.p_rec[]                      75    -173.0
    u_cell_pool.prefetch_count[]                  8    -139.0
    u_realign.rot_data[]                        491    -104.1
    u_event_queue.entries[]                    1600     -70.6

No cross-unit chain remains among them, and the release engine has left the list. What is left is
of two kinds:

- Placement: the payload macro address leaves its select logic and crosses the die through ten
  wire buffers (about 250 ps) before it reaches the macro, and the walker's decode-register enable
  reaches about 1,300 flops through a buffer tree of six levels (about 370 ps).
- Logic: the record macro's read data through the record sums (p_rec), and the walker's window
  select.

Both kinds are RTL work for the next round: macro inputs straight from flops placed beside the
macros, and enables formed a cycle ahead and kept shallow.

Run p8 placed the RTL with the release engine's ordering fixes and the stream engine's record sums
split behind the macros. The record path improved (p_rec -173 to -140 ps) and the number of failing
endpoints fell, but the walker's window select, whose RTL did not change between p6 and p8, went from
-226 to -310 ps and set the worst slack::

    u_frame_walker.s2_window[][]                200    -310.1
    u_frame_walker.s0_data[]                    512    -181.5
    g_payload[].u_sram.u_macro/ce_in              4    -179.9
    u_release.token_read[]                        3    -159.5
    g_payload[].u_sram.u_macro/addr_in[]         32    -155.6
    u_stream_engine.p_rec[]                      32    -140.1

The same logic placed 84 ps apart in two runs, so a single placed figure of a path that starts from
a wide select is not a firm measure. The fourth round (commits after 11e4965, up to e3ff8ed) forms
the walker's first window lane and far select a cycle ahead, loads the wide walker registers
whenever their stage is free, drives every payload macro input on the write side from flops, and
shortens the cell pool, realigner and event queue paths. It has passed the bench, the mutants and
the unit timing script, and has not been placed yet. The payload macros' read address still comes
from the release engine's issue logic in the same cycle, which is the next change to make there.

.. image:: img/place_p8.png

Run p9 placed the fourth round (e3ff8ed) on eight threads. The failing endpoints fell from 4,779 to
699 and TNS from -370 to -24.4 ns. The walker's window select dropped from the top of the list, and
the payload macros' read address, which still comes from the release engine's issue logic in the
same cycle, sets the worst slack::

    g_payload[].u_sram.u_macro/addr_in[]          5    -226.6
    u_frame_walker.s2_window[][]                135    -108.3
    u_frame_walker.s2_data[]                    378     -90.2
    g_payload[].u_sram.u_macro/wdata_in[]        10     -62.9   (stream engine's record macros)
    u_stream_engine.p_rec[]                      22     -58.9
    u_realign.out_tdata[]                        99     -20.0

The address path starts at the core reset register, passes about 20 gates of the issue logic and
then 260 ps of buffers on the wire to the macro row. The s2 data path starts at the event queue's
space flag and ends on the enables of the walker's wide s2 registers. Placed setup is still 181 ps
short of the -46 ps that the placement step must reach. The design has 206,794 cells after placement
repair (tap cells aside).

.. image:: img/place_p9.png

The fifth round (commits up to d7102b1) registered the payload read request at each macro, took the
walker's stage advance and wide-register enables from flops, and wrote the stream engine's records
from flops, with a bypass of three results chosen a stage early. Run p10 placed it on six threads.
The payload address and the walker's s2 registers left the failing list, and the worst slack rose
from -227 to -185 ps, but the failing endpoints grew from 699 to 2,501 and TNS from -24.4 to
-100.1 ns::

    u_regs.ack_rdata[]                           20    -185.3
    u_stream_engine.p_rec[]                      30    -139.7
    u_stream_engine.p_carries[]                   3    -136.3
    u_stream_engine.p_limit_up[]                 12    -124.4
    in_tready                                     1    -113.9
    event_valid                                   1     -99.0
    u_release.ra_data[]                         512     -93.5
    u_cell_pool.free_map[]                      126     -89.7
    u_ingress.skid_data[]                       447     -74.5
    u_release.skid_data[]                       509     -66.0

The worst record path now starts at the stream engine's lane register ``x_lane`` and crosses about
250 ps of wire buffers before the bypass select, so the three-result bypass is placed far from the
record macros. The release engine's new output skid entry and the ingress skid sit on the list at
-66 to -94 ps with 450 to 512 endpoints each, which points to their load enables. Placed setup is
still 139 ps short of -46 ps. A sixth round, merged in 521f6ed and not placed yet, captures the APB
request into core flops before the register read, drives ``in_tready`` and ``event_valid`` from flops,
gives the record bank select a flop of its own with carry-select record sums, and forms the load
enables of the release and ingress output and skid registers, the realigner's held data and the cell
pool's map from replicated flops. The link macros' address still follows the previous read's data in
the same cycle (-64 ps in p10); registering it would halve the link walk's rate.

The sixth round's netlist grew the outline, and the power grid stage then stopped on its first run
in CI::

    [WARNING PDN-0195] Removing 3 via(s) between M2 and M5 at (115.8060 um, 142.0200 um) for VSS
    [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_595_west_3_Right_6644/VSS at location (115.776um, 163.080um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

The row pieces between the stream-context macros' halo and the keep-out's west edge had become so
narrow that their only M5 strap lay on the keep-out's edge, where pdngen removes the vias against
the keep-out's routing blockage. The floorplan now drops row pieces narrower than 10.8 um (two strap
pitches) at tapcell, and both supplies check connected (205f461). The cell count rose by
5,245, mostly from the release engine's skid entry (about 3,600 cells).

.. image:: img/place_p10.png

Sixth round placed (p11)
------------------------

Run p11 placed the sixth round (1327fe0) on eight threads in 55 minutes. TNS fell from -100.1 to
-9.9 ns and the failing endpoints from 2,501 to 390; every family of p10 but the record paths left
the list or came within 52 ps::

    u_stream_engine.p_rec[]                      51    -208.5
    u_stream_engine.p_carries[]                   3    -191.6
    u_stream_engine.p_limit_up[]                  8     -51.3
    u_stream_engine.p_held_up[]                   8     -39.8
    u_frame_walker.window_lane[]                  8     -33.0
    u_regs.held_wdata[]                           7     -32.0
    u_event_queue.entries[]                     284     -28.7

Every one of the worst paths starts at the record bank select ``read_bank``. Its one flop drives
all 128 bits of the bank mux through four buffer levels (273 ps), and the mux output then crosses
ten wire repeaters (320 ps) to the record sums::

    u_stream_engine.read_bank$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     56.82    56.82
    place72735/Y (BUFx10_ASAP7_75t_L)                37 loads     80.05   272.90
    _304830_/Y (OAI21x1_ASAP7_75t_R)                              36.10   309.00
    wire80813/Y (BUFx2_ASAP7_75t_L)                               31.25   600.85
    u_stream_engine.p_rec[43]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)          1064.62
                                                                  slack  -208.54

The sixth round meant the select to have copies, one per slice, but the netlist holds one flop for
each group of copies that the RTL wrote as a replicated vector (``bank_pick``, ``out_open`` and
``skid_open`` of the release engine, and those of the ingress and the realigner): synthesis merges
flops with the same input. Only copies written as separate flops under a keep attribute, as in the
walker, stay apart. The next round gives the record select eight such copies, one per 16-bit slice.

Run p12 placed that change (185e025). The record paths now start at the record macros' read data
and lose their time in six wire repeaters between the macros and the record sums, about 190 ps.
Worst slack rose from -208.5 to -155.0 ps, TNS from -9.9 to -8.4 ns, and the failing endpoints fell
from 390 to 275::

    u_stream_engine.p_rec[]                      45    -155.0
    u_stream_engine.p_carries[]                   3    -151.7
    u_stream_engine.d_pre[]                     106     -58.7
    u_stream_engine.p_limit_up[]                 12     -57.0
    u_regs.held_wdata[]                          17     -47.2
    u_release.g_link[].u_sram.u_macro/addr_in[]  16     -22.8

The record sums need to sit beside the record macros, or to move a stage later, for the remaining
150 ps.

Tried and not kept
------------------

- ``repair_timing -setup`` on the p5 database (20 passes, VT swap allowed): WNS went from -396 to
  -363 ps in the first minutes, then stayed there for 900 iterations on one payload enable path.
  The misses are structural, so repair at placement is not part of the flow.
- Synthesis with the flow's wrapped arithmetic operators (``SYNTH_WRAPPED_OPERATORS``), which keeps
  each adder as its own module: synthesis took 29.5 minutes, and the flow then stops because the
  option needs a hierarchical database, which the project's own stages do not handle.

Not run
-------

Clock tree, routing and the sign-off timing of these netlists.
