..
   ----------------------------------------------------------------------------
   r06_grid_fix_signoff.rst
   Sign-off run with the corrected M7 grid
   ----------------------------------------------------------------------------

==============================
R06 Corrected M7 grid
==============================

After run R05 the M7 straps were found not to be as the grid script meant:
the strap count of each column's call counts pairs, and the script asked for
twice the pairs, so each column's pattern ran on past the next band beside
the next column's own straps (28 VDD and 39 VSS straps on M7). The script
now asks for the column's pairs only, which gives 28 straps of each rail,
about 6.75 um apart in pairs, none in a band. The layout of commit 88347f2
was then run through ``make signoff SIGNOFF_ARGS=--record``. The verdict
was::

    SIGNOFF PASS gonzalesa_det: 29 passed; not applicable: frozen, antenna, levels, faults, record

An excerpt of the report is kept in ``r06_signoff_report.txt``.

1 Clock slew of the redrawn layout
==================================

The first rebuild with the corrected grid placed and routed differently,
and the own clock check read two trunk buffer inputs over the 60 ps
clock-pin limit at SS::

    clkbuf_2_0__f_clk/A                    60.0   64.6   -4.6 (VIOLATED)
    clkbuf_2_1__f_clk/A                    60.0   60.8   -0.8 (VIOLATED)

One buffer drove both over a trunk wire of about 140 um, which the tree
builder had judged on placement estimates. An aim of 50 ps at every node
of the tree changed nothing, because the estimate already met it. Limiting
the distance between the cells of the tree to 60 um splits such wires. The
worst clock-pin slew is now 53.7 ps at SS, and the ECO stage found nothing
to repair.

2 Before and after
==================

The figures below compare R05 (commit e33b65b) with this run (report.json
of each run, IR drop from each rail's log).

=================================  ==============  ==============
Figure                             R05             R06
=================================  ==============  ==============
Verdict                            PASS            PASS
Setup slack, SS (ps)               +84.6           +84.5
Hold slack, worst corner (ps)      +5.4 (FF)       +6.1 (FF)
Static IR drop VDD / VSS           1.41% / 1.33%   1.35% / 1.46%
M7 straps VDD / VSS                28 / 39         28 / 28
Clock-pin slew at SS, own check    57.0 ps         53.7 ps
Clock skew / port skew (ps)        33.5 / 11.1     40.6 / 19.3
Power, workload (mW)               119.9           119.6
Global route overflow (tracks)     129             84
Router and DRC violations          0 / 0           0 / 0
Cell area (um2)                    14,976          14,972
SLVT share of cells                0.5%            0.3%
=================================  ==============  ==============

The own checks passed on the same layout, as in R05. The stall and
branch-metric path report passed its 104 items, with worst setup +81.5 ps
(from ``llr_ready``, SS) and worst hold +12.5 ps (stall into the SRAM pins,
FF). The reports and pictures in runs/ were made again from this run.

3 Unchecked and thin
====================

Hold at FF is +6.1 ps, and the other points of R05's list stand: power
and drop rest on the abstract, typical-only SRAM views, and the same four
mutants of the draw survive.
