..
   ----------------------------------------------------------------------------
   r13_grade_signoff.rst
   Sign-off of the 1.25 GHz grade's layout
   ----------------------------------------------------------------------------

====================================================
R13 Sign-off of the 1.25 GHz grade
====================================================

1 Run
=====

``make grade-eco`` built the grade's layout from the 1.1 sources at the
higher synthesis effort, with 1.0's die, core, macro places and pins, in the
checkout of commit 02042c2 (eight threads, about four minutes from RTL to the
repair round). ``make grade-checks`` then ran the project's own checks of
the layout, and the grade's configuration was run twice with the sign-off
command: first without recording (``-j 4``, 38 minutes), then with
``--record`` (``-j 6``), which wrote the grade's rows of runs/signoff.csv.
The repair round changed nothing::

    ECO before: slow setup    22.5 ps, hold    28.8 ps
    ECO before: fast setup   153.8 ps, hold     9.0 ps
    ECO before: 0 slew, 0 capacitance and 0 fanout violations

2 Result
========

The first run passed every check but ``record``, which found no row of the
grade in runs/signoff.csv, and the recorded run ended in ``SIGNOFF PASS
gonzalesa_det_1g25: 30 passed; not applicable: antenna, levels, faults,
record`` (31 minutes beside a CI run). Its report ends::

    PASS  mutants      2 of 2 items passed
          note: survivor 22 (all): ... gd_acs.sv:131 ...
          note: survivor 30 (all): ... gd_clock_gate.sv:13 ...
          note: survivor 90 (control): ... gd_drain_reader.sv:112 ...
          note: survivor 95 (control): ... gd_sample_buffer.sv:176 ...
    PASS  goals        3 of 3 items passed
    figures: bench_throughput_pct=100 synth_cells=82336 die_area_um2=43784
             core_area_um2=42830 cell_area_um2=14925 power_mw=124.14
             period_ns=0.8 setup_slack_ns=0.029393 hold_slack_ns=0.008952

The main figures are given below beside release 1.1's (R09, 0.9009 ns).

====================================  =====================  =====================
Figure                                R09, release 1.1       R13, release 1.2
====================================  =====================  =====================
Setup slack, func, SS / TT / FF       +84.5 / +181.5 /       +29.4 / +116.6 /
                                      +230.5 ps              +158.0 ps
Hold slack, SS / TT / FF              +26.2 / +13.7 /        +28.3 / +15.9 /
                                      +6.1 ps                +9.0 ps
Setup slack, shift, SS                                       +623.8 ps
Power, sustained workload, TT         119.32 mW              124.14 mW
Static drop, VDD / VSS                1.35% / 1.46%          1.43% / 1.49%
Cells, synthesized                    83,065                 82,336
Cell area                             14,990 um2             14,925 um2
Clock latency / skew / port skew                             287.3 / 46.8 /
                                                             18.0 ps
Global route overflow                 84 tracks (1.0)        105 tracks
Router violations, DRC markers        0, 0                   0, 0
====================================  =====================  =====================

The worst VSS point is an alpha SRAM of engine 1, as the plan of the grade
foresaw, at 1.49% against its bound of about 1.64%. Power rose by 4% where
the standard cells and the SRAMs' Liberty power scale by the clock, since
the 63 mW of the assumed SRAM power does not.

The own checks all passed. The floorplan check found the die, core, 18
macros and 257 pins equal to 1.0's layout; SLVT is 1.6% of 92,396 cells;
the worst clock-pin slew is 56.9 ps at SS (func and shift); the routing
reports have no violation and +22.5 ps of setup; the hand-off netlist is
equal to the grade's RTL in func mode (23 s) and in capture mode (21 s);
all 16 chains shift; the four-state start ends with no unknown control
output; the stall and branch-metric paths keep +22.5 ps of setup and
+15.3 ps of hold at 0.8 ns at SS and FF with no exception on them
(runs/1v2_acceptance_paths.txt, 106 items); the 1.2 LEF is byte-equal to
1.0's and every pin of the Liberty files equals 1.0's.

3 What was not run
==================

The four surviving mutants are those of release 1.1, on the same RTL, and
``make erasure-mutant-proofs`` proves them there; they were not proved
again on the grade's copy of the sources. The SRAM paths, power and drop
rest on the typical-only abstract views and are estimates.
