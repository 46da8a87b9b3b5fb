r26: the RTL of 78e45c0 on the outline of c91eee9, placement of 6de9bdd
=========================================================================

Run r26 lays out the RTL with every repair after the freeze, the ended-stream floors over 32-bit
stream indices (78e45c0) included, on the outline that the 52% rule gives for it (c91eee9), with
the placement stage of 6de9bdd, on eight threads. Figures are the stages' own reports, placement
estimates at the slow corner.

Synthesis and floorplan
-----------------------

Synthesis took 20.6 minutes (``1_2_yosys.log``)::

   406454 6.24E+04 cells

The floorplan of c91eee9 (``2_floorplan.log``)::

  die 420.876 x 323.730 um, core less keep-out 129242 um2
  cells with scan flops 53663 um2, macros 13514 um2, utilization 52.0%

The first floorplan of the run, on the outline of 398.034 x 306.180 um, read 58.2%, beyond the
floorplan check's 52% within one point, so the outline was derived again.

Placement: three stops, three causes
------------------------------------

The first placement (placement stage of 78e45c0) reached its first timing-driven iteration at
overflow 0.631 after about 20 minutes. Six stack samples over five minutes (gdb) all stood in
``rsz::RepairDesign::repairDesign`` calling ``sta::dbNetwork::drivers``, in
``odb::dbNet::getFirstDriverTerm``. A breakpoint on that function saw, in 20 seconds, 1,120 calls on
one net and 1,119 on another, which ``dbNet::getConstName`` named ``scan_en`` and ``clk``. The
lookup walks a net's pins until it meets an output, and both nets are driven by their ports, so
each call walked 62,836 or 47,075 pins. r24 spent about three and a half hours in that iteration.

- 3484449 held ``scan_en`` and ``test_mode`` by case analysis through global placement. The samples
  and the breakpoint read the same again, so the hold alone did not help (it stays, since the
  timing-driven placer times the functional mode).
- 253d1a3 drives each port's loads through one buffer during global placement and its repair, so
  that the loads' net has the buffer's output as its first pin. The iteration's repair then took
  about two minutes::

    [INFO RSZ-0039] Resized 15695 instances.
    [INFO RSZ-0038] Inserted 55213 buffers in 20260 nets.

  and the placer's rebuffering after it stood still: ``perf record`` over 15 seconds had 99.9% of
  its samples in ``odb::dbNetITermItr::size``, and a breakpoint there saw the nets ``VSS`` and
  ``VDD`` (421,252 pins each) counted for every instance looked at.
- 6de9bdd disconnects the 842,500 supply pins through global placement and its repair and lets the
  global connection rules connect them again before detailed placement (943,272 after the repair's
  buffers). Both timing-driven iterations then ran their repair and rebuffering in about twenty
  minutes each.

Placement of 6de9bdd (``3_place.log``)::

  [INFO GPL-1013] Total timing-driven delta area: 5572.40 (+9.32%)
  [INFO GPL-1014] Final placement area: 65436.61 (+9.48%)
  step global_placement done at 87.4 min
  [INFO RSZ-0038] Inserted 5551 buffers in 951 nets.
  step repair_design done at 99.3 min
  driver lookup: buffer of clk removed, 47075 pins on the port's net
  driver lookup: buffer of scan_en removed, 14 pins on the port's net
  supply pins connected again: 943272
  step detailed_placement done at 104.9 min

So 104.9 minutes on eight threads against r24's 237.5. Timing after placement (``make
place-report``, ``3_place_timing.rpt``)::

  Design area 74974 um^2 56% utilization.
  worst slack max -426.73
  tns max -924861.06

The worst family is the intake's compare of the beat's parts with the slot ID copies,
``u_frame_walker.wk_conn[3]`` to ``u_stream_engine.b_id_table[6]`` (-426.7 ps; r24 read this family
at -156.0 ps), 31 cells after the start flop, 16 of them repeaters, then ``u_frame_walker.s1_cont[50]`` into the
walker's ``look_from_skid`` and ``look_from_port`` (-278.1 ps). The placement is worse than r24's
(-297.7 ps, TNS -392.7 ns); the outline is 5.7% wider and taller, and the paths have not been read
further. Picture ``img/place_r26.png``.

The tree stage and the global-route stage of the same commit follow; their figures are not in this
record.
