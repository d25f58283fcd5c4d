..
   ----------------------------------------------------------------------------
   r08_clean_rebuild.rst
   Clean rebuild with the pair proofs in make signoff
   ----------------------------------------------------------------------------

======================================
R08 Clean rebuild with the pair proofs
======================================

After the pair proofs of mutants 22 and 30 joined ``make mutant-proofs``,
and so ``make signoff``, a clean checkout of commit 2c43dbc, with no build
folder, was rebuilt with ``make signoff THREADS=8 CHECK_THREADS=4`` on a
machine that had replaced the one of runs R06 and R07. It took 62 minutes
of wall time. Synthesis, the flow to GDS, the ECO stage, the own checks
(floorplan, SLVT, bump sources and table, clock-pin slew at every corner
and mode, routing reports, equivalence, capture-mode equivalence, the
twelve pair proofs and the two miter proofs of the surviving mutants, scan
shift, four-state start) and the views all passed, and the sign-off command
gave::

    SIGNOFF PASS gonzalesa_det: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Its record check compared the run's figures with ``signoff.csv`` of run R06
and passed 17 of 17. Every one of the 15 recorded figures is equal to
R06's, among them setup slack +84.454 ps at SS, hold slack +6.05 ps at FF,
119.62 mW and 82,688 synthesized cells, and the static drop is again 1.35%
on VDD and 1.46% on VSS. The global router's overflow before detailed
routing was 84 tracks, as in R06. An excerpt of the report is kept in
``r08_clean_rebuild_report.txt``.

The lock check had nothing to compare in that checkout, for the reason
given in run R07, and its line is left out of the excerpt. The run did not apply the release bars (``--release``), which the
command takes only in a run of its own, and nothing was recorded with
``--record``. The final DEF of this run was not compared byte for byte with
R06's, whose build folder was lost with the old machine; the figures above
are the comparison.
