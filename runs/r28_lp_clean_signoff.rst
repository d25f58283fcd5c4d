..
   ----------------------------------------------------------------------------
   r28_lp_clean_signoff.rst
   Release 2.1's sign-off from a clean clone
   ----------------------------------------------------------------------------

===================================================
R28 Release 2.1's sign-off from a clean clone
===================================================

1 Run
=====

The clean clone of commit c042c41 in which ``.ci/run`` passed was brought
to commit 3755b5b, whose changes touch no layout input, and ``make
lp-signoff`` ran in it at eight threads: both 2.1 layouts, every own check
of 2.1, both sign-off runs, the flat checks, the power report and every
self-test. CI had built the layouts of releases 1.0, 1.1, 2.0 and 2.1 in
the same clone from nothing. Release 2.0's sign-off runs, which the flat
timing's insertion bound and the power report compare with, were taken
from the working checkout (R20 and R22, on layouts equal to those of the
clone), since ``make lp-signoff`` runs after 2.0's sign-off in ``make
signoff`` and does not make them itself. The whole of ``make signoff`` was
not run.

2 Results
=========

The clone's layouts of both 2.1 levels and the engine's views are byte for
byte those of R25d and R26 (GDS bb191e145bc8 and 455e06aa7f96), so its
sign-off runs give the recorded figures, and the record check passed on
both.

=====================================  =======================================
Step                                   Result
=====================================  =======================================
Test list, LEFs, routing checks        PASS (14, 6 and 9 items)
Equivalence, function and capture      PASS at both levels
Chains, scan shift, four-state start   PASS (16 chains, SCAN PASS, XCHECK PASS)
Floorplan, SLVT, clock pins, bumps     PASS
Engine proof against 2.0's             579 of 579 assertions inductive, 612 s
Lockstep, 12 tests                     0 mismatches
Mutant proofs, mutant 97               PASS
``gd_engine_lp`` sign-off              SIGNOFF PASS, 29 checks, 24.049 mW
``gonzalesa_det_3e_lp`` sign-off       SIGNOFF PASS, 31 checks, 135.07 mW
Flat timing                            264 of 264
Stall and branch-metric report         148 of 148
Drop sum                               33 of 33, sum at most 1.154%
Power report                           -10.2%, PASS
Self-tests, 13 targets                 all passed
=====================================  =======================================

The run took 104 min 21 s and ended with exit status 0. The self-tests
were those of the test list and LEF checks, the equivalence and capture
proofs, the chain and scan-shift checks, the flat timing and its insertion
bound, the lane-stage report, the top's utilization, the power report,
the engine proof (a clamp at 31 and an 8-bit square give counterexamples,
and both fail the lockstep runs) and the mutant proofs.
