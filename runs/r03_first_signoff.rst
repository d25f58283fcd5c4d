..
   ----------------------------------------------------------------------------
   r03_first_signoff.rst
   First whole sign-off run of the routed block
   ----------------------------------------------------------------------------

==============================
R03 First sign-off
==============================

The layout of commit 26b7a48 (two engines, routed with 0 router violations)
was run through every check of the sign-off command in one run
(``signoff run signoff/gonzalesa_det.toml -j 6``, 26 minutes, peak about
20 GB). The verdict was SIGNOFF FAIL: 20 checks passed, and nine failed.

1 What passed
=============

Timing passed in both modes at every corner, with extracted parasitics and
5% OCV. The main figures are given below (report.json of the run).

===============================  ===========  ===========  ===========
Figure                           SS           TT           FF
===============================  ===========  ===========  ===========
Setup slack, func (ps)           +91.1        +184.7       +233.6
Hold slack, func (ps)            +24.2        +14.5        +8.5
Setup slack, shift (ps)          +723.2       +780.1       +813.1
Clock arrival, clk (ps)          275.2        205.9        167.0
===============================  ===========  ===========  ===========

Clock skew was 43.4 ps, port-register skew 21.4 ps, and the clock-pin slew
at the typical corner 32.3 ps. Routing, DRC (0 judged markers; 57,009 stock
markers in rules that stock blocks break too), LVS, placement, grid, macros,
electrical, sdc, constrained, exceptions, clocks, corners, bench, coverage
(98.6% lines, 97.1% branches), mutants (90% and 90%), size (82,636 logic
cells) and the throughput goal (100%) passed.

2 What failed
=============

Eight checks could not read the final netlist::

    ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the
    same name was already created

The scan-enable buffer tree named each buffer after the net it drives.
That stopped gatesim on the final netlist, equiv, rtl, structure,
crossings, power and ir, and parasitics failed on the same 1,170 nets
(their parasitics could not be annotated). The fix is distinct instance
and net names in the scan script. The ninth, record, needs a first
``--record`` run.

The mutant draw left five survivors, each to get a better test.
