..
   ----------------------------------------------------------------------------
   r02_first_layout.rst
   First layout of the two-engine block
   ----------------------------------------------------------------------------

==============================
R02 First layout
==============================

The two-engine netlist was taken from synthesis to routed views with the
project's floorplan, power grid, scan and clock scripts (flow at commit
91dbfac on a copy of the RTL taken at 07:05, 8 threads, about 2.5 minutes
from RTL to views). Three changes decided during these runs are recorded
here.

1 Scan chain order
==================

The first stitch ordered each chain by location alone. Hold repair then
inserted 18,628 buffers, most of them on scan-in links between flops on
different gated clock branches, whose clock arrivals differ by the gate's
delay. Ordering each chain by clock gate first and by location inside a
gate's group cut hold repair to about 4,600 buffers.

2 SRAM clocks
=============

With the macro clock pins left off the register tree, each macro was
clocked 118 ps after the mean register arrival, with a 162 ps slew, and hold
repair in front of the macro inputs grew by about 6,000 buffers. The clock
script now sizes each macro's clock gate up and moves it up the tree until
the macro lies within -38 to +20 ps of the mean register arrival.

3 Power grid
============

The flow's own drop estimate, with every M9 strap as a source, read 13.7%
with the first mesh. Denser M7 strap pairs in every free column and M5 and
M6 straps at half the pitch brought it to 2.74% on VDD and 2.50% on VSS at
176 mW. That estimate is not the sign-off model of bumps at a 40 um pitch.

4 Figures
=========

The results of the runs are given below (flow reports, SS corner unless
stated).

=====================================  ==============  ==============
Figure                                 Two engines     Three engines
=====================================  ==============  ==============
Die (um), 2:1, 62% at floorplan        295.92 x 147.96 335.34 x 167.67
Placed WNS / TNS, ideal clocks (ps)    +36.8 / 0       -1.1 / -2.0
After tree, setup / hold (ps)          +92.5 / +26.9   +36.6 / +20.2
Tree latency, skew (ps)                280-304, 24     301-322, 20.5
Hold buffers                           3,633           5,148
Router violations                      0               0
Global-route overflow (tracks)         104             175
Final worst setup slack (ps)           +65.6           +42.3
SLVT share of cells                    3.1%            2.2%
=====================================  ==============  ==============

Still open after these runs: 15 to 23 clock pins over the 60 ps slew limit
that the SDC sets on clock paths (the moved macro gates, some tree buffers
and reversal-buffer gates), and the drop under the sign-off feed model.
The worst placed path of the three-engine runs was the forward squarer
(``distance_lower_q`` to ``square_lower_q``), which swung between -57 and
+70 ps from run to run; with two engines the placed WNS is positive.
