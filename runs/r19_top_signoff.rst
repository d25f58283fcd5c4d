..
   ----------------------------------------------------------------------------
   r19_top_signoff.rst
   Sign-off and flat timing of release 2.0's top level
   ----------------------------------------------------------------------------

==================================
R19 Top sign-off and flat timing
==================================

The top level (``signoff/gonzalesa_det_3e.toml``) was laid out five times
in this run, about five minutes each, and the sign-off command ran on the
last two layouts (10 to 11 threads, about 17 minutes each), twice on the
last.

The first of those runs stopped in its netlist reader::

    ERROR: Cannot add cell `\engine_clock_feed_0_1' because a signal with the same name was already created

The engine clock feeds named each buffer and its output net alike. They
now end in ``_net_N``. The same run failed ``port_buffers`` on ``paddr[8]``,
which repair had left on logic straight from the pin, and the top now keeps
every port buffer as the engine does. The next layout failed three checks
on the engines' scan pins::

    fail drivers: 12 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
    fail macros: 12 of 2343 macro inputs differ from the RTL: g_engine[2].u_engine/scan_in[0], ...

The chain stitching had left each engine's chain output on the net that
synthesis gave it, which carries the port's name, so the written netlist
drove the port twice; it now gets a net of its own. The engines' chain
inputs came from the top's ports in the RTL and from the top's chain flops
once stitched, and an inserted-logic entry cannot name a macro's pins. The
2.0 patch now holds each engine chain input low outside shift
(``scan_in & scan_en``), and the stitching keeps that gate and moves its
data input to the chain, so both netlists give 0 while ``scan_en`` is 0.
The proof against 1.1 held on the new RTL (three proofs, exit 0).

On the last layout every check passed but ``levels``::

    fail gd_engine: build/signoff/gd_engine/report.json says PASS, but changed since: build/3e/rtl/gonzalesa_det.sv

The engine's run (R18) had read the top's RTL as part of its bench before
the gating change, so the engine's configuration was run again on its
unchanged layout (SIGNOFF PASS, 27 passed, every recorded figure equal),
and then the top's, with ``--record``, which ended in **SIGNOFF PASS
gonzalesa_det_3e: 29 passed**. Its figures equal those of the run before,
and are given below.

===============================  ==========================================
Figure                           Value
===============================  ==========================================
Setup slack, SS / TT / FF        +43.6 / +148.2 / +203.8 ps (func)
Hold slack, SS / TT / FF         +23.5 / +13.3 / +7.9 ps
Clock skew, port-register skew   41.4 ps, 10.1 ps (top registers only)
Static drop, VDD / VSS           1.03% / 1.02% (limit 2.0%)
Power, sustained workload        141.4 mW, engines and SRAMs 134.9 mW
                                 (estimate)
Cells, top / all levels          13,831 / 120,455 synthesized
Utilization                      62.3% at the floorplan over the block
Coverage, lines / branches       98.7% / 97.0%
Mutants, all / control           93.3% / 85%, survivors 12, 22, 90, 94, 97
Router violations                0
===============================  ==========================================

Flat timing (``make derivative-flat-timing``) read both sign-off runs'
netlists and parasitics, each engine copy with its own. Setup met at every
corner (SS +13.6 ps over the whole block), the crossing paths met with at
least 42.3 ps of hold at FF, and the level table reached every lane in two
cycles. Four items failed:

- Hold at FF, func and shift, -2.3 ps at the output port ``scan_out[13]``
  from ``u_output.used[2]``. The port's delay counts from the mean clock
  arrival of all registers, and in the flat session the engines' 20,535
  registers, clocked 9.0, 12.5 and 26.8 ps after the top's at FF, move
  that mean. The top's own run counts only its registers and passes.
- The top's share of ``fwd_valid`` at engines 1 and 2, 447.4 and 485.1 ps
  at SS against the budget of 420 ps. The sequencer stands in the east and
  the pin on the engine's west edge, so the net runs through the south
  channel and up the west channel, the farthest to the highest engine. The
  whole path still meets with the engine's share.

The engines' clocks arrive after the top's mean by 17.5, 21.6 and 40.2 ps
at SS, and 9.0, 12.5 and 26.8 ps at FF. The feeds were tuned on the placed
layout, where the three stood within 3 ps, and routing made the top's own
tree faster. A retune of the feeds on the routed layout, and the
``fwd_valid`` pin moved to the engine's east edge or the sequencer to the
west, are the fixes; neither was made in this run.

The drop sum (``make derivative-drop-sum``) passed: the top's drop at the
engines' supply pins is at most 1.015% (VSS, engine 1) against 1.3%, and
with the engine's own 0.52% at most 1.54% against 2.0%. The stall and
branch-metric report of the flat session passed its 106 items, the stall
port's paths with 13.6 ps of setup slack at SS
(runs/2v0_acceptance_paths.txt).

Not run here: a retuned layout, the proofs of the surviving mutants at the
top, and a run of the whole ``make signoff`` from a clean checkout.
