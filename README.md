# Potoo-FDM

Potoo-FDM is the HTTP/2 and QUIC frame demultiplexer with per-stream reassembly of a 400G SmartNIC
port. It takes decrypted payload from the TCP and QUIC offload engines on a 512-bit AXI4-Stream,
finds the frames, checks each against its stream's record and credit, stores the payload in 64-byte
cells and releases every stream's bytes in order to host DMA on a second 512-bit AXI4-Stream. It is
closed flat in ASAP7 at 1.09375 GHz (914 ps) with 12 SRAM macros.

![placed layout](runs/img/place.png)

## Status

The design is not signed off. The RTL, its testbench, the reference and Murphi models, the
constraints and the flow through placement are in place; timing, size, throughput and latency miss
their targets, and routing, the clock tree and the full sign-off run have not been done.

Figures come from the runs in `runs/` (the table there names each run's commit). The bench figures
are from commit d2d108c; the placement is of the netlist of commit 6703414. Every SRAM has a
typical-only timing model, so every timing figure that crosses a macro is an estimate.

| target | limit | measured | run, commit | status |
|---|---|---|---|---|
| bench runs pass | 11 of 11 | 11 of 11 | bench, d2d108c | closed |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | mutants, d2d108c | closed |
| Murphi models | pass | reassembly 4.7 M states, pipeline 2.1 M states, both pass | `make model`, d2d108c | closed |
| sustained throughput | 400 Gb/s | 265.3 Gb/s | b2, 7389cdb (unchanged at d2d108c) | open |
| in-order latency | 15 cycles | 20 cycles | b2, 7389cdb (unchanged at d2d108c) | open |
| cells | about 48,000 (size check 144,000) | 165,646; 167,887 at d2d108c | s4, 6703414; s5, d2d108c | open |
| setup at SS, placed | -46 ps (5% of the period) | -508 ps (-632 ps before the egress skid register) | p4, 7c1c1e5 (p2, 6703414) | open |
| utilization at the start | 52% | 51.9% | p1, p2 | closed |
| die outline | 1.3:1 | 300.8 x 231.4 um | p1, p2 | closed |
| data transition | 100 ps | 50 pins up to 120 ps, after `repair_design` only | p2 | open |
| SLVT share of cells | 28% at most | 4.3% (8,887 of 207,987) | p2 | closed at placement |
| constraints (`signoff run --early`) | PASS of lock, placement, sdc, constrained, exceptions | PASS | p1, 93f7c0d | closed |
| hold, clock transition, hold buffers, IR drop, routing, DRC, LVS | the specification's | not run: no clock tree or routing yet | | open |

Closed here means measured and met at the stage named; nothing is signed off until a full
`signoff` run gives SIGNOFF PASS. The open items, with their figures, are in `signoff/pending`.
The realigner's egress skid register (commit ae6ab3a) removed the worst placed path; the walker's
packet-start check now limits setup. No RTL instantiates the clock gate wrapper yet, so clock
gating is not in the design. Scan chains are not stitched, the four-state reset check cannot run because
Icarus does not compile the frame walker, and the hand-off views (GDS, LEF, Liberty, netlist, SPEF)
are not built, since nothing is routed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM models for simulation |
| `tb/` | the self-checking testbench and the four-state reset check |
| `model/` | Python reference model and vector generator, Murphi models |
| `tests/cases/` | generated bench vectors and the Murphi scenarios |
| `flow/` | ORFS synthesis settings, the SDCs of both modes and the OpenROAD stages |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and run records |

## Use

The test command is `make ci` (called by `.ci/run`): model self-checks, a check that the committed
vectors are the generator's output, the bench through `signoff`, synthesis and the flow through
placement, the floorplan check (first on a deliberately broken database, where it must fail) and
`signoff run --early` on the placed database. It took 25 minutes in a clean checkout of commit
d2d108c on this machine, most of it in synthesis, the mutants and the early check. CI places without timing repair; `make
place` runs the timing-driven placement and repair (about 75 minutes).

Other targets: `make model` runs the Murphi models (needs Debian's `rumur`), `make synth`,
`make floorplan`, `make pdn`, `make scan`, `make place`, and `make signoff` for a full sign-off run.

Tools needed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts),
OpenROAD and ORFS (`FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout for
pictures, Python 3, and `rumur` for the Murphi models.
