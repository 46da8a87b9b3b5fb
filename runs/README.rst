Runs
====

Every run that decided something, with its figures. WNS and TNS are setup at the slow corner with
the functional SDC (OCV and uncertainty in), estimated from placement. Hold, overflow and DRC count
need a clock tree and routing; runs t1, r1 and r2 went past placement, and r2 is the first to
finish detailed routing and a full sign-off run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - s1
     - working tree
     - synthesis (``abc_speed``)
     - 
     - 
     - 
     - 
     - 
     - 207,840 cells
     - `First synthesis <synth_first.rst>`_
   * - s4
     - 6703414
     - synthesis (``abc_area``, one header per beat)
     - 
     - 
     - 
     - 
     - 
     - 165,646 cells, 32,227 um2 with macros
     - `First synthesis <synth_first.rst>`_
   * - s5
     - d2d108c
     - synthesis in a clean-checkout CI run
     - 
     - 
     - 
     - 
     - 
     - 167,887 cells; die 302.6 x 232.7 um at 51.9%
     - `First synthesis <synth_first.rst>`_
   * - p1
     - 6703414 netlist, flow of 93f7c0d
     - placement without timing repair (CI mode)
     - -2,189
     - -22,104
     - not run
     - not run
     - not run
     - die 300.8 x 231.4 um, 51.9% utilization
     - `Placement <place_first.rst>`_
   * - p3
     - d2d108c
     - placement without timing repair, clean-checkout CI run
     - see record
     - see record
     - not run
     - not run
     - not run
     - die 302.6 x 232.7 um, 51.9% utilization
     - `Placement <place_first.rst>`_
   * - p4
     - 7c1c1e5
     - timing-driven placement with ``repair_design``
     - -508
     - -3,777
     - not run
     - not run
     - not run
     - 167,899 cells; die 302.6 x 232.7 um, 57.6% after placement
     - `Placement <place_first.rst>`_
   * - p5
     - 3c981c7
     - timing-driven placement with ``repair_design``, ready chains cut
     - -396
     - -1,326
     - not run
     - not run
     - not run
     - 180,935 cells; die 310.0 x 238.4 um
     - `Ready chains <place_backpressure.rst>`_
   * - p6
     - 3328631
     - timing-driven placement with ``repair_design``, second round of unit logic
     - -232
     - -342
     - not run
     - not run
     - not run
     - 184,229 cells; die 312.1 x 240.0 um
     - `Ready chains <place_backpressure.rst>`_
   * - p8
     - 11e4965
     - timing-driven placement with ``repair_design``, ordering fixes and split record sums
     - -310
     - -370
     - not run
     - not run
     - not run
     - 186,943 cells; die 313.1 x 240.8 um
     - `Ready chains <place_backpressure.rst>`_
   * - p9
     - e3ff8ed
     - timing-driven placement with ``repair_design``, fourth round of path fixes
     - -227
     - -24.4
     - not run
     - not run
     - not run
     - 184,526 cells; die 313.5 x 241.1 um
     - `Ready chains <place_backpressure.rst>`_
   * - p10
     - d7102b1
     - timing-driven placement with ``repair_design``, fifth round of path fixes
     - -185
     - -100.1
     - not run
     - not run
     - not run
     - 189,771 cells; die 316.3 x 243.3 um
     - `Ready chains <place_backpressure.rst>`_
   * - t1
     - placed database of p4, flow of 11bc0d5
     - scan stitching, clock tree, hold repair, global routing (not converged)
     - setup not repaired
     - 
     - 1,792 endpoints repaired with 4,238 buffers
     - overflow left after 30 iterations; stopped in a second round
     - not run
     - 16 chains; clock latency 310 to 433 ps at the worst pair
     - `Layout trial <flow_trial.rst>`_
   * - r1
     - placed database of p8, stages of b58baad
     - scan stitching, clock tree, hold repair, global routing; detailed routing stopped on memory
     - -334.6 after global routing (setup not repaired)
     - -674
     - +2.3 ps after 1,288 + 160 endpoints repaired (1,162 buffers)
     - none after 11 iterations (7,443 gcells with 20% of M4 to M7 held back)
     - not reached
     - 16 chains; macros on their own tap buffers; 224,210 cells after the tree
     - `First routed pass <route_first.rst>`_
   * - p11
     - 1327fe0
     - timing-driven placement with repair
     - -208.5
     - -9.9
     - not run
     - not run
     - not run
     - 390 failing endpoints
     - `Placement under back-pressure <place_backpressure.rst>`_
   * - r2
     - placed database of p11, stages of 7e7b23f (stitching before its fix)
     - scan stitching, tree, global and detailed routing, fill, GDS, full sign-off (SIGNOFF FAIL)
     - -260 at SS, sign-off
     - -74.8
     - -1.5 ps at FF on one shift path
     - not kept
     - 0 router markers; the deck's judged rules pass
     - 173,270 cells without buffers and ties; die 76,764 um2
     - `Second routed pass <route_second.rst>`_
   * - p12
     - 185e025
     - timing-driven placement with repair
     - -155.0
     - -8.4
     - not run
     - not run
     - not run
     - 275 failing endpoints
     - `Placement under back-pressure <place_backpressure.rst>`_
   * - r3
     - placed database of p12, stages of 7e7b23f
     - stitching, tree, global and detailed routing, fill, GDS; sign-off groups only
     - -232 at SS, sign-off
     - -53.7
     - -3.0 ps at FF on five shift paths
     - 
     - 1 router marker (M3 spacing to VDD)
     - gate-level bench 24 of 24, equivalence clean
     - `Second routed pass <route_second.rst>`_
   * - r4
     - b79111f (RTL of 79f32d1), clean checkout
     - synthesis to GDS and the full sign-off with ``--record``
     - -218.7 at SS, sign-off (placed -153.8)
     - -127.4
     - func met; shift -45 ps on ``rst_n``
     - none
     - 0 router markers; DRC and LVS pass
     - 173,890 cells
     - `Full build and sign-off <route_release.rst>`_
   * - e1
     - r4's netlist, floorplan of 730e096
     - placement with repair, context macros east of the keep-out
     - -64.9
     - -2.5
     - not run
     - not run
     - not run
     - r4's netlist
     - `Paths across the block <timing_r5.rst>`_
   * - t2
     - r4's placed database, stages of d66f279
     - scan stitching and clock tree, read at placement parasitics
     - 
     - 
     - shift met after the reset statement; removal -33 ps before it
     - not run
     - not run
     - worst clock slew 43.5 ps
     - `Paths across the block <timing_r5.rst>`_
   * - r5
     - 730e096, clean checkout
     - synthesis to GDS and the full sign-off (not finished when recorded)
     - -48.5 at SS, sign-off (placed -138.4)
     - -3.7
     - met at every corner, both modes
     - none
     - 0 router markers; DRC and LVS pass
     - 190,835 cells synthesized
     - `Paths across the block <timing_r5.rst>`_
   * - p14
     - 7eed368, clean checkout
     - placement with repair
     - -17.4
     - -0.27
     - not run
     - not run
     - not run
     - 188,829 cells synthesized
     - `Paths across the block <timing_r5.rst>`_
   * - b1
     - 371bb3b
     - bench, eleven runs
     - 
     - 
     - 
     - 
     - 
     - 195.7 Gb/s, 31 cycles
     - `Throughput <bench_throughput.rst>`_
   * - b2
     - 7389cdb
     - bench, eleven runs
     - 
     - 
     - 
     - 
     - 
     - 265.3 Gb/s, 20 cycles
     - `Throughput <bench_throughput.rst>`_
   * - b3
     - 0c93aa1
     - bench, twelve runs, after the lookup waits, side returns and release skid
     - 
     - 
     - 
     - 
     - 
     - 398.2 Gb/s (396.2 at 34b5cb4, 361.5 at 4d424b9), 20 cycles
     - `Throughput <bench_throughput.rst>`_
   * - b4
     - ed44168
     - bench, twelve runs, after the payload writer's bank preference
     - 
     - 
     - 
     - 
     - 
     - 413.1 Gb/s, 20 cycles
     - `Throughput <bench_throughput.rst>`_
   * - b5
     - dbfdd62
     - bench, twelve runs, after the latency budget's changes
     - 
     - 
     - 
     - 
     - 
     - 412.4 Gb/s, 15 cycles (20 at 21eb449)
     - `Throughput <bench_throughput.rst>`_
   * - m1
     - df31d04
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 24 of 30, 13 of 20 caught
     - `Mutants <mutants_first.rst>`_
   * - m2
     - d2d108c
     - mutants, after directed cases for the survivors
     - 
     - 
     - 
     - 
     - 
     - 26 of 30, 15 of 20 caught
     - `Mutants <mutants_first.rst>`_
   * - m4
     - 11e4965
     - mutants after the timing rounds and the new stimulus
     - 
     - 
     - 
     - 
     - 
     - 28 of 30, 19 of 20 caught
     - `Mutants <mutants_first.rst>`_
   * - m5
     - e3ff8ed
     - mutants after the fourth round of placed-path fixes
     - 
     - 
     - 
     - 
     - 
     - 28 of 30, 17 of 20 caught
     - `Mutants <mutants_first.rst>`_
   * - m6
     - this commit's stimulus on the RTL of e3ff8ed
     - mutants with stimulus for the survivors of m5
     - 
     - 
     - 
     - 
     - 
     - 30 of 30, 18 of 20 caught
     - `Mutants <mutants_first.rst>`_
   * - m7
     - d7102b1
     - mutants after the fifth round of path fixes and the fixes of L5 and the open-event hold
     - 
     - 
     - 
     - 
     - 
     - 29 of 30 (one more proved equivalent by the harness), 19 of 20 caught
     - `Mutants <mutants_first.rst>`_
   * - m8
     - e05307a
     - mutants, new draw; the walker survivor is argued unobservable
     - 
     - 
     - 
     - 
     - 
     - 28 of 30 (one more proved equivalent by the harness), 19 of 20 caught
     - `Mutants <mutants_first.rst>`_
   * - m9
     - 7df2633
     - mutants after the allocation round, pool run extended for the window bypass
     - 
     - 
     - 
     - 
     - 
     - 28 of 30 (two more proved equivalent by the harness), 20 of 20 caught
     - `Mutants <mutants_first.rst>`_
   * - m10
     - fb37c86
     - mutants, run dense extended for the queued cell fit at low room
     - 
     - 
     - 
     - 
     - 
     - 27 of 30 (two more proved equivalent by the harness), 20 of 20 caught
     - `Mutants <mutants_first.rst>`_
   * - m11
     - 1590822
     - mutants of the RTL of 0ae7daf, latency run extended with parts on the normal path
     - 
     - 
     - 
     - 
     - 
     - 29 of 30 (one more proved equivalent by the harness), 19 of 20 caught
     - `Mutants <mutants_first.rst>`_
   * - r6
     - 3ca68d1
     - ``make signoff``: placement, clock tree with moved branch buffers, routing, GDS, sign-off (26 of 27 groups; ``routing`` not judged)
     - -96.5
     - -6.0
     - met at every corner
     - 0
     - 2 markers after routing; DRC and LVS pass
     - 175,370 cells without buffers and ties; 57.9% utilization
     - `Third full build <timing_r6.rst>`_
   * - r6e
     - 3c06180 and f202ae8
     - ECO repair on r6's routed database (routing not completed)
     - +5.1 (estimate)
     - 0 (estimate)
     - 
     - 
     - 
     - 315 cells added, 1,181 nets ripped up
     - `ECO stage <timing_r6.rst>`_
   * - r7
     - d775cec (RTL of 4d424b9)
     - detailed route and the ECO stage's repair; ECO routing stopped for memory
     - -145.2 routed; -26.3 after repair (estimate)
     - -23.0 routed
     - 1,691 + 398 hold buffers, 292 more in the repair
     - 0
     - 1 marker
     - 191,952 cells at synthesis; route peak 42.7 GB
     - `Fourth full build <timing_r7.rst>`_
   * - e3
     - r6's final database, B0 repair stage of f88a62d
     - B0 repair (sizing, buffering, hold) at B0's limits; routing not run
     - -71.1 at SS (estimate; -96.5 before)
     - 
     - +5.0 ps at FF at 10 ps uncertainty (estimate)
     - 
     - 
     - 3,137 cells added, 674 moved; 184 pins over 75 ps (estimate; 2,770 before)
     - `B0 repair <eco_b0.rst>`_
   * - e4
     - r7's routed database (d775cec) before A0's ECO stage, B0 repair of f88a62d with the sizing target of eca10d2
     - B0 repair with sizing at the buffering's target; database not written
     - -81.1 at SS (estimate; -145.2 before)
     - 
     - +5.0 ps at FF at 10 ps uncertainty (estimate)
     - 
     - 
     - 1,139 cells added, 1,309 moved; 196 pins over 75 ps (estimate; 2,725 before)
     - `B0 repair <eco_b0.rst>`_
   * - e5
     - r6's final database, B0 extraction and repair of eca10d2
     - B0 repair with sizing at the buffering's target; database not written
     - -71.1 at SS (estimate; -96.5 before)
     - 
     - +5.0 ps at FF at 10 ps uncertainty (estimate)
     - 
     - 
     - 1,134 cells added, 1,257 moved; 161 pins over 75 ps (estimate; 2,770 before)
     - `B0 repair <eco_b0.rst>`_
   * - r8
     - 05b5292 (the RTL of f39381b)
     - detailed route, ECO repair, ECO routing and final database
     - -51.7 at global route; -69.7 routed; -28.0 after ECO routing
     - -16.7 at global route; -5.4 routed; -0.17 after ECO routing
     - 1,826 + 380 hold buffers, 320 more in the repair
     - 0
     - 2 markers
     - 190,804 cells at synthesis; route peak 42.9 GB, ECO routing 44.5 GB; 421 pins over 100 ps slew
     - `Fifth full build <timing_r8.rst>`_
   * - r9
     - ab394e5 (0e16ade's RTL), flow of cffa06f
     - placement; stopped in the tree stage
     - -410.5 after placement (ideal clocks)
     - 
     - 
     - 
     - 
     - 185,225 cells at synthesis; placement 73 minutes, 3.4 GB
     - `The 15-cycle RTL placed <timing_r9.rst>`_
   * - r10
     - 4bca835 (r8's placement, RTL of f39381b), flow of cffa06f
     - ECO routing and final database
     - -65.1 at global route; -86.8 routed; -155.0 after ECO routing
     - -5.06 at global route; -2.21 routed; -0.45 after ECO routing
     - 1,885 + 465 hold buffers, 233 more in the repair; +8.0 after ECO routing
     - 0
     - 4 markers
     - route peak 45.1 GB, ECO routing 46.9 GB; 680 pins over 100 ps slew
     - `r8's placement with the new stages <timing_r10.rst>`_
   * - r10g
     - r10's tree database (4bca835), global-route stage of 64d779c
     - global route
     - -5.0 at global route (the rst_n port; clk +19.9)
     - -0.01 at global route
     - 462 hold buffers; +7.1
     - 0
     - not routed
     - 237,088 cells, 12.3% SLVT; 23 pins over 100 ps slew (estimate)
     - `Setup and slew repair at global route <grt_repair_r10.rst>`_
   * - r11
     - 3bd9455 to 9a83653 (RTL of adc4cf3, clock gates and registered opens)
     - tree stage, stopped in its setup repair
     - -187.1 after placement; -285.3 at the start of the tree stage's repair
     - 
     - 
     - 
     - not routed
     - 169,017 cells at synthesis; synthesis to placement 56 minutes on 10 threads
     - `Clock gates and registered opens placed <timing_r11.rst>`_
   * - r12
     - 14b9a5b (event queue input register, registered split freedom, lookup banks)
     - placement
     - -49.4 after placement
     - 
     - 
     - 
     - not routed
     - 168,059 cells at synthesis; 62 minutes on 6 threads
     - `The third timing attempt placed <timing_r13.rst>`_
   * - r13
     - 3a41764 (r12's RTL and the payload writer's late bank preference)
     - global route
     - -70.1 after placement, -20.6 after the tree stage's repair, -13.2 after the global-route
       setup repair (rst_n; every clk path met), -121.2 after its hold repair
     - -6.13
     - +6.6
     - none
     - not routed
     - 169,326 cells at synthesis, 216,561 after global route (14,146 hold buffers); tree stage
       44 minutes on 10 threads, global-route stage 116 minutes on 12 threads, 5.8 GB
     - `The third timing attempt placed <timing_r13.rst>`_, `Tree and global route <tree_r13.rst>`_
   * - r14
     - RTL of 84e9852 (the walker's empty start part at a packet end), flow of 1bc5ba2 (fixed
       outline, rst_n without an input buffer) to placement and of e4d1c40 (hold repair without
       leave to break setup) for the tree stage
     - tree stage
     - -82.4 after placement (u_stream_engine.r_mask into b_op; u_frame_walker.s1_init_lane
       into s0_data at -62.3); tree stage: -196.4 on 3,036 endpoints before its setup repair,
       -62.6 after it (688 endpoints), -80.6 (TNS -13.65 ns) after its hold repair by a placement
       estimate on ``4_cts.odb`` (worst u_stream_engine.hand_valid, d_handed, a record macro's
       ren_in and b_op); 10,218 hold buffers; latest gated port register 67.5 ps after the mean
     - -4.75
     - 
     - 
     - not routed
     - 168,263 cells at synthesis, 51.8% at the start on the fixed outline; synthesis to
       placement 63 minutes on 8 threads, 3.2 GB; picture ``img/place_r14.png``
     - this table
   * - r15
     - 91df64e, tree stage of this row's commit
     - tree stage (RTL of 84e9852)
     - -45.2
     - -4.35
     - met (10,309 hold buffers)
     - 
     - not routed
     - 168,251 cells at synthesis; 126 useful-skew buffers; port registers within 41.9 ps of the
       mean; picture ``img/tree_r15.png``
     - ``tree_r15.rst``
   * - r16
     - 5eb9461
     - stopped in placement
     - 
     - 
     - 
     - 
     - 
     - 173,056 cells at synthesis (repairs of the walker, resets and CLOSE without the stream-ID
       table); stopped when the later repairs landed
     - this table
   * - r17
     - 205d4d7 (RTL of 8c42d45, the 52% outline)
     - placement
     - -316.3 (the stream-ID table's read into the lookup's compares; the walker's parts into
       the payload writer at -229.0)
     - -20.4
     - 
     - 
     - not routed
     - 222,704 cells at synthesis (5.5 minutes), 55% after placement (86 minutes on 8 threads);
       picture ``img/place_r17.png``
     - ``timing_r17.rst``
   * - r18
     - cef4f81 (the stream-ID table read a cycle ahead)
     - placement
     - -350.5 (the table's read into the registered copies, its select behind the walker's load)
     - -74.1
     - 
     - 
     - not routed
     - 54% after placement; the retiming was taken out again; picture ``img/place_r18.png``
     - ``timing_r17.rst``
   * - r19
     - 35662f2 with the outline of 845fb9e (table read at s3 into copies, table flops on enables)
     - placement
     - -246.5 (the table's read from the s3 connection copies into the walker-side copies; the
       stream engine's hand-off into the payload writer at -149.8)
     - -99.6
     - 
     - 
     - not routed
     - 262,422 cells at synthesis, 52.0% at the floorplan, placement 101 minutes on 8 threads;
       picture ``img/place_r19.png``
     - ``timing_r19.rst``
   * - r20
     - a9b48e2 (RTL of 34d6e76: the table read over two cycles, a registered port gate for the
       realigner)
     - placement
     - -139.4 (the table's write from the split's slot decode; the walker at -56.6)
     - -28.7
     - 
     - 
     - not routed
     - 270,512 cells at synthesis, 52.0% at the floorplan, placement about two hours on 8 threads;
       picture ``img/place_r20.png``
     - ``timing_r19.rst``
   * - r21
     - 409657d (the table's write a cycle later, the far-lane flop, the port gate's own sweep copy)
     - placement
     - -229.8 (the intake's compares behind the split write's connection match; ``beat_skid_valid``
       at -141.8)
     - -19.0
     - 
     - 
     - not routed
     - 277,284 cells at synthesis, 53.0% at the floorplan, placement 2 hours 40 minutes on 8
       threads; picture ``img/place_r21.png``
     - ``timing_r19.rst``
   * - r22
     - ae55ce6 (the ended-stream floors, the release engine's found flag, outline 398.034 x 306.180 um)
     - placement, stopped in the timing-driven placer's repair after 90 minutes
     - 
     - 
     - 
     - 
     - not routed
     - 343,773 cells at synthesis, 52.0% at the floorplan
     - ``timing_r19.rst``
   * - r23
     - 92e6ec5 with ``PLACE_TIMING_DRIVEN=0`` (r22's RTL with the intake's compares formed apart)
     - placement without the timing-driven mode
     - -1,490.7 (the intake's compares; every family that crosses a unit misses by 0.6 to 1.5 ns)
     - -6,185
     - 
     - 
     - not routed
     - 346,862 cells at synthesis, 52.3% at the floorplan, placement 25 minutes on 8 threads;
       picture ``img/place_r23.png``
     - ``timing_r19.rst``
   * - r24
     - RTL of 2a83a2f (the frozen RTL), flow of 4e7fe4e to the stitching and c716166's tree stage
     - placement, scan stitching and the tree stage with its setup and hold repairs
     - -297.7 after placement (the cell pool's clear from ``u_reset_ctrl.sweep_active``; ``wk_ready``
       into ``b_match_newest`` at -221.4); -394.6 on the built tree before the repairs; -106.1
       after the setup repair and useful skew (``hand_valid``); -295.2 after the hold repair
     - -392.7 after placement; -1,031.9 on the built tree; -114.0 after the setup repair; -170.6
       after the hold repair
     - -138.1 (8,908 endpoints) before the hold repair, -55.5 after it (16,739 buffers)
     - not routed
     - not routed
     - 353,290 cells at synthesis, 52.8% at the floorplan, placement 237.5 minutes on 8 threads
       (about three and a half hours in the first timing-driven iteration), stitching in seconds,
       tree 22 minutes, setup repair and useful skew 51 minutes, hold repair 14 minutes; port registers -50.2 to +60.6 ps
       from their mean before the repairs; picture
       ``img/place_r24.png``
     - ``timing_r24.rst``
   * - r25
     - r24's ``4_cts_setup.odb``, hold stage of 1112434, global-route stage of d2fc9a2
     - the tree stage's hold repair with delay cells; the global-route stage with its repairs
     - -116.4 after the hold repair (-106.1 before it); -148.5 at global route before its repairs
       and -92.9 after them (the routes' parasitics)
     - -142.4 after the hold repair; -197.8 and -74.2 at global route
     - -0.6 after the tree stage's hold repair (9,779 cells); -8.2 after the global-route stage's
       (1,652 cells)
     - 0 (429,183 nets)
     - not routed
     - hold repair 13 minutes on 8 threads; global-route stage 73.8 minutes (setup repair 46 of
       them); picture ``img/grt_r25.png``
     - ``timing_r25.rst``
   * - r26
     - RTL of 78e45c0 (the floors over 32-bit stream indices), outline of c91eee9, placement of
       6de9bdd
     - placement; the tree stage and global route of the same commit started after it
     - -426.7 after placement (``u_frame_walker.wk_conn[3]`` into ``b_id_table[6]``; the walker's
       ``s1_cont`` into ``look_from_skid`` at -278.1)
     - -924.9 after placement
     - 
     - not routed
     - not routed
     - 406,454 cells at synthesis (20.6 minutes), 52.0% at the floorplan, placement 104.9 minutes
       on 8 threads after three stops, each for a cause found by stack samples or a profile (the
       driver lookup of port-driven ``clk`` and ``scan_en``, the pin count of ``VDD`` and ``VSS``);
       picture ``img/place_r26.png``
     - ``timing_r26.rst``
   * - r27
     - RTL of 87f977b (the floors over whole 60-bit stream indices with sixteen marks), outline of
       0d9fe5f, placement of 6de9bdd
     - the tree stage with its setup and hold repairs; the global-route stage of fbfac59 to its
       reroute, then stopped on EST-0005 before writing its database
     - -638.4 after placement (``u_stream_engine.wk_ready`` into ``b_floor_hit[1]``; 17,818 of the
       26,374 failing endpoints in the floors and their record keys); -844.8 on the built tree,
       -431.4 after the setup repair and useful skew, -439.5 after the hold repair; -685.2 at
       global route, -347.6 after its setup repair (estimate)
     - -3,728.9 after placement; -4,351.2 after the hold repair; -4,751.1 at global route
     - -48.2 after the hold repair (14,890 buffers); +6.9 after the global-route stage's hold repair
       (3,094 buffers, estimate)
     - global route: 22 after 60 congestion iterations (158.6 minutes); not detail-routed
     - not routed
     - 529,783 cells at synthesis (14.7 minutes), 52.0% at the floorplan, 58% after placement;
       placement 64.8 minutes on 8 threads; picture ``img/place_r27.png``
     - ``timing_r27.rst``
   * - r28
     - RTL of 87f977b, outline of 0d9fe5f, floorplan and stages of dadbb5e (payload pairs by bank)
     - placement, then an analysis global route of two congestion iterations
     - -638.4 after placement, as r27
     - -3,728.9 after placement
     - not reached
     - 6,032 after two iterations on the placed database (M4 4,857, M6 987, M2 188)
     - not routed
     - 529,783 cells at synthesis (11.7 minutes), placement 62.7 minutes on 7 threads
     - ``timing_r29.rst``
   * - r29
     - RTL of 87f977b, outline of 0d9fe5f, floorplan of 95fbba2 (payload pairs by half)
     - the tree stage and its setup repair; analysis global routes of the placed database
     - -618.5 after placement (``floor_write`` into ``b_floor_hit[1]``); -752.6 on the built tree;
       -413.9 after the setup repair and useful skew
     - -3,191.9 after placement; -7,197.0 on the built tree; -4,840.0 after the setup repair
     - -191.7 on the built tree, before its repairs
     - 155 after two iterations on the placed database (M4 117, M6 38); none after seven extra
       iterations of a full route without the clock tree (49.3 minutes)
     - not routed
     - one synthesis with r28, placement 62.1 minutes on 7 threads, tree stage 41.4 minutes on 8, its
       setup repair 82.0 minutes;
       pictures ``img/place_r29.png``, ``img/grt2_r28.png``, ``img/grt2_r29.png``
     - ``timing_r29.rst``
   * - r20t
     - r20's placement (a9b48e2), tree stage of b2261d1
     - scan stitching and the tree stage to the end of its setup repair, then stopped by an edit of
       the running script
     - -231.7 before the stage's setup repair, -20.2 after it (1,891 endpoints)
     - 
     - not reached
     - not routed
     - not routed
     - 1,041 gate clones, 11,594 buffers by ``repair_design``; stitching 36 minutes, tree stage
       103 minutes to the end of its setup repair on 4 threads
     - ``tree_r20.rst``
