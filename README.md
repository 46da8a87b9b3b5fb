# Potoo-FDM

Potoo-FDM is the HTTP/2 and QUIC frame demultiplexer with per-stream reassembly of a 400G SmartNIC
port. It takes decrypted payload from the TCP and QUIC offload engines on a 512-bit AXI4-Stream,
finds the frames, checks each against its stream's record and credit, stores the payload in 64-byte
cells and releases every stream's bytes in order to host DMA on a second 512-bit AXI4-Stream. It is
closed flat in ASAP7 at 1.09375 GHz (914 ps) with 12 SRAM macros.

![routed layout](runs/img/route_r4.png)

## Status

The design is not signed off. Run r4 (commit b79111f, RTL of 79f32d1) is the first `make signoff`
that built every result from a clean checkout, synthesis to GDS, and ran the sign-off command in
full with `--record` (`runs/signoff.csv`, SIGNOFF FAIL; record in `runs/route_release.rst`). The
router finished with no marker. Bench, design, structure, placement, equivalence, coverage,
mutants, the gate-level bench (24 of 24), DRC, LVS, grid, parasitics, corners, SDC, constraints,
exceptions, macros and routing passed; the RTL comparison, crossings, power and IR drop passed in
substance and failed only on pending rows from r2, which are removed. Open: setup at SS (-218.7 ps),
the scan outputs (-734 ps), `rst_n` removal and hold in shift mode, slew (405 pins), two clock
items, size and the goals; each stands in `signoff/pending` with its figure. The project's own
checks passed on r4's final database: the scan shift through all 16 chains, the four-state reset
run and the layout figures (utilization, SLVT share, hold-buffer area, port-register skew and the
B0 exposure).

Figures below name their run and commit. Every SRAM has a typical-only timing model, so every
timing figure that crosses a macro is an estimate.

| target | limit | measured | run, commit | status |
|---|---|---|---|---|
| bench runs pass | 12 of 12 | 12 of 12 | bench, 79f32d1 | closed |
| mutants caught | 85% of all, 70% of control | 29 of 30, 19 of 20 | bench run, 79f32d1 | closed |
| line and branch coverage | 90% each | 99.1% lines, 99.0% branches | bench run, 79f32d1 | closed |
| release engine head invariant | proof passes, reachable variant fails | both | `make formal`, CI of 4040d5a | closed |
| four-state reset run | no unknown control output | 906 samples, all known | `make reset-xcheck`, CI of 4040d5a | closed |
| Murphi models | pass | reassembly 4.7 M states, pipeline 2.1 M states, both pass | `make model`, d2d108c | closed |
| sustained throughput | 400 Gb/s | 263.6 Gb/s | bench, 79f32d1 | open |
| in-order latency | 15 cycles | 20 cycles | bench, 79f32d1 | open |
| cells | about 48,000 (size check 144,000) | 173,890 in the final netlist without buffers and ties | r4, b79111f | open |
| setup at SS, placed | -46 ps (5% of the period) | -153.8 ps, TNS -10.6 ns (p12: -155.0 ps) | r4 placement, b79111f | open |
| setup and hold, sign-off | 0 at every corner | setup -218.7 ps at SS (2,978 endpoints, TNS -127.4 ns); scan outputs -734 ps; shift-mode `rst_n` removal -108.8 ps and hold -45 ps; func recovery and hold met (r3: -232 ps, recovery -95 ps) | r4, b79111f | open |
| slew | 100 ps data, 60 ps clock | 405 pins over at SS (r3: 909), worst 198 ps; `apb_prdata` clock pins 179 ps | r4, b79111f | open |
| utilization at the start | 52% | 52.0% | p8 | closed |
| utilization, final | | 58.2% of the core less the keep-out (cells 28,517 um2, macros 13,514 um2) | r4, b79111f | measured |
| die outline | 1.3:1 | 76,764 um2 die area (sign-off figure) | r2, 1327fe0 | closed |
| scan chains | 16, no domain mixed | 15 of 1,684 or 1,685 flops in `clk`, one of 80 in `apb_clk`; shift simulation of the final netlist: 201 bits through each chain, none wrong | r4, b79111f | closed |
| clock tree | 60 ps clock slew, port registers near the mean arrival | 1,498 buffers; insertion delay 179.5 to 372.2 ps and 192.7 ps of skew over 1,961 port registers (own script); sign-off fails two clock items | r4, b79111f | open |
| hold repair | hold buffers under 10% of cell area | 0.47% of cell area (133 um2) | r4, b79111f | closed |
| SLVT share | 28% of cells | 11.0% of 235,465 cells | r4, b79111f | closed |
| B0 exposure at A0 | 3% of instances added, 2% moved | 6 hold endpoints at 10 ps uncertainty and 3,661 pins over a 75 ps transition, against 7,064 instances (3%) | r4, b79111f | closed |
| global routing | no overflow (review row R9) | none, 216,609 nets in 11 iterations | r1 | closed |
| detailed routing | no marker | 0 markers after five iterations, 62 minutes, 42.1 GB | r4, b79111f | closed |
| DRC, LVS | the deck's judged rules; traced connectivity | pass | r4, b79111f | closed |
| power and IR drop | 2% drop | pass (estimates: typical-only SRAM models) | r4, b79111f | closed |
| gate-level bench, equivalence, RTL comparison | pass | 24 of 24 runs, every register equal, every RTL compare point equal (one on random cycles) | r4, b79111f | closed |
| crossings | every crossing listed and synchronized | pass | r4, b79111f | closed |
| constraints (`signoff run --early`) | PASS of placement, sdc, constrained, exceptions | PASS | CI run, da0d9a4 | closed |

Closed here means measured and met at the stage named; nothing is signed off until a full
`signoff` run gives SIGNOFF PASS. The open items, with their figures, are in `signoff/pending`.
The worst setup paths run from the stream record macros to the record sums, and the recovery miss
comes from the reset synchronizer lying far from `rst_n`, whose budget leaves about 60 ps of wire.
The router holds every worker of a batch in memory, so the routing stage runs its iterations one by
one with workers of 11 gcells, which fits the die in 41.5 GB. The global router needs the full
capacity of M4 to M7, because the payload buses cross the macro row on M6, the only horizontal
layer above the macros. No RTL instantiates the clock gate wrapper yet, so clock gating is not in
the design, and the hand-off views (LEF, Liberty, SPEF) are not built.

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
It took 14 minutes in a clean checkout of commit 4040d5a on this machine, most of it in synthesis,
the mutants and the early check. CI places without timing repair; `make place` runs the
timing-driven placement and repair (55 minutes on eight threads in p11).

Other targets: `make model` runs the Murphi models (needs Debian's `rumur`); `make synth`,
`make floorplan`, `make pdn`, `make scan`, `make place`, `make stitch`, `make cts`, `make grt`,
`make route`, `make final` and `make gds` run the flow stage by stage; `make signoff` builds the GDS,
runs the full sign-off with `--record` and then the project's own checks (`make scan-shift`, which
shifts through every chain of the final netlist in Verilator, `make layout-figures`, and
`make reset-xcheck`).

Tools needed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts),
OpenROAD and ORFS (`FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout for
pictures and the GDS, Python 3, and `rumur` for the Murphi models.
