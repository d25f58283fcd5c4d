# Gonzalesa-DET

Gonzalesa-DET is the two-dimensional max-log BCJR stripe detector of a
multi-beam optical archival drive. It detects a band of twelve tracks jointly,
in four stripes of three tracks, with an 8-state trellis per stripe and two
passes over each 768-step band block, and hands 5-bit LLRs to the LDPC
decoder. It is one flat ASAP7 block at 1.11 GHz with two detector engines and
eighteen fakeram_256x64 SRAMs, and release 1.2 is its 1.25 GHz speed grade
in the same outline, pins and LEF. Release 2.0, in progress, is the
three-engine derivative: the engine hardened as a level of its own and
placed three times in a new top, twenty SRAMs, 4.5 bits per cycle.

![Placement by unit, with the macros labelled by store and engine](runs/layout_placement.png)

## Releases

| Release | What | Layout | Sign-off |
|---|---|---|---|
| 1.0 | the detector | flow from RTL (commit 88347f2, released as 55ad59f) | R06, R07 (release bars), R08 |
| 1.1 | 1.0 with the per-track erasure mask (ERASE_LOW, ERASE_HIGH) | functional ECO on the 1.0 layout, [eco/](eco/README.rst) and `flow/erasure.tcl`, released as 69cc96a | R09 (recorded), R10 (clean checkout, release bars, both releases) |
| 1.2 | the 1.1 detector at 1.25 GHz (clk 0.8 ns) | the flow run afresh from the 1.1 sources in 1.0's die, core, macro places and pins, [mk/grade.mk](mk/grade.mk) (layout of commit 02042c2), released as a40a1e4 | R13 (recorded), R14 (clean checkout, release bars, all three releases) |
| 2.0 (first pass, RTL frozen) | the 1.1 detector with three engines, the engine a hardened level (`gd_engine`) in a new top (`gonzalesa_det_3e`) | both levels' flows from the 2.0 patch, [mk/derivative.mk](mk/derivative.mk) | R18 (engine), R19 (top), both SIGNOFF PASS |

Release 1.1 adds the erasure registers of the
[interface](doc/interface.rst) (section 3.1). Nothing under `rtl/` or
`tb/` changes: the RTL and testbench changes are patches in `eco/` that
make applies to copies under `build/erasure/`, and `flow/erasure.tcl`
opens 1.0's signed-off database and adds the new cells in fill sites with
every 1.0 cell locked. Its own configuration,
`signoff/gonzalesa_det_erasure.toml`, includes the same locked limits,
judges the patched sources and freezes 1.0's ports, pins, outline and
placement. Its figures are under "Release 1.1" below.

Release 1.2 is the 1.1 detector for a core clock of 0.8 ns at SS, every
other requirement unchanged, and a drop-in for 1.0's floorplan: the SoC
takes new Liberty files, a new netlist and the faster clock, and the LEF
is 1.0's byte for byte. `mk/grade.mk` copies the sources with the 1.1
patches to `build/1g25/` and runs the whole build again there with the
grade's settings (`flow/config_1g25.mk`, which gives the floorplan 1.0's
die and core and fixes every pin at 1.0's place), design description
(`grade/design_1g25.json`, clk at 0.8 ns) and constraints
(`constraints/gonzalesa_det_1g25_*.sdc`, written from 1.0's by
`scripts/grade_constraints.tcl`). Its configuration,
`signoff/gonzalesa_det_1g25.toml`, includes the grade's locked limits and
freezes 1.0's ports, pins, pin order and outline. Its figures are under
"Release 1.2" below.

## Targets and results of release 1.0

The figures below come from the sign-off run R06, recorded in
[runs/r06_grid_fix_signoff.rst](runs/r06_grid_fix_signoff.rst) (layout of
commit 88347f2), which ended in **SIGNOFF PASS**. The block is signed off at
that layout. Release 1.0 is commit 55ad59f: a clean checkout of it rebuilt
the same layout byte for byte and passed the release bars in run R07
([runs/r07_release.rst](runs/r07_release.rst)). Later commits add the
capture and mutant proofs and records, and release 1.1 beside 1.0, and
change none of 1.0's design, layout or view files; run R08, a clean rebuild of commit 2c43dbc with the mutant
proofs in `make signoff`, again ended in SIGNOFF PASS with every recorded
figure equal to R06's ([runs/r08_clean_rebuild.rst](runs/r08_clean_rebuild.rst)). The open items are listed under Status and in the
[release notes](doc/release_notes.rst).

| Target | Specification | Measured (R06) |
|---|---|---|
| Core clock, SS 0.63 V 100 C | 0.9009 ns (1.11 GHz) | +84.5 ps setup slack at SS (func); shift +711.7 ps |
| Hold, all corners and modes | >= 0 ns | +6.1 ps worst (FF) |
| Cells (estimate 84,000) | one engine count, nearest the estimate | 82,688 synthesized with two engines (119,541 with three) |
| Outline | 2:1, 62% starting utilization, frozen at RTL freeze | 295.92 x 147.96 um (43,784 um2), 62.00% at the floorplan |
| SLVT share | <= 32% of cells | 0.3% |
| Static IR drop per rail | <= 2% at 3.5 mW per SRAM | 1.35% VDD, 1.46% VSS at 119.6 mW (estimate, SRAM views abstract) |
| M7 reserved for SoC buses | a third of the tracks | 1,547 of 4,624 tracks (33.5%), no wire in the bands |
| Router and DRC violations | 0 | 0 router, 0 judged DRC markers |
| Coverage, lines / branches | >= 90% / 90% | 98.7% / 96.9% |
| Mutants, all / control | >= 85% / 70% | 93.3% / 90% |

The two acceptance items of the statement of work are shown as follows.

| Acceptance item | Shown by | Result |
|---|---|---|
| 1. LLRs with random stalls of about 30% on both streams equal an unstalled run | bench runs `stalls` (seeds 1 and 2) and `lazy_ready`, checked bit-exact against the model | pass in R06's bench check |
| 1. With ready held high, at least 99% of 1.5 bits per cycle per engine | bench run `workload`, `FIGURE throughput_pct` | 100% |
| 2. Stall and branch-metric paths meet single-cycle timing at SS and FF, the level-table multicycle aside | [runs/acceptance_paths.txt](runs/acceptance_paths.txt) (`make acceptance`, R06 netlist and parasitics) | worst setup +81.5 ps (stall from `llr_ready`, SS), worst hold +12.5 ps (stall into SRAM pins, FF); no exception but the level-table multicycle touches them |

## Release 1.1

The figures below come from run R09 on the 1.1 layout
([runs/r09_erasure_eco.rst](runs/r09_erasure_eco.rst), checkout of commit
e5ac006), whose every check passed but one (`rebuilt`, fixed in f481061 and
then passed). Run R10 rebuilt both releases from a clean checkout of
commit 69cc96a and passed both configurations with the release bars, with
the same figures ([runs/r10_release_1v1.rst](runs/r10_release_1v1.rst)).

| Target | Specification or goal | Release 1.0 (R08) | Release 1.1 (R09) |
|---|---|---|---|
| Setup slack, func, SS / TT / FF | >= 0 at 0.9009 ns | +84.5 / +182.6 / +230.7 ps | +84.5 / +181.5 / +230.5 ps |
| Hold slack, all modes, SS / TT / FF | >= 0 | +26.2 / +13.7 / +6.1 ps | +26.2 / +13.7 / +6.1 ps |
| Static IR drop, VDD / VSS | <= 2% | 1.35% / 1.46% | 1.35% / 1.46% (estimate) |
| Power, sustained workload | (reported) | 119.62 mW | 119.32 mW, four tracks erased (estimate) |
| Cells added by the ECO | within twice the estimate of 150 | n/a | 151, fill not counted |
| 1.0 cells moved, resized or removed | none | n/a | 0 / 0 / 0 |
| Ports, pins, pin order, outline | those of 1.0 | n/a | unchanged (frozen check); LEF equal to 1.0's |
| Throughput, ready held high | >= 99% of 1.5 bits per cycle per engine | 100% | 100% |
| Coverage, lines / branches | >= 90% / 90% | 98.7% / 96.9% | 98.7% / 97.0% |
| Mutants, all / control | >= 85% / 70% | 93.3% / 90% | 93.3% / 90%, the same four survivors, proved on 1.1 too |
| Faults in the erasure logic | each fails the bench | n/a | 7 of 7 caught (the command's draw put no mutant in the new logic) |

## Release 1.2

The figures below come from run R13 on the 1.2 layout
([runs/r13_grade_signoff.rst](runs/r13_grade_signoff.rst), layout of
commit 02042c2), the grade's configuration run with `--record`, and run
R14 rebuilt all three releases from a clean checkout with the release bars
([runs/r14_release_1v2.rst](runs/r14_release_1v2.rst)). The 1.0 and 1.1
figures are those of R08 and R09 at 0.9009 ns. Slack in both modes is the
worst of each corner; hold is the same in both modes.

| Target | Specification or goal | Release 1.0 (R08) | Release 1.1 (R09) | Release 1.2 (R13) |
|---|---|---|---|---|
| Core clock, func | 0.9009 ns (1.0, 1.1), 0.8000 ns (1.2) | 0.9009 ns | 0.9009 ns | 0.8000 ns |
| Setup slack, func, SS / TT / FF | >= 0 | +84.5 / +182.6 / +230.7 ps | +84.5 / +181.5 / +230.5 ps | +29.4 / +116.6 / +158.0 ps |
| Setup slack, shift, SS / TT / FF | >= 0 at 10 ns | +711.7 ps at SS | not recorded | +623.8 / +680.3 / +708.4 ps |
| Hold slack, func and shift, SS / TT / FF | >= 0 | +26.2 / +13.7 / +6.1 ps | +26.2 / +13.7 / +6.1 ps | +28.3 / +15.9 / +9.0 ps |
| Power, sustained workload (TT) | (reported) | 119.62 mW | 119.32 mW | 124.1 mW (estimate) |
| Static IR drop, VDD / VSS | <= 2% | 1.35% / 1.46% | 1.35% / 1.46% | 1.43% / 1.49% (estimate) |
| Cells, synthesized / placed | estimate 84,000 | 82,688 / n/a | 83,065 / n/a | 82,336 / 92,396 |
| SLVT share | <= 32% (1.2: design target 10%) | 0.3% | 0.3% | 1.6%, by unit in `make grade-checks` |
| Throughput, ready held high | >= 99% of 1.5 bits per cycle per engine | 100% | 100% | 100% (3.75 Gbit/s) |
| Coverage, lines / branches | >= 90% / 90% | 98.7% / 96.9% | 98.7% / 97.0% | 98.7% / 97.0% |
| Mutants, all / control | >= 85% / 70% | 93.3% / 90% | 93.3% / 90% | 93.3% / 90%, survivors 22, 30, 90, 95 as in 1.1 |
| Die, pins, LEF | those of 1.0 | 295.92 x 147.96 um | unchanged | unchanged (frozen check, floorplan check, LEF byte-equal) |
| Stall and branch-metric paths, SS and FF | single cycle | +81.5 ps setup, +12.5 ps hold | see runs/erasure_acceptance_paths.txt | +22.5 ps setup, +15.3 ps hold at 0.8 ns ([runs/1v2_acceptance_paths.txt](runs/1v2_acceptance_paths.txt)) |

The grade's power and drop rest on the abstract, typical-only SRAM views
and are estimates, as 1.0's are. The stall and branch-metric report reads
the flow's parasitics, and the sign-off figures the command's own
extraction. Run R11 ([runs/r11_grade_measure.rst](runs/r11_grade_measure.rst))
timed 1.0's layout at 0.8 ns before any new layout (189 endpoints below zero,
worst -18.0 ps), and run R12
([runs/r12_grade_first_layout.rst](runs/r12_grade_first_layout.rst)) chose
the synthesis effort, met the ready path's 270 ps budget without the
late-select RTL change (237.3 ps from the pin), and found the pins that the
pin placer had moved.

![Placement of the 1.2 layout by unit](runs/1v2_layout_placement.png)

## Release 2.0, first pass

Release 2.0 is the 1.1 detector with `NUM_ENGINES` at 3, every other
requirement unchanged, at clk 0.9009 ns. Flat, three engines exceed what
one sign-off level takes, so `gd_engine` is laid out once and placed three
times in the top, `gonzalesa_det_3e`, a new block with a new outline and
LEF and 1.0's ports, pin sides and pin order. Nothing under `rtl/` or
`tb/` changes: `mk/derivative.mk` copies the sources with release 1.1's
patches and `derivative/engines3_rtl.patch` to `build/3e/`, which sets the
engine count, drops the engines' parameter overrides and gives the engine
its scan ports, gated by `scan_en`. The engine has its own design
description, constraints (`constraints/gd_engine_*.sdc`, with the pin
budgets of the specification's section 14.4), flow (`flow/config_engine.mk`,
`flow/engine/`), views (`make engine-views`) and configuration
(`signoff/gd_engine.toml`); the top likewise (`constraints/gonzalesa_det_3e_*.sdc`,
`flow/config_3e.mk`, `flow/top3e/`, `signoff/gonzalesa_det_3e.toml`). The
specification's section 14 gives the partition, outline, budgets, drop
split, clock, scan and the freeze.

The figures below come from the sign-off runs of R20 (both with
`--record`) on the layouts that commit 494fd2f builds, and from the
project's flat timing and drop sum on both runs.

| Target | Specification or goal | Engine (R20) | Top (R20) | Whole block (own checks) |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS | **PASS**, 27 passed | **PASS**, 29 passed | flat timing 261 of 261 items |
| Setup slack, func, SS / TT / FF | >= 0 | +5.4 / +99.1 / +132.0 ps | +54.9 / +152.8 / +205.6 ps | +20.3 / +130.0 / +187.8 ps |
| Hold slack, SS / TT / FF | >= 0 | +22.5 / +13.0 / +8.3 ps | +26.4 / +14.4 / +8.3 ps | +25.7 / +14.1 / +8.2 ps |
| Engines' registers against the top's mean | (balanced, review row T4) | | | -2.6 to +1.3 ps at SS, -2.6 to +5.2 ps at FF |
| Static drop, VDD / VSS | engine 0.7%, top 2.0%, sum 2.0% | 0.50% / 0.46% | 1.26% / 1.10% | top at pins at most 1.003%, sum at most 1.476% |
| Power, sustained workload | (reported) | 25.9 mW | 140.5 mW, engines included (estimate) | |
| Cells, synthesized | ceilings 72,000 / 30,000 | 35,570 | 13,861 | 120,551 over all levels |
| Die | 2:1, 62% over the block | 207.360 x 53.460 um | 335.340 x 167.670 um, 62.3% | |
| Throughput, ready held high | >= 99% of 1.5 bits per cycle per engine | 100% | 100% (4.5 bits per cycle, 5.0 Gbit/s) | |
| Coverage, lines / branches | >= 90% / 90% | 98.8% / 97.8% | 98.7% / 97.0% | |
| Mutants, all / control | >= 85% / 70% | 96.7% / 90% (survivors 16, 92, 109) | 93.3% / 85% (survivors 12, 22, 90, 94, 97) | |
| Stall and branch-metric paths | single cycle at SS and FF | | | 106 passed ([runs/2v0_acceptance_paths.txt](runs/2v0_acceptance_paths.txt)) |

Runs R15 to R20 record the first synthesis, the engine's layouts, the
first flat timing with the budgets it raised, both levels' first sign-off,
and the rebuild that met the flat timing ([runs/index.rst](runs/index.rst)).

![The routed 2.0 top of R20: sample macros west, the three engines as abstracts over the south channel, reliability macros east](runs/2v0_top_layout.png)

## Status

The RTL is frozen at commit 93604fa, with `NUM_ENGINES` = 2, and the outline
is frozen at 295.92 x 147.96 um (43,784 um2, 2:1), the figure that 62%
starting utilization gives for the frozen netlist.

Closed: the full-size RTL, reference model and testbench (11 runs, bit-exact
with and without stalls), the flow to GDS with scan, clock tree, routing and
an ECO stage, and the sign-off run R06 with SIGNOFF PASS (every check in
both modes at SS, TT and FF). The project's own checks (floorplan, SLVT, bump
sources and table, clock-pin slew, routing reports, equivalence, scan shift,
four-state start, hand-off views) pass on the same layout. The static drop
is within the 1.8% design margin that the estimated SRAM power calls for.

Capture mode (`test_mode` 1, `scan_en` 0) of the routed netlist is proved
equal to the RTL, and all four mutants that survive the draw, none of which
changes what the ports show, are proved equal to the RTL at the ports in
functional mode: 90 and 95 by a miter of the two designs, 22 and 30 by a
chain of twelve relational proofs of unit pairs (proved on commit 2c43dbc;
[runs/capture_and_mutants.rst](runs/capture_and_mutants.rst), which also
gives the written argument that joins the chain and the proofs' limits).

Release 1.1, closed: the erasure registers and mask as patches of copies
of the RTL and testbench (rtl/ and tb/ unchanged), the ECO script on 1.0's
signed-off database, the 1.1 configuration with its frozen table and goals,
and run R09 on the ECO layout, every check passing but `rebuilt`, whose
configuration was then fixed and passed. The own checks of the 1.1 layout
(floorplan and scan, SLVT, bump map, clock-pin slew at every corner and
mode, routing reports, equivalence to the patched RTL, capture mode, scan
shift with the chain list written again, four-state start, stall and
branch-metric paths, views with every pin equal to 1.0's) pass, and the
four surviving mutants are proved equal to the 1.1 RTL as well
(`make erasure-mutant-proofs`). The committed 1.1 LEF equals 1.0's.
Run R10, a clean checkout of commit 69cc96a built with `make signoff`
and the release bars, ended in SIGNOFF PASS for both configurations, with
every own check of both layouts passing and every recorded figure equal
to R06's (1.0) and R09's (1.1)
([runs/r10_release_1v1.rst](runs/r10_release_1v1.rst)). Release 1.1 is
that commit; later commits change no design, layout or view file.

Open: capture has no timing mode of its own; hold at FF has 6.1 ps of
margin; the SRAM power and timing rest on abstract, typical-only views, so
power and drop are estimates; the engines are not kept in columns of their
own (the placer splits forward and backward recursions west and east
instead); the mutant proofs start from zeros and hold `scan_en` at 0, and
mutant 30 is proved with `test_mode` at 0 only: in test mode a reset pulse
shorter than one clock's high phase, which the minimum reset length rules
out, would show it. For 1.1 also: register-side ECO cells lie up to 37 um
from their wanted places (at least 101 ps of setup slack remains on their
paths); the bench avoids erasure writes whose setup phase falls within
10 ps of a clk edge; the rule for the beats after a write rests on a
block's beats being pushed back to back, shown by the runs and not by a
proof; the mask logic is in no pair proof; the sign-off command's mutant
draw put no mutant in the new logic, so seven faults drawn by hand on it
stand in (all caught). The GDS of every release is now written with its
date stamps zeroed, so that a rebuild gives the same bytes and each views
manifest's GDS hash is checked (R10's GDS differed from R08's in those
records only).

Release 1.2, closed: the grade's constraints, design description,
settings and make rules; its layout from the 1.1 sources at 0.8 ns, with
1.0's die, core, macro places, pins, grid and M7 bands; run R13, the
grade's configuration with `--record`, in which every check passed; the
own checks of the 1.2 layout (`make grade-checks`: floorplan and scan with
die, core, macros and pins compared with 1.0's layout, SLVT by unit,
bump map, clock-pin slew at every corner and mode, routing reports,
equivalence to the grade's RTL, capture mode, scan shift through every
chain, four-state start, stall and branch-metric paths at 0.8 ns at SS and
FF, views with every pin equal to 1.0's and the manifest equal to the
committed one); the 1.2 LEF (byte-equal to 1.0's) and Liberty in
`views/1v2/`. The grade's RTL is the 1.1 RTL: the ready path met its 270 ps
budget with sizing and SLVT drivers, so the late select of the plan was
not made. The same four mutants survive as in 1.1, on the same RTL, where
`make erasure-mutant-proofs` proves them; they were not proved again on
the grade's copy.

Run R14, a clean checkout of commit a40a1e4 built with `make -j3 signoff
SIGNOFF_ARGS=--release` (134 minutes), ended in SIGNOFF PASS for all three
configurations (1.0: 30 passed, 1.1: 32, 1.2: 31, the lock check included),
with every own check of the three layouts passing, every recorded figure
equal to R06's, R09's and R13's, and the DEF, netlist and GDS of each
layout byte-equal to the project checkout's builds
([runs/r14_release_1v2.rst](runs/r14_release_1v2.rst)). Release 1.2 is
that commit; later commits add the check of the grade's constraint files
to CI and the run records, and change no design, layout or view file.

Open for 1.2: hold at FF has 9.0 ps of margin; the clock skew that the
sign-off command reports (46.8 ps) is above the tree's 40 ps target,
though the port-register skew is 18.0 ps and every check passes; the SRAM
paths, power and drop are estimates on typical-only abstract views; the
open items of 1.0 and 1.1 above hold, but for the ECO cell placement of
1.1, which the fresh layout does not have. No limit was found to misstate
the statement of work, and signoff/pending is empty.

Release 2.0, first pass. The RTL of 2.0 is frozen at commit 50d2aa4
(the 1.1 sources with `derivative/engines3_rtl.patch` as of that commit),
and with it the outline: a block die of 335.340 x 167.670 um with its core
from (1.080, 1.080) to (334.260, 166.590), 62.3% at the floorplan over the
whole block, and an engine die of 207.360 x 53.460 um placed at x 72.576
(specification, sections 14.3 and 14.9).

Closed for 2.0: the 2.0 patch, proved equal to the 1.1 RTL at three
engines (`make derivative-equiv-1v1`, three proofs, exit 0); the locked
bench on the 2.0 sources, every run bit-exact with 4.5 bits per cycle; both
levels' design descriptions, constraints, flows, views and configurations;
the first synthesis (R15), the engine's layouts (R16), the first flat
timing and the budgets it raised (R17); the first sign-off of both levels
(R18, R19), whose flat timing failed 4 of 252 items. Run R20 rebuilt both
levels: the engine's clock and sequencer pins moved to the south end of
its west edge, `fwd_valid` got a budget of its own (540 ps at the top) and
`run` and `rst` 470 ps, the engine's views give its insertion against the
clock pin's transition, the top's tree starts one buffer after the root's
net, and a new ECO stage on each routed level (`make engine-eco`,
`top3e-eco`, flow/derivative/eco.tcl) tunes the engines' clock feeds again
on extracted wires, puts back a port buffer that timing repair had
absorbed, and writes the GDS with zeroed date stamps. Both levels are
**SIGNOFF PASS** on R20 (engine 27 passed, top 29 passed, its `levels`
check on the engine's run), and every own check passed on the R20 layouts
and runs: flat timing 261 of 261 items, the stall and branch-metric report
(106 passed), the drop sum, equivalence of each level's netlist in
functional and capture mode, scan shift through all 16 chains of the flat
netlist, the four-state start, floorplan and scan of both levels, SLVT
(engine 2.7%, top 12.1%, block 4.5%), clock-pin slew at both levels, the
scan stitching plan and pin access of the engine's abstract; each of them
was seen to fail on its bad inputs. Of the surviving mutants (both levels
pass the mutant bars), `make derivative-mutant-proofs` proves the top's 12,
22, 90 and 94, and shows the engine's 16, 92 and 109 change only
`llr_value` while `llr_valid` is 0 after a core reset, with no valid LLR or
top output changed. `make derivative-mutant-97` proves the top's 97
(reliability macro 3 enabled on every cycle) harmless in seven steps: the
sequencer's schedule (run and stall never high together, no neighbor read
in flight when it stops, no read and write on one macro together), the
cycles at which the packers write a half and flag a block's last words,
the drain's reads of a half ending before that half is written again
(k-induction with 48 proved helper assertions), and then both stores
alike under those properties (signal correspondence); each step has a
visible case that fails. Both targets and their self-test are part of
`make signoff` from commit 63cdf58 (run in the project checkout, exit 0). The pair proofs' SRAM model now gives free read words
(`reads free`): before, the front end read the model's undriven word as a
constant x, so assumptions on read words folded away; all seven proofs
that hold SRAMs prove again with free words, and the self-test's visible
harnesses still fail (exit 0). Run R21, a clean checkout of commit c2408cf built with `make -j3
signoff`, rebuilt all five configurations and signed them off in 2 h
59 min: every configuration **SIGNOFF PASS** with its record check, every
own check and self-test passed (exit 0), the layouts of 1.0, 1.1 and 1.2
byte-equal to their releases and both 2.0 levels, GDS included, byte-equal
to R20 ([runs/r21_release_2v0_first_pass.rst](runs/r21_release_2v0_first_pass.rst)).
Later commits add the views check, the 2.0 mutant proofs and free SRAM
words in the 1.x pair proofs to `make signoff`; those ran in the project
checkout (exit 0). `.ci/run` passed in a clean clone of commit
1c5e2c6 in 32 min 21 s, with an empty home folder; it ran at low priority
beside a clean `make -j3 signoff`, so it was not timed alone. The 2.0
block's hand-off views (LEF, Liberty at SS, TT and FF, and the manifest of
its GDS, netlists, SPEF and SDC) stand in `views/2v0/`, written from the
R20 layout by `make top3e-views` and checked by `make top3e-check-views`
(12 items passed, input hold at FF 2.3 ps on `llr_ready`).

Open for 2.0: no check fails, but the engine's setup at SS has 5.4 ps of
margin and both levels' hold at FF about 8 ps; the third engine's clock stands 5.2 ps after the top's mean at
FF, as close as its three-stage feed comes. The engine's drop is fed along
its M7 pairs, so the M7 drop between the top's vias counts at neither
level, and the drop sum reads one voltage for each engine supply pin. SRAM
power, timing and drop are estimates, as in 1.x. Release 1.0's pair
proofs that hold SRAMs (engine, engine_22, schedule) read free words too,
and prove again on the 1.0 and the 1.1 RTL (`make pair-proofs
pair-proofs-selftest erasure-pair-proofs erasure-pair-proofs-selftest`,
exit 0). signoff/pending stays empty, since the sign-off command passes
every item. No limit was found to misstate the statement of work.

## Building and testing

The test command, which CI runs, is

    make -j2 ci

It runs the sign-off command on the sources of release 1.0 (lock, design,
bench, coverage, mutants), of releases 1.1 and 1.2 (lock, design, bench)
and of both levels of release 2.0 (lock, design, bench), the proof of the
2.0 RTL against 1.1's, the model's tests, the 1.0 flow at full size
through detailed routing, the early sign-off on the placed layout, the
project's own floorplan, SLVT, routing and equivalence checks, the 1.1 ECO
stage with its routing check and equivalence, and both levels of 2.0
through detailed routing, each with the early sign-off of its placed
layout, the routing check and equivalence of its routed netlist (the
engine runs on to its views, which the top reads). Release 1.2's flow left
CI when 2.0's levels joined it, as did the grade's early sign-off before;
the grade's layout and every check of it run in `make signoff`. The 1.1,
1.2 and 2.0 coverage, mutants and whole sign-off, and the other own checks
of their layouts, run only in `make signoff`. The CI time is given under
Status.
`make signoff` rebuilds everything from a clean checkout to GDS,
the 1.1 ECO, the 1.2 layout and both levels of 2.0 included, and runs the
whole sign-off of the five configurations and the project's own checks of
every layout (`SIGNOFF_ARGS=--record`
records the figures in runs/signoff.csv, and `SIGNOFF_ARGS=--release` applies
the release bars in a run of its own); `make final`, `make gds` and
`make views` build the layout and the hand-off views (GDS, LEF, Liberty,
netlist, SPEF, SDC) under `build/`, and `make views-update` copies the LEF
and Liberty into `views/`. `make acceptance`, `make risks`, `make
scan-report`, `make power-report` and `make pictures` write the reports and
pictures in `runs/` from a layout and a sign-off run. The 1.2 grade has the
same goals with the prefix `grade-` (`make grade-eco`, `grade-checks`,
`grade-signoff`, `grade-views-update`, `grade-acceptance`,
`grade-pictures`), and `make grade-measure-1v0` times 1.0's layout at
0.8 ns. Release 2.0's levels run with the prefixes `engine-` and `top3e-`
(`make engine-views`, `top3e-eco`, `top3e-views`, `top3e-check-views`, `engine-check-route`), its own checks
as `derivative-checks`, `derivative-layout-checks`, `derivative-flat-timing`,
`derivative-acceptance` and `derivative-drop-sum`, and both levels' layouts,
checks and sign-off runs as `make derivative-signoff`.

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys, ABC,
SymbiYosys with Yices (the mutant proofs), OpenROAD and KLayout. The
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
| `flow/` | floorplan, pins, power grid, M7 reservation, scan, clock tree, ECO, erasure ECO of 1.1, flow settings of 1.0 and of the 1.2 grade; `flow/engine/`, `flow/top3e/` and `flow/derivative/` for 2.0's levels |
| `eco/` | release 1.1: RTL and testbench patches, design description, cell estimate |
| `grade/` | release 1.2: design description of the 1.25 GHz grade |
| `derivative/` | release 2.0: the three-engine RTL patch, design descriptions of the engine and the top |
| `tools/` | tool commands, synthesis and equivalence scripts |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | the project's own checks, reports and pictures |
| `mk/` | make rules of the reports, views and pictures |
| `views/` | committed hand-off LEF and Liberty, and the manifest of the other views; `views/1v1/`, `views/1v2/` and `views/2v0/` for releases 1.1, 1.2 and 2.0 |
| `doc/` | specification, interface, integration guide, design review, release notes |
| `runs/` | run table and run records |
