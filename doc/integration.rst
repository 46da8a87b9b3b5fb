Potoo-FDM integration notes
===========================

Potoo-FDM is handed to chip integration as a hard block, once per NIC port, closed flat in ASAP7
at 914 ps. These notes give what the top level needs to place, supply, test and time it. The port
behaviour is in the Potoo-FDM interface note, and the hand-off views and their limits are in the
specification (Hand-off views).

The outline is 463.320 x 356.400 um (165,127 um2), which the 52% rule gives for the synthesized
netlist of the RTL with the ended-stream floors over whole stream indices, and the floorplan script
sets it as fixed numbers. Layout figures below
come from run r13 (commit 3a41764) on the earlier outline of 310.986 x 239.220 um, read from its
databases up to the clock-tree stage, and are kept until a run of the new outline replaces them:
pin spans, strap positions and chain lengths move with the outline. The figures that need a
routed or signed-off database (static IR drop, the clock arrivals of sign-off, the abstract and the
timing models) are still those of r5 and r6, and each names its run.

Pins
----

Every signal pin is placed by the floorplan stage, on M4 on the west and east edges and on M5 on
the south edge, 1,412 pins in all and none on the north edge. Each pin is 0.024 um wide and
reaches 0.084 um in from the die edge. The side pins may lie anywhere above the payload macro row,
from y = 88.32 um to y = 234.90 um (4.32 um below the north edge), and the pin placer packs them
from the bottom of that range. The south pins stand west of the payload row, in the gap between
its two pairs and east of it, so that their buffers and synchronizers sit beside them. The spans
below are the pin centres in r13's power-grid database (``2_pdn.odb``, commit 3a41764).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - count
     - span in r13 (um)
   * - west
     - M4
     - ingress ``in_tvalid``, ``in_tready``, ``in_tdata``, ``in_tkeep``, ``in_tlast``, ``in_tuser``
     - 626
     - y 88.33 to 148.33
   * - east
     - M4
     - egress ``out_*``, credit ``credit_*``, events ``event_*``
     - 667
     - y 88.33 to 152.27
   * - south, west of the payload row
     - M5
     - ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - 49
     - x 3.28 to 44.65
   * - south, between the payload pairs
     - M5
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - 34
     - x 145.84 to 156.30
   * - south, east of the payload row
     - M5
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``scan_in[15]``, ``scan_out[15]``
     - 36
     - x 266.32 to 269.68

The order of pins within a span is the pin placer's and is fixed by the database that is handed
over. The two unread address bits ``apb_paddr[1:0]`` stand at the west end of their span
(x 3.28 and 3.37 um). B0 keeps every pin shape and the pin order of A0. The clock, reset and test
pins in r13 are these:

.. list-table::
   :header-rows: 1

   * - pin
     - x in r13 (um)
   * - ``apb_rst_n``, ``apb_clk``
     - 40.33, 41.68
   * - ``clk``
     - 145.84
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - 154.67, 155.53, 155.92
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - 145.93 to 156.30, interleaved with the pins above
   * - ``scan_out[15]``, ``scan_in[15]``
     - 266.32, 269.68

Clocks and resets
-----------------

``clk`` is the core clock, seven times the 156.25 MHz SerDes reference (914 ps), from the
MAC-locked PLL. ``apb_clk`` is the 100 MHz register clock and is asynchronous to ``clk``. Both
enter as ideal ports, and the block builds its own trees from them.

The table gives the clock arrivals after the pin on r13's clock-tree database (``4_cts.odb``,
commit 3a41764), with placement parasitics and the clock wires estimated on M5 as the tree stage
estimates them. They are estimates from the tree stage, not sign-off figures, and routing will
move them. Each arrival is taken midway between the early and late arrival, as the sign-off
command's SDC helper takes it. The port registers are those that a port reaches, or that reach a
port, in the functional mode. r6's routed sign-off on the earlier outline and netlist clocked its
1,992 ``clk`` port registers at 334.6 ps on average at SS and 253.1 ps at TT (commit 3ca68d1).

.. list-table::
   :header-rows: 1

   * - registers
     - clock
     - count
     - mean at SS (ps)
     - range at SS (ps)
     - mean at TT (ps)
     - mean at FF (ps)
   * - every register
     - ``clk``
     - 26,889
     - 387.6
     -
     - 289.2
     - 234.2
   * - ingress ``in_*``
     - ``clk``
     - 1,253
     - 404.3
     - 347.8 to 426.6
     - 301.6
     - 244.3
   * - egress ``out_*``
     - ``clk``
     - 591
     - 374.6
     - 343.8 to 388.3
     - 278.6
     - 225.2
   * - credit ``credit_*``, events ``event_*``
     - ``clk``
     - 116
     - 375.3
     - 347.3 to 403.4
     - 280.0
     - 226.7
   * - ``rst_n``, ``test_mode``, ``scan_en``, chains 0 to 14
     - ``clk``
     - 32
     - 392.5
     - 378.7 to 402.1
     - 296.4
     - 242.4
   * - every register
     - ``apb_clk``
     - 86
     - 155.7
     -
     - 114.1
     - 91.3
   * - APB ``apb_p*``, ``apb_rst_n``
     - ``apb_clk``
     - 80
     - 155.3
     - 142.0 to 172.1
     - 113.8
     - 91.1

By this estimate every ``clk`` port register lies within 43.8 ps of the mean over all ``clk``
registers at SS. The 1,992 ``clk`` port registers average 393.6 ps at SS, 293.4 ps at TT and
237.6 ps at FF. The earliest of them (``u_realign.end_left``, 343.8 ps at SS) is 49.8 ps ahead of
that average, and nine lie more than 45.7 ps (5% of the period) from it at SS, none at TT or FF.

``rst_n`` and ``apb_rst_n`` are active low and asynchronous. Each is asserted asynchronously and
released through a two-stage synchronizer of its own domain, so the top needs no reset
synchronization. A core reset closes every ``clk`` port within four cycles and is followed by a
128-cycle sweep with the ports still closed. The behaviour of each reset alone is given in the
interface note (Resets).

In the functional mode each reset port reaches its two synchronizer stages and the test-mode
bypass gate behind them, whose output ``test_mode`` holds constant. The functional SDC bounds each
port to 914 ps with ``set_max_delay -ignore_clock_latency`` only up to the reset pins of its
stages (``u_reset_ctrl.u_core_sync.stage*/RESETN`` and ``u_reset_ctrl.u_apb_sync.stage*/RESETN``),
with no hold check, and gives each port the input delay of the test ports (457 ps) from its
domain's mean clock arrival. That leaves the path inside the block very little of the bound, so
``rst_n`` has no input buffer: the pin drives both core stages and the bypass gate directly, and
the net is marked ``dont_touch``. With the buffer taken out and the bound ending at the stages, the
core stages read +8.8 ps on r13's clock-tree database (placement estimate, recorded with commit
86e4d78; r13 itself was built before this change and still has the buffer). The top must keep:

- the bound of 914 ps from its own reset source through the block's ``rst_n`` and ``apb_rst_n``
  pins to those stage pins, with clock latency ignored and no hold check, and not extended to the
  bypass gates (in flat timing a port of the block is not a startpoint, so the top writes the
  bound from its source);
- its own part of that path within the 457 ps input delay, counted from the block's mean
  ``clk`` arrival for ``rst_n`` and from the mean ``apb_clk`` arrival for ``apb_rst_n``;
- ``rst_n`` unbuffered inside the block, with a driver at the pin at least as strong as the
  SDC's ``BUFx4_ASAP7_75t_R``, so that the transition at the stages stays within the block's data
  limit (100 ps for A0, 75 ps for B0);
- ``test_mode`` and ``scan_en`` low in the functional mode.

Port budgets
------------

The SDCs give every port delay against the mean clock arrival at the block's registers, through
the sign-off command's SDC helper (``at_mean_arrival``), which they source. Every input is driven
by a ``BUFx4_ASAP7_75t_R`` and every port carries 5 fF. Minimum delays are 0 throughout, and the
figures are maximum delays in ps.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional mode
     - shift mode
   * - ingress ``in_*``
     - ``clk``
     - 365 in and out
     - 4,000
   * - egress ``out_*``
     - ``clk``
     - 460 in and out
     - 4,000
   * - credit ``credit_*``, events ``event_*``
     - ``clk``
     - 410 in and out
     - 4,000
   * - APB ``apb_p*``
     - ``apb_clk``
     - 4,000 in and out
     - 4,000
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 457
     - 4,000
   * - ``apb_rst_n``, ``scan_in[15]``, ``scan_out[15]``
     - ``apb_clk``
     - 457
     - 4,000

The functional SDC also bounds every path between ``clk`` and ``apb_clk`` to 914 ps with
``set_max_delay -ignore_clock_latency``, without a hold check, and bounds the reset ports as given
under Clocks and resets. A top that times the block must keep these exceptions.

Thermal keep-out
----------------

The top places its thermal monitor over the block's hot spot. The block keeps out a rectangle of
a sixth of its width by a sixth of its height, centred 0.45 of the width from the west edge and a
third of the height below the north edge, snapped outwards to sites and rows. On the fixed
outline it spans x 113.994 to 165.888 um and y 139.320 to 179.550 um (51.894 x 40.230 um), read
from r13's power-grid database.

- It holds no standard cell and no wire or via on M1 to M4, rails included. The block has a hard
  placement blockage and M1 to M4 obstructions there, and its rows are cut around it.
- The rows through it, and the row above and the row below it, end 0.54 um short of its west and
  east sides.
- Above M4 the block uses it as it uses the rest of its area. In r13 ten M5 strap pieces, seven
  M6 straps and four M7 supply pins of each net cross it, and signal nets may route over it on M5
  to M7.
- The band between the keep-out and the payload row (x 113.994 to 165.888 um, y 88.320 to
  139.320 um in r13) has a soft placement blockage, so it holds little logic.

The monitor and its own wiring must therefore fit on M1 to M4 inside the rectangle. The
abstract does not cut the keep-out out of the block's obstructions (specification, Abstract), so
the top must open it there before it places the monitor.

Supplies
--------

VDD and VSS are the block's only supply nets. Their pins are the M7 straps of the core grid, 0.544
um wide every 10.8 um with 0.352 um between a VSS strap and the VDD strap east of it. In r13's
power-grid database there are 29 straps of each net, running from y 2.151 to 237.069 um, the west
edge of the first VSS strap at x 3.888 um and of the first VDD strap at x 4.784 um. The top joins
them from M8 with V7. Below them the grid has M1 and M2 rails on every row, M5 straps of 0.12 um and
M6 straps of 0.288 um (44 of each net in r13), both at a 5.4 um pitch, and M5 straps over each macro
that join its M4 supply pins. In r5's abstract M1 to M7 are obstructed over the whole block, so the
top routes across it on M8 and M9 only (specification, Abstract).

The specification's limit on static IR drop is 2% per rail. The block's sign-off feeds each net
at its M7 pins and holds the block's own drop to that 2%. In r6 (commit 3ca68d1, on the earlier
outline of 317.682 x 244.350 um) it was 1.77% on VDD and on VSS (12.4 mV of 0.7 V at TT, with the
specification's macro powers and the workload's activity), an estimate, because the SRAM models are
typical-only. No run on the fixed outline has reached the IR check yet, so the figure is to be
taken again from its first sign-off. The drops of the levels add, so at r6's figure the top's grid
from its bumps to the block's M7 pins has the remaining 0.23% of each rail, about 1.6 mV, unless
the limit is split between the levels otherwise. That split is not yet set.

Scan and test controls
----------------------

The block has full scan with 16 chains of SDFH flops, stitched by placement. Chains 0 to 14 are
in ``clk`` and chain 15 in ``apb_clk``, so no chain mixes domains. SDFH has only an inverting
output, so every stage inverts. Each ``scan_in`` pin drives the first flop of its chain directly,
and the last flop drives its ``scan_out`` pin through one output buffer. Chains 0 to 14 each cover
one sector of the die about the test pins. The figures below are those of r13's stitched database
(``3_stitch.odb``, commit 3a41764).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ends from their pins
   * - 0 to 14 (``scan_in[14:0]`` to ``scan_out[14:0]``)
     - ``clk``
     - 1,792 (ten chains) or 1,793 (chains 2, 5, 8, 11 and 14)
     - first flop 21 to 28 um from ``scan_in``, last flop 17 to 22 um from ``scan_out``
   * - 15 (``scan_in[15]`` to ``scan_out[15]``)
     - ``apb_clk``
     - 80
     - first flop 109 um from ``scan_in[15]``, last flop 106 um from ``scan_out[15]``

The chains hold all 26,965 SDFH flops. Ten flops are off the chains: the four stages of the two
reset synchronizers and the six stages of the three crossing synchronizers
(``u_apb_bridge.u_ack_sync``, ``u_apb_bridge.u_core_ready_sync``, ``u_regs.u_req_sync``). Chain 15's
flops lie along the south edge between x 40 and 161 um, west of its pins, so the chain reaches them
over about 106 um of wire at each end.

.. list-table::
   :header-rows: 1

   * - control
     - functional mode
     - shift
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1, which passes the raw resets past the synchronizers
   * - ``rst_n``, ``apb_rst_n``
     - resets
     - held at 1 (released)
   * - ``clk``, ``apb_clk``
     - 914 ps and 10 ns
     - both 10 ns

The RTL ties ``scan_out`` low, and the scan stage connects the chains, so the block's netlist, not
its RTL, is the reference for test. ``make scan-shift`` shifts through every chain of the final
netlist. Every clock gate's test enable is ``scan_en``, so all gates are open in shift mode and
``scan_en`` must stay low in functional mode.

Timing at the top
-----------------

The top times the block flat. It reads the block's final netlist and SPEF (``read_spef -path``
with the block's instance), and applies the block's internal constraints from its mode SDCs: the
mode case analysis, the bounds on the crossings and on the reset inputs up to their synchronizer
stages, the 5% derates and the 10%
derates of the typical-only macros. The port budgets of the block's SDCs fall away there, since the
top's own paths replace them. The Liberty models serve floorplanning and budgeting only. On r5's
database they read 13 to 32 ps more setup and hold slack at the ``clk`` inputs than flat timing,
and up to 100 ps more hold at a receiver of an output (specification, Timing models).

The budgets count from the mean clock arrival at the block's registers, not from its ``clk`` pin.
Seen from the pin they move by that arrival, 387.6 ps at SS and 289.2 ps at TT in r13's
clock-tree database (placement estimate, commit 3a41764; r6's sign-off read its port registers at
334.6 and 253.1 ps),
so a top register that exchanges data with the block at the budgets must be clocked that much
after the block's ``clk`` pin. The figure is to be taken again from the routed database that is
handed over.

A0 repairs hold with 10 ps over its 5 ps uncertainty, and B0 with 5 ps over its 10 ps, which leaves
margin for the small differences between flat timing and the block alone.

B0
--

B0 is an ECO on A0's final routed database for the later aging sign-off: hold uncertainty 10 ps in
place of 5 ps and a data transition limit of 75 ps in place of 100 ps, with the clock limit of
60 ps unchanged. Its SDCs (``eco/potoo_fdm_b0.func.sdc`` and ``eco/potoo_fdm_b0.shift.sdc``) and
its limits are written from A0's by ``make b0-derived`` with only those two figures changed, and
``make b0-derived-check`` holds the committed copies to that, so they carry A0's reset bound up to
the synchronizer stages as well.

- Same RTL, ports, logic, pins, pin order, outline and clock tree as A0, which its sign-off holds
  it to. Its layout figures compare its macros with A0's database.
- Under 3% of A0's instances added, under 2% of A0's cells moved, and no setup lost at SS, TT or FF
  in the functional mode. These goals come from the A0 database that B0 starts from (below).
- The netlist, DEF, GDS, SPEF and Liberty models differ, by the resized cells and the added
  buffers. Its views are written to ``build/b0/views`` under the same names as A0's.
- A top that takes B0 times it with B0's SDCs and keeps the same pins, supplies and keep-out.
- B0 has so far been repaired only on r6's database, by estimate before routing, and its routing
  has not run. No B0 database of the fixed outline exists yet.

B0's goals are derived from A0's final database by ``make b0-goals``, which ``make b0`` and
``make signoff`` run before B0's sign-off. It writes them to ``b0_goals.toml`` in B0's results
folder, and B0's sign-off configuration includes that file, so B0 is always judged against the
database that it was built on.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - goal, from A0's final database
   * - ``cells_added``
     - under 3% of its instances, fill and decap cells aside
   * - ``cells_moved``
     - under 2% of its cells, the same instances less the macros
   * - ``setup_slack_func_SS_ns``, ``_TT_ns``, ``_FF_ns``
     - at least its worst setup slack at that corner in the functional mode, with B0's functional
       SDC

Fill and decap cells are left out because B0 removes them and places them again. Each corner is
timed in a session of its own, as sign-off does, because a session that reads the slow views first
drops some arcs of the fast RVT views. The parasitics are the flow's extraction of A0, which B0's
repair reads too, not sign-off's own. On r6's database that extraction read -96.5 ps at SS, as
sign-off did. The derivation fails, and writes no goal, when the database, its extraction or a
slack is missing, and a sign-off run of B0 without the file stops with an error. ``make
b0-goals-fails`` shows the derivation failing on a missing database and on a missing figure, and
runs in CI. B0's early run judges no goals, so it reads an empty file in their place.

B0's repair times SS, TT and FF before it changes anything and again after its hold buffers. At a
corner that ends below its figure before the repair, whether that figure is negative or not, it
wins setup back by sizing and threshold swaps, for up to three rounds, and it prints every corner
that is still below. Sign-off judges the routed result against the goals.

Known functional limits
-----------------------

These apply to A0 and B0 alike:

- A stream that has not reached the block and lies more than sixteen streams below its ID class's
  newest ended stream is taken as ended, since each connection keeps per class only the newest
  ended stream and sixteen marks below it. Its first frame, if it still comes, is discarded without
  an event and the stream never opens. That needs the frame to be held back behind seventeen later
  streams of its class that each ended and were returned, by the network or by a ``NO_SLOT`` drop
  whose resend comes only then, or a peer that opens a stream below one that it opened more than
  sixteen streams further up and that has ended. A host that lets a peer open no more streams than
  the connection has slots (QUIC ``MAX_STREAMS``, HTTP/2 ``SETTINGS_MAX_CONCURRENT_STREAMS``) avoids
  the ``NO_SLOT`` cause.
- After ``ARM`` or ``CLOSE`` of a slot that still holds stored bytes, the slot's next stream opens
  only once the whole of egress has drained, not only that slot's bytes, and ingress waits
  meanwhile.
- Two mutants of the bench's mutation run survive: the walker's fill term for padded HTTP/2 headers
  (argued unobservable at the ports, not proven) and a stuck valid bit in the stream engine's update
  stage that can change only the data on the event port while ``event_valid`` is low. A third, in
  the last entry of a release engine's link write queue, was not in that draw and still has no
  stimulus through the ports, because no bench run fills a link write queue past five entries.
