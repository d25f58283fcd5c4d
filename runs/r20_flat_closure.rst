..
   ----------------------------------------------------------------------------
   r20_flat_closure.rst
   Both 2.0 levels rebuilt to meet the flat timing
   ----------------------------------------------------------------------------

=====================================================
R20 Both 2.0 levels rebuilt to meet the flat timing
=====================================================

1 Cause
=======

The flat timing of the signed-off layouts of R18 and R19 failed 4 of its
252 items. The engines' registers were clocked 9 to 27 ps after the top's
at FF and 18 to 40 ps at SS, which moved the block's mean clock arrival and
cost the output ``scan_out[13]`` 2.3 ps of hold in both modes. The feeds
had been tuned at the tree step on estimated wires, and extracted, the
top's tree reached its registers about 20 ps sooner while the feeds did
not. The third engine's feed was also too long to meet its target at all,
because the engines' clock pins stood at the north end of their west
edges. The top's share of ``fwd_valid`` at engines 1 and 2 was 447.4 and
485.1 ps against 420 ps: the sequencer stands in the south-east corner and
the pins stood at the north end of the west edge.

2 Changes
=========

Each change was judged on the flow's own layout with the flat timing
script before the next.

==========================================  ==========================================
Change                                      Effect
==========================================  ==========================================
clock, ``rst``, ``fwd_valid`` and the       feeds 53 um shorter; ``fwd_valid`` share
sequencer's registered inputs at the        at engine 2 down by little, since its
south end of the engine's west edge         net runs along the channel either way
``fwd_valid`` budget of its own, 540 ps;    every budget met; engine's worst setup
``run`` and ``rst`` 470 ps                  +5.4 ps at SS, from ``rst``
engine views give the mean insertion        targets include the 1 to 5 ps that the
against the ``clk`` pin's transition        tap's slew adds
ECO stage on the routed top                 skews 9 to 40 ps down to -2.7 to +7.4 ps
                                            on the flow's extraction
top's tree one buffer after the root's      third engine's feed within reach again
net, which the feeds take
taps sized again after the feeds are        -1.5 to +8.8 ps on the flow's extraction
rebuilt (second ECO pass)
port buffer put back on ``fwd_valid``       sign-off's ``port_buffers`` item met
==========================================  ==========================================

With the clock and ``fwd_valid`` moved, and again with ``rst`` moved as
well, the top's share of ``rst`` at engine 2 stayed at 432 and 437 ps
against 420 ps, since the core reset reaches it through the tree that
serves the whole block. The 470 ps budget covers it with 33 ps to spare. The engine, laid out on the
470 ps budget, meets its ``rst`` paths with 5.4 ps at SS. An earlier trial
of the ECO, which built every feed anew without the second pass, left the
feeds 2 to 30 ps from their targets, because a feed built anew routes
unlike the one it replaced.

3 Results
=========

Both levels were signed off with ``--record`` in the project's checkout on
the layouts that commit 494fd2f builds, and the flat checks ran on both
runs.

===============================  ========================  ========================
Item                             R18 and R19               R20
===============================  ========================  ========================
Engine, SIGNOFF                  PASS, 27 passed           PASS, 27 passed
Engine setup, SS / TT / FF       +24.4 / +96.3 / +136.4    +5.4 / +99.1 / +132.0 ps
Engine hold, SS / TT / FF        +29.5 / +17.5 / +10.4     +22.5 / +13.0 / +8.3 ps
Engine drop, VDD / VSS           0.46% / 0.52%             0.50% / 0.46%
Top, SIGNOFF                     PASS, 29 passed           PASS, 29 passed
Top setup at SS, hold at FF      +43.6 / +7.9 ps           +54.9 / +8.3 ps
Top drop, VDD / VSS              1.03% / 1.02%             1.26% / 1.10%
Power, top with engines          141.4 mW                  140.5 mW
Flat timing                      248 of 252 passed         261 of 261 passed
Flat setup at SS, hold at FF     +13.6 / -2.3 ps           +20.3 / +8.2 ps
Engines' skew to the top, FF     +9.0 to +26.8 ps          -2.6 to +5.2 ps
Engines' skew to the top, SS     +17.5 to +40.2 ps         -2.6 to +1.3 ps
Drop sum, top at pins / sum      1.015% / 1.54%            1.003% / 1.476%
Stall and branch-metric report   106 passed                106 passed
===============================  ========================  ========================

The flat session's worst shares against the budgets at SS were 586.1 ps
of 620 (``fwd_tag``, engine 2), 403.2 ps of 470 (``rst``, engine 2) and
483.2 ps of 540 (``fwd_valid``, engine 2). Floorplan and scan of both
levels, SLVT (engine 2.7%, top 12.1%, block 4.5%), clock-pin slew, the
routing reports, pin access of the engine's abstract, equivalence of both
netlists in functional and capture mode, the scan stitching plan and scan
shift through the flat netlist passed on these layouts
(``make derivative-checks derivative-layout-checks top3e-scan-check
engine-check-route top3e-check-route engine-pin-access``, exit 0).

4 Not covered here
==================

The engine's setup margin at SS (+5.4 ps) and both levels' hold at FF
(about 8 ps) are small. The third engine's feed stands 5.2 ps late at FF,
as close as its three-stage chain comes. The ECO stage's own report reads
the flow's extraction; the figures above are the sign-off runs'. A clean
checkout was built and signed off afterwards (run R21).
