# Gonzalesa-DET

Gonzalesa-DET is the two-dimensional max-log BCJR stripe detector of a
multi-beam optical archival drive. It detects a band of twelve tracks jointly,
in four stripes of three tracks, with an 8-state trellis per stripe and two
passes over each 768-step band block, and hands 5-bit LLRs to the LDPC
decoder. It is one flat ASAP7 block at 1.11 GHz with two detector engines and
eighteen fakeram_256x64 SRAMs.

![Routed layout](runs/layout.png)

## Targets and results

The figures below come from the sign-off run recorded in
[runs/r04_second_signoff.rst](runs/r04_second_signoff.rst) (layout of commit 93604fa).
The design is **not signed off**: the open items are listed under Status.

| Target | Specification | Measured |
|---|---|---|
| Core clock, SS 0.63 V 100 C | 0.9009 ns (1.11 GHz) | +91.1 ps setup slack at SS (func); shift +723 ps |
| Hold, all corners and modes | >= 0 ns | +7.2 ps worst (FF) |
| Cells (estimate 84,000) | one engine count, nearest the estimate | 82,688 synthesized with two engines (119,541 with three) |
| Throughput, ready held high | >= 99% of 1.5 bits/cycle/engine | 100% (bench workload) |
| LLRs with 30% stalls on both streams | identical to the unstalled run | bit-exact in 2 stall runs |
| Outline | 2:1, 62% starting utilization | 295.92 x 147.96 um, 62.00% at the floorplan |
| SLVT share | <= 32% of cells | 0.6% |
| Static IR drop per rail | <= 2% at 3.5 mW per SRAM | 1.68% VDD, 1.98% VSS at 119.5 mW (estimate, SRAMs at 3.5 mW) |
| Router and DRC violations | 0 | 0 router, 0 judged DRC markers |
| Coverage, lines / branches | >= 90% / 90% | 98.7% / 96.9% |
| Mutants, all / control | >= 85% / 70% | 93.3% / 90% |

## Status

The RTL is frozen at commit 93604fa, with `NUM_ENGINES` = 2, and the outline
is frozen at 295.92 x 147.96 um (43,784 um2, 2:1), the figure that 62%
starting utilization gives for the frozen netlist.

Closed: the full-size RTL, reference model and testbench (11 runs, bit-exact
with and without stalls), the flow to GDS with scan, clock tree and routing,
and in the sign-off run R04 every check but one passed (timing in both modes
at SS, TT and FF, clocks, electrical, routing, DRC, LVS, power, IR drop,
equivalence, RTL match, crossings, gate-level simulation, coverage, mutants,
throughput goal). The project's own checks (floorplan, SLVT, clock-pin slew,
routing reports, equivalence, scan shift, four-state start) pass on the same
layout.

Open: run R04 failed the structure check on the unread inputs `penable` and
`pwdata[31:6]`. They are now listed under `[[allow]]` with their reason, and
the structure check alone then passed, but no whole sign-off run has been
made since, so the block has no SIGNOFF PASS yet. The VSS drop leaves 0.02
points to its limit. Four mutants survive that change nothing at the ports
(runs/ and the testbench record why).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command on the sources (lock, design, bench, mutants),
the flow at full size through detailed routing, the early sign-off on the
placed layout, the project's own floorplan, SLVT, routing and equivalence
checks. `make signoff` rebuilds everything from a clean checkout to GDS and
runs the whole sign-off and the project's own checks; `make final`, `make gds`
and `make views` build the layout and the hand-off views (GDS, LEF, Liberty,
netlist, SPEF, SDC) under `build/`.

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys, OpenROAD and
KLayout. The synthesis, place-and-route, simulation and equivalence tools and
their settings are described in [tools/README.rst](tools/README.rst).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, unit benches, simulation models, scan and X checks |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | model tests, cases written by the model, bad inputs of the own checks |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | floorplan, pins, power grid, M7 reservation, scan, clock tree, ECO, flow settings |
| `tools/` | tool commands, synthesis and equivalence scripts |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration guide, design review |
| `runs/` | run table and run records |
