..
   ----------------------------------------------------------------------------
   index.rst
   Run table of the block
   ----------------------------------------------------------------------------

==========================
Gonzalesa-DET Runs
==========================

Each run that decided something is listed below, with the stage it reached.
Slack is at the SS corner against the 0.9009 ns clock, from R11 to R14
against the 1.25 GHz grade's 0.8 ns clock, and from R15 on at 0.9009 ns
again, for release 2.0's levels, where two figures give the level's own
and the flat block's (WNS and TNS of setup,
worst hold at any corner where the run timed more than one). Overflow is the
global router's, in tracks, before detailed routing. DRC is the router's
count after detailed routing. Area is the standard-cell area without macros.
A run whose commit is none was made from files that changed again before
they were first committed.

=====  =========  ===========================  =========  =======  =========  =========  =====  ==========  =====================
Run    Commit     Stage reached                WNS (ps)   TNS      Hold (ps)  Overflow   DRC    Area (um2)  Record
=====  =========  ===========================  =========  =======  =========  =========  =====  ==========  =====================
R01    b99ea75    synthesis, 3 and 2 engines   0 / +4     0        n/a        n/a        n/a    17,972 /    r01_first_synthesis
                                                                                                12,377
R02a   91dbfac    final, 3 engines             +42.3      0        +20.2      175        0      n/a         r02_first_layout
R02b   91dbfac    final, 2 engines             +65.6      0        +26.9      104        0      n/a         r02_first_layout
R03    26b7a48    sign-off, 2 engines          +91.1      0        +8.5       104        0      15,061      r03_first_signoff
R04    93604fa    sign-off, 2 engines          +91.1      0        +7.2       44         0      14,950      r04_second_signoff
R05    e33b65b    sign-off, 2 engines, PASS    +84.6      0        +5.4       129        0      14,976      r05_closure_signoff
R06    88347f2    sign-off, 2 engines, PASS    +84.5      0        +6.1       84         0      14,972      r06_grid_fix_signoff
R07    55ad59f    release, clean checkout      +84.5      0        +6.1       84         0      14,972      r07_release
R08    2c43dbc    sign-off, clean checkout     +84.5      0        +6.1       84         0      14,972      r08_clean_rebuild
R09    e5ac006    1.1 ECO, sign-off recorded   +84.5      0        +6.1       n/a        0      14,990      r09_erasure_eco
R10    69cc96a    release 1.0 and 1.1, clean   +84.5      0        +6.1       84         0      14,972 /    r10_release_1v1
                  checkout, both PASS                                                           14,990
R11    8e69186    1.0 layout timed at 0.8 ns   -18.0      -1,163   +6.1       n/a        n/a    14,972      r11_grade_measure
R12a   8e69186    1.2 flow, default effort     +19.1      0        +8.9       20         0      n/a         r12_grade_first_layout
R12b   8e69186    1.2 flow, higher effort      +22.5      0        +9.3       86         0      n/a         r12_grade_first_layout
                  (flow's figures)
R13    02042c2    1.2 sign-off, recorded       +29.4      0        +9.0       105        0      14,925      r13_grade_signoff
R14    a40a1e4    release 1.0, 1.1 and 1.2,    +84.5 /    0        +6.1 /     84 /       0      14,972 /    r14_release_1v2
                  clean checkout, all PASS     +29.4               +9.0       105               14,925
R15    ff7d600    2.0 synthesis, engine and    -7.6 /     n/a      n/a        n/a        n/a    5,830 /     r15_derivative_first_synthesis
                  top (engine black box)       n/a                                              2,685
R16a   none       2.0 engine, 55.08 um rows    +82.7      0        +10.3      n/a        0      n/a         r16_engine_layout
R16b   cee49dc    2.0 engine, 53.46 um rows    +73.5      0        +10.9      n/a        0      n/a         r16_engine_layout
R17    none       2.0 first flat timing        +41.6      0        -0.4       n/a        n/a    n/a         r17_first_flat_timing
                  (flow's top parasitics)
R18    edd84f1    2.0 engine sign-off, PASS    +24.4      0        +10.4      n/a        0      6,170       r18_engine_signoff
R19    50d2aa4    2.0 top sign-off, PASS,      +43.6 /    0        +7.9 /     123        0      4,000       r19_top_signoff
                  flat timing                  +13.6               -2.3
R20    494fd2f    2.0 engine and top rebuilt   +5.4 /     0        +8.3 /     9 / 85     0      6,184 /     r20_flat_closure
                  and signed off, PASS, flat   +54.9 /             +8.3 /                       4,034
                  timing 261 of 261            +20.3               +8.2
R21    c2408cf    release run, all five        +5.4 /     0        +8.3 /     9 / 85     0      6,184 /     r21_release_2v0_first_pass
                  configurations from a clean  +54.9               +8.3                         4,034
                  checkout, all PASS
R22    6e1b2f1    2.0 top with M8 and M9       +45.5 /    0        +8.2 /     63         0      4,042       r22_top_grid
                  every 10 um per rail,        +22.0               +8.1
                  bump-fed, PASS, flat timing
                  261 of 261
R23    231e621    release run, all five        +5.4 /     0        +8.3 /     9 / 63     0      6,184 /     r23_release_2v0
                  configurations from a clean  +45.5 /             +8.2 /                       4,042
                  checkout with the release    +22.0               +8.1
                  bars, all PASS; release 2.0
R24    dfe57b9    2.1 lane alone, synthesized  +97.6      n/a        n/a        n/a        n/a    1,597       r24_lane_measure
                  and timed at SS (stage 1)    (2.0:
                                               +138.0)
R25a   none       2.1 engine, lane patch       +40.6      0        +6.5       n/a        0      n/a         r25_lp_engine
                  alone, partial sign-off
R25b   none       2.1 engine, recovery before  +3.2       0        +11.3      n/a        0      n/a         r25_lp_engine
                  global routing (dropped)
R25c   none       2.1 engine, leaf sizing and  +45.8      0        +9.9       n/a        0      n/a         r25_lp_engine
                  routed recovery
R25d   e4b0ff8    2.1 engine with pin          +28.3      0        +10.0      14         0      5,478       r25_lp_engine
                  buffers, sign-off PASS,
                  24.049 mW, recorded
R26    e4b0ff8    2.1 top, ECO stage on R22,   +47.4 /    0        +8.2 /     63         0      4,043       r26_lp_signoff
                  PASS, 135.07 mW, recorded;   +49.3               +8.1
                  flat 264 of 264, block
                  cells -10.2%
R27    c947280    2.1 engine proved equal to   n/a        n/a      n/a        n/a        n/a    n/a         r27_lp_proof
                  2.0's at its ports, 579 of
                  579; lockstep 0 mismatches
R28    3755b5b    make lp-signoff in CI's      +28.3 /    0        +10.0 /    14 / 63    0      5,478 /     r28_lp_clean_signoff
                  clean clone: both levels     +47.4 /             +8.2 /                       4,043
                  PASS, every own check and    +49.3               +8.1
                  self-test passed
=====  =========  ===========================  =========  =======  =========  =========  =====  ==========  =====================

The reports and pictures below are made from run R06 by make targets and
say so in their first line or caption. ``signoff.csv`` holds the figures
that the sign-off command recorded in run R06, against which later runs are
compared.

============================  ====================  ===================================================
File                          Target                Contents
============================  ====================  ===================================================
r06_signoff_report.txt        (report excerpt)      verdict, checks, timing, power and drop of R06
r07_release_report.txt        (report excerpt)      the same for the release run R07
r08_clean_rebuild_report.txt  (report excerpt)      the same for the clean rebuild R08
r10_release_report.txt        (report excerpt)      both configurations of the release run R10
r14_release_report.txt        (report excerpt)      the three configurations of the release run R14
r21_release_report.txt        (report excerpt)      the five configurations of the release run R21
r22_top_report.txt            (report excerpt)      the top's sign-off, flat checks and drop sum of R22
r23_release_report.txt        (report excerpt)      the five configurations and 2.0's flat checks of R23
r26_lp_signoff_report.txt     (report excerpt)      both 2.1 levels' sign-off runs, R25d and R26
erasure_eco.png               make erasure-picture  cells and wires that the 1.1 ECO adds, R09 layout
erasure_acceptance_paths.txt  make                  stall and branch-metric paths of the 1.1 layout
                              erasure-acceptance
1v2_acceptance_paths.txt      make grade-checks     stall and branch-metric paths of the 1.2 layout at
                                                    0.8 ns, R13 layout
2v0_acceptance_paths.txt      make derivative-      stall and branch-metric paths of the flat 2.0 block,
                              acceptance            the engine's R20 and the top's R22 sign-off runs
2v0_engine_placement.png      make derivative-      the engine by unit, with its pins, supply straps and
                              pictures              the M7 bands left open for the top, R20 layout
2v0_top_layout.png                                  the 2.0 top by unit, engines as abstracts, R22
2v0_top_ir_drop.png                                 static drop of the 2.0 top from its bumps, R22
2v0_power_report.txt          make derivative-      2.0's power by unit and kind, R20 and R22, and the
                              power-report          goals of 2.1 derived from it
2v1_power_report.txt          make lp-power-report  2.1's power beside 2.0's by unit and kind, R25d and
                                                    R26, and the block's saving
2v1_acceptance_paths.txt      make lp-acceptance    stall, branch-metric and lane-stage paths of the
                                                    flat 2.1 block, R25d and R26
2v1_engine_placement.png      make lp-pictures      the 2.1 engine by unit, R25d layout
2v1_top_ir_drop.png                                 static drop of the 2.1 top from its bumps, R26
1v2_layout_placement.png      make grade-pictures   placement by unit, M5 and M6 use, and static drop
1v2_layout_routing_m5_m6.png                        of the 1.2 layout, R13 layout and sign-off run
1v2_ir_drop.png
capture_and_mutants.rst       make equiv-capture,   capture-mode proof and the four surviving mutants
                              make mutant-proofs
acceptance_paths.txt          make acceptance       stall and branch-metric paths at SS and FF
risk_metrics.txt              make risks            M5 and M6 use, metric and level-table nets, stall tree
scan_report.txt               make scan-report      flops on and off the chains, chain lengths
power_report.txt              make power-report     power by unit, clock, macros, leakage, clock gating
layout_placement.png          make pictures         macros by store and engine, cells coloured by unit
layout_routing_m5_m6.png      make pictures         M5 and M6 signal track use
ir_drop.png                   make pictures         static drop of each rail with the bump feed points
============================  ====================  ===================================================
