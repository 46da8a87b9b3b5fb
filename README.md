# Potoo-FDM

Potoo-FDM is the HTTP/2 and QUIC frame demultiplexer with per-stream reassembly of a 400G SmartNIC
port. It takes decrypted payload from the TCP and QUIC offload engines on a 512-bit AXI4-Stream,
finds the frames, checks each against its stream's record and credit, stores the payload in 64-byte
cells and releases every stream's bytes in order to host DMA on a second 512-bit AXI4-Stream. It is
closed flat in ASAP7 at 1.09375 GHz (914 ps) with 12 SRAM macros.

![placed layout](runs/img/place_p10.png)

## Status

The design is not signed off. The RTL, its testbench, the reference and Murphi models, the
constraints and every layout stage from synthesis to GDS are written. The first routed pass (run
r1, on the placed database of p8) reached a global route without overflow; its detailed routing ran
out of memory in the first iteration, so there is no routed database, no GDS and no full sign-off run
yet. Placed timing, size, throughput and latency miss their targets.

Figures come from the runs in `runs/` (the table there names each run's commit). The bench,
mutant, coverage, formal and four-state figures are from commit 521f6ed, whose RTL holds the sixth
round of path fixes (register read, stream engine record paths, skid and output enables of the
release engine, ingress, realigner and cell pool), made from the paths of p10 and not placed yet. The
latest placement is run p10 of d7102b1. Every
SRAM has a typical-only timing model, so every timing figure that crosses a macro is an estimate.

| target | limit | measured | run, commit | status |
|---|---|---|---|---|
| bench runs pass | 12 of 12 | 12 of 12 | bench, 521f6ed | closed |
| mutants caught | 85% of all, 70% of control | 29 of 30, 19 of 20 | m7, d7102b1; CI, 521f6ed | closed |
| line and branch coverage | 90% each | 99.1% lines, 99.0% branches | coverage, d7102b1 | closed |
| release engine head invariant | proof passes, reachable variant fails | both | `make formal`, 521f6ed | closed |
| four-state reset run | no unknown control output | 906 samples, all known | `make reset-xcheck`, 521f6ed | closed |
| Murphi models | pass | reassembly 4.7 M states, pipeline 2.1 M states, both pass | `make model`, d2d108c | closed |
| sustained throughput | 400 Gb/s | 263.6 Gb/s | bench, 521f6ed | open |
| in-order latency | 15 cycles | 20 cycles | bench, 521f6ed | open |
| cells | about 48,000 (size check 144,000) | 189,771 synthesized (p10); 184,526 (p9) | p10, d7102b1; p9, e3ff8ed | open |
| setup at SS, placed | -46 ps (5% of the period) | -185 ps, TNS -100.1 ns (-227 ps and -24.4 ns in p9) | p10, d7102b1 | open |
| utilization at the start | 52% | 52.0% | p8 | closed |
| die outline | 1.3:1 | 316.3 x 243.3 um | p10 | closed |
| scan chains | 16, no domain mixed | 15 of 1,594 or 1,595 flops in `clk`, one of 81 in `apb_clk`; shift simulation passes on the global-route netlist | r1 | closed before detailed routing |
| clock tree | 60 ps clock slew, port registers near the mean arrival | registers 300 to 395 ps, macros one buffer earlier on their own taps; 208 ps of skew at the port registers | r1 (clock-tree database) | open |
| hold repair | hold buffers under 10% of cell area | 0.27% of cell area after the tree (1,010 buffers, 152 more at global routing); +2.3 ps after global routing | r1 | closed before detailed routing |
| SLVT share | 28% of cells | 7.1% | r1 (clock-tree database) | closed before routing |
| B0 exposure at A0 | 3% of instances (6,726) | 1,719 hold endpoints and 5,435 slew pins at 10 ps and 75 ps | r1 (clock-tree database) | open |
| global routing | no overflow (review row R9) | none, 216,609 nets in 11 iterations | r1 | closed |
| constraints (`signoff run --early`) | PASS of placement, sdc, constrained, exceptions | PASS | CI run, da0d9a4 | closed |
| detailed routing, DRC, LVS, IR drop, sign-off | the specification's | not reached: the router's memory grew to 36 GB at 20% of its first iteration | r1 | open |

Closed here means measured and met at the stage named; nothing is signed off until a full
`signoff` run gives SIGNOFF PASS. The open items, with their figures, are in `signoff/pending`.
Every ready between units comes from a flop, and the fifth round of path fixes (payload read
request from per-macro registers, the walker's stage advance from flops, the stream engine's record
write from flops) is in p10. The sixth round is checked by the bench, the mutants and the unit timing
script only. The global router needs the full capacity of M4 to M7, because the
payload buses cross the macro row on M6, the only horizontal layer above the macros. No RTL
instantiates the clock gate wrapper yet, so clock gating is not in the design, and the hand-off views
(GDS, LEF, Liberty, netlist, SPEF) are not built.

## RTL freeze and die outline

No commit is proposed as the RTL freeze yet. Placed setup, the cell count (about four times the
planned 48,000) and the throughput goal are still open, and the next fixes for each are RTL changes.
For the die area goal, the floorplan's rule (52% of the core less the keep-out, 1.3:1, 2.16 um from
core to die) applied to the cell area of r1's clock-tree database (27,128 um2 of cells, 13,514 um2
of macros) gives 328.536 x 252.720 um, 83,028 um2 (`make layout-figures`). That figure follows the
netlist and is to be taken again from the final database of the freeze candidate.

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
It took 26 minutes in a clean checkout of commit 205f461 on this machine, most of it in synthesis,
the mutants and the early check. CI places without timing repair; `make place` runs the
timing-driven placement and repair (about 95 minutes).

Other targets: `make model` runs the Murphi models (needs Debian's `rumur`); `make synth`,
`make floorplan`, `make pdn`, `make scan`, `make place`, `make stitch`, `make cts`, `make grt`,
`make route`, `make final` and `make gds` run the flow stage by stage; `make signoff` builds the GDS,
runs the full sign-off with `--record` and then the project's own checks (`make scan-shift`, which
shifts through every chain of the final netlist in Verilator, `make layout-figures`, and
`make reset-xcheck`).

Tools needed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts),
OpenROAD and ORFS (`FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout for
pictures and the GDS, Python 3, and `rumur` for the Murphi models.
