..
   ----------------------------------------------------------------------------
   r18_engine_signoff.rst
   Sign-off of release 2.0's engine level
   ----------------------------------------------------------------------------

==============================
R18 Engine sign-off
==============================

The sign-off command ran three times on the engine level
(``signoff/gd_engine.toml``, 4 to 6 threads, about 20 minutes each). The
last, with ``--record``, ended in **SIGNOFF PASS gd_engine: 27 passed**;
its figures are in runs/signoff.csv.

The first run, on the layout of R16b, failed the static drop, 1.26% on VDD
and 1.06% on VSS against the engine's 0.7%, both at the alpha SRAM in the
south-east corner::

    fail drop/VDD: 1.2573 % (at most 0.7), 8.8 mV at u_alpha_store.g_macro[1].u_sram.u_macro (198.764, 21.912)
    fail drop/VSS: 1.0571 % (at most 0.7), 7.4 mV at u_alpha_store.g_macro[1].u_sram.u_macro (198.764, 22.296)

That macro stood wholly under the east M7 band, whose tracks the grid must
leave free, and its current came sideways through eight M6 straps for up
to 17 um. Each alpha macro now stands under three M7 pairs, with the
channel between the two under the band. With the pin budgets of run R17
the engine was rebuilt, and the second run failed one electrical item::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: cyc[1], cyc[2]

Timing repair had taken out the buffers of two inputs on the critical
``cyc`` paths. The flow now keeps every port buffer
(``SKIP_BUFFER_REMOVAL``), and the third run passed.

The table below gives the figures of the passing run (func mode; shift
has at least 4.73 ns of setup slack).

===============================  ==================================
Figure                           Value
===============================  ==================================
Setup slack, SS / TT / FF        +24.4 / +96.3 / +136.4 ps
Hold slack, SS / TT / FF         +29.5 / +17.5 / +10.4 ps
Worst setup path                 ``cyc[5]`` to ``slot_q[5]``, at
                                 the 620 ps budget
Clock arrival, SS / TT / FF      251 / 187 / 151 ps (mean)
Port-register skew, SS           10.7 ps
Static drop, VDD / VSS           0.46% / 0.52% (limit 0.7%)
Power, sustained workload        26.2 mW, 10.2 mW of it the two
                                 SRAMs (estimate)
Cells, synthesized / placed      35,548 / 39,143
Cell area, die                   6,169.8 um2, 207.360 x 53.460 um
Coverage, lines / branches       98.8% / 97.8%
Mutants, all / control           96.7% / 90%, survivors 16, 92, 109
Router violations                0
===============================  ==================================

The engine is tested where it stands, by the top's bench, all three
copies, and its power is copy 0's on the sustained workload. The drop is
fed over the engine's twenty M7 pairs, where the top's M8 feeds them; the
drop of the M7 pairs themselves between the top's vias is therefore not
in this figure, and the drop sum of run R19 adds the top's share.

Not run here: flat timing with the top's sign-off parasitics (R19), and
the proofs of the three surviving mutants.
