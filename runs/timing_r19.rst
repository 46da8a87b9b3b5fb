r19 and r20: the stream-ID table read ahead of the lookup
=========================================================

r17 placed at -316.3 ps with the table's 64-to-1 read by the beat's connection on the compare
path, and its tree stage hung the table gates' 1,024 clones 83.5 ps late (``timing_r17.rst``).
Run r19 lays out the RTL of 35662f2 with three changes:

- the table is read at the walker's s3 connection, from four kept copies of it, into copies that
  load with the walker's output and skid registers, so the read has a cycle of its own;
- the table's flops load by enable, and its 256 clock gates are gone (125 gates left of 381);
- the payload writer reads its own kept copy of the parts' valid, lane and end fields.

Synthesis gave 262,422 cells (222,704 for r17). The enables are mapped as two cells a bit
(31,744 cells), and the copies add 780 flops. The 52% rule then gives an outline of
361.530 x 278.100 um (845fb9e), and the floorplan started at 52.0%. Placement took 101 minutes on
eight threads. Figures are placement estimates at SS in the functional mode.

Placement
---------

::

  worst slack max -246.55
  tns max -99620.67
  violating endpoints: 2653

.. list-table::
   :header-rows: 1

   * - family
     - endpoints
     - worst (ps)
     - worst path
   * - stream engine, table read into the walker-side copies
     - 2,464
     - -246.5
     - ``u_frame_walker.wk_ahead_conn[13]`` to ``wk_ids[144]``
   * - payload writer
     - 78
     - -149.8
     - ``u_stream_engine.hand_slot[1]`` to ``wk_ready``
   * - realigner
     - 1
     - -147.7
     - ``u_reset_ctrl.core_rst_stage`` to ``ra_ready_copy[0]``
   * - release engine
     - 39
     - -106.5
     - ``u_stream_engine.hand_slot[0]`` to ``tokens[108]``
   * - stream engine, other
     - 14
     - -70.3
     - ``r_lane[366]`` to ``r_free``
   * - cell pool
     - 12
     - -68.9
     - ``u_stream_engine.hand_slot[1]`` to ``take_hot[0]``
   * - reset block
     - 1
     - -49.9
     - ``core_rst_stage`` to ``ports_open``
   * - frame walker
     - 43
     - -12.8
     - ``st_far`` to ``window_lane[10]``

The compare path of r17 is gone, and the payload writer's own copy took the walker's parts off its
worst paths (r17: -229.0 ps from ``wk_parts[305]``). The read itself does not fit a cycle. From the
s3 connection copy it runs through seven repeaters to the select decode, then an AND-OR tree of
OR4 cells with ten more repeaters between its levels, 1,100 ps in all::

  0.0    u_frame_walker.wk_ahead_conn[13]$_DFF_P_/CLK
  176.6  place106107/Y (three repeaters)
  402.4  _271061_/Y (NOR2x1, select decode, after four more)
  626.7  _271072_/Y (OR4x1)
  863.5  _276223_/Y (OA211x2, after three repeaters)
  1100.4 u_stream_engine.wk_ids[144]$_DFFE_PP_/D   slack -246.5

The table's flops and their enables take about a fifth of the cell area, so however they are
placed the read crosses a region well over 100 um wide. The realigner's path is the reset block's
``ports_open_next`` (``!core_rst_stage && !sweep_next``), formed at the south pins and carried
across the die through 13 repeaters. The ``hand_slot`` families run from the stream engine's
update register through the release engine's 256-to-1 ``open_pending`` select into its read
enables and the payload writer's ready, and are long for the same reason: the outline has grown
by 8% in area since r17.

.. image:: img/place_r19.png

Tree stage
----------

The tree stage of c2a5c8f on r19's placement split the 125 clock gates left into 1,041 clones of
at most 20 flops (r17: 381 gates, 2,052 clones), and the builder clustered 29,508 clock sinks into
1,481 leaves. The stage's port-register taps time the design again for every clock gate with late
port registers, and after 80 minutes it was still in that loop, so it has no setup or skew figure
yet. The run was stopped with the session.

RTL after r19
-------------

Commit 34d6e76 splits the read over two cycles. While the beat moves from s2 into s3, an 8-to-1
select in each group of eight connections loads ``near_ids`` (8 x 248 flops); while it moves on to
the walker's output or skid, an 8-to-1 select among the groups loads the copies as before. The
realigner's ``ports_open_next`` is now a flop of its own, loaded a cycle ahead from the
synchronizer output and the sweep's next state. Assertions compare every copy with its source in
every cycle, and scratch copies without the writes' bypass fail them.

r20: the read over two cycles
-----------------------------

Run r20 lays out the RTL of 34d6e76 on the outline of a9b48e2 (365.742 x 281.340 um, 52.0% at the
floorplan). Synthesis gave 270,512 cells, and placement took about two hours on eight threads::

  worst slack max -139.44
  tns max -28683.43
  violating endpoints: 875

.. list-table::
   :header-rows: 1

   * - family
     - r19 endpoints, worst (ps)
     - r20 endpoints, worst (ps)
     - r20 worst path
   * - stream engine, stream-ID table
     - 2,464, -246.5 (the read)
     - 604, -139.4 (the write)
     - ``r_lane[368]`` to ``g_slot_id[234].id[50]``
   * - frame walker
     - 43, -12.8
     - 97, -56.6
     - ``st_far`` to ``window_lane[28]``
   * - release engine
     - 39, -106.5
     - 49, -46.1
     - ``search_hit[16]`` to ``search_hit[4]``
   * - reset block
     - 1, -49.9
     - 1, -39.1
     - ``sweep_active`` to ``ports_open_next``
   * - stream engine, other
     - 14, -70.3
     - 124, -16.0
     - ``o_valid`` to ``last[2]``
   * - payload writer, realigner, cell pool
     - 91, -149.8
     - none
     -

The two-cycle read meets timing; no path into ``near_ids`` or the walker-side copies fails. The
worst family is now the table's write. The split's slot decode reaches each entry's enable through
13 repeaters across the table (1,003 ps from ``r_lane[368]``), so the write wants a register stage
beside the table, with the copies' bypass taking the write in flight. The realigner's port gate
passes, and the new flop's own input from the sweep registers reads -39.1 ps. The hand-off paths
pass in r20's placement even before their retiming.

.. image:: img/place_r20.png

The hand-off families are retimed after r20 started (35c5bde to 2dbc5d2, merged in d39a653): the
hand-off's read valid is an AND of flops, the release engine reads a kept copy of the handed slot,
the lookup and the split keep their connection's ending bits in registers, and the payload writer
registers its state for both outcomes of the lookup's take. Timed on r19's placement with the old
start points removed, and on the synthesized netlist without wires, they read between +4 and
+95 ps (estimates that leave out the new logic's own wires). No layout run has placed them.

r21: the table's write a cycle later
------------------------------------

Run r21 lays out 409657d on the outline of a9b48e2. The split's write reaches the stream-ID table
from a registered one-hot slot load, the walker's far-lane select starts from a flop, and the
realigner's port gate takes the sweep from a copy of its own. Synthesis gave 277,284 cells (53.0%
at the floorplan, inside the check's point), and the flow's placement took 2 hours 40 minutes on
eight threads, most of it the single-threaded repair after global placement::

  worst slack max -229.77
  tns max -18982.37
  violating endpoints: 662

.. list-table::
   :header-rows: 1

   * - family
     - r20 endpoints, worst (ps)
     - r21 endpoints, worst (ps)
     - r21 worst path
   * - stream engine, stream-ID table
     - 604, -139.4 (the write)
     - 545, -229.8 (the intake's compares)
     - ``u_frame_walker.wk_conn[3]`` to ``b_id_table[3]``
   * - stream engine, other
     - 124, -16.0
     - 26, -141.8
     - ``beat_skid_valid`` to ``b_split_id[3]``
   * - payload writer
     - none
     - 77, -62.7
     - ``u_frame_walker.g_out_fields[1].write_fields[13]`` to ``pay_wr_addr[5]``
   * - cell pool
     - none
     - 4, -26.4
     - ``write_fields[13]`` to ``take_hot[1]``
   * - frame walker
     - 97, -56.6
     - 10, -12.7
     - ``s1_again`` to ``window_lane[23]``
   * - release engine, reset block
     - 50, -46.1
     - none
     -

The write now passes, as do the far-lane select and the port gate. The worst family moved to the
intake's compares of the beat's parts with the table copies. The walker's connection crosses to the
stream engine (100 ps of repeaters), meets the split write's connection match, and that match then
selects 62-bit IDs through a buffer tree of fanout 22 and 20 before the 62-bit compare::

     1    1.8   34.8   61.6   61.6 v u_frame_walker.wk_conn[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ...
     2    4.6   35.4   52.0  245.8 v _268363_/Y (AO21x2_ASAP7_75t_R)
     ...
    22   20.1   35.3   44.0  570.4 ^ place95968/Y (BUFx10_ASAP7_75t_L)
    20   13.4   58.6   61.6  631.9 ^ place95967/Y (BUFx3_ASAP7_75t_L)
     ...
                13.4    0.0 1088.5 ^ u_stream_engine.b_id_table[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                            -229.8   slack (VIOLATED)

``beat_skid_valid`` does the same through the beat's part select (420 ps of its own buffer tree)
into the same-ID and leaving compares. 9616469 forms every intake compare for the walker's beat
and for the skid's beat apart, each against its own copy and against the split's write, and picks
the one-bit results after the compares, for the floors' matches too. It is not yet placed.

.. image:: img/place_r21.png

r22 (ae55ce6) places the RTL with the ended-stream floors and the release engine's registered found
flag on the outline of 398.034 x 306.180 um (343,773 cells, 52.0% at the floorplan), without
9616469.

r22 and r23: the floors on the new outline, and the timing-driven mode
---------------------------------------------------------------------

Run r22 places ae55ce6 (the ended-stream floors and the release engine's found flag) on the outline
of 398.034 x 306.180 um, 343,773 cells at 52.0%. Its timing-driven placement ran the repair inside
the placer's first timing-driven iteration at about a third of r21's pace (31,300 of 313,616 pins
in the first 15 minutes, then no progress line for 5 minutes), so it could not end within the
session and was stopped after 90 minutes. It has no figures.

Run r23 places 92e6ec5 (r22's RTL with the intake's compares formed apart) with
``PLACE_TIMING_DRIVEN=0``, to judge what the timing-driven mode gains for the two hours that it
costs. Synthesis gave 346,862 cells (52.3% at the floorplan), and the stage took 25 minutes::

  step global_placement done at 15.8 min
  step repair_design done at 23.4 min
  step detailed_placement done at 25.0 min
  worst slack max -1490.67
  tns max -6185127.50
  violating endpoints: 20000

.. list-table::
   :header-rows: 1

   * - family
     - r21, timing-driven (ps)
     - r23, without (ps)
   * - stream engine, stream-ID table
     - -229.8
     - -1,490.7 (``u_frame_walker.wk_conn[2]`` to ``b_id_table[5]``)
   * - stream engine, other
     - -141.8
     - -1,153.3 (``job_refund_bytes[6]`` to the connection macro's write data)
   * - release engine
     - passes
     - -701.9
   * - payload writer, cell pool
     - -62.7
     - -691.6, -699.2
   * - frame walker
     - -12.7
     - -677.6

The count of failing endpoints stops at the script's limit of 20,000. Without the net weights, the
placer spreads the table's copies, the lookup and the hand-off paths across the die, and every
family that crosses a unit misses by 0.6 to 1.5 ns. The timing-driven mode stays on, and the
stage's time is spent where it pays. The switch remains for such a comparison; the flow's default
is the timing-driven mode.

.. image:: img/place_r23.png
