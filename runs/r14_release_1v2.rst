..
   ----------------------------------------------------------------------------
   r14_release_1v2.rst
   Release run of 1.0, 1.1 and 1.2 from a clean checkout
   ----------------------------------------------------------------------------

==================================================
R14 Release run of releases 1.0, 1.1 and 1.2
==================================================

1 Run
=====

A clean checkout of commit a40a1e4, with no build folder, was built and
signed off with ``make -j3 signoff SIGNOFF_ARGS=--release`` (eight flow
threads, six sign-off threads, the defaults). It rebuilt the 1.0 layout and
its repair round, the 1.1 erasure ECO on that database and the 1.2 layout
from the 1.1 sources, ran the own checks of the three layouts, and then the
three sign-off configurations with the release bars. It took 134 minutes of
wall time and ended with exit status 0. The checkout sat beside the locked
limits, so the lock check ran in all three configurations.

2 Results
=========

The verdicts were::

    SIGNOFF PASS gonzalesa_det: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS gonzalesa_det_erasure: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS gonzalesa_det_1g25: 31 passed; not applicable: antenna, levels, faults

Each record check compared the run with its rows of ``signoff.csv`` (R06's
for 1.0, R09's for 1.1, R13's for 1.2) and passed 17 of 17. Every recorded
figure equals that of the run it is compared with. The grade's ``frozen``
check found its ports, pins, pin order and outline equal to those of the
1.0 layout that the same run had built. An excerpt of the three reports is
kept in ``r14_release_report.txt``.

The final DEF, netlist and GDS of each of the three layouts are byte for
byte those of the builds in the project's checkout (the 1.0 layout of R08,
the ECO layout of R09 and the grade's layout of R13). The GDS now matches
too, since its date stamps are zeroed. The views checks of 1.1 and 1.2
compared their manifests, GDS hash included, with the committed ones and
passed; ``make signoff`` rebuilds 1.0's views without that check, and the
hash of its GDS equals the one in views/MANIFEST (compared by hand).

The own checks all passed on the three layouts: floorplan and scan (the
grade's die, core, 18 macros and 257 pins equal to 1.0's), SLVT, bump map,
clock-pin slew at every corner and mode, routing reports, equivalence of
each routed netlist to its RTL and capture mode, the pair proofs and miters
of the surviving mutants on the 1.0 and 1.1 RTL with their self-tests, scan
shift through every chain, the four-state start of each RTL, the stall and
branch-metric paths of 1.1 and 1.2 (runs/erasure_acceptance_paths.txt and
runs/1v2_acceptance_paths.txt are the reports of this run), and the views of
1.1 and 1.2, with every pin equal to 1.0's. The mutant draw of
the grade's configuration left the same four survivors (22, 30, 90, 95) as
1.1's, on the same RTL.

3 Not run or not compared
=========================

The mutant proofs were not run on the grade's copy of the sources, which is
the 1.1 RTL that ``make erasure-mutant-proofs`` proves them on. The 1.0
stall and branch-metric report is not part of ``make signoff`` and was not
written again. The SRAM paths, power and drop of every release rest on
typical-only abstract views and are estimates.
