..
   ----------------------------------------------------------------------------
   r10_release_1v1.rst
   Release run of 1.0 and 1.1 from a clean checkout
   ----------------------------------------------------------------------------

==============================================
R10 Release run of releases 1.0 and 1.1
==============================================

1 Run
=====

A clean checkout of commit 69cc96a, with no build folder, was built and
signed off with ``make -j3 signoff THREADS=8 CHECK_THREADS=5
SIGNOFF_THREADS=8 SIGNOFF_ARGS=--release``. It rebuilt the 1.0 layout and
its repair round, ran the erasure ECO on that database, the own checks of
both layouts and both sign-off configurations with the release bars. It
took 71 minutes of wall time.

A first attempt, on a clean checkout of commit b113186, was stopped.
Its 1.0 sign-off failed ``rebuilt``, because the pattern
``views/gonzalesa_det_*.lib`` of the 1.0 configuration also matched the 1.1
Liberty files committed beside 1.0's; they moved to ``views/1v1/`` under
1.0's file names (commit 8762e5b), and both rebuilt checks passed 4 of 4.
A second attempt stopped after five minutes, when two make jobs raced to
make the build folder (fixed in commit 69cc96a). Neither attempt left a
result that this record uses.

2 Results
=========

The verdicts were::

    SIGNOFF PASS gonzalesa_det: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS gonzalesa_det_erasure: 31 passed; not applicable: lock, antenna, levels

The record checks compared each run with its rows of ``signoff.csv``
(R06's for 1.0, R09's for 1.1) and passed 17 of 17 each. Every recorded
figure of 1.0 equals R06's and R08's, and every one of 1.1 equals R09's.
An excerpt of both reports is kept in ``r10_release_report.txt``. The final
DEF of each layout is byte for byte that of the builds in the project's
checkout (the 1.0 layout of R08 and the ECO layout of R09), and so is the
ECO's netlist.

The own checks all passed on both layouts: floorplan and scan, SLVT, bump
map, clock-pin slew at every corner and mode, routing reports, equivalence
of each routed netlist to its RTL (23 s and 24 s) and capture mode (21 s and
22 s), the twelve pair proofs and two miters of the surviving mutants on
each RTL with their self-tests, scan shift through every chain, the
four-state start of each RTL, the 1.1 stall and branch-metric paths (104
passed), and the views of both releases, the 1.1 pins equal to 1.0's.

3 Not run or not compared
=========================

The lock check had nothing to compare in that checkout, which sits where
the locked limits are not found. In the project's checkout, the 1.1
configuration was run with ``--release`` on the layout of R09 and passed
with the lock check included (32 passed). The 1.0 views' manifest holds a
hash of the GDS, which differs on every rebuild: the GDS writer stamps the
date into the library and structure records, and the GDS of this run
differed from R08's in those records only (166 records, every other byte
equal).
