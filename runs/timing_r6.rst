Clock branches, an ECO stage and the third full build (c1, e2, r6, r6e)
=======================================================================

Run r5 missed setup at SS by 48.5 ps after routing, and its electrical check found 391 pins over
the 100 ps slew limit. The worst of them were the inputs of ten clock leaf buffers in the gap
between the payload pairs, at 251 ps, driven by a branch buffer 45 um away across the third payload
macro. The rest were data nets that cross a payload macro on M6 from a small repeater on one side
to a single load on the other (BUFx3 over 55 to 65 um, 140 to 220 ps). Neither was seen at
placement parasitics, where the same clock pins read under 60 ps.

Clock branches (c1)
-------------------

The tree builder places a branch buffer where its subtree's sinks balance, which can be inside a
macro, and legalization then puts it at the nearest free site. The clock-tree stage now moves each
buffer that drives leaf buffers to the centre of its loads when it stands more than 20 um from it
(3ca68d1). The levels above are left alone, since they are spaced along the trunk: a first version
that moved every level lengthened the latest insertion by 27 ps.

Run c1 ran the new stage on r5's placed database. Eleven of 132 parents moved, by 29 to 65 um, and
were legalized at their centres (``clkbuf_7_64__f_clk`` from x 205 um to x 162 um, among its
leaves).

.. list-table::
   :header-rows: 1

   * - clock-tree stage
     - r5
     - c1
   * - setup skew ``clk``, ``apb_clk`` (ps)
     - 115.9, 65.8
     - 108.4, 57.3
   * - setup after the stage's repair (ps)
     - +9.7
     - +10.0
   * - hold buffers
     - 1,775
     - 1,736

ECO stage (e2)
--------------

The flow had no repair on extracted wires. A new stage (``flow/eco.tcl``, 3c06180) reads the routed
database, extracts it with the kit's rules, repairs slew, setup in functional mode and hold, locks
every cell that the repair left alone during legalization, rips up each net whose pins, masters or
places changed, and routes those nets again in the router's incremental mode. Run e2 ran its repair
on r5's routed database::

    worst slack max -48.5        (functional mode, before)
    [INFO RSZ-0034] Found 273 slew violations.
    [INFO RSZ-0038] Inserted 133 buffers in 273 nets.
    final |  0 |  225 |  0 |  2 |  45 | +0.0% |  5.047 | ... | u_frame_walker.copy_hold[89]
    [INFO RSZ-0032] Inserted 214 hold buffers.
    eco: 349 cells added, 920 nets ripped up

The first legalization failed its check (DPL-0033, 52 overlaps), because resized cells had been
locked with the rest. The second passed. Its detailed route with the router's default workers
reached 39 GB in the first iteration, beside r6's placement, and was stopped. The stage now routes
with the routing stage's 11-gcell workers, two incremental steps and three that clear markers.

Third full build (r6)
---------------------

Run r6 is ``make signoff`` in a clean clone of 3ca68d1 (the RTL of 802b471 and the new clock-tree
stage), at twelve threads. It is the first build of the allocation and register-file fixes that
p14 placed.

.. list-table::
   :header-rows: 1

   * - stage
     - r6
     - r5
   * - synthesis
     - 190,256 cells
     - 190,835 cells
   * - placement, SS (ideal clocks)
     - -23.5 ps, TNS -0.37 ns
     - -138.4 ps, TNS -11.7 ns
   * - clock tree
     - 11 branch buffers moved; setup skew 111.8 ps; repair to +10.0 ps; 1,681 hold buffers
     - setup skew 115.9 ps; repair to +9.7 ps; 1,775 hold buffers
   * - global route
     - no overflow, 2,058,089 um; -105.6 ps, TNS -10.9 ns
     - no overflow, 1,993,692 um; -49.1 ps, TNS -6.2 ns
   * - detailed route
     - 50 minutes, peak 42.9 GB, 1,680,828 um, 2 markers left
     - 60 minutes, peak 42.0 GB, 1,628,128 um, no marker

Sign-off (``runs/signoff.csv``; groups not yet finished at this record are marked)::

    OPEN  slack        38 of 39 items passed, 1886 s
            fail setup/func/SS: -0.096493 ns (at least 0), u_realign.skid_valid$_SDFFE_PP0P_/QN to
            u_release.ra_data[202]$_DFFE_PP_/D; 616 of 53288 endpoints miss, by 6.027 ns in all
    OPEN  electrical   7 of 13 items passed, 1879 s
            fail slew/func/SS: 321 pins over; worst place70575/A 0.2408 ns (at most 0.1)
    FAIL  rtl          5 of 6 items passed, 549 s
            fail registers: 845 of 26320 registers' next states differ from the RTL

Setup at TT and FF, hold at every corner and the whole shift mode met, as did crossings (the
shift-mode reset entry removed in 679105c was the only failure at r5). No clock pin is over its
limit any more: the ten leaf inputs of r5 are gone from the slew report, whose worst pins are now
data repeaters. The worst setup families at SS:

.. list-table::
   :header-rows: 1

   * - endpoint family
     - worst (ps)
     - endpoints
     - start
   * - ``u_release.ra_data``
     - -96.5
     - 16
     - ``u_realign.skid_valid``
   * - ``u_frame_walker.copy_hold``, ``s0_user``, ``s0_data``, ``u_release.chan_head_desc``
     - -77.8
     - 49
     - ``scan_in`` ports (scan input of the chain's first flop)
   * - ``u_stream_engine.last`` and its record stages
     - -65.7
     - 102
     - ``u_event_queue.ev_space``
   * - ``u_frame_walker.s1_cont``, ``s1_end``
     - -47.0
     - 50
     - ``u_frame_walker.s0_more``
   * - ``u_regs.ack_rdata``
     - -39.2
     - 3
     - ``u_frame_walker.s0_user``
   * - ``u_event_queue.entries``
     - -19.7
     - 177
     - ``u_event_queue.ev_space``

Three are wide fanouts of one flop across units (the realigner's skid valid into the release
engine's output register, the event queue's space flag into the stream engine's stall), one is the
walker's look-ahead, and the scan inputs are the first flops of chains that start far from their
pins. The functional mode times the scan input of each chain's first flop at the test ports'
budget (457 ps), although ``scan_en`` is low there.

The ``rtl`` check failed for the first time. Equivalence with the synthesized netlist and the
gate-level bench (24 of 24 runs on the final netlist) passed. The check names 28 registers of the
RTL without a partner in the netlist (among them ``u_frame_walker.s1_below[62]``, which synthesis
removed) and one unnamed register of the netlist, and every difference comes through them. The
cause is not settled at this record.

The cause was traced afterwards on copies of r6's files. Eight event-code bits and the link
word's ``held`` bit are registers without a reset that always load 1, and synthesis made them
constant; ``u_release.search_hit`` was merged with ``g_search[b].next_hit``, its intended copy, which
alone carries a keep attribute; ``s1_below[62]`` feeds only an AND with ``s1_cont[62]``, which is
always 0; and the unnamed register is the register file's address check folded into a table. None
was found to differ in a reachable state, and r5's netlists lack the same registers. An RTL change
that keeps these registers apart is not yet synthesized, so the check stays open.

The sign-off process was stopped by the kernel for memory during the ``routing`` group (5,354 s in),
while other runs shared the machine, so that group was not judged and the run was not recorded in
``runs/signoff.csv``. The project's own checks ran after it and passed: the scan shift through all
16 chains (201 or 202 bits each, 1,838 for chain 15, none wrong), the four-state reset run, and the
layout figures::

    ok   utilization 57.9% (cells 28748 um2, macros 13514 um2, core less keep-out 73042 um2)
    ok   SLVT 10.6% of 236502 cells, limit 28%
    ok   hold buffers 0.51% of cell area (148 um2), limit 10%
    ok   port registers: 1961, insertion delay 181.7 to 371.6 ps, skew 189.9 ps
    ok   B0 exposure: 7 hold endpoints and 2770 slew pins at 10 ps and 75 ps, budget 7095 instances (3% of 236514)

The routed layout is ``img/route_r6.png``.

ECO stage on r6 (r6e)
---------------------

The ECO stage ran on r6's routed database in a clone of 3c06180 with r6's build copied in::

    worst slack max -96.5        (functional mode, flow extraction, before)
    [INFO RSZ-0034] Found 241 slew violations.
    [INFO RSZ-0038] Inserted 106 buffers in 241 nets.
    final |  0 |  379 |  0 |  0 |  32 | +0.0% |  5.137 | ... | u_frame_walker.s1_end[36]
    [INFO RSZ-0032] Inserted 209 hold buffers.
    eco: 315 cells added, 1181 nets ripped up

Its routing was stopped by the kernel at 33.6 GB beside r6's sign-off run, after 30 minutes of
repair that left no database. The repair now writes ``5_3_eco.odb`` and the routing is a stage of
its own (``flow/eco_route.tcl``, f202ae8). The repair ran again to ``5_3_eco.odb`` with the same
figures; the routing stage has not yet run to its end on any database, so the +5.1 ps is an
estimate on unrouted repairs, and new nets were timed without wire parasitics (EST-0027).

Next
----

- Route the ECO stage on a machine to itself, and judge it by sign-off.
- RTL: copies of the realigner's skid valid for the release engine's output register, and of the
  event queue's space flag for the stream engine; chains whose first flop lies near its
  ``scan_in`` pin.
