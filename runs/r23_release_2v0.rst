..
   ----------------------------------------------------------------------------
   r23_release_2v0.rst
   Release run of release 2.0 with every earlier release
   ----------------------------------------------------------------------------

=====================================================
R23 Release run of 2.0, all five configurations
=====================================================

1 Run
=====

A clean checkout of commit 231e621, with no build folder, was built and
signed off with ``make -j3 signoff SIGNOFF_ARGS=--release`` (eight flow
threads, six sign-off threads, the defaults). It rebuilt the 1.0 layout
with its repair round, the 1.1 ECO, the 1.2 layout, both levels of 2.0
with their ECO stages and the engine's views, ran the own checks of every
layout, the five sign-off configurations with the release bars, the flat
checks of 2.0 and every self-test. It took 3 h 21 min of wall time and
ended with exit status 0. The checkout sat beside the locked limits, so
the lock check ran in every configuration. No other build or check ran on
the machine during the run.

2 Results
=========

The verdicts were::

    SIGNOFF PASS gonzalesa_det: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS gonzalesa_det_erasure: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS gonzalesa_det_1g25: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS gd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gonzalesa_det_3e: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every configuration ran with ``--release``, so nothing could stay open, and
each record check compared the run with the rows of ``signoff.csv`` and
passed: 1.0, 1.1 and 1.2 against their release rows, the engine against
R20's and the top against R22's. Both 2.0 levels passed their outline
goals (die area 11,085 um2 and 56,226 um2). The main figures are given
below.

====================  ===========  ===========  ===========  ===========  ===========
Figure                1.0          1.1          1.2          2.0 engine   2.0 top
====================  ===========  ===========  ===========  ===========  ===========
Setup slack at SS     +84.5 ps     +84.5 ps     +29.4 ps     +5.4 ps      +45.5 ps
Hold slack at FF      +6.1 ps      +6.1 ps      +9.0 ps      +8.3 ps      +8.2 ps
Static drop, worst    1.46%        1.46%        1.49%        0.50%        1.20%
Power                 119.6 mW     119.3 mW     124.1 mW     25.9 mW      140.6 mW
====================  ===========  ===========  ===========  ===========  ===========

The final DEF, netlist and GDS of 1.0, 1.1 and 1.2 are byte for byte those
of the released layouts. Those of the engine, with its SPEF, LEF and
Liberty, are byte for byte R20's, and those of the top, with its SPEF, are
byte for byte R22's, in the project's checkout. The flat timing of 2.0
passed 261 of 261 items with R22's figures (setup +22.0 ps at SS, hold
+8.1 ps at FF), the stall and branch-metric report 106 of 106, and the drop
sum 33 of 33 with the same table as R22 (worst sum 1.308%). The views
check of 2.0 passed 12 of 12 against ``views/2v0/``, and the top's
equivalence, capture, scan shift and four-state checks, which R22 had not
run, passed on the R22 layout. An excerpt of the five reports is kept in
``r23_release_report.txt``.

3 Not run here
==============

Every target of ``make signoff`` ran. The block-level checks that the
sign-off command does not make for this kit (a device-level LVS deck,
antenna rules) are not made here either, as in every earlier release.
