..
   ----------------------------------------------------------------------------
   r07_release.rst
   Release run of 1.0 from a clean checkout
   ----------------------------------------------------------------------------

==============================
R07 Release 1.0
==============================

A clean checkout of commit 55ad59f, with build/ empty, was rebuilt from
the RTL with ``make signoff``: synthesis, the flow to GDS, the ECO stage,
the own checks (floorplan, SLVT, bump sources and table, clock-pin slew at
every corner and mode, routing reports, equivalence, scan shift, four-state
start) and the views all passed. The sign-off command refused to apply the
release bars and write the record in one run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so it was run again in the same checkout as ``signoff run
signoff/gonzalesa_det.toml -j 6 --release``, which compares the figures with
``signoff.csv`` of run R06. The verdict was::

    SIGNOFF PASS gonzalesa_det: 29 passed; not applicable: lock, frozen, antenna, levels, faults

An excerpt of the report is kept in ``r07_release_report.txt``. The record
check passed 17 of 17 figures against R06.

1 Reproduction
==============

The final DEF and netlist of the clean build are byte for byte those of
run R06, and every timing, power and drop figure of the report equals
R06's. The README's figures therefore hold for the release.

2 Not run
=========

The lock check had nothing to compare in that checkout, which sits where
the locked limits are not found, so it reported not applicable; its line is
left out of the excerpt. It passed on the project's own checkout after
the limits were copied (commit c9a5281), and the limits file has not
changed since. The capture proof and the mutant proofs were added to
``make signoff`` after this checkout; they were run on the same layout in
the project's checkout (runs/capture_and_mutants.rst).
