..
   ----------------------------------------------------------------------------
   r17_first_flat_timing.rst
   First flat timing of release 2.0 and the engine's pin budgets
   ----------------------------------------------------------------------------

=====================================
R17 First flat timing of both levels
=====================================

The first routed top (built on the engine of run R16b) and the engine's
first sign-off run were timed flat with ``scripts/flat_timing.tcl``: both
netlists linked, each engine copy with its own parasitics (``read_spef
-path``), the top's constraints with the level table timed into the
engines' lanes, both modes at SS, TT and FF (2 threads, 37 s for the six
sessions). The top's parasitics were the flow's, one set for all corners,
because the top had no sign-off run yet.

Setup met at every corner (SS +41.6 ps). Hold at FF missed by 0.4 ps at one
endpoint between two top registers, on the flow's typical parasitics. The
crossing paths met everywhere, with at least 33.6 ps of hold at FF, and
each engine copy's mean clock arrival lay 3 to 8 ps from the top's. The
stall and branch-metric report passed its 106 items, the stall reaching the
engines' clock-gate enables with 146 ps to spare.

The pin budgets of the specification's section 14.4 did not all hold. The
table gives the top's share measured at SS against the first budgets.

=============================  ==============  ============  ==============
Pins                           Top's share     First budget  New budget
=============================  ==============  ============  ==============
registered inputs              up to 576 ps    500 ps        620 ps
``fwd_valid`` (enables)        327 to 387 ps   300 ps        420 ps
``scan_in`` (func)             123 to 136 ps   90.1 ps       225.2 ps
=============================  ==============  ============  ==============

The registered inputs and ``fwd_valid`` come from the sequencer, which the
top places in the east beside the stall flop and the engines' ``run`` pins,
while these pins stand on the engine's west edge, so their nets cross the
south channel. The scan inputs are driven by the top's chain registers,
which stand across a channel. The budgets were raised to leave about 40 ps
over the measured shares (``constraints/gd_engine_*.sdc``,
``signoff/gd_engine.toml``, the script's budget table), and the engine was
rebuilt on them (R18). Moving those pins to the east edge would have cost
another round of both layouts, and was left.

Not judged here: the top's parasitics by corner, which came with its
sign-off run (R19).
