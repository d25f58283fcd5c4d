# Gonzalesa-DET

Gonzalesa-DET is the two-dimensional max-log BCJR stripe detector of a
multi-beam optical archival drive. It detects a band of twelve tracks
jointly, in four stripes of three tracks, with an 8-state trellis per stripe
and two passes over each 768-step band block, and hands 5-bit LLRs to the
LDPC decoder. Releases 1.0 to 1.2 are one flat ASAP7 block with two
detector engines and eighteen fakeram_256x64 SRAMs. Release 1.0 runs at
1.11 GHz, 1.1 adds a per-track erasure mask as an ECO on 1.0's layout, and
1.2 is the 1.25 GHz speed grade in 1.0's outline, pins and LEF. Release 2.0
has three engines and twenty SRAMs. Its engine is hardened as a level of
its own (`gd_engine`) and placed three times in a new top
(`gonzalesa_det_3e`), which detects 4.5 bits per cycle at 1.11 GHz.
Release 2.1 is 2.0 at 10.2% less standard-cell power on the sustained
workload, with narrower branch-metric lane registers and a recovered
engine layout (`gd_engine_lp`, `gonzalesa_det_3e_lp`), and 2.0's function,
pins, outline and LEF.

![The 2.0 top of R22 by unit: sample macros west, the three engines as abstracts, reliability macros east, and the M7 bands left to the SoC](runs/2v0_top_layout.png)

## Targets and results

Each column gives the figures of the runs named in its head. Slack is the
sign-off command's worst at SS and FF in the func mode. Power and drop rest on the abstract,
typical-only SRAM views and are estimates. For 2.0, the slack of the whole
block comes from the project's flat timing of the engine's R20 run and the top's R22 run, and
E and T give the engine's and the top's own sign-off figures.

| Target | Specification | 1.0: R06 on the layout of 88347f2, released as 55ad59f (R07) | 1.1: R09, R10, released as 69cc96a | 1.2: R13 on the layout of 02042c2, R14, released as a40a1e4 | 2.0: engine R20 (layout of 494fd2f), top R22 (layout of 6e1b2f1), released as 231e621 (R23) | 2.1: engine R25d (layout of e4b0ff8), top R26 (ECO stage on 2.0's R22), clean-clone sign-off R28, not yet released |
|---|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS | PASS, 29 checks; release bars met in R07 | PASS in R10 with the release bars | PASS, 30 checks; release bars met in R14 | PASS, E 27 checks (R20), T 29 checks (R22); release bars met in R23 | PASS, E 28 checks (R25d), T 30 checks (R26), power goals met |
| Core clock at SS | 0.9009 ns (1.11 GHz); 1.2: 0.8000 ns | 0.9009 ns | 0.9009 ns | 0.8000 ns | 0.9009 ns | 0.9009 ns |
| Setup slack, SS / FF | >= 0 | +84.5 / +230.7 ps | +84.5 / +230.5 ps | +29.4 / +158.0 ps | +22.0 / +184.6 ps flat (E +5.4 / +132.0, T +45.5 / +209.0) | +49.3 / +177.8 ps flat (E +28.3 / +129.6, T +47.4 / +209.6) |
| Hold slack, SS / FF | >= 0 | +26.2 / +6.1 ps | +26.2 / +6.1 ps | +28.3 / +9.0 ps | +25.0 / +8.1 ps flat (E +22.5 / +8.3, T +25.0 / +8.2) | +25.0 / +8.1 ps flat (E +30.9 / +10.0, T +25.0 / +8.2) |
| Stall and branch-metric paths | single cycle at SS and FF | +81.5 ps setup, +12.5 ps hold | 104 of 104 items passed | +22.5 ps setup, +15.3 ps hold | 106 of 106 items passed | 148 of 148 items passed, lane stages +76.4 ps setup at SS |
| Static IR drop, VDD / VSS | <= 2%; 2.0: E 0.7%, T 2.0%, T at engine pins 1.3%, sum 2.0% | 1.35% / 1.46% | 1.35% / 1.46% | 1.43% / 1.49% | E 0.50% / 0.46%, T 0.92% / 1.20% from the bumps; T at engine pins <= 0.724%, along the engine straps <= 0.291%, sum <= 1.308% | E 0.36%, T 1.20% at worst; drop sum 33 of 33 |
| Power, sustained workload | reported | 119.6 mW | 119.3 mW, four tracks erased | 124.1 mW | 140.6 mW with the engines (E 25.9 mW) | 135.1 mW with the engines (E 24.05 mW); standard cells 48.15 mW against 2.0's 53.63 mW, -10.2% (target at least -10%) |
| Cells, synthesized | estimate 84,000; 2.0: E 72,000, T 30,000 at most | 82,688 | 83,065, of which 151 added by the ECO | 82,336 (92,396 placed) | E 35,570, T 13,861, 120,551 over all levels | E 32,608, T 13,861 (2.0's netlist), 111,665 over all levels |
| Die, utilization | 2:1, 62% at the floorplan | 295.92 x 147.96 um, 62.00% | 1.0's | 1.0's | 335.340 x 167.670 um, 62.3% over the block; E 207.360 x 53.460 um | 2.0's; 59.4% over the block at the floorplan |
| SLVT share | <= 32% | 0.3% | 0.3% | 1.6% | E 2.7%, T 10.0%, block 4.1% | E 3.3%, T 10.0%, block 4.7% |
| Throughput, ready held high | >= 99% of 1.5 bits per cycle per engine | 100% | 100% | 100% (3.75 Gbit/s) | 100% (4.5 bits per cycle, 5.0 Gbit/s) | 100% |
| Coverage, lines / branches | >= 90% / 90% | 98.7% / 96.9% | 98.7% / 97.0% | 98.7% / 97.0% | E 98.8% / 97.8%, T 98.7% / 97.0% | E 98.8% / 97.9%, T 98.7% / 97.0% |
| Mutants caught, all / control | >= 85% / 70% | 93.3% / 90% | 93.3% / 90% | 93.3% / 90% | E 96.7% / 90%, T 93.3% / 85% | E 96.7% / 90%, T 93.3% / 85% |

## Status

The status below is that of the commit that holds this README, with
release 2.0 at commit 231e621, and every figure names its run. The RTL of 1.0 is frozen at commit 93604fa (`NUM_ENGINES` = 2) with
the outline of 295.92 x 147.96 um. The RTL of 2.0 is frozen at commit
50d2aa4, the 1.1 sources with `derivative/engines3_rtl.patch` as of that
commit, and with it the outline: a block die of 335.340 x 167.670 um with
its core from (1.080, 1.080) to (334.260, 166.590), and an engine die of
207.360 x 53.460 um placed at x 72.576 (Gonzalesa-DET Specification,
sections 14.3 and 14.9). signoff/pending is empty, and no limit was found
to misstate the statement of work.

**1.0** is signed off (R06) and released. A clean checkout of 55ad59f
rebuilt the layout byte for byte with the release bars (R07), and R08, R10,
R14 and R21 rebuilt it with equal figures. Capture mode is proved equal to
the RTL, and the four surviving mutants (22, 30, 90, 95) are proved not to
change the ports. Open: hold at FF has 6.1 ps, capture has no timing mode
of its own, SRAM power, timing and drop are estimates, and the placer
splits the engines' recursions west and east rather than keeping each
engine in a column.

**1.1** is signed off and released (R10, clean checkout, both releases
PASS). The ECO added 151 cells and moved, resized or removed no 1.0 cell,
and the LEF equals 1.0's. Open: some ECO cells lie up to 37 um from their
wanted places, the rule for the beats after an erasure write is shown by
runs and not by a proof, and the mutant draw put no mutant in the erasure
logic, so seven faults drawn by hand stand in (all caught).

**1.2** is signed off (R13) and released (R14, clean checkout, all three
releases PASS), with a LEF byte-equal to 1.0's. Open: hold at FF has 9.0 ps,
and the clock skew that sign-off reports (46.8 ps) is above the tree's
40 ps target, though the port-register skew is 18.0 ps.

**2.0** has its engine signed off on R20 and its top on R22, and is
released as commit 231e621. A clean checkout of it passed `make -j3 signoff
SIGNOFF_ARGS=--release` in R23: all five configurations SIGNOFF PASS with
the release bars and their record checks, every own check passing, the 1.x
layouts byte-equal to their releases and both 2.0 levels to R20 and R22.
R22 rebuilt the top with its M8 and M9 straps every 10 um per rail and its
drop analysis fed at the bumps, and the drop sum bounds the drop along the
engine's M7 straps between the top's vias. The hand-off views stand in views/2v0/ (12 of 12 view checks
passed). The open items are these:

- The engine's setup at SS has 5.4 ps of margin, and hold at FF about 8 ps
  at both levels. The top's share of `fwd_tag` at engine 2 takes 616.8 ps
  of its 620 ps budget (R22), though the flat path keeps at least 22.0 ps.
- SRAM timing, power and drop are estimates, as in 1.x.
- The surviving mutants (engine 16, 92, 109, top 12, 22, 90, 94, 97) are
  shown harmless by proof rather than killed by the bench.

**2.1** has both levels signed off with their power goals: the engine on
R25d and the top on R26, the top being 2.0's routed top through the ECO
stage with the 2.1 engine's views. Its standard-cell power on the
sustained workload is 48.15 mW against 2.0's 53.63 mW, 10.2% less (runs/2v1_power_report.txt, which compares both releases by unit and kind).
Sign-off power counts no glitches, so the saving leaves glitch power out.
The flat timing (264 of 264), the stall and branch-metric report (148 of
148), the drop sum (33 of 33), the LEF checks (engine and top equal to
2.0's) and the test-list check pass on these runs. The 2.1 engine is proved
equal to 2.0's at its ports by a sequential proof (R27), with the lockstep
run of both engines on every test beside it (0 mismatches), and each
level's netlist is proved equal to its RTL. The CI run's clean clone
rebuilt both 2.1 layouts and the engine's views byte for byte, and `make
lp-signoff` in it passed whole (R28): both sign-off runs PASS with their
record checks, and every own check and self-test of 2.1 passed. The whole
of `make signoff` from a clean checkout was not run for 2.1. The figures are those of
commit e4b0ff8's layouts, checked at the commit that this README is part
of. The open items are these:

- The power goals are met narrowly: the engine by 0.04 mW (24.05 of
  24.09 mW) and the top by 0.12 mW (135.07 of 135.19 mW).
- The engine's setup at SS has 28.3 ps, set by its input paths through the
  buffers that now stand at its far input pins; hold at FF is 10.0 ps in
  the engine and 8.1 ps in the flat block.
- The hand-off views of 2.1, the integrator's documents and the release
  run from a clean checkout are still to come. 2.1 needs its own test
  patterns, since the engine's chains are shorter (Gonzalesa-DET
  Specification, section 15.5).

The history of each release and its full list of open items are in
Gonzalesa-DET Release Notes, and every run has a record in
[runs/](runs/index.rst).

## Building and testing

The test command, which CI runs, is

    make -j2 ci

It runs two jobs. One takes 1.0's flow through detailed routing with early
sign-off and the floorplan, SLVT, routing, scan and equivalence checks,
then the 1.1 ECO stage with its lock, design and bench checks, routing
check and equivalence, both 2.0 levels through detailed routing with early
sign-off, routing check and equivalence, and then both 2.1 levels: the
engine through detailed routing and its recovery stage, and the top's ECO
stage on 2.0's routed top, each with early sign-off, routing checks and
equivalence. The other runs, two at a time, the sign-off command's lock,
design, bench, coverage and mutants checks on 1.0 and on both 2.1 levels,
lock and design on both 2.0 levels (lock, design and bench on the 1.2
grade), the proofs of the surviving mutants of 1.0 and 2.1 with their
tests, the proof of the 2.0 RTL against 1.1's, the four-state test and the
model's tests. 2.0's bench, coverage, mutants and mutant proofs, whose
sources no longer change, left CI for make signoff when 2.1's joined it.
`.ci/run` passed in a clean clone of commit c042c41 with an empty home
folder in 28 min 19 s, on the machine's 15 cores beside a proof run of up
to three threads.

`make signoff` rebuilds every release from a clean checkout to GDS and runs
the whole sign-off of the seven configurations and the project's own checks
of every layout. `SIGNOFF_ARGS=--record` records the figures in
runs/signoff.csv, and `SIGNOFF_ARGS=--release` applies the release bars in
a run of its own. The main goals of each release are given below.

| Release | Layout | Checks and sign-off | Views and reports |
|---|---|---|---|
| 1.0 | `final`, `gds` | `own-checks`, `mutant-proofs`, `pair-proofs` | `views`, `views-update`, `acceptance`, `risks`, `scan-report`, `power-report`, `pictures` |
| 1.1 | `erasure` | `erasure-checks`, `erasure-signoff`, `erasure-mutant-proofs` | `erasure-views`, `erasure-views-update`, `erasure-acceptance`, `erasure-picture` |
| 1.2 | `grade-eco` | `grade-checks`, `grade-signoff`, `grade-measure-1v0` | `grade-views-update`, `grade-acceptance`, `grade-pictures` |
| 2.0 | `engine-views`, `top3e-eco` | `derivative-checks`, `derivative-layout-checks`, `derivative-bumps`, `derivative-flat-timing`, `derivative-drop-sum`, `derivative-signoff` | `top3e-views`, `top3e-views-update`, `top3e-check-views`, `derivative-acceptance`, `derivative-pictures` |
| 2.1 | `lp-engine-views`, `lp-top-eco` | `lp-checks`, `lp-layout-checks`, `lp-engine-proof`, `lp-mutant-proofs`, `lp-flat-timing`, `lp-drop-sum`, `lp-signoff` | `lp-power-report`, `lp-acceptance`, `lp-lane-measure`, `lp-pictures` |

The project needs the installed `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys,
ABC, SymbiYosys with Yices (the mutant proofs), OpenROAD and KLayout. The
synthesis, place-and-route, simulation and equivalence tools and their
settings are described in [tools/README.rst](tools/README.rst).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, unit benches, simulation models, scan and X checks |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | model tests, cases written by the model, bad inputs of the own checks |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | floorplan, pins, power grid, M7 reservation, scan, clock tree, ECO and flow settings; `flow/engine/`, `flow/top3e/`, `flow/derivative/` for 2.0, `flow/lp/` for 2.1 |
| `eco/` | release 1.1: RTL and testbench patches, design description, cell estimate |
| `grade/` | release 1.2: design description of the 1.25 GHz grade |
| `derivative/` | releases 2.0 and 2.1: the three-engine and the lane RTL patches, design descriptions of all four levels |
| `tools/` | tool commands, synthesis and equivalence scripts |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | the project's own checks, reports and pictures |
| `mk/` | make rules of the releases, reports, views and pictures |
| `views/` | committed LEF, Liberty and manifest of 1.0; `views/1v1/`, `views/1v2/`, `views/2v0/` for later releases |
| `doc/` | specification, interface, integration guide, design review, release notes |
| `runs/` | run table and run records |
