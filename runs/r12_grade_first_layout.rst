..
   ----------------------------------------------------------------------------
   r12_grade_first_layout.rst
   First layouts of the 1.25 GHz grade
   ----------------------------------------------------------------------------

====================================================
R12 First layouts of the 1.25 GHz grade
====================================================

1 Runs
======

The grade was built from the 1.1 sources with release 1.0's flow and
settings, the core clock at 800.0 ps, and 1.0's die and core given to the
floorplan (``make grade-eco``, eight threads). Two synthesis settings were
tried on the same flow, in the checkout of commit 8e69186 with the grade's
make rules uncommitted. Each ran from RTL to the repair round in under four
minutes. R12a used synthesis at its default effort, as release 1.0 does.
R12b used the higher effort, which also builds at the default effort and
keeps the faster netlist. R12a was then timed by the sign-off command
(``--only slack,electrical``). Cells are given as synthesis counts them;
the sign-off command counts 82,336 in R12b's netlist.

================================  ============  ============
Figure                            R12a          R12b
================================  ============  ============
Cells, synthesis count            83,234        82,354
Synthesis estimate                -30 ps        -20 ps
WNS after placement, ideal clock  -73.3 ps      n/a
Setup at SS, flow (repair round)  +17.0 ps      +22.5 ps
Hold at FF, flow                  +8.7 ps       +9.3 ps
Global route overflow             20 tracks     86 tracks
Router violations                 0             0
Setup / hold, sign-off command    +19.1 / +8.9  not run
================================  ============  ============

2 Ready path
============

After placement the worst paths were adder chains in the backward
add-compare-select units, where an FAx1 drove 7 fF at a 253 ps slew; the
repair after the clock tree sized them, and the ready path became the worst
path of the routed layout. In R12a it takes 237.3 ps from the ``llr_ready``
pin to the D pin of ``u_output.entry[0][50]``, against its budget of
270 ps, with SLVT input buffering and two hold buffers on the way::

     1    1.1   10.9    3.0  761.1 v llr_ready (in)
     3    2.2    9.9   18.1  779.2 v input235/Y (BUFx4f_ASAP7_75t_SL)
     ...
     1    0.6    9.3   20.7  998.4 ^ hold11175/Y (BUFx2_ASAP7_75t_L)
                            15.5   slack (MET)

Sizing and SLVT drivers therefore meet the budget, and the late select of
the ready path is not made. The grade's RTL is the 1.1 RTL unchanged.

3 Pins
======

Both layouts kept 1.0's die, core and macro places, but the pin placer put
110 of the south edge's pins (clocks, resets, APB and scan) at other places,
since it follows the cells that each pin serves. The floorplan check against
1.0's layout found them (``floorplan/same_pins``, 110 of 257 pins), and the
grade's LEF differed from 1.0's. flow/pins.tcl now fixes every signal pin
at the layer, shape and place of a reference layout where the build names
one, and the grade names 1.0's hand-off DEF (commit 02042c2). Release 1.0,
rebuilt from placement with the changed script, gave the same DEF, netlist
and GDS byte for byte.

4 Decision
==========

The grade keeps the higher synthesis effort (5.5 ps more setup at SS in the
flow, 880 fewer cells) and 1.0's pins. Its layout is run R13.
