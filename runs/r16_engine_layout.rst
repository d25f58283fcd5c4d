..
   ----------------------------------------------------------------------------
   r16_engine_layout.rst
   First layouts of release 2.0's engine level
   ----------------------------------------------------------------------------

==============================
R16 Engine layouts
==============================

The engine level was laid out twice with its own flow (8 threads,
about two minutes to GDS each) and timed on its routed parasitics, one
corner a session, with ``constraints/gd_engine_func.sdc``.

R16a, at the first outline of 207.360 by 55.080 um, routed clean and met
every corner, but its views failed at the top. The top's global router
found no access point on any of the 423 signal pins of each engine
(DRT-0073). The abstract closed M3 and M5 over the whole outline, the pin
columns included, and the M6 pins were 0.07 um long, too short for a via to
land. A copy with M3 and M5 opened at both edges gave the M4 pins access but
left the 172 M6 pins of each engine without. The same layout also showed
that three engines 55.080 um tall take the full core height, so the top's
west and east halves would meet only in the core's margins.

The fix moved the pins to 0.36 um in length and kept a strip along each pin
edge free of every other engine metal from M3 to M7 (routing blockages in
the engine, straps stopped short of it). With M3, M5 and M7 open in the
strip but M4 and M6 closed to one pitch around each pin, every pin got
access points but the test route left about 1,900 violations at the edge,
because the M4 pins had no access along their own track. The abstract now
leaves the strips open on all five layers. R16b is the present layout: the
same pins and strips at the height of 53.460 um (198 rows), which leaves a
channel of 4.9 um under the three engines at the top, and pins placed
strictly in list order, which an earlier run at this height broke for 36 pins beside
the M6 straps.

The table below gives the figures (logic cells without tap cells, area of
cells over the core less the alpha pair and its halo).

=====================  ============  ============  ============
Figure                 R16a          R16b
=====================  ============  ============  ============
Outline (um)           207.36 x      207.36 x
                       55.08         53.46
Logic cells            38,541        38,881
Use of free area       62.4%         65%
Setup, SS (ps)         +82.7         +73.5
Setup, TT / FF (ps)    +205.6 /      +189.1 /
                       +246.0        +228.7
Hold, FF (ps)          +10.3         +10.9
Router violations      0             0
SLVT share             0.5%          0.2%
Clock insertion, SS /  241.4 /       250.4 /
TT / FF (ps)           180.4 /       186.0 /
                       146.1         150.1
=====================  ============  ============  ============

Legalization moved cells by 0.2 um on average and 9.6 um at most, and the
worst SS path is an adder chain of the LLR unit that loses about 52 ps to
clock skew. The placer put the forward lane and recursion in the south
half of the row, the backward ones in the north, the reversal buffer
between them and the LLR unit in the north-east, and that met the clock, so
no placement guides were added.

make engine-pin-access places the R16b abstract as the top does and routes
a buffer to each of its 464 pins: every pin gets access points (7,302) and
the nets route with no violation. The abstract of R16a fails the same test.

Not run on these layouts: the sign-off command, a KLayout DRC of the GDS
and the drop analysis.
