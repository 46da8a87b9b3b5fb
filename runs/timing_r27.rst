r27: the RTL of 87f977b on the outline of 0d9fe5f
==================================================

Run r27 lays out the RTL with every repair after the freeze and the ended-stream floors over whole
60-bit stream indices with sixteen marks (87f977b), on the outline that the 52% rule gives for it
(0d9fe5f), with the placement stage of 6de9bdd, on eight threads. Figures are the stages' own
reports, placement estimates at the slow corner.

Synthesis and floorplan
-----------------------

Synthesis took 14.7 minutes (``1_2_yosys.log``)::

   529783 7.58E+04 cells

That is 123,329 cells more than r26's 406,454 for the same RTL with the floors over 32-bit indices
and eight marks. The first floorplan, on r26's outline of 420.876 x 323.730 um, read::

  cells with scan flops 68135 um2, macros 13514 um2, utilization 63.2%

beyond the floorplan check's 52% within one point, so the run was stopped there and the outline
derived again (0d9fe5f). The floorplan of 0d9fe5f (``2_floorplan.log``)::

  die 463.320 x 356.400 um, core less keep-out 156997 um2
  cells with scan flops 68135 um2, macros 13514 um2, utilization 52.0%

Placement
---------

``3_place.log``::

  supply pins disconnected: 1093704
  [INFO RSZ-0038] Inserted 72140 buffers in 24528 nets.
  [INFO RSZ-0038] Inserted 36551 buffers in 16543 nets.
  [INFO GPL-1014] Final placement area: 85177.21 (+12.08%)
  step global_placement done at 55.2 min
  [INFO RSZ-0038] Inserted 7237 buffers in 1387 nets.
  step repair_design done at 63.6 min
  supply pins connected again: 1242104
  step detailed_placement done at 64.8 min

So 64.8 minutes against r26's 104.9, on the same stage and thread count; r26 shared the machine
with other runs for part of its time, so the two times do not compare the stage. Timing
(``place_report.tcl`` on a copy of ``3_place.odb``, ``3_place_timing.rpt``)::

  Design area 92959 um^2 58% utilization.
  worst slack max -638.41
  tns max -3728852.00

Setup fails on 26,374 endpoints (one path per endpoint, grouped by start and end register). The
floors, their record registers and the record's slot keys own 17,818 of them in 28 families. Most
of the rest are the slot ID table's read into its near copies (-230.8 ps), the release engine's
ready fan-out (-359.4 ps) and the walker's lane copies (-168.5 ps):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ps)
   * - ``u_stream_engine.wk_ready``
     - ``b_floor_hit``
     - 2
     - -638.4
   * - ``floor_write_conn``
     - ``wk_floor``
     - 90
     - -521.5
   * - ``wk_ready``
     - ``b_floor``
     - 259
     - -503.4
   * - ``floor_write_conn``
     - ``wk_skid_floor``
     - 231
     - -456.0
   * - ``floor_write_conn``
     - ``near_floor``
     - 2,191
     - -447.8
   * - ``floor_write``
     - ``x_floor_group``
     - 556
     - -442.9
   * - ``wk_ready``
     - ``b_id_table``, ``b_match_*``, the connection macro's read
     - 17
     - -443.0
   * - ``u_frame_walker.wk_conn``
     - ``b_id_table``
     - 2
     - -421.6
   * - ``r_lane``
     - ``x_floor_group``
     - 1,793
     - -377.9
   * - ``u_release.rel_ready``
     - ``rel_ready_copy``, ``entry_slot_match``
     - 18
     - -359.4

The worst path spends about 600 ps in repeaters: ``wk_ready`` crosses to the lookup's load select
through six repeaters (323 ps), then through five more (230 ps) to the select of ``b_floor``, and
the 60-bit compare of ``key_covered`` follows. The write families are the floors' write bypass,
the compare of ``floor_write_conn`` with each copy's connection fanned out to the copies' 308 bits,
also mostly repeaters. The floors' copies and their two-cycle reads were sized for 164 bits a
connection; at 308 they spread further, and the RTL gives them no retiming. The intake's compare
with the slot ID copies, r26's worst family at -426.7 ps, reads -421.6 ps.

The floorplan check on the placed database passes every item but one: one clock gate stands 21.4
um from the centre of its sinks, against 20 um. Picture ``img/place_r27.png``.

Supply pins in the later repairs
--------------------------------

The tree stage's setup repair (r24: 51 minutes) and the global-route stage's repairs (r25: 46
minutes) were profiled for the supply-pin cost that slowed the placer's rebuffering. On the CI's
quick placement of 0d9fe5f, ``repair_timing -setup`` with the supply pins connected had its samples
in the timer (``sta::Sim::simTimingSense``, ``sta::PathVisitor::visitEdge``, parasitic reduction)
and in ``odb::dbITerm::getInst`` (2 to 4%), with no sample in a net's pin count (``perf record``,
60 and 45 seconds, two threads). The repairs keep their supply pins connected.

Tree stage
----------

The tree stage of 6de9bdd (``4_cts.log``) took 55.5 minutes::

  clock gates: 124 split into 1035 of at most 20 flops
  clk leaf buffers: 3098, 3098 of them free of clock gates
  port registers: 2024, late on 16 leaves and 68 clock gates
  clock gates raised for late port registers: 8 of 68
  port taps: 16 of 16 groups
   232.53 setup skew
  [INFO RSZ-0038] Inserted 21746 buffers in 10445 nets.
  worst slack min -136.6
  worst slack max -844.8
  tns max -6563392.5
  clk port registers: 1990, mean 521.6 ps at SS (all registers 496.3)
  earliest u_realign.out_tdata[143]$_DFF_P_ -54.8 ps, latest u_ingress.skid_data[326]$_DFF_P_ +49.2 ps from that mean

So the built tree, before the setup and hold repairs, reads -844.8 ps (TNS -6,563.4 ns) and hold
-136.6 ps, against r24's -394.6 ps and -144.5 ps at the same point. The port registers spread from
54.8 ps before to 49.2 ps after their mean, over the 45.7 ps limit on both sides (estimates, placement
parasitics).

Setup repair
------------

The tree stage's setup repair (``4_cts_setup.log``, ``repair_timing -setup -setup_margin 10
-repair_tns 20``) worked for 110 minutes on the worst fifth of the endpoints, and useful skew
followed::

  [INFO RSZ-0099] Repairing 7801 out of 39008 (20.00%) violating endpoints...
      final |      42 |    2800 |       62 |      3 |    60 |    +0.0% | -473.525 |  -601535.4 | -4617750.5 |  33404 | u_stream_engine.b_floor_hit\[0\]$_DFF_P_/D
  [INFO RSZ-0051] Resized 2800 instances: 243 up, 0 up match, 0 down, 2557 VT
  step repair_setup done at 113.2 min
  useful skew round 1: 1622 buffers, 8750 registers
  useful skew round 2: 2006 buffers, 8165 registers
  useful skew round 3: 2241 buffers, 7353 registers
  worst slack max -431.4
  tns max -4198513.0
  step useful_skew done at 126.3 min

So -844.8 ps became -473.5 ps by the repair, the floors' match still the worst endpoint, and
-431.4 ps (TNS -4,198.5 ns) with useful skew, against r24's -106.1 ps at the same point. The
repair's progress table prints only its first and last rows, so the stage shows nothing between
them; two stack samples in its second hour stood in the unbuffer move's slack estimate and in the
timer's arrival search.

Hold repair
-----------

The hold stage of 1112434 (``4_cts_hold.log``, delay cells freed, 40 ps of setup kept) took 28.6
minutes::

  [INFO RSZ-0046] Found 15029 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 14890 hold buffers.
  worst slack min -48.2
  worst slack max -439.5
  tns max -4351212.0

Hold is left at -48.2 ps and setup at -439.5 ps (TNS -4,351.2 ns), placement estimates. The
databases of the run up to ``4_cts.odb`` stay in the run's build folder, outside the repository.

Global route
------------

A first start of the global-route stage was stopped with the session's runs before it ended. The
second (``make grt`` on fbfac59, whose stage scripts are those of 6de9bdd and dc21478, eight
threads, the machine otherwise idle but for the analysis runs below) restarted from ``4_cts.odb``
and ran 218 minutes (``5_1_grt.log``)::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net329698
  M4             5258321       2270529           43.18%             0 /  0 /  0
  M6             3962058        611291           15.43%             1 /  0 /  3
  M7             4013466        168163            4.19%             0 /  1 / 11
  Total         26388124       8695523           32.95%             1 /  3 / 22
  [INFO GRT-0018] Total wirelength: 6193684 um
  [INFO GRT-0303] Global routing runtime = 02:38:35
  worst slack max -685.2
  tns max -4751108.5
  [INFO RSZ-0038] Inserted 1473 buffers in 2543 nets.
  step repair_design done at 167.7 min
  [INFO RSZ-0099] Repairing 7476 out of 37381 (20.00%) violating endpoints...
      final |       0 |    4583 |      211 |      7 |   201 |    +0.0% | -347.627 |  -550012.4 | -3831988.5 |  35252 | u_stream_engine.b_floor_hit\[0\]$_DFF_P_/D
  [WARNING RSZ-0062] Unable to repair all setup violations.
  step repair_setup done at 191.8 min
  [INFO RSZ-0046] Found 1981 endpoints with hold violations.
      final |     173 |    3094 |            0 |    +0.3% |   6.916 |   0.000 | u_stream_engine.near_floor[4][137]$_DFFE_PP_/D
  [INFO RSZ-0032] Inserted 3094 hold buffers.
  [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
  step reroute done at 217.9 min
  [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

So the router took two rounds of 30 congestion iterations, 158.6 minutes, to bring the overflow to
22 (1 horizontal and 3 vertical at most on any edge), and the global routes' parasitics read setup
-685.2 ps (TNS -4,751.1 ns) against -439.5 ps by the placement estimate: the families are mostly
wire. The stage's setup repair of the worst fifth took that to -347.6 ps (the floors' match still
the worst endpoint, 35,252 endpoints left), and its hold repair (3,094 buffers) to +6.9 ps by the
repair's own table, against its 10 ps margin. The incremental reroute of the changed nets ended
with congestion (151 entries in the congestion report that it wrote), and the report after it then stopped the
stage: the router held no global routes for ``estimate_parasitics -global_routing``, which the same
script had passed on r25 with no congestion left. The database is written after that report, so
nothing of the stage was kept. Its figures above are the repairs' own estimates, with the first
route's parasitics for unchanged nets; none is a figure of the rerouted design.

The stage now writes its database as a checkpoint right after the reroute, counts the nets
without guides there, and reports from the repairs' parasitics, saying so, when the router holds no
routes; the guide file is no longer a condition of the database. No run of that stage has been
made.

Where the overflow lies
-----------------------

To find where the demand lay, an analysis run outside the flow routed ``4_cts.odb`` with the
stage's layers and adjustments and two congestion iterations (1.9 minutes)::

  M2             3003733       1624888           54.10%             2 /  0 / 416
  M4             5258321       2225950           42.33%             4 /  0 / 5594
  M6             3962058        645449           16.29%             3 /  0 / 786
  Total         26388124       8297159           31.44%             9 /  0 / 6796

Every overflow is horizontal. Of the 5,608 gcells over capacity, binned by position, nearly all
lie in a strip from x = 174 to 290 um and y = 0 to 40 um: over the lower part of the second and
third payload SRAMs (x = 187.6 to 220.9 and 242.5 to 275.7 um, y = 2.16 to 86.16 um) and in the
channel between them. Over a payload SRAM only M6 runs horizontally, since the macros block M1 to
M4; the nets there are the payload SRAMs' read data (14,078 of the overflow's net entries are
``g_payload[*].u_sram.rd_data``) and repeater nets, which leave the SRAMs' west pins and cross the
next SRAM's body. The vertical layers have room: M5 26% and M7 4% used after the full route. The
picture ``img/grt_r27_congestion.png`` shows those gcells in red over the tree database's cells
(``flow/write_def.tcl`` on that ``4_cts.odb``, then ``flow/layout_image.py`` with
``IMAGE_MARKERS`` set to the two-iteration congestion report). The second round of the stage's
iterations moved that demand upward and around; the two rounds averaged
about 2.6 minutes an iteration on this die. No placement change has been made for it; the read data's consumers and
the channels' fill would be the place to start.

Detailed routing memory
-----------------------

To see whether detailed routing fits the machine on this die, an analysis run routed that
two-iteration database with the stage's worker settings (16 gcells) on eight threads. It stands
for the stage's real input only in size: that database has the tree stage's netlist, without the
global-route stage's repairs, and 6,796 overflowed edges.


The router's own figures and the process's resident size, sampled every 30 seconds::

  [INFO DRT-0267] cpu time = 00:11:03, elapsed time = 00:02:15, memory = 10957.44 (MB), peak = 11184.32 (MB)
  [INFO DRT-0194] Start detail routing.
  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 10% with 0 violations.
  15:16:15 14.0 GB
  15:31:47 30.4 GB
  15:43:48 42.1 GB
  15:44:05 killed at 44358 MB used on the machine

Pin access, track assignment and data preparation took about 28 minutes and 12 GB. Detailed
routing then grew by about a gigabyte a minute within the first iteration's first batch, and a
watchdog stopped it at 44.4 GB used on the 47 GB machine, 28 minutes in, past 10% and short of 20%
of that iteration. So the routing stage as it stands does not fit this machine on this die: r8
peaked at 42.9 GB over its whole routing stage with 11-gcell workers on a die of 2.1 times less
area, so 16-gcell workers did not keep the batch's memory at r8's. Nothing else was running beside it but
this session's editing. The stage has not been changed for it; fewer workers to a batch, or a
smaller die area to a batch, is where a change would start, and neither has been tried.
