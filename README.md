# Potoo-FDM

Potoo-FDM is the HTTP/2 and QUIC frame demultiplexer with per-stream reassembly of a 400G SmartNIC
port. It takes decrypted payload from the TCP and QUIC offload engines on a 512-bit AXI4-Stream,
finds the frames, checks each against its stream's record and credit, stores the payload in 64-byte
cells and releases every stream's bytes in order to host DMA on a second 512-bit AXI4-Stream. It is
closed flat in ASAP7 at 1.09375 GHz (914 ps) with 12 SRAM macros.

![placed layout](runs/img/place_p8.png)

## Status

The design is not signed off. The RTL, its testbench, the reference and Murphi models, the
constraints and the flow through placement are in place, and the later stages (scan stitching, clock
tree, global and detailed routing, fill, final views and GDS) are written. Placed timing, size,
throughput and latency miss their targets. The later stages have only been tried on an older placed
database, whose global routing did not converge, so nothing is routed and no full sign-off run has
been made.

Figures come from the runs in `runs/` (the table there names each run's commit). The bench,
mutant, coverage and four-state figures are from commit e3ff8ed. The latest placement is of commit
11e4965 (run p8); the commits after it, up to e3ff8ed, change the walker, payload writer, cell pool,
realigner and event queue for placed timing and have not been placed yet. Every SRAM has a
typical-only timing model, so every timing figure that crosses a macro is an estimate.

| target | limit | measured | run, commit | status |
|---|---|---|---|---|
| bench runs pass | 11 of 11 | 11 of 11 | bench, e3ff8ed | closed |
| mutants caught | 85% of all, 70% of control | 28 of 30, 17 of 20 | m5, e3ff8ed | closed |
| line and branch coverage | 90% each | 99.0% lines, 98.8% branches | coverage, e3ff8ed | closed |
| four-state reset run | no unknown control output | 906 samples, all known | `make reset-xcheck`, e3ff8ed | closed |
| Murphi models | pass | reassembly 4.7 M states, pipeline 2.1 M states, both pass | `make model`, d2d108c | closed |
| sustained throughput | 400 Gb/s | 267.0 Gb/s | bench, e3ff8ed | open |
| in-order latency | 15 cycles | 20 cycles | bench, e3ff8ed | open |
| cells | about 48,000 (size check 144,000) | 169,370 without buffers and ties (p6); 186,943 in all (p8) | p6, 3328631; p8, 11e4965 | open |
| setup at SS, placed | -46 ps (5% of the period) | -310 ps (-232 ps in p6, -396 ps in p5, -508 ps in p4) | p8, 11e4965 | open |
| utilization at the start | 52% | 52.0% | p8 | closed |
| die outline | 1.3:1 | 313.1 x 240.8 um | p8 | closed |
| data transition, placed | 100 ps | 17 pins up to 110 ps after `repair_design` | p8 | open |
| scan chains | 16, no domain mixed | 16 stitched by location, shift simulation passes | t1 (database of p4) | closed on the trial only |
| clock tree | 60 ps clock slew, skew at port registers | 310 to 433 ps latency at the worst pair, 212 ps at the port registers | t1 | open |
| SLVT share, hold-buffer area | 28% of cells, 10% of area | 4.3%, 1.25% | t1 | closed on the trial only |
| constraints (`signoff run --early`) | PASS of placement, sdc, constrained, exceptions | PASS | CI run, da0d9a4 | closed |
| routing, hold, IR drop, DRC, LVS, sign-off | the specification's | not run: global routing of the trial did not converge | t1 | open |

Closed here means measured and met at the stage named; nothing is signed off until a full
`signoff` run gives SIGNOFF PASS. The open items, with their figures, are in `signoff/pending`.
Every ready between units now comes from a flop, which removed the chains that crossed the die
(runs p4 to p6). The worst placed paths are now the walker's header-window select, its
decode-register enable tree, the payload macros' inputs, which crossed the die through long wires,
and the record macro's read data in the stream engine; the commits after 11e4965 work on all but
the last and on the write side of the payload macros. No RTL instantiates the clock gate wrapper yet, so clock gating is not in the
design, and the hand-off views (GDS, LEF, Liberty, netlist, SPEF) are not built.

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
It took 25 minutes in a clean checkout of commit e3ff8ed on this machine, most of it in synthesis,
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
