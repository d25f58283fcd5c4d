..
   ----------------------------------------------------------------------------
   r22_top_grid.rst
   Top grid and bump feed of release 2.0
   ----------------------------------------------------------------------------

=====================================================
R22 Top of release 2.0 with a denser mesh, bump-fed
=====================================================

1 Cause
=======

Two gaps in the drop figures of R20 were found while the drop sum was
given a bound for the engine's M7 straps (specification, section 14.5).

The top's sign-off configuration listed no power sources, so its drop
analysis fed every M9 strap over its whole length. Release 1.0 feeds each
rail at its bumps. Fed at release 1.0's bump pattern on this die, the
signed-off R20 top dropped 2.09% on VDD and 1.66% on VSS, against 2%, at a
clock buffer west of the engines (``signoff run --only power,ir`` on the
R20 layout with the bump points added)::

    fail drop/VDD: 2.0874 % (at most 2), 14.6 mV at clkbuf_leaf_0_clk (63.936, 89.91)

The engine's analysis feeds its M7 straps over their whole length too,
while the top feeds them only where its M8 straps cross them. With M8 every
20 um per rail, copy 0 on VDD and copy 1 on VSS met only two M8 straps of
their rail along the engine's 53 um, and the new strap bound of the drop
sum reached 1.351% of the supply. Bump-fed, the top's drop at the engines'
pins was up to 1.443% (limit 1.3%), and the sum up to 3.294% (limit 2.0%).

2 Change
========

M8 and M9 straps are already 2 um wide, the most that the rules allow, so
the top's mesh takes twice the straps: each rail every 10 um on both
layers, the rails interleaved every 5 um (``flow/top3e/pdn.tcl``). Each
engine strap is now fed at five or six points, and each bump pad covers at
least one M9 strap of its rail. The configuration lists the bump feed
points, written by ``scripts/power_sources.py`` from the floorplan (32 bumps
on each rail, 320 points on VDD and 160 on VSS), and ``make
derivative-bumps`` holds them and ``doc/bump_map_3e.rst`` to the final
layout. The top was rebuilt from its floorplan with ``make top3e-eco``, and
its views with ``make top3e-views``. The engine did not change.

Signals route on M2 to M7, so no signal wire moved for the mesh, but the
placer saw a different floorplan database and placed the top again; the
ECO stage tuned the engines' clock feeds on the new wires.

3 Results
=========

The top was signed off with ``--record`` (its row of ``signoff.csv``
renewed), and the flat timing, the stall and branch-metric report, the
drop sum, the layout checks and the views check were run on it with the
engine's R20 run. The figures before and after are given below.

==================================  ====================  ====================
Figure                              R20                   R22
==================================  ====================  ====================
Top verdict                         SIGNOFF PASS          SIGNOFF PASS,
                                                          29 passed
Top drop, VDD / VSS                 1.26% / 1.10% fed     0.92% / 1.20%,
                                    along M9; 2.09% /     bump-fed
                                    1.66% bump-fed
Top's drop at the engines' pins     1.443% bump-fed       0.724%
Engine strap bound, worst           1.351%                0.291%
Drop sum, worst copy and rail       3.294% bump-fed       1.308% (VSS, copy 1)
Top setup at SS / hold at FF        +54.9 / +8.3 ps       +45.5 / +8.2 ps
Flat setup at SS / hold at FF       +20.3 / +8.2 ps       +22.0 / +8.1 ps
Engines' registers against the      -2.6 to +1.3 ps SS,   -3.6 to -2.0 ps SS,
top's mean                          -2.6 to +5.2 ps FF    -3.2 to +3.8 ps FF
Flat timing, acceptance             261 / 106 passed      261 / 106 passed
Power, sustained workload           140.5 mW              140.6 mW
Views, worst input hold at FF       2.3 ps                12.5 ps
==================================  ====================  ====================

The drop sum passed all 33 of its items. Its table for R22 is::

    copy                     rail   pins     top  straps  engine     sum
    g_engine[0].u_engine     VDD       1   0.443   0.291   0.501   1.235
    g_engine[0].u_engine     VSS       1   0.547   0.130   0.456   1.134
    g_engine[1].u_engine     VDD       1   0.380   0.125   0.501   1.006
    g_engine[1].u_engine     VSS       1   0.724   0.128   0.456   1.308
    g_engine[2].u_engine     VDD       1   0.539   0.113   0.501   1.152
    g_engine[2].u_engine     VSS       1   0.223   0.184   0.456   0.863

The layout checks (floorplan of both levels, SLVT 10.0% at the top and
4.1% over all levels, clock, bumps) and ``make top3e-check-views`` (12 of
12) passed.

4 Not run here
==============

The top's own checks that read its netlist (equivalence, capture, scan
shift, the four-state test) were not run on R22 before the release run,
which runs them; the chain check (``make top3e-scan-check``) was, and found
the 16 chains as planned with R20's lengths. The engine's sign-off is
R20's, since the engine did not change, and a ``--release`` run of the
engine's R20 layout passed (SIGNOFF PASS, 29 passed, goals 2 of 2, record
16 of 16).

The layout was built from the working tree of commit e599fb2 with the
mesh change, which was then committed unchanged as 6e1b2f1; the flat
reports name e599fb2, the commit checked out when they ran. In the flat
run the top's share of ``fwd_tag`` at engine 2 is 616.8 ps against its
620 ps budget (R20: 586.1 ps), the closest of the engine pin budgets.
