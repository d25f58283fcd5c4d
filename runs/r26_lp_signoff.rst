..
   ----------------------------------------------------------------------------
   r26_lp_signoff.rst
   Top of release 2.1 and the block's checks
   ----------------------------------------------------------------------------

===================================================
R26 Release 2.1 signed off at both levels
===================================================

1 Top
=====

The top of release 2.1 is release 2.0's routed top of R22, before its ECO
stage, taken through the same ECO stage with the 2.1 engine's views (``make
lp-top-eco``). The stage builds each engine's clock feed again for the
engine's shorter insertion delay and routes only the nets it touched. The
engine LEF is 2.0's, so nothing else of the top moved. The feeds of
engines 1 and 2 came within 2.3 and 9.2 ps of their goals on estimated
wires, and engine 0's, fed from the third source net with four stages,
within 14.4 ps. The flat timing below holds the result. The stage's route
check found no router violation, +37.6 ps of setup and +7.9 ps of hold in
the flow's extraction.

The engine (R25d) and then the top were signed off whole with ``--record``
(excerpt in ``r26_lp_signoff_report.txt``). The top's [frozen] table holds
its ports, pins, pin order and outline against 2.0's hand-off layout, and
all four items passed. Its power counts each engine copy at 24.05 mW.

2 Block checks
==============

The flat timing, the stall and branch-metric report and the drop sum ran
on the two sign-off runs (``make lp-flat-timing lp-acceptance
lp-drop-sum``), and the power report against 2.0's runs (``make
lp-power-report``). The table below compares the figures with release
2.0's (R20 engine, R22 top).

=========================================  ===================  ===================
Figure                                     2.0                  2.1
=========================================  ===================  ===================
Engine sign-off                            PASS, 25.883 mW      PASS, 24.049 mW
Top sign-off                               PASS, 140.560 mW     PASS, 135.066 mW
Power goals (engine, top)                  none                 24.09, 135.19 mW
Block standard cells                       53.627 mW            48.146 mW (-10.2%)
Flat timing                                261 of 261           264 of 264
Flat setup SS / hold FF                    +22.0 / +8.1 ps      +49.3 / +8.1 ps
Top's largest share at an engine pin, SS   616.8 ps (fwd_tag)   590.0 ps (cyc[2])
Engine insertion in the block, SS          263.7 ps             240.8 ps
Stall and branch-metric report             106 of 106           148 of 148
Lane stage 1 setup, flat SS                +79.4 ps             +76.4 ps
Drop sum                                   33 of 33             33 of 33
Top drop, worst rail                       1.20%                1.20%
=========================================  ===================  ===================

The 148 items of the stall and branch-metric report include 42 new ones,
the lane's three stages at SS and FF. The insertion lines compare each
engine copy with the same copy in 2.0's own runs, measured in the same
session.

3 Saving
========

Of the 5.482 mW saved over the block, 5.490 mW come from the three engines
and the top's own cells take 0.009 mW more (its new clock feeds). By kind,
over the block, logic fell by 2.899 mW, the clock trees by 1.488 mW, setup
repair buffers by 0.683 mW and flops by 0.402 mW, while the buffers at the
engines' input pins added 0.037 mW. The sign-off power counts no glitches,
so glitch power is in neither release's figure nor in the saving.

4 Not done
==========

The 2.1 top's hand-off views were not written here; the clean-clone run
of make lp-signoff is R28. The goals are met narrowly (engine
0.04 mW, top 0.12 mW); the recovery's margin of 20 ps over the worst slack
leaves slack unspent on paths between 45 and 73 ps, which a tool that kept
partial results would take.
