..
   ----------------------------------------------------------------------------
   r21_release_2v0_first_pass.rst
   Clean-checkout sign-off of all five configurations
   ----------------------------------------------------------------------------

=========================================================
R21 Clean checkout of all five configurations signed off
=========================================================

1 Run
=====

A clean checkout of commit c2408cf, with no build folder, was built and
signed off with ``make -j3 signoff`` (eight flow threads, six sign-off
threads, the defaults). It rebuilt the 1.0 layout and its repair round,
the 1.1 ECO, the 1.2 layout, both levels of 2.0 with their ECO stages and
the engine's views, ran the own checks of every layout and the five
sign-off configurations, then the flat checks of 2.0 and every self-test.
It took 2 h 59 min of wall time (16.5 GB at most) and ended with exit
status 0. The checkout sat beside the locked limits, so the lock check ran
in every configuration. A first attempt on commit 65c5b31 stopped after
8 minutes, because the top of 2.0 started before 1.0's layout gave it its
pin order; c2408cf fixes that dependency.

2 Results
=========

The verdicts were::

    SIGNOFF PASS gonzalesa_det: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS gonzalesa_det_erasure: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS gonzalesa_det_1g25: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS gd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS gonzalesa_det_3e: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each record check compared its run with the rows of ``signoff.csv`` and
passed, the 2.0 levels against R20's rows. The final DEF, netlist and GDS of
1.0, 1.1 and 1.2 are byte for byte those of the released layouts, and
those of both 2.0 levels, the engine's LEF and Liberty included, byte for
byte those of R20 in the project's checkout; the 2.0 GDS now carry zeroed
date stamps, so they compare too. The flat timing of 2.0 passed 261 of 261
items with the same figures as R20 (setup +20.3 ps at SS, hold +8.2 ps at
FF), the stall and branch-metric report 106 of 106, and the drop sum 12 of
12. An excerpt of the five reports is kept in ``r21_release_report.txt``.

3 Not run here
==============

The checkout is older than the commits that add the 2.0 views check
(``top3e-check-views``), the 2.0 mutant proofs and their self-test to
``make signoff``, and free SRAM read words to the 1.0 and 1.1 pair proofs.
Those targets were run in the project's checkout on the same layouts and
sources, and passed (exit 0).
