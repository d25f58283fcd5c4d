..
   ----------------------------------------------------------------------------
   r04_second_signoff.rst
   Second whole sign-off run, after the scan and clock fixes
   ----------------------------------------------------------------------------

==============================
R04 Second sign-off
==============================

The layout of commit 93604fa (scan-enable buffers named apart from their
nets, macro clock gates placed at their pins before the tree) was rebuilt
with ``make own-checks check-route eqcheck scan-shift xcheck`` and run
through every check (``signoff run signoff/gonzalesa_det.toml -j 6
--record``, 32 minutes). The verdict was SIGNOFF FAIL with 27 checks passed
and one failed::

    FAIL  structure    5 of 6 items passed
          fail unread_input: 27 unread inputs not listed under [[allow]]
          what = "unread_input": penable, pwdata[10], ...

1 Cause and fix
===============

The APB slave starts an access on ``psel`` and answers only after the
access phase has begun, so it never reads ``penable``, and no register is
wider than six bits, so ``pwdata[31:6]`` is unread. Both are the design's
intent and are now listed under ``[[allow]]`` with that reason. A run of
the structure check alone then passed (7 of 7 items).

2 Before and after
==================

The figures below compare the first sign-off (R03, commit 26b7a48) with this
one (report.json of each run).

=================================  ==============  ==============
Figure                             R03             R04
=================================  ==============  ==============
Checks failed                      9               1 (structure)
Setup slack, SS (ps)               +91.1           +91.1
Hold slack, worst corner (ps)      +8.5 (FF)       +7.2 (FF)
Clock skew / port skew (ps)        43.4 / 21.4     38.3 / 9.8
Clock-pin slew at TT (ps)          32.3            32.8
Static IR drop VDD / VSS           not run         1.68% / 1.98%
Power, workload (mW)               not run         119.5
Gate-level simulation              not run         22 of 22
Equivalence, RTL match             not run         pass, pass
Mutants caught, all / control      90% / 90%       93.3% / 90%
=================================  ==============  ==============

The project's own checks passed on the same layout: floorplan (62.00% of a
42,893 um2 core, 2.000:1, 18 macros in N/FN/S/FS, 255 pins on their sides,
33.5% of M7 tracks reserved with no signal wire in the bands, signals on M2
to M7, 16 chains), SLVT 0.6% of cells, clock-pin slew at most 58.2 ps at SS
in both modes (limit 60 ps), routing reports (0 violations, setup +86.0 ps,
hold +8.1 ps in the flow's own extraction), equivalence of the routed
netlist with the RTL (22 s), scan shift through all 16 chains, and the
four-state start with no unknown control output.

3 Unchecked and thin
====================

The VSS drop of 1.98% leaves 0.02 points to the 2% limit. The SRAM power is
the 3.5 mW per macro that the specification gives, not a characterized
figure, so the drop and the power are estimates, and paths that touch the
macros rest on their typical-only timing view. The equivalence proof holds
scan_en and test_mode at 0; shift is covered by the scan simulation, and
capture with test_mode at 1 is neither proved nor simulated.
