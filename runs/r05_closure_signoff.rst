..
   ----------------------------------------------------------------------------
   r05_closure_signoff.rst
   Third whole sign-off run, with the new bump map
   ----------------------------------------------------------------------------

==============================
R05 Closure sign-off
==============================

The layout of commit e33b65b was rebuilt from the floorplan and run through
``make signoff SIGNOFF_ARGS=--record`` (own checks, routing reports,
equivalence, scan shift, four-state start, views, then every sign-off check
in ``func`` and ``shift``, 60 minutes in all). The verdict was::

    SIGNOFF PASS gonzalesa_det: 29 passed; not applicable: frozen, antenna, levels, faults, record

An excerpt of the report is kept in ``r05_signoff_report.txt``, and the
figures were recorded in ``signoff.csv``.

1 Cause and fix of the drop
===========================

In R04 the drop was 1.68% on VDD and 1.98% on VSS against the 2% limit, at
SRAM power that is itself an estimate. The drop maps of R04 showed two
causes. VSS had only three bump rows against four on VDD, because the two
rails' grids were offset by 20 um in y as well as in x, so the south and
north edges lay 34 um from the nearest VSS bump (12.4 mV at the south edge).
The worst points of both rails were the SRAMs, which draw up to 5.5 mW each
in the workload (the 3.5 mW assumption on top of their Liberty figure). Their
current reaches M7 over the thin M6 straps, and the M7 pairs stood about
13.5 um apart, with a reserved band over the middle of several macros.

The fix has two parts. Both rails now share four bump rows 40 um apart and
alternate every 20 um along each row, so each rail keeps its own 40 um grid
and has 28 bumps. The M7 pairs between the reserved bands now stand about
6.75 um apart, which halves the M6 path from each macro to M7. The reserved
bands are unchanged (1,547 of 4,624 tracks, no signal or strap in them).
The generator of the sign-off sources also writes the bump table that the
specification and the integration guide include, and the own checks compare
it with the layout.

The candidate fixes were judged before the run with the flow's drop
analysis, using the sign-off feed model and the R04 instance powers on the
R04 layout with only the grid redrawn. That estimate reproduced R04 exactly
(1.68% and 1.98%) and gave the figures below. Widening M6 or doubling the
SRAM M5 straps gained little, so neither was kept.

=============================================  ==========  ==========
Variant (estimate on the R04 layout)           VDD         VSS
=============================================  ==========  ==========
R04 grid, R04 bump map                         1.68%       1.98%
R04 grid, shared bump rows                     1.68%       1.79%
SRAM M5 straps at 2.16 um                      1.63%       1.67%
M6 straps 0.576 um wide                        1.58%       1.60%
M7 pairs about 9 um apart                      1.38%       1.63%
M7 pairs about 6.75 um apart (kept)            1.25%       1.34%
=============================================  ==========  ==========

The scan stitch also removed a fault found in the placement picture: each
tied-off scan output had been driven through a buffer from a tie cell, and
stitching removed the buffer but left 16 tie cells driving nothing. The
stitch now removes every cell that drives only a net left without loads.

2 Before and after
==================

The figures below compare R04 (commit 93604fa) with this run (report.json
of each run, IR drop from each rail's log).

=================================  ==============  ==============
Figure                             R04             R05
=================================  ==============  ==============
Verdict                            FAIL            PASS
Checks failed                      1 (structure)   0
Setup slack, SS (ps)               +91.1           +84.6
Hold slack, worst corner (ps)      +7.2 (FF)       +5.4 (FF)
Static IR drop VDD / VSS           1.68% / 1.98%   1.41% / 1.33%
Power, workload (mW)               119.5           119.9
Clock skew / port skew (ps)        38.3 / 9.8      33.5 / 11.1
Global route overflow (tracks)     44              129
Router and DRC violations          0 / 0           0 / 0
Cell area (um2)                    14,950          14,976
Wire length (mm)                   829.6           817.6
Coverage, lines / branches         98.7% / 96.9%   98.7% / 96.9%
Mutants caught, all / control      93.3% / 90%     93.3% / 90%
=================================  ==============  ==============

The project's own checks passed on the same layout: floorplan (62.00% of a
42,893 um2 core, 2.000:1, macros, 255 pins on their sides, 33.5% of M7
reserved, signals on M2 to M7, 16 chains), SLVT 0.5% of cells, the bump
sources and table, clock-pin slew at most 57.0 ps at SS in both modes
(limit 60 ps), routing reports (0 violations, setup +85.1 ps, hold +6.5 ps
in the flow's extraction), equivalence of the routed netlist, scan shift
through all 16 chains, the four-state start, and the hand-off views equal
on rebuild.

The reports made from this run are ``acceptance_paths.txt`` (stall and
branch-metric paths, 104 items passed at SS and FF), ``risk_metrics.txt``,
``scan_report.txt``, ``power_report.txt`` and the pictures
``layout_placement.png``, ``layout_routing_m5_m6.png`` and ``ir_drop.png``.

3 Known risks, measured
=======================

The plan names three risks: the branch metrics fanning out to all eight
state units, the level table fanning out to every lane, and the stall
reaching every enable, all competing for M5 and M6. ``risk_metrics.txt``
measures them on this layout, and ``acceptance_paths.txt`` times them.

==============================================  =========================================
Figure (R05, SS, func)                          Value
==============================================  =========================================
M5 / M6 use between the macro rows              56.7% / 76.3% of tracks, 4 M6 overflows
M5 / M6 use over the north and south rows       44.2% / 55.6% and 49.9% / 60.5%
M6 use over the forward / backward recursions   83.6% / 79.6% between the rows
Branch-metric outputs into the state units      449 to 451 per lane, 1 to 14 loads, at
                                                most 2 buffers deep, slack +144.2 ps
Level table into the lanes                      384 outputs, 84 lane registers each,
                                                1 to 7 buffers deep, slack +871.1 ps
                                                with its multicycle
Stall tree from its flop                        33 loads, 10 buffers, depth up to 8,
                                                arrival spread 320.1 ps, latest enable
                                                +193.5 ps
==============================================  =========================================

M6 between the rows is the busiest layer, at the recursions' state units,
where the metrics meet. Detailed routing closed it without violations.

4 Unchecked and thin
====================

Hold at FF is +5.4 ps. It passes, but flat timing of a block inside a top
can read a few picoseconds worse than the block alone, so the SoC's own
hold check at this block's boundary must be made with its views. The ECO
stage found nothing to repair. The SRAM power and the paths that touch the
macros rest on the abstract, typical-only fakeram views, so power and drop
are estimates. The engines do not occupy columns of their own: the placer has no fences (Gonzalesa-DET Specification, section
9.2) and set the forward lanes and recursions of both engines to the west
and the backward ones to the east, so ``risk_metrics.txt`` also measures the
recursions' regions. Global route ended with 129 tracks of overflow, which
detailed routing cleared. The four surviving mutants of the draw are the
same as in R04.

After this run the M7 straps were found not to be as the grid script
meant. It asked for twice the pairs of each column, so each column's
pattern ran on past the next band, beside the next column's own straps (28
VDD and 39 VSS straps on M7 where 28 of each were meant). The drop above
was measured on that grid. Run R06 has the corrected grid.
