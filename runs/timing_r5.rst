Paths across the block, the context macros east and a second full build (e1, t2, r5)
=====================================================================================

Run r4 missed setup at SS by 218.7 ps on 2,978 endpoints after routing and by 153.8 ps after
placement. Its paths were read family by family at both stages (worst endpoint per register group,
with the start point and the placed location of every group). Few misses were deep logic. Most
were long wires or wide fanouts:

- the stream record's read crossed the keep-out, from the context macros in the west to the
  stream engine's pipeline, which the placer put east of it (about 260 ps of repeaters);
- the register file captured the APB request beside the synchronizer and decoded it in the next
  cycle beside the control registers, so both the capture enable and the read multiplexer crossed
  the block (``held_wdata`` -218.7 ps, ``ack_rdata`` -204.5 ps routed);
- one core reset flop drove every unit, and the reset reached wide enables (realigner, release,
  stream engine, walker: -45 to -89 ps routed);
- in the walker, single select, stall and lane flops drove 512-bit registers (``s1_cont``
  -200.8 ps, ``wk_data`` -169.3, ``s1_data`` -168.4, ``s1_region`` -159.6);
- in the cell pool and the release engine, a decoded group pointer and a chained search
  (``pending`` -119.3, ``search_hit`` -114.2).

Floorplan (e1)
--------------

Run e1 placed r4's netlist again with the four stream-context macros as a facing pair of columns
just east of the keep-out and the link macros moved east to 0.82 of the width (picture
``img/place_e1.png``). Everything else was r4's. Placed estimate at SS, endpoint script::

    worst slack max -64.91
    tns max -2519.18

.. list-table::
   :header-rows: 1

   * - family
     - r4 placed (ps)
     - e1 placed (ps)
   * - ``u_stream_engine.p_rec``
     - -153.8
     - +76.6
   * - ``u_stream_engine.p_limit_up``
     - -78.6
     - +132.6
   * - ``u_regs.ack_rdata``
     - -153.6
     - +79.0
   * - ``u_regs.held_wdata``
     - -84.5
     - -16.4
   * - ``u_frame_walker.s1_data``
     - -29.2
     - -24.6
   * - worst, TNS
     - -153.8, -10.6 ns
     - -64.9, -2.5 ns

The new worst were ``u_event_queue.count`` (-64.9) and the payload writer's ``pw_parts`` (-53.8),
both already in the RTL round below. The specification (Sizes) now gives the reason for leaving
the architecture note's position, and the floorplan was committed in 730e096.

RTL (2381afb to e05307a)
------------------------

Each change keeps the block's behaviour at its ports, except the register file's answer, which
comes three core cycles later:

- the register file copies the held request once more beside the control registers and registers
  the read value before the answer;
- the second core reset flop is one kept copy per unit, and the port gate is a flop loaded with
  the next reset and sweep values;
- the walker loads its wide registers from kept per-slice copies of its valid, stall and select
  flops, decodes the continuation table from the beat bytes alone and keeps the reset off the
  connection registers;
- the stream engine keeps the reset on valid bits only, copies the held quota and initial window
  into local flops, picks the connection bypass ahead of the macro data, forms the record read's
  sums in four-bit parts with lookahead carries and evaluates the quota check for both outcomes;
- the cell pool selects its row with a one-hot group pointer, the release engine compares each
  queue row with every candidate source and checks queued words on every entry, the realigner
  loads its 512-bit registers without the port gate, and the event queue takes ``event_ready`` as
  the last select.

The bench passed after every change with the same figures (263.6 Gb/s, 20 cycles). The merged RTL
gave 16 of 16 bench items, 99.17% lines and 99.10% branches, and 28 of 30 mutants caught with one
more proved equivalent, 19 of 20 among control mutants. The release engine's proof passes and its
reachable variant fails. Synthesis gave 190,835 cells (r4: 188,679).

Scan ends, clock taps and the shift mode (t2)
---------------------------------------------

Run t2 took r4's placed database through the new stitching and clock-tree stages (without the
setup repair, which stalled on r4's netlist, below) and read the result with placement parasitics:

- Each chain now ends on the flop of its domain nearest its ``scan_out`` pin, and the chains
  stay balanced (1,684 or 1,685 flops, 80 in ``apb_clk``). The functional scan outputs met by
  172 ps, where r4 missed by 734 ps at sign-off behind 40 repeaters per chain.
- The ``apb_clk`` flops lie in two groups at the south-west and south-east pins. The tree builder
  left their leaf buffers in the channel between the first two payload macros, up to 45 um from
  their flops across a macro: 127 ps of clock slew at the ``apb_bridge`` flops (179 ps at
  ``apb_prdata`` in r4's sign-off). With each leaf buffer moved to the middle of its flops, the
  worst clock-pin slew in the block was 43.5 ps.
- The reset synchronizers and the stage behind each take a clock tap of their own. In r4 their
  leaf took 99 ps and the synchronizer was clocked 108 ps after the mean; with the tap, ``rst_n``
  removal in shift mode read -33 ps instead of -109 ps.
- The shift SDC now holds both resets released, as the tester does (specification, Test). In
  shift mode the synchronizers are bypassed and every functional D input is deselected, so no
  shifted bit depends on a reset edge. The shift mode then had no hold miss at placement.

A setup repair after the tree (``repair_timing -setup``) on r4's netlist first worked on a path
from ``test_mode`` through the APB reset bypass under the crossing bound, a path that neither
sign-off mode has, because the flow frees ``test_mode`` for its repairs. It went from -219 to
-102 ps in 460 passes and was stopped. The stage now repairs setup with the functional case
analysis in place and frees ``scan_en`` and ``test_mode`` again for the hold repair.

Second full build (r5)
----------------------

Run r5 is ``make signoff`` in a clean clone of 730e096 (the RTL round, the flow changes and the
floorplan), at twelve threads, started at once after the merge.

Placement (the endpoint script on ``3_place.odb``)::

    worst slack max -138.39
    tns max -11734.00

The walker, the stream engine, the release engine and the realigner no longer appear. Almost
every failing endpoint is in the register file: its control registers now stand beside the units
they drive, and the decode of the copied address into each write enable crosses the block
(``answer_owed`` -138.4, ``arm_offset`` -113.2, ``init_stream_credit`` -112.6). The rest is the cell
allocation between the cell pool and the payload writer (``take_q`` -97.7, ``pw_parts`` -49.4,
``pay_wr_addr`` -28.4), which is about 20 levels of logic. Both were fixed after r5 had started
(db4287e for the register file, 1bf3f29 to 7eed368 for the allocation) and are not in r5.

Clock tree: 1,514 clock buffers for ``clk`` and 13 for ``apb_clk``, the reset taps and the moved
``apb_clk`` leaves as in t2. The slew repair inserted 8,861 buffers in 3,886 nets. The setup repair,
new in this stage, found 707 failing endpoints at -218.0 ps (placement parasitics, built tree) and
ended at +9.7 ps with 929 cells resized (782 of them to a faster threshold voltage), 80 buffers
inserted, 34 removed and 7 gates cloned. The hold repair then inserted 1,775 buffers.

Global route: no overflow on any layer, 1,993,692 um of wire in 224,044 nets. The repair after it
inserted 778 buffers in 408 nets and 722 hold buffers. With the functional case analysis the
global-route parasitics read -49.1 ps and a TNS of -6.2 ns over 399 endpoints, led by the walker's
``wk_parts`` (-49.1), the stream engine's ``d_pre`` (-45.0) and the register file's read value
(-45.0). The stage's own report read -283.9 ps, because the flow frees ``test_mode`` for its repairs;
the report is of the functional mode from 7a501a3 on.

Detailed routing took 60 minutes at twelve threads (peak 42.0 GB) and ended with no marker:
1,628,128 um of wire (r4: 1,741,640) and 2,291,882 vias, no antenna violation in the router's
check (``img/route_r5.png``). Fill, the final views and the GDS followed.

The routed database was read once in OpenROAD before sign-off, with wires extracted by the flow's
RC rules and both corners loaded in one session (a script outside the flow, so these are
estimates; sign-off's own figures follow)::

    worst slack max -48.5
    worst slack min 1.2
    tns max -3382.6
    shift mode:
    worst slack max 622.7
    worst slack min 1.2

.. list-table::
   :header-rows: 1

   * - family (routed, SS)
     - r4 sign-off (ps)
     - r5 estimate (ps)
   * - ``u_payload_write.pw_parts``
     - 
     - -48.5 (18)
   * - ``u_regs.read_held`` (r4: ``ack_rdata``)
     - -204.5
     - -31.1 (1)
   * - ``u_frame_walker.s1_region``
     - -159.6
     - -30.6 (15)
   * - ``u_stream_engine.d_pre``
     - -64.7
     - -29.3 (107)
   * - ``u_frame_walker.s1_cont``
     - -200.8
     - -28.6 (21)
   * - ``u_regs.held_wdata``, ``u_stream_engine.p_rec``, ``wk_data``, ``s1_data``, scan outputs
     - -218.7, -217.4, -169.3, -168.4, -734
     - met
   * - failing endpoints, TNS
     - 2,978, -127.4 ns
     - 284, -3.4 ns

The worst family, ``pw_parts``, is the allocation path fixed in 7eed368 after r5 had started.

Sign-off of r5 had not finished when this record was written. Its slack check read the same
figure as the estimate above, and every other slack item passed::

    OPEN  slack        38 of 39 items passed, 3144 s
            fail setup/func/SS: -0.048486 ns (at least 0), u_cell_pool.take_q[3]$_SDFF_PP0_/QN to
            u_payload_write.pw_parts[157]$_SDFFCE_PN0P_/D; 348 of 53086 endpoints miss, by 3.691 ns in all

.. list-table::
   :header-rows: 1

   * - r5 sign-off (ps)
     - SS
     - TT
     - FF
   * - func setup
     - -48.5
     - +98.9
     - +166.4
   * - func hold
     - +21.8
     - +12.4
     - +1.2
   * - shift setup
     - +622.7
     - +711.2
     - +761.0
   * - shift hold
     - +21.8
     - +12.4
     - +1.2

By then bench, design, structure, equivalence, coverage, placement, mutants, the gate-level bench
(24 of 24), LVS, grid, DRC, the RTL comparison, power, IR drop, corners and macros had passed.
Crossings failed on one item: the ``[[crossing]]`` entry for ``rst_n`` and ``apb_rst_n`` in shift
mode matched nothing, since the shift SDC now holds both resets released. The entry is removed in
679105c; crossings was not run again.

Placement of the RTL after r5 (p14)
-----------------------------------

Run p14 is placement only, in a clean clone of 7eed368 (the register file's write selects of
db4287e and the allocation of 1bf3f29 to 7eed368), at six threads beside r5's sign-off. Synthesis
gave 188,829 cells (r5: 190,835). 5d78deb later rewrote three of the payload writer's arrays as
unpacked ones so that Icarus elaborates them; that is the same logic and was not placed again.
Placed estimate at SS (picture ``img/place_p14.png``)::

    worst slack max -17.42
    tns max -265.83

.. list-table::
   :header-rows: 1

   * - family (placed, SS)
     - r5 (ps)
     - p14 (ps)
   * - ``u_regs`` write enables (``answer_owed``, ``arm_offset``, ...)
     - -138.4
     - met
   * - ``u_cell_pool.take_q``
     - -97.7
     - met
   * - ``u_payload_write.pw_parts``
     - -49.4
     - -8.0 (2)
   * - ``u_payload_write.pay_wr_addr``
     - -28.4
     - -17.4 (17)
   * - ``u_frame_walker.window_lane``
     - -10.3
     - -10.4 (8)
   * - failing endpoints, TNS
     - 175, -11.7 ns
     - 30, -0.27 ns

This is within the 46 ps (5% of the period) that placement must reach. It is not routed.

The electrical check of r5 failed on slew as r4's did, with 391 pins over 100 ps at SS (r4: 405),
124 at TT and 92 at FF, but its worst pins are now on the clock tree::

    fail slew/func/SS: 391 pins over; worst clkbuf_leaf_1135_clk/A 0.2509 ns (at most 0.1),
    clkbuf_leaf_1136_clk/A 0.2508 ns (at most 0.1)

The net ``clknet_7_64__leaf_clk`` runs from its branch buffer ``clkbuf_7_64__f_clk`` at x 205 um,
y 39 um, across the third payload macro, to a column of ten leaf buffers in the gap between the
payload pairs (x 161 um, y 16 to 60 um). The tree builder put the branch buffer at the middle of
its cluster's box, which lies over the macro, and legalization moved it out to the east. The
``apb_clk`` leaves had the same fault and are moved to their loads in the tree stage; branch
buffers are not, yet. The data pins over the limit were not sorted by cause.
