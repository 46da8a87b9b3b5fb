Run r9: the 15-cycle RTL placed
=================================

Run r9 placed main's RTL for the first time, the RTL with the 15-cycle in-order latency and the
payload writer's bank choice that follows the reads (0e16ade's RTL, commit ab394e5 with the flow
of cffa06f from the stitch stage on). It was stopped in the clock-tree stage, because the placed
design misses the period by far more than the repair can recover.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 185,225 cells, 35,568 um2 (``synth_stat.txt``)
   * - floorplan
     - 52.0% at the start (24,185 um2 of cells with scan flops, 13,514 um2 of macros)
   * - placement
     - 73 minutes on 12 threads, peak 3.4 GB; repair_design inserted 19,375 and 4,526 buffers
   * - stitch
     - 15 chains of 1,745 or 1,746 flops and one of 80; longest hop between chain neighbours
       176.1 um (r8: 296.7 um)
   * - setup at SS after placement
     - -410.5 ps, ideal clocks, placement parasitics
   * - tree stage
     - setup repair started from -541.8 ps on 9,082 endpoints with the tree's clocks; stopped

Worst families after placement, by start and end register (ideal clocks, functional mode, SS)::

  -410.5  1600 u_stream_engine.r_op -> u_event_queue.entries
  -376.7     1 u_stream_engine.r_op -> u_event_queue.open_sent
  -363.0     1 u_stream_engine.r_op -> u_event_queue.ev_space_copy
  -352.2     6 u_stream_engine.r_op -> u_event_queue.count
  -349.6   256 u_stream_engine.r_op -> u_release.open_pending
  -302.9    18 u_stream_engine.r_op -> u_payload_write.pw_cell
  -292.9    16 u_stream_engine.r_op -> u_stream_engine.hold_lead
  -274.0   379 u_stream_engine.r_op -> u_stream_engine.b_op
  -272.1   448 u_stream_engine.r_op -> u_stream_engine.r_op

Cause
-----

Every family starts at the stream engine's lookup register ``r_op``. The worst path takes about
600 ps from ``r_op[609]`` to the node that becomes the engine's advance (38 loads), and then
about 600 ps through the event queue's write selection into ``entries[904]``: 1,273 ps against
887 ps required. These are the paths that the latency change left untimed: the new stream's open
event raised at the split into the event queue's ports, the in-order decision beside ``d_pre``,
and the advance that both now feed. r8's RTL (f39381b) read -51.7 ps at global route with the
same flow.

The latency change therefore fails the placed-timing criterion of the latency work (within about
5% of the period at SS) as it stands. The fix belongs in the RTL: the open event and the advance
have to come from registered terms. Until then the layout runs continue on r8's placement (run
r10), which judges the flow's changes.

Not run
-------

Global routing, routing and sign-off of this RTL. The hop figures come from the stitch stage's
chain list and the placed locations.
