# Potoo-FDM

Potoo-FDM is the HTTP/2 and QUIC frame demultiplexer with per-stream reassembly of a 400G SmartNIC
port. It takes decrypted payload from the TCP and QUIC offload engines on a 512-bit AXI4-Stream,
finds the frames, checks each against its stream's record and credit, stores the payload in 64-byte
cells and releases every stream's bytes in order to host DMA on a second 512-bit AXI4-Stream. It is
closed flat in ASAP7 at 1.09375 GHz (914 ps) with 12 SRAM macros.

![routed layout](runs/img/route_r5.png)

## Status

The design is not signed off. Run r5 (commit 730e096) is the second `make signoff` from a clean
checkout: the RTL round on the paths that crossed the block, the stream-context macros east of the
keep-out, chains that end at their pins, clock taps for the resets and the `apb_clk` leaves, and a
setup repair after the tree (record in `runs/timing_r5.rst`). It routed with no marker. Its
sign-off run had not finished at this commit; by then bench, design, structure, equivalence,
coverage, placement, mutants, the gate-level bench (24 of 24), LVS, grid, DRC, the RTL comparison,
power and IR drop had passed, slew stayed open (391 pins at SS), and crossings had failed only on a shift-mode entry for the resets
that the new shift constraints leave without a crossing (removed in 679105c, not run again).
Its slack check had passed 38 of 39 items: setup at SS misses by 48.5 ps on 348 of 53,086
endpoints (TNS -3.7 ns), against -218.7 ps on 2,978 endpoints at r4, while setup at TT and FF, hold
at every corner and the whole shift mode meet. The last complete and recorded sign-off is r4's
(b79111f, `runs/signoff.csv`). The RTL after r5 (db4287e to 5d78deb) fixes r5's worst paths, in the
register file's write decode and the cell allocation; placed in run p14 (7eed368) it reads
-17.4 ps at SS on 30 endpoints, within the 5% of the period that placement must reach. It is not
routed yet.

Figures below name their run and commit. Every SRAM has a typical-only timing model, so every
timing figure that crosses a macro is an estimate.

| target | limit | measured | run, commit | status |
|---|---|---|---|---|
| bench runs pass | 12 of 12 | 12 of 12 (16 of 16 items) | bench, 5d78deb | closed |
| mutants caught | 85% of all, 70% of control | 28 of 30 with two more proved equivalent, 20 of 20 | bench run, 5d78deb | closed |
| line and branch coverage | 90% each | 99.2% lines, 99.1% branches | bench run, 5d78deb | closed |
| release engine head invariant | proof passes, reachable variant fails | both | `make formal`, CI of 5d78deb | closed |
| four-state reset run | no unknown control output | 906 samples, all known | `make reset-xcheck`, CI of 5d78deb | closed |
| Murphi models | pass | reassembly 4.7 M states, pipeline 2.1 M states, both pass | `make model`, d2d108c | closed |
| sustained throughput | 400 Gb/s | 263.6 Gb/s | bench, 5d78deb | open |
| in-order latency | 15 cycles | 20 cycles | bench, 5d78deb | open |
| cells | about 48,000 (size check 144,000) | 173,890 in the final netlist without buffers and ties (r4); synthesis 190,835 (r5) and 188,829 (p14) | r4, b79111f; r5, 730e096; p14, 7eed368 | open |
| setup at SS, placed | -46 ps (5% of the period) | -17.4 ps, TNS -0.27 ns, 30 endpoints (r5: -138.4 ps; r4: -153.8 ps) | p14 placement, 7eed368 | closed |
| setup and hold, sign-off | 0 at every corner | r5 sign-off: setup at SS -48.5 ps (348 of 53,086 endpoints, TNS -3.7 ns), at TT +98.9 ps, at FF +166.4 ps; hold +21.8, +12.4 and +1.2 ps; shift mode met at every corner (r4: -218.7 ps at SS, scan outputs -734 ps, shift removal -108.8 ps) | r5, 730e096 | open |
| slew | 100 ps data, 60 ps clock | 391 pins over at SS (124 at TT, 92 at FF), worst 251 ps at the inputs of ten clock leaf buffers in the pair gap, whose branch buffer stands 45 um away across a payload macro (r4: 405 pins, `apb_prdata` clock pins 179 ps) | r5, 730e096 | open |
| utilization at the start | 52% | 52.0% | p8 | closed |
| utilization, final | | 58.2% of the core less the keep-out (cells 28,517 um2, macros 13,514 um2) | r4, b79111f | measured |
| die outline | 1.3:1 | 76,764 um2 die area (sign-off figure) | r2, 1327fe0 | closed |
| scan chains | 16, no domain mixed | 15 of 1,684 or 1,685 flops in `clk`, one of 80 in `apb_clk`, each ending at the flop nearest its `scan_out` pin (r5); shift simulation of r4's final netlist: 201 bits through each chain, none wrong; r5's chains not yet simulated | r4, b79111f; r5, 730e096 | open |
| clock tree | 60 ps clock slew, port registers near the mean arrival | r5: 1,514 buffers on `clk`, 13 on `apb_clk`, reset taps and moved `apb_clk` leaves; worst clock-pin slew 43.5 ps at placement parasitics (t2, r4's placement); r4 sign-off failed the `apb_prdata` clock slew (179 ps) and one port skew | r4, b79111f; t2; r5, 730e096 | open |
| hold repair | hold buffers under 10% of cell area | 0.47% of cell area (133 um2) | r4, b79111f | closed |
| SLVT share | 28% of cells | 11.0% of 235,465 cells | r4, b79111f | closed |
| B0 exposure at A0 | 3% of instances added, 2% moved | 6 hold endpoints at 10 ps uncertainty and 3,661 pins over a 75 ps transition, against 7,064 instances (3%) | r4, b79111f | closed |
| global routing | no overflow (review row R9) | none, 224,044 nets | r5, 730e096 | closed |
| detailed routing | no marker | 0 markers, 60 minutes, 42.0 GB, 1,628,128 um | r5, 730e096 | closed |
| DRC, LVS | the deck's judged rules; traced connectivity | pass | r5, 730e096 | closed |
| power and IR drop | 2% drop | pass (estimates: typical-only SRAM models) | r5, 730e096 | closed |
| gate-level bench, equivalence, RTL comparison | pass | 24 of 24 runs, 6 of 6 equivalence items, 7 of 7 RTL comparison items | r5, 730e096 | closed |
| crossings | every crossing listed and synchronized | pass at r4; r5 failed only on the stale shift-mode reset entry, removed in 679105c and not run again | r4, b79111f; r5, 730e096 | open |
| constraints (`signoff run --early`) | PASS of placement, sdc, constrained, exceptions | PASS | CI run, da0d9a4 | closed |

Closed here means measured and met at the stage named; nothing is signed off until a full
`signoff` run gives SIGNOFF PASS. The open items, with their figures, are in `signoff/pending`.
At r5 the worst setup paths are the payload writer's bank choice after the cell pool's offer, the
walker's continuation decode and the stream engine's compare stage, each within 50 ps; the flow has
no setup repair after global routing yet, and no ECO stage. The stream-context macros stand east of
the keep-out, not west as in the architecture note, for the reason given in the specification
(Sizes). The router holds every worker of a batch in memory, so the routing stage runs its iterations one by
one with workers of 11 gcells, which fits the die in 41.5 GB. The global router needs the full
capacity of M4 to M7, because the payload buses cross the macro row on M6, the only horizontal
layer above the macros. No RTL instantiates the clock gate wrapper yet, so clock gating is not in
the design. The hand-off views have been built from r5's database only.

## RTL freeze and die outline

No commit is proposed as the RTL freeze yet. Setup, the cell count (about 3.6 times the planned
48,000) and the throughput goal are still open, and the next fixes for each are RTL changes. For the
die area goal, the floorplan's rule (52% of the core less the keep-out, 1.3:1, 2.16 um from core to
die) applied to the cell area of r4's final database (28,517 um2 of cells, 13,514 um2 of macros)
gives 334.152 x 257.040 um, 85,890 um2 (`make layout-figures` in r4's `make signoff`). That figure
follows the netlist and is to be taken again from the final database of the freeze candidate.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM models for simulation |
| `tb/` | the self-checking testbench, the four-state reset check and the scan shift bench |
| `model/` | Python reference model and vector generator, Murphi models |
| `tests/cases/` | generated bench vectors and the Murphi scenarios |
| `flow/` | ORFS synthesis settings, the SDCs of both modes and the OpenROAD stages |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and run records |

## Use

The test command is `make ci` (called by `.ci/run`): model self-checks, a check that the committed
vectors are the generator's output, the four-state reset run, the release engine's head proof
(`make formal`, SymbiYosys, with a variant that must fail), the bench, mutants and coverage
through `signoff`, synthesis and the flow through placement, the floorplan check (first on a
deliberately broken database, where it must fail) and `signoff run --early` on the placed database.
It took 15 minutes in a clean checkout of commit 5d78deb on this machine while other runs shared
it, most of it in synthesis, the mutants and the early check. CI places without timing repair; `make place` runs the
timing-driven placement and repair (55 minutes on eight threads in p11).

Other targets: `make model` runs the Murphi models (needs Debian's `rumur`); `make synth`,
`make floorplan`, `make pdn`, `make scan`, `make place`, `make stitch`, `make cts`, `make grt`,
`make route`, `make final` and `make gds` run the flow stage by stage; `make signoff` builds the GDS,
runs the full sign-off with `--record` and then the project's own checks (`make scan-shift`, which
shifts through every chain of the final netlist in Verilator, `make layout-figures`, and
`make reset-xcheck`).

`make views` writes the hand-off views of the final database into `build/flow/views`: the
abstract LEF, the SPEF, Liberty models of the functional mode at SS, TT and FF, the netlist, the
GDS and both mode SDCs. It fails when a view is missing or empty, and took 9 minutes on three
threads on r5's database. The Liberty models are estimates for planning the top, whose sign-off
times the block flat (specification, Hand-off views). Neither `make signoff` nor `make ci` builds
the views.

Tools needed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts),
OpenROAD and ORFS (`FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout for
pictures and the GDS, Python 3, and `rumur` for the Murphi models.
