..
   ----------------------------------------------------------------------------
   r15_derivative_first_synthesis.rst
   First synthesis of release 2.0's two levels
   ----------------------------------------------------------------------------

========================================
R15 First synthesis of release 2.0
========================================

Both levels of release 2.0 were synthesized at the SS corner against the
0.9009 ns clock from the patched sources (commit ff7d600, 6 threads, under
ten seconds each). The engine was built alone with
``constraints/gd_engine_flow.sdc``, and the top with ``gd_engine`` as a black
box and release 1.0's flow constraints. The figures come from each run's
results file and FLOW-040 line.

=========================  =========  =========  ==============  =============  ==========
Level                      Cells      Flops      Area (um2)      Plan estimate  Ceiling
=========================  =========  =========  ==============  =============  ==========
``gd_engine``              35,577     6,843      6,706.8         35,700         72,000
``gonzalesa_det_3e`` own   13,880     4,667      11,976.7        15,000         30,000
Whole block                120,611    25,196                     122,000
=========================  =========  =========  ==============  =============  ==========

Area includes the SRAMs (702.24 um2 each) and counts plain flops. With each
flop at the size of its scan twin, the engine holds 5,829.7 um2 of cells and
the top 2,685.4 um2, and the whole block with its twenty SRAMs 34,219 um2,
against 34,140 um2 in the plan. The flop counts match the plan's corrected
figures (about 6,840 and 4,670). The engine met the clock by the tool's
layout estimate with 3 ps to spare. The top's worst slack of -256.6 ps
comes from the black box, whose pins the tool times at guessed fractions of
the period until the engine's Liberty exists.

A second run with the units kept apart (one thread) gives the split below.
Kept hierarchy adds about 3% of cells, so only the shares count. Each
lane and recursion is built twice, once for each direction, and the tool's
names do not say which copy is which.

=============================  =========  ========  ============
Unit                           Cells      Flops     Area (um2)
=============================  =========  ========  ============
Branch-metric lane, copy 1     12,745     2,083     1,843.3
Branch-metric lane, copy 2     12,702     2,083     1,840.6
Recursion (ACS), copy 1        3,441      362       432.3
Recursion (ACS), copy 2        3,434      361       431.6
Reversal buffer                2,331      1,431     545.2
LLR unit                       836        117       110.1
Alpha store, with 2 SRAMs      684        251       1,491.0
Engine control                 456        155       67.9
Reliability store, 6 SRAMs     5,817      2,011     5,158.5
Sample buffer, 8 SRAMs         3,766      1,414     6,162.2
Core registers                 1,534      483       236.5
Output unit                    1,352      429       214.9
Input writer                   1,194      240       162.9
APB slave                      199        59        28.2
Sequencer                      125        27        16.5
Reset synchronizers            12         4         1.6
=============================  =========  ========  ============

The outline of section 14.3 of the specification follows from these
figures. The whole block at 62% needs a core of 55,193 um2, which gives a
core of 333.180 by 165.510 um (613 rows) and a die of 335.340 by
167.670 um. The engine's row was then sized from what the macro columns
leave (207.360 by 55.080 um), about 60% of its free area, against 55% in
the plan, because the eight sample macros need three columns when a column
of four would be 168 um tall.

Not run here: any layout. The units' run counts the engine's control flops
as the engine's flops less its units'.
