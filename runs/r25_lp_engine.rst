..
   ----------------------------------------------------------------------------
   r25_lp_engine.rst
   Engine layouts of release 2.1 and its sign-off
   ----------------------------------------------------------------------------

=================================================
R25 Engine of release 2.1, from trial to sign-off
=================================================

1 Runs
======

The engine of release 2.1 was laid out with ``make lp-engine-views`` from
release 2.0's floorplan, pins, grid, constraints and scripts, and the
settings of ``flow/config_engine_lp.mk``, at eight threads. Each trial was
judged by a partial sign-off run of the engine (``signoff run
signoff/gd_engine_lp.toml --only power,slack,clocks,electrical``, about six
minutes), whose power is the sign-off figure on the sustained workload.
The last layout was signed off whole, and with ``--record``.

2 Trials
========

R25a, lane patch alone. The narrowed lanes took 384 flops out of the
engine (6,459 against 6,843) and 2,962 cells out of its synthesis (32,608
against 35,570). The power recovery, then run at the end of the tree step,
took all of its 8,662 changes back, because the worst slack had moved by
0.01 ps::

    [INFO RSZ-9930] The repair is taken back (WNS 8.625, TNS -1111.4, area -0.0%): timed in full, it ended worse than it began.

The engine came to 24.475 mW, 1.404 mW of standard cells less than 2.0's
engine, with +40.6 ps of setup at SS.

R25b, recovery before global routing. In a session of its own, at the start
of the global route step, the recovery kept its changes (8,662 cells, area
-1.4%), judging slack above the 45 ps floor on placement estimates. The
engine fell to 24.248 mW, but its setup at SS fell from +40.6 to +3.2 ps at
sign-off: the estimates had seen slack on the paths it slowed that the
routed wires did not have. The floor was not kept, so the layout was
dropped.

R25c, recovery on the routed layout. The recovery moved to a stage of its
own after the ECO stage (``flow/lp/recovery.tcl``), reading the extracted
wires of the routed engine, which sign-off reads within a few ps. There its
margin had to stand above the worst slack: with the margin at the worst
slack (53.1 ps) or 5 and 10 ps above it, the recovery spent slack under the
margin, could not win it back, and took everything back; with 20 and 35 ps
it kept about 5,200 resized cells and the worst slack. The margin is therefore
the larger of the floor with a 5 ps guard and the worst slack plus 20 ps,
and cells on paths under it, and the clock network, are held. In the same
run, the leaf buffers of the tree stepped down in size after the tree was
built while their clock pins kept a slew of 50 ps at SS (272 leaves, 319
steps, ``flow/lp/cts.tcl``). The engine came to 24.038 mW with +45.8 ps of
setup and +9.9 ps of hold.

R25d, pin buffers. A first flat timing of the block, on the R25a engine,
found the top's share of ``cyc[2]`` at engine 2 at 641 ps against the
620 ps budget. Timing repair had drawn the first cell of some inputs far
into the engine, which loaded the top's driver with the wire: the engine's
Liberty view gave ``cyc[2]`` 10.8 fF against 2.6 fF in 2.0, and
``fwd_tag[6]`` 13.7 fF. The recovery stage now also puts a buffer at each
input pin whose loads lie more than 10 um away (57 inputs), after the
downsizing. The engine's own input paths pay for it: the worst, from
``fwd_samples[6]``, fell from +53 to +36 ps in the flow's extraction, and
the engine's setup at SS to +28.3 ps at sign-off. The recovery had held
these paths, which stood under its margin. In the flat timing of the block
on the quick sign-off runs of R25d and the top, the top's worst share fell
to 590.0 ps at engine 2.

3 Figures
=========

The table below gives the partial sign-off runs of the four trials and the
whole sign-off of R25d, against the engine of release 2.0 (R20).

======================  =========  =========  =========  =========  =========  =========
Figure                  2.0 (R20)  R25a       R25b       R25c       R25d       R25d whole
======================  =========  =========  =========  =========  =========  =========
Power (mW)              25.883     24.475     24.248     24.038     24.049     24.049
Standard cells (mW)     15.663     14.259     14.032     13.822     13.833     13.833
Clock network (mW)      2.346      1.973      1.972      1.850      1.849      1.849
Combinational (mW)      6.449      5.563      5.350      5.238      5.250      5.250
Sequential (mW)         6.868      6.723      6.709      6.733      6.734      6.734
Setup, SS (ps)          +5.4       +40.6      +3.2       +45.8      +28.3      +28.3
Hold, FF (ps)           +8.3       +6.5       +11.3      +9.9       +10.0      +10.0
Insertion, SS (ps)      272        250.0      248.5      247.0      247.0      247.0
Clock skew (ps)         n/a        24.8       27.0       35.9       36.0       36.0
======================  =========  =========  =========  =========  =========  =========

The whole run of R25d gives SIGNOFF PASS with 28 checks passed, the power
goal of 24.09 mW met by 0.04 mW, 35,887 placed cells, 14 tracks of global
route overflow, no router violation and a drop of 0.36% (limit 0.7%). Its
excerpt::

    figures: ... power_mw=24.049 period_ns=0.9009 setup_slack_ns=0.02832 hold_slack_ns=0.010037 ...
    SIGNOFF PASS gd_engine_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

4 Not done
==========

Larger sink clusters (48 sinks, 60 um) and a tree of BUFx2 to BUFx8 were
tried at the tree step alone: the first raised the clock network's power
by 8% at the slow corner, the second took the insertion delay to 344 ps at
SS, over 2.0's 272 ps. Neither went further. A greedy downsizing script,
one cell at a time against the slack at its output, was tried on the
routed layout and not kept: it moved hold at FF by 4.6 ps for a saving of
0.3 mW at the slow corner, since synthesis had left few cells above their
smallest size.
