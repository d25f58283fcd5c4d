..
   ----------------------------------------------------------------------------
   r11_grade_measure.rst
   Release 1.0 layout timed at the 1.25 GHz grade's clock
   ----------------------------------------------------------------------------

====================================================
R11 Release 1.0 layout at 0.8 ns
====================================================

1 Run
=====

Before any layout of the 1.25 GHz grade, the routed layout of release 1.0
(the hand-off of R08 and R10, whose DEFs are byte-equal) was timed with the
grade's functional constraints, in which only the core clock period
differs (800.0 ps). ``make grade-measure-1v0`` read the routed netlist and
the parasitics that the sign-off command had extracted from that layout for
each corner, and counted the endpoints below zero by the unit of their
start and end points (scripts/grade_measure.tcl). Depth is the largest
number of cells between the two registers of any failing path of the row.
The checkout was at commit 8e69186 with the measurement script uncommitted.

2 Result
========

Setup at SS fails on 189 endpoints, by up to 18.0 ps (TNS -1162.8 ps).
Hold at FF keeps +6.1 ps, as at 0.9009 ns, and setup at FF has +128.7 ps.
The failing endpoints by unit are listed below.

=====================================================  =========  ==========  =====
Start unit and end unit                                Endpoints  Worst (ps)  Depth
=====================================================  =========  ==========  =====
``llr_ready`` port to u_output (skid buffer entries)   143        -18.0       12
u_llr to u_llr (cost differences)                      6          -17.0       21
u_forward_acs to u_forward_acs                         9          -8.5        15
u_reversal to u_backward_bm                            1          -5.9        14
engine control to u_backward_acs                       10         -4.9        22
engine control to u_forward_acs                        18         -4.5        17
u_forward_bm to u_forward_bm                           1          -1.2        18
u_alpha_store to u_llr                                 1          -0.2        18
=====================================================  =========  ==========  =====

The worst path runs from the ``llr_ready`` pin through 12 cells to
``u_output.entry[1][9]``. It takes 275.5 ps from the pin to the entry's D
pin, where about 258 ps remain once the capture clock's early arrival
(249.1 ps against a launch reference of 287.9 ps), the uncertainty and the
setup time are counted::

     1    0.8   10.0    2.4  740.3 ^ llr_ready (in)
     1    1.3    9.6   16.0  756.3 ^ input190/Y (BUFx3_ASAP7_75t_SL)
     ...
     3    6.6   20.8   39.9  900.3 v _134806_/Y (OR2x6_ASAP7_75t_L)
    42   24.6   43.5   39.4  939.7 v rebuffer4812/Y (BUFx6f_ASAP7_75t_L)
     1    1.2   22.1   65.3 1005.0 v _145192_/Y (OA33x2_ASAP7_75t_L)
     1    0.6   26.2   10.7 1015.7 ^ _145193_/Y (OAI21x1_ASAP7_75t_L)
                            -18.0   slack (VIOLATED)

3 Decision
==========

Every failing path is within 18 ps, a few percent of the period, and only
185 of some 17,800 registers are involved. The engine paths are adder and
comparison chains of 14 to 22 cells that a faster synthesis and repair
at the new clock can shorten. The ready path already starts with SLVT
cells, and loses most of its time behind one buffer that drives 42 entry
multiplexers. The grade is therefore laid out afresh at 0.8 ns with
release 1.0's flow. The late select of the ready path, in which
``llr_ready`` drives only the last multiplexer before each entry and
pointer flop, is made only if that layout leaves the path from the pin
above its budget of 270 ps.
