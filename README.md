# Potoo-FDM

Potoo-FDM is the HTTP/2 and QUIC frame demultiplexer with per-stream reassembly of a 400G SmartNIC
port. It takes decrypted payload from the TCP and QUIC offload engines on a 512-bit AXI4-Stream,
finds the frames, checks each against its stream's record and credit, stores the payload in 64-byte
cells and releases every stream's bytes in order to host DMA on a second 512-bit AXI4-Stream. It is
closed flat in ASAP7 at 1.09375 GHz (914 ps) with 12 SRAM macros.

![placed layout of r29, the RTL of 87f977b on the floorplan of 95fbba2](runs/img/place_r29.png)

## Status

The design is not signed off, and no layout of the present RTL has been routed. Since the RTL
freeze at 3a41764 the RTL has taken the repairs listed below, each with a failing test as its
reason, and retimings, each with a failing setup figure as its reason and an assertion that it
changes nothing at the ports. The newest repair (87f977b) keeps the ended-stream floors over whole
60-bit stream indices with sixteen marks below each ID class's newest ended stream. A late resend
of an ended stream is still discarded whatever its ID and however many streams have ended since,
and a stream that has not reached the block now opens when its first frame comes behind up to
sixteen later ended streams of its class, or any distance above the newest one. One that lies more
than sixteen streams below its class's newest ended stream is still taken as ended
(`late_first_frame` in `signoff/pending`). The bench, mutants, coverage, the bench from random
register values, the proofs, the four-state reset run and the flow through placement pass on it in
a local run of the CI script on 0d9fe5f.

Synthesis of that RTL gives 529,783 cells (r27), 123,329 more than with the floors over 32-bit
indices and eight marks, on the outline that the 52% rule gives for it, 463.320 x 356.400 um
(0d9fe5f). Run r27 placed it at -638.4 ps (TNS -3,728.9 ns), worst the floors: `wk_ready` and
`floor_write` into the lookup's floor match, the floors' write bypass into their copies and the
record's copies, 17,818 of the 26,374 failing endpoints, each path mostly repeaters
(`runs/timing_r27.rst`). Its tree stage ended at -439.5 ps (TNS -4,351.2 ns) with hold -48.2 ps,
and its global-route stage needed 60 congestion iterations (158.6 minutes) to bring the overflow
to 22, all of it horizontal over the two inner payload macros, where only M6 runs. That stage
then stopped on EST-0005 before writing its database; it now writes its database before that
report, not yet run.

The floorplan of 95fbba2 pairs the payload macros by half instead of by bank, so that each write
half and each bank select of the release engine stay in one channel (specification, Sizes). On
the same netlist, r29 (that floorplan) against r28 (the old one, which repeats r27's placement)
placed at -618.5 ps against -638.4 ps (TNS -3,191.9 against -3,728.9 ns), and a global route of
two congestion iterations on each placed database left an overflow of 155 against 6,032. A full
global route of r29's placed database, without the clock tree, ended with no overflow in 49.3
minutes (`runs/timing_r29.rst`, analysis runs). r29's tree stage built the tree at -752.6 ps
(r27: -844.8 ps) and hold -191.7 ps, and its setup repair and useful skew reached -413.9 ps (TNS
-4,840.0 ns; r27: -431.4 ps), estimates; its hold repair has not run. An analysis run of the routing stage's settings on
r27's die grew past 42 GB within the first tenth or so of its first iteration and was stopped
short of the machine's 47 GB, so detailed routing of this die does not fit the machine as the
stage stands. No layout of this RTL is routed, signed off or carries B0. The last routed layout
is r8 (05b5292) and the last sign-off run r6's (3ca68d1), both of older RTL.

Run r26 placed the RTL of 78e45c0 (the floors over 32-bit indices) at -426.7 ps (TNS -924.9 ns) in
104.9 minutes (`runs/timing_r26.rst`), once two costs that stack samples and a profile found in the
timing-driven placer's repair were taken away (253d1a3, 6de9bdd): the lookup of a net's driver
walked every pin of the port-driven `clk` and `scan_en` nets, and the rebuffering counted the
421,252 pins of `VDD` and of `VSS` for every instance that it looked at. During global placement and
its repair each port drives its loads through one buffer, and the supply pins are disconnected, and
both are undone before detailed placement. A profile of the setup repair found no such cost there.

Runs r24 and r25 below are of the RTL of 2a83a2f, which has every other repair but not the floors'
one, on the outline of 398.034 x 306.180 um.

Run r24 (the RTL of 2a83a2f) is the first timing-driven placement of that RTL. It took 237.5
minutes on eight threads, about three and a half hours of it in the placer's first timing-driven
iteration, and placed at -297.7 ps (TNS -392.7 ns, 4,671 endpoints). Every failing family is mostly
wire: the cell pool's clear from the sweep flop (-297.7 ps, 17 repeaters), `wk_ready` into the
stream engine's newest match (-221.4 ps), the stream-ID table's write (-206.7 ps) and the release
engine's ready copies (-164.5 ps) (`runs/timing_r24.rst`). Its tree stage (c716166's split of the
stage into tree, setup repair and hold repair) wrote the tree at -394.6 ps (TNS -1,031.9 ns) and
hold -144.5 ps before its repairs, port registers -50.2 to +60.6 ps from their mean. Its setup
repair and useful skew took it to -106.1 ps (TNS -114.0 ns, 7,141 endpoints, worst the stream
engine's `hand_valid`) in 51 minutes. Its hold repair (16,739 buffers in 14 minutes) left hold at
-55.5 ps on a scan input and took setup back to -295.2 ps (TNS -170.6 ns), stacking up to 14
buffers on ingress inputs. Run r25 repeats that hold repair from r24's setup-repaired tree with the
hold stage of 1112434, which frees the delay cells for the repair and keeps 40 ps of setup: 9,779
cells, hold -0.6 ps and setup -116.4 ps (TNS -142.4 ns) (`runs/timing_r25.rst`). All of these are
placement estimates. The placement and tree databases are not committed. r25's global route
(d2fc9a2) had no overflow on 429,183 nets in 10 minutes and reads -148.5 ps (TNS -197.8 ns) with
the routes' parasitics, which the stage's repairs read from a file. After the stage's slew, setup
(worst fifth of the endpoints, 46 minutes) and hold repairs and the reroute of the changed nets it
reads setup -92.9 ps (TNS -74.2 ns) and hold -8.2 ps with the routes' parasitics, in 73.8 minutes
on eight threads. r25 is not routed. Two earlier tries at the stage were stopped: with the routes'
parasitics live, every repeater rescanned the whole routing grid, and the setup repair's
buffer-removal move set up the slew repair for the whole design at every try.

The tree stage's clone raising and port taps move every group with one timing update a pass
(b2261d1). On r20's placement they took 11.9 minutes instead of an estimated 4.3 hours, and the
stage's setup repair took the design from -231.7 to -20.2 ps (placement estimate,
`runs/tree_r20.rst`). Run r15, on the RTL of 84e9852 and an earlier outline, read -45.2 ps (TNS
-4.35 ns) after the tree stage's hold repair, hold met and every port register within 41.9 ps of
the mean (`runs/tree_r15.rst`).

The routed layouts and sign-off runs are all of earlier RTL and outlines. Run r8 (05b5292) is the
latest routed design: -28.0 ps at SS after its ECO routing by the stage's own extraction, hold met,
421 pins over the slew limit and 2 router markers (`runs/timing_r8.rst`). Run r6 (3ca68d1) passed
26 of 27 sign-off groups (`runs/timing_r6.rst`), and r4 has the last recorded `make signoff`
(`runs/signoff.csv`). The ECO stage's incremental routing has not completed a run
(`runs/eco_route_r10.rst`), and B0 has not been built on a current A0.

The open items, each with its figure and cause, are in `signoff/pending`: a routed and signed-off
A0 of the present RTL and B0 built on it, setup at SS (r24's placed families and its tree), the
size, port skew and slew at sign-off, routing, the normal-path latency of 19 cycles, the
ended-stream floors' rule for a stream that has not reached the block and lies more than sixteen
streams below its class's newest ended stream, and the two surviving mutants. Every SRAM has a typical-only timing model, so every timing figure that crosses a macro is
an estimate. The design is flat, so flat timing across a hierarchy does not apply.

| target | limit | measured | run, commit | status |
|---|---|---|---|---|
| bench runs pass | 12 of 12 | 12 of 12 (16 of 16 items) | `make bench` (`signoff run --only lock,design,bench,mutants,coverage,goals`) in a local run of the CI script, 0d9fe5f (RTL of 87f977b) | closed |
| mutants caught | 85% of all, 70% of control | 29 of 30 with one more proved equivalent, 19 of 20; the walker's fill term survives, argued and not proven, and the stream engine's `is_credit` with its valid stuck changes only idle event data (`signoff/pending`). Outside the draw, the connection compare of each of the walker's three connection copies, inverted for arms, fails `reopen` | as above, 0d9fe5f | closed |
| line and branch coverage | 90% each | 99.63% lines (4,552 of 4,569), 99.46% branches (1,665 of 1,674) | as above, 0d9fe5f | closed |
| release engine head invariant and register copies, realigner ready copies | proofs pass, failing variants fail | all three proved; the head and realigner variants fail | `make formal` in a local run of the CI script, 0d9fe5f | closed |
| four-state reset run | no unknown control output, no RTL assertion fails | 906 samples, all known, no assertion error | `make reset-xcheck` in a local run of the CI script, 0d9fe5f | closed |
| bench from random register values | every run passes | 24 of 24 runs (the bench's 12 runs on seeds 1 and 2, every register, memory and bench variable without an initial value at a random start); the RTL of 5853150 fails all 24 on an assertion at its first edges | `make bench-random` in a local run of the CI script, 0d9fe5f | closed |
| Murphi models | pass within 300 s each on two threads | reassembly 4.29 M states in 78 s (window of three units), pipeline 2.64 M states in 159 s; both pass, and the copy with each of their 12 rules switched off fails with its own error | `MODEL_THREADS=2 make model`, 98d9f87 | closed |
| sustained throughput | 400 Gb/s on the rate mix of the interface note, credit returned as bytes leave | 413.1 Gb/s (413.8 to 415.6 over seeds 1 to 7 at ab04815) | `signoff` goals in a local run of the CI script, 0d9fe5f | closed |
| in-order latency | 15 cycles | 15 cycles, every frame of the latency run; empty stream ends and a part at the expected offset of a stream holding a range take the normal path, 19 cycles (`signoff/pending`) | `signoff` goals in a local run of the CI script, 0d9fe5f | open |
| cells | about 48,000 (the size check allows 72,000 at synthesis) | 529,783 at synthesis of 87f977b (r27), 123,329 more than at 78e45c0 for the floors of ended streams over whole 60-bit stream indices with sixteen marks (about 30,400 flops with copies and keys); 406,454 at 78e45c0 (r26), the floors over 32-bit indices with eight marks (about 16,200 flops); 353,290 at 2a83a2f (r24); 343,773 at ae55ce6 (r22), 66,489 more than at 409657d, most of them the floors of ended streams; 277,284 at 409657d (r21), 270,512 at 34d6e76 (r20), 262,422 at 35662f2 (r19), 222,704 at 8c42d45 (r17), 168,263 at 84e9852 (r14). The stream engine's table of 256 whole stream IDs (15,872 flops, with two enable cells a bit since 35662f2) and the floors of ended streams (19,712 flops, their copies and their two-cycle reads) are most of the growth. By a hierarchical synthesis of d775cec (204,290 cells, estimate of the shares): frame walker 81,792, stream engine 36,785, release engine 28,720, realigner 17,513, event queue 15,472, the rest 24,008 | r27, 87f977b; r26, 78e45c0; r24, 2a83a2f; r22, ae55ce6; r7, d775cec | open (`signoff/pending`) |
| setup at SS, placed | -46 ps (5% of the period) | -618.5 ps, TNS -3,191.9 ns (r29, the RTL of 87f977b with the payload pairs by half: `floor_write` into `b_floor_hit`, then the floors' write bypass into `wk_floor` at -462.0 ps); -638.4 ps, TNS -3,728.9 ns (r27 and r28, the RTL of 87f977b: `wk_ready` into the lookup's floor match, then the floors' write bypass into their copies at -521.5 ps, 17,818 of 26,374 failing endpoints in the floors and their record keys); -426.7 ps, TNS -924.9 ns (r26, the RTL of 78e45c0: the intake's compare of the beat's parts with the slot ID copies, then the walker's `s1_cont` into its look registers at -278.1 ps); r24, the RTL of 2a83a2f: -297.7 ps, TNS -392.7 ns on 4,671 endpoints (the cell pool's clear from the sweep flop, then `wk_ready` into the stream engine at -221.4 ps, the stream-ID table's write at -206.7 ps and the release engine's ready copies at -164.5 ps); r21 (409657d) read -229.8 ps, TNS -19.0 ns, r20 -139.4 ps, r19 -246.5 ps, r17 -316.3 ps | r29, 95fbba2; r27, 0d9fe5f; r26, 6de9bdd; r24, 2a83a2f | open |
| setup at SS, tree stage | | r25 (r24's tree, hold stage of 1112434): -116.4 ps (TNS -142.4 ns) and hold -0.6 ps after the hold repair with delay cells (estimates); r25's global-route stage (d2fc9a2): -148.5 ps (TNS -197.8 ns) before its repairs and -92.9 ps (TNS -74.2 ns), hold -8.2 ps after them, with the global routes' parasitics; r24: -394.6 ps (TNS -1,031.9 ns) on the built tree before the stage's repairs, -106.1 ps (TNS -114.0 ns, 7,141 endpoints) after its setup repair and useful skew, -295.2 ps (TNS -170.6 ns) and hold -55.5 ps after its buffer-only hold repair (estimates); -20.2 ps after the stage's setup repair, before its hold repair, on r20's placement (estimate); r15 read -45.2 ps, TNS -4.35 ns after the hold repair (estimate) | r25, 1112434 and d2fc9a2; r24, c716166; r20t, b2261d1; r15, c2a5c8f | measured |
| A0 layout of the present RTL | routed, SIGNOFF PASS | placed, not routed: r29 (RTL of 87f977b, payload pairs by half) placed at -618.5 ps (TNS -3,191.9 ns), built its tree at -752.6 ps with hold -191.7 ps and reached -413.9 ps (TNS -4,840.0 ns) after the tree stage's setup repair and useful skew (estimates), its hold repair not run; r27 (pairs by bank) ended its tree stage at -439.5 ps (TNS -4,351.2 ns) with hold -48.2 ps and stopped in its global-route stage without writing its database; the last routed layout is r8 (05b5292) and the last sign-off run r6's (3ca68d1), both of older RTL | r29, 95fbba2; r27, 0d9fe5f and fbfac59 | open (`signoff/pending`) |
| setup and hold, sign-off | 0 at every corner | setup at SS -96.5 ps (616 of 53,288 endpoints, TNS -6.0 ns), TT and FF met; hold met at every corner; shift mode met (r6). r8 after detailed routing: -69.7 ps, TNS -5.4 ns, and -28.0 ps after its ECO routing (stage's extraction), no complete sign-off run | r6, 3ca68d1; r8, 05b5292 | open |
| slew | 100 ps data, 60 ps clock | 321 pins over at SS (84 at TT, 49 at FF), worst 241 ps, most of them data repeaters across a payload macro, with clock buffer inputs among them at 142 to 151 ps | r6, 3ca68d1 | open |
| utilization at the start | 52% | 52.0% at 87f977b on the outline that the rule gives for it | r27 and the local CI run, 0d9fe5f | closed |
| utilization, final | | 57.8% of the core less the keep-out (cells 28,991 um2, macros 13,514 um2) | r8, 05b5292 (`make layout-figures`) | measured |
| die outline | 1.3:1 | 463.320 x 356.400 um, 165,127 um2 (52% rule on the netlist of 87f977b) | r27, 0d9fe5f | closed |
| scan chains | 16, no domain mixed | 15 chains of 1,775 or 1,776 flops in `clk`, one of 80 in `apb_clk`, each starting at the flop nearest its `scan_in` pin; shift simulation of the final netlist: none wrong (`make scan-shift`) | r8, 05b5292 | closed |
| clock tree | 60 ps clock slew, port registers within 45.7 ps of the mean arrival | r29's built tree: port registers -55.6 to +39.5 ps from their mean at SS (estimate); r24's tree before its repairs: port registers -50.2 to +60.6 ps from their mean at SS (estimate); every port register within 41.9 ps of the mean (r15, estimate); sign-off read 55.6 ps on r6; on the RTL of 8c42d45 the registers' arrivals spread over 253.6 ps once the gate clones are hung (r17, estimate) | r29, 95fbba2; r24, c716166; r15, c2a5c8f; r6, 3ca68d1; r17, 205d4d7 | open |
| hold repair | hold buffers under 10% of cell area | 0.64% of cell area (184 um2) | r8, 05b5292 (`make layout-figures`) | closed |
| SLVT share | 28% of cells | 11.1% of 236,756 cells | r8, 05b5292 (`make layout-figures`) | closed |
| B0 exposure at A0 | 3% of instances added, 2% moved | 0 hold endpoints at 10 ps uncertainty and 2,853 pins over a 75 ps transition, against 7,103 instances (3%) | r8, 05b5292 (`make layout-figures`) | closed |
| B0 sign-off against its A0 | B0 built on the routed A0 of the present RTL: under 3% of instances added and 2% of cells moved, no setup loss, SIGNOFF PASS with the goals that `make b0-goals` derives from that A0 | not run: no A0 of the present RTL is routed (r27 ends at its tree stage); the last B0 repair, e5, was an estimate before routing on r6's database | r27, 0d9fe5f; e5 on r6, 3ca68d1 | open (`signoff/pending`) |
| global routing | no overflow (review row R9) | r29 (payload pairs by half): 155 after two congestion iterations on the placed database against 6,032 for r28 (pairs by bank), and none after seven extra iterations of a full route of that database without the clock tree (49.3 minutes, analysis runs); r27 (pairs by bank, at its global-route stage): 22 after two rounds of 30 congestion iterations on 653,476 nets (158.6 minutes), all horizontal over the lower part of two payload SRAMs; r25 (older RTL) none at its global-route stage | r29, 95fbba2; r27, fbfac59; r25, d2fc9a2 | open |
| detailed routing | no marker | 2 markers, 72 minutes, 42.9 GB (r8); ECO routing of the whole design 2 markers, 73 minutes, 44.5 GB | r8, 05b5292 | open |
| DRC, LVS | the deck's judged rules; traced connectivity | pass | r6, 3ca68d1 | closed |
| power and IR drop | 2% drop | pass (estimates: typical-only SRAM models) | r6, 3ca68d1 | closed |
| gate-level bench, equivalence, RTL comparison | pass | 24 of 24 runs and 6 of 6 equivalence items pass; RTL comparison fails 1 of 6 items (845 registers through 28 that synthesis made constant or merged) | r6, 3ca68d1 | open |
| RTL comparison, synthesized netlist | pass | 27,447 of 27,448 registers proved, none without a partner | `make synth` and `signoff run --only design,rtl`, 178c27c | measured |
| crossings | every crossing listed and synchronized | pass | r6, 3ca68d1 | closed |
| constraints (`signoff run --early`) | PASS of placement, sdc, constrained, exceptions | PASS | CI run, c2a5c8f | closed |

Closed here means measured and met at the stage named; nothing is signed off until a full
`signoff` run gives SIGNOFF PASS. The stream-context macros stand east of the keep-out, not west as
in the architecture note, for the reason given in the specification (Sizes). The router holds every
worker of a batch in memory, so the routing stage runs its iterations one by one with workers of
16 gcells on the die of 0d9fe5f, about as many to a batch as 11 gcells gave r8's die; on this die that does not fit the machine (above). The global router needs the full capacity of M4 to M7, because the payload buses cross
the macro row on M6, the only horizontal layer above the macros. The hand-off views have been
built from r5's database only.

## RTL changes after the freeze

The RTL was frozen at 3a41764. Every change to `rtl/` since then has a failing test or a failing
setup figure as its reason. Each test below fails on the RTL before its change and passes after it,
and the retiming leaves every port unchanged in every cycle, which an assertion in the bench
checks:

| change | commits | test and its failure before the change |
|---|---|---|
| a TCP packet that ends at a DATA frame's data start passes the frame's start on as an empty part | 84e9852 | `credit`: refund of 17 missing at cycle 1427 |
| the APB bridge's request level and `apb_pready`, and the core's ready level, clear as their reset falls | 0bcfa4b | `apb_reset`: a read of ARM_OFFSET returned another value, cycle 7861; `core_reset`: an access cut by the core reset ended without `apb_pslverr`, cycle 7861 |
| CLOSE gives the connection credit back what the closed stream was charged and never returned, a frame's undelivered rest included | 6236b59, 15ffb42 | `credit`: CONN_OVERRUN on slot 172, cycle 10265; on slot 184 after a CLOSE inside a frame, cycle 11262 |
| after ARM or CLOSE, the slot's next stream opens only once the stored bytes have left | 029cfc3 | `reopen`: STREAM_OPEN of slot 36 before the last egress beat of its previous stream, cycle 2445 |
| a TCP packet must start where its connection's last packet ended | ba23341 | `frames`: unexpected egress byte on slot 28, cycle 19128 |
| a QUIC frame without LEN that reaches 2^32 gives PROTOCOL | 844953e, 695ee33 | `frames`: STREAM_OVERRUN value 43 on slot 24, cycle 19506 |
| QUIC_OTHER carries the decoded frame type | 8e053b1 | `frames`: QUIC_OTHER value 0x40, cycle 19653 |
| slots match the whole stream ID, and a freed slot remembers its ended stream | 59bcdb6, 0eb6952 | `slot_reuse`: stream 8193's bytes on stream 1's slot, cycle 38728; `quic_reorder`: a resend opened its stream again, cycle 1407 |
| a late frame of an ended stream opens nothing after a new stream has taken the ended stream's slot | 9ebf70d, 482e298 | `slot_reuse`: STREAM_OPEN value 4 on slot 89, cycle 39288 |
| the floors record every freed stream, so a late resend of an ended stream is discarded whatever its ID and however many streams have ended since | 78e45c0 | `slot_reuse` on the RTL of b73d75f, each new case alone in the run: STREAM_OPEN of stream 36 on slot 102 while stream 0 stays open (cycle 41205); STREAM_OPEN of 36 on slot 121 where stream 48's was expected (cycle 41194); STREAM_OPEN of 262144 on slot 125 (cycle 40505); random QUIC peers, a resend's STREAM_OPEN on slot 142 (cycle 41802) |
| the floors keep the whole stream index (ID bits 61:2, compared over its width) and sixteen marks below the newest, so a stream that has not reached the block opens behind up to sixteen later ended streams of its class and at any distance above the newest | 87f977b | `slot_reuse` on the RTL of c4fa65e: drain times out with slot 100 (stream 0 of connection 25, its first frame held back behind nine ended streams) still expecting its 100 bytes, cycle 73465; with only the far-stream cases in the run, slot 116 (stream 0x200000024 of connection 29) still expects its 100 bytes, cycle 72921 |
| a credit operation marks its slot as possibly freed only when the stream has ended, and a side return joins only while its connection has no beat in the lookup | 997ecdc, ab04815 | `workload`, rate mix: 349.0 Gb/s against 400 |
| retiming: the CLOSE refund selects its bank by the job's own flop, not by the register block's `close_slot` | 917f54c | setup at SS after placement: -128.6 ps from `u_regs.close_slot[0]` (r17); an assertion in the stream engine checks that the two agree in every CLOSE job, and in a copy of the RTL of c135f72 that takes the refund from the other bank, without that assertion, `credit` fails at the ports (CONN_OVERRUN on slot 172, cycle 10473) and so does `reopen` (slot 36, cycle 2746) |
| retiming: the slot ID table is read a cycle ahead, at the walker's s3 connection, into copies that load with the walker's output and skid registers; the table's flops load by enable instead of 256 clock gates; the payload writer reads its own copy of the parts' valid, lane and end fields | c135f72, 35662f2 | setup at SS after placement (r17): -316.3 ps from `beat_skid_valid` to `b_id_table`, -229.0 ps from `u_frame_walker.wk_parts[305]` to `pw_valid`; r17's tree stage hung the table gates' 1,024 clones 83.5 ps after the free registers on average; the bench asserts in every cycle that each copy equals its source |
| retiming: the hand-off's read valid is an AND of flops registered as the compare and update stages load, and the release engine reads the handed slot from a kept copy; the lookup and the split keep their connection's ending bits in registers loaded a cycle ahead; the payload writer registers the state that the lookup's take decides for both outcomes, and the registered take selects | 35c5bde, 0364e9d, d52263e, 1c13af1, 2dbc5d2, 668b2c3 | setup at SS after placement (r19): -149.8 ps from `u_stream_engine.hand_slot[1]` (the update's slot) to `u_payload_write.wk_ready`, -106.5 ps to `u_release.tokens[108]`, -68.9 ps to `u_cell_pool.take_hot[0]`, -70.3 ps from `r_op.conn` to `r_free`; assertions check each copy and register against the term that it replaces in every cycle |
| retiming: the split's write reaches the slot ID table a cycle later from a registered one-hot slot load, and reads take the write in flight; the walker's far-lane select starts from a flop; the realigner's port gate takes the sweep from a copy of its own | 409657d, 9d84159 | setup at SS after placement (r20): -139.4 ps from `r_lane[368]` to the table's enables, -56.6 ps from `st_far` to `window_lane[28]`, -39.1 ps from `sweep_active` to `ports_open_next`; assertions check the copies against the table with the write in flight, the far-lane flop against `st_far` and the wait count, and the port gate against its combined term |
| retiming: the release engine's link search loads a registered found flag and masks hits by the queue's row-last bits instead of a priority select | fb3119a | setup at SS after placement (r20): -46.1 ps from `search_hit[16]` to `search_hit[4]`; an assertion and a SymbiYosys proof (`make formal`, task copies) hold the flag to the OR of `search_hit` |
| retiming: the intake's slot ID, same-ID, leaving and floor matches are formed for the walker's beat and the skid's beat apart and picked after the compares | 9616469, 629bc6d | setup at SS after placement (r21): -229.8 ps from `u_frame_walker.wk_conn[3]` to `b_id_table[3]`, -141.8 ps from `beat_skid_valid` to `b_split_id[3]`; assertions hold every picked match to the compare of the beat's parts as the lookup reads them, and a copy that always picks the walker's compares fails `frames` at 2,096 ns |
| retiming: the ended-stream floor record takes both keys of a class at once instead of two records in series | c75739f | timing of the synthesized netlist of ae55ce6 without wires: -273.6 ps from `record_base[62]` to `record_base[93]`, the block's worst path there; an assertion holds the new record to the two records in series in every cycle, a SAT proof of the two functions over one connection's floors passed, and a copy whose second record ignores the first one's move fails 6 of 24 `bench-random` runs |
| retiming: the payload writer takes each part's cell state and halves from a walker register of its own, with the lane compare formed in the walker's part build | 38c7410 | setup at SS after placement (r21): -62.7 ps from `u_frame_walker.g_out_fields[1].write_fields[13]` (the writer's `last >= first` compare) to `pay_wr_addr[5]`, -26.4 ps to `u_cell_pool.take_hot[1]`; an assertion holds the register to the decode of the engine's parts, and a copy with a wrong byte compare fails 9 bench runs |
| assertions that compare registers without reset wait until those registers have been loaded since power-up, by flags that only assertions read, so synthesis reads the same logic | ea5fc95 | `make bench-random`: all 24 runs stop at their first edges, on the walker's part-field copies or the reset block's port gate; with the error limit raised, seeds 1 to 6 also fail the stream engine's `hand_slot` copy, its slot ID copies and its checks behind `!core_rst`, and the payload writer's hand-off state |

The interface note states every rule that these changes make visible at the ports. The earlier
rate figure (409.8 Gb/s) came from a credit driver that never presented returns on consecutive
cycles; the bench's driver now returns as fast as the port takes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM models for simulation |
| `tb/` | the self-checking testbench, the four-state reset check and the scan shift bench |
| `model/` | Python reference model and vector generator, Murphi models |
| `tests/cases/` | generated bench vectors and the Murphi scenarios |
| `flow/` | ORFS synthesis settings, the SDCs of both modes and the OpenROAD stages |
| `eco/` | the B0 ECO: its SDCs, their generator, and its repair, routing and final stages |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and run records |

## Use

The test command is `make ci` (called by `.ci/run`): model self-checks, a check that the committed
vectors and B0's SDCs and limits are their generators' output, B0's goal derivation run on a
missing database and on a figure file without a slack (both must fail), the four-state reset run,
the bench's runs in Verilator from random register and memory values on two seeds (`make
bench-random`), the release engine's head proof (`make formal`, SymbiYosys, with a variant that
must fail) and the proof of its register copies, the bench, mutants, coverage and goals through
`signoff`, synthesis and the flow through placement, the floorplan check (first on a deliberately
broken database, where it must fail) and `signoff run --early` on the placed database with A0's
and with B0's configuration. It took 42 minutes in a clean checkout of commit 5bf7060 on this
machine with nothing else running, 60 minutes on 0d9fe5f while a placement on eight threads
shared it, and 57 minutes on 06465d5 beside a tree stage and an analysis run.
CI places without timing repair; `make place` runs the timing-driven placement and repair.

Other targets: `make model` runs the Murphi models (needs Debian's `rumur`); `make synth`,
`make floorplan`, `make pdn`, `make scan`, `make place`, `make stitch`, `make cts` (the tree
stage, which writes `4_cts_tree.odb`, then its setup repair and its hold repair as stages of
their own), `make grt`,
`make route`, `make eco`, `make eco-route`, `make final` and `make gds` run the flow stage by stage; `make signoff` builds the GDS,
runs the full sign-off with `--record` and then the project's own checks (`make scan-shift`, which
shifts through every chain of the final netlist in Verilator, `make layout-figures`, and
`make reset-xcheck`). `make check-stitch` traces the stitched chains with the floorplan check, and
`make check-stitch-fails` shows that check failing on a copy with a forked chain.

B0 is an ECO on A0's final database at hold uncertainty 10 ps and a data transition limit of
75 ps. `make b0` reads A0's `6_final.odb` and writes only into `build/b0`: it repairs slew
(sizing first, then buffers) and hold, wins back setup at any corner (SS, TT or FF) that fell below
A0's figure, routes the changed nets again, fills, and writes B0's database and GDS. `make b0-goals`
derives B0's goals from that same A0 database (its instance and cell counts for the 3% and 2% caps,
and its functional-mode setup at SS, TT and FF), so that B0's sign-off compares B0 with the A0 it
was built on. `make b0-derived` writes B0's SDCs and limits from A0's, and `make b0-derived-check`
holds the committed copies to that. `make signoff` signs off A0 and then builds and signs off B0
with `signoff/potoo_fdm_b0.toml`, followed by B0's own checks (`make b0-own-checks`: the scan
shift through B0's netlist and the layout figures, with the macros compared against A0's
database). B0's routing has not run yet. It takes the steps of A0's ECO routing, which holds about
34 GB on this die.

`make views` writes the hand-off views of the final database into `build/flow/views`: the
abstract LEF, the SPEF, Liberty models of the functional mode at SS, TT and FF, the netlist, the
GDS and both mode SDCs, and the same views of B0 into `build/b0/views` (`make b0-views` alone).
It fails when a view is missing or empty, and took 9 minutes on three threads on r5's database.
The Liberty models are estimates for planning the top, whose sign-off times the block flat
(specification, Hand-off views). Neither `make signoff` nor `make ci` builds the views.

Tools needed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts),
OpenROAD and ORFS (`FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout for
pictures and the GDS, Python 3, and `rumur` for the Murphi models.
