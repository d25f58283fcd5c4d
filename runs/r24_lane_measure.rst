..
   ----------------------------------------------------------------------------
   r24_lane_measure.rst
   Branch-metric lane of releases 2.0 and 2.1 at SS
   ----------------------------------------------------------------------------

==================================================
R24 One branch-metric lane of 2.0 and 2.1 at SS
==================================================

1 Run
=====

The lane ``gd_bm_lane`` of release 2.0 and the same lane with release 2.1's
patch were each synthesized alone and timed at the SS corner, beside the
first trial layouts of the 2.1 engine. ``make lp-lane-measure`` makes the patched
sources of both releases, then for each lane runs the block's synthesis
script (``tools/synth.tcl``: LVT and SLVT libraries at SS, the flow's barred
cells and every flop without a scan twin barred, registers kept as written)
with ``constraints/gd_bm_lane.sdc``, and times the netlist with the
place-and-route tool's timer (``tools/lane_measure.tcl``), two threads each.
It writes ``build/lp/lane/lane_measure.txt``. The whole target takes about
12 seconds, and a second run gave the same file byte for byte. The checkout
was at commit ed6a1ce with the lane's constraints, script and make file
uncommitted.

The lane's constraints are the engine's, cut down to its ports. The clock
is 900.9 ps with 27 ps of setup uncertainty and the engine's derates of 5%.
Samples, interfering bits and valid leave engine registers, so they arrive
60 ps after the clock edge, about the clock-to-output of a lightly loaded
flop at SS. The stall and core reset keep the engine's 470 ps budget. The
level inputs keep the engine's 900 ps pin budget and its two-cycle path,
with hold on the launch edge. Outputs keep 450 ps, half the period, for the
add-compare-select units. Every input is driven by a BUFx2 and every output
loaded with 3 fF.

Each netlist was timed twice. It was first timed as synthesized, then after
a buffer on each input port and a repair for slew and load without
placement. Synthesis leaves the wide nets of the sample and
interfering bits (16 to about 100 loads each) to layout, and repair without
placement buffers port nets for fanout alone, so only the second timing
gives these nets a driver like the one that the engine's registers get.

2 Result
========

The figures below come from the comparison table of
``lane_measure.txt``. Slack is the worst setup slack at SS into each
stage's data pins. Stage 1 counts the paths from the samples and
interfering bits, and its two-cycle paths from the level inputs are listed
apart.

==========================================  =========  =========  =========
Figure                                      2.0        2.1        Change
==========================================  =========  =========  =========
Flops, stage 1 (distances)                  672        576        -96
Flops, stage 2 (quarter squares)            960        864        -96
Flops, stage 3 (metrics) and valid          448 + 3    448 + 3    0
Cells, as synthesized                       12,500     11,383     -1,117
Area (um2), as synthesized                  1,830.7    1,597.4    -233.3
Cells, after buffering                      12,910     11,795     -1,115
Slack stage 1 (ps), as synthesized          +137.5     -76.8      -214.3
Slack stage 1 (ps), after buffering         +138.0     +97.6      -40.4
Slack stage 1 from levels (ps), buffered    +398.4     +320.1     -78.3
Slack stage 2 (ps)                          +286.1     +410.8     +124.7
Slack stage 3 (ps)                          +147.2     +256.1     +108.9
==========================================  =========  =========  =========

Stages 2 and 3 do not change with the buffering. The flop counts are those
of 96 distances of 7 and 6 bits and 96 quarter squares of 10 and 9 bits,
and every flop of each netlist falls in one of the four groups. Area counts
plain flops, which the layout swaps for scan flops.

The power below is that of the netlists as synthesized at TT, in mW. It
was computed from two stated activities, not from the workload. The first
is the timer's default, 0.1 transitions a cycle at every input, propagated
through the logic. The second holds the level table and the controls
still, with run and valid high, and gives the samples and interfering bits
0.5 transitions a cycle. The clock is ideal, so the clock group holds the
four clock gates alone, and the flops' clock pins count under the flops.
The change is that of the group's total, leakage included.

=======================  ==============  ==============  ==============  ==============  ========
Activity and group       2.0 internal    2.0 switching   2.1 internal    2.1 switching   Change
=======================  ==============  ==============  ==============  ==============  ========
Default, flops           3.119           0.593           2.883           0.591           -0.238
Default, logic           4.965           4.771           3.894           3.612           -2.231
Default, all             8.089           5.621           6.783           4.459           -2.470
Samples at 0.5, flops    3.513           0.664           3.070           0.627           -0.480
Samples at 0.5, logic    6.251           5.780           5.042           4.668           -2.324
Samples at 0.5, all      9.768           6.729           8.117           5.579           -2.800
=======================  ==============  ==============  ==============  ==============  ========

At the default activity the 192 flops removed take 0.24 mW, about 1.2 uW
each before any clock tree. Logic power falls by 2.2 to 2.3 mW a lane at
both activities, but it follows the activities, which toggle the lane far
more than the workload does, and the analysis counts no glitches.

3 Stage 1
=========

The narrower registers give stages 2 and 3 over 100 ps more each, while
stage 1 loses time. Its distance is now clamped to the code of 32 once the
magnitude reaches 32, and the clamp needs the subtractor's last carry. In
2.0 that carry's sum and one XNOR follow it, and in 2.1 its sum and four
cells. The two worst stage-1 paths after buffering end as below (fanout,
load in fF, slew, delay, arrival, all in ps)::

    2.0, ibits[2] to distance_lower_q[2][5], slack +138.0
     7    6.3  144.3   72.8  640.9 v _24396_/CON (FAx1_ASAP7_75t_L)
     1    0.9   73.6   38.5  679.3 ^ _24396_/SN (FAx1_ASAP7_75t_L)
     1    0.5   16.5   48.0  727.3 v _24402_/Y (XNOR2x2_ASAP7_75t_L)

    2.1, ibits[0] to distance_upper_q[0][2], slack +97.6
     7    4.8  142.6   78.8  608.1 ^ _19735_/CON (FAx1_ASAP7_75t_L)
     1    0.4   47.0   22.4  630.5 v _19735_/SN (FAx1_ASAP7_75t_L)
     5    2.5   32.0   53.9  684.4 v _19736_/Y (AO32x1_ASAP7_75t_L)
     2    1.9   30.8   22.9  707.3 ^ _19738_/Y (INVx1_ASAP7_75t_L)
     5    2.4   44.0   19.8  727.1 v _19741_/Y (NAND2x1_ASAP7_75t_L)
     1    0.5   17.1   40.6  767.7 v _19744_/Y (AO221x1_ASAP7_75t_L)

From the last carry to the flop, 2.0 takes 86.4 ps and 2.1 takes 159.6 ps,
73 ps more. Larger select drivers in the 2.1 netlist bring that carry
about 33 ps earlier, which leaves the loss of 40.4 ps. The loss depends
on the synthesis: the same lanes synthesized under these constraints
without the derate lines gave +179.2 and +88.1 ps after buffering, a loss
of 91 ps. Synthesis's own layout estimate, which adds wires by fanout and
buffers at the ports, puts the latest path of 2.0 in stage 3 with 76 ps to
spare and that of 2.1 in stage 1 with 2 ps.

Both as-synthesized stage-1 figures start with the unbuffered port net
``samples[7]``, 64 loads on the BUFx2, which takes 249 ps in 2.0 and 329 ps
in 2.1 (92.7 and 122.5 fF). They describe the port model more than the
lane, so the figures after buffering are the ones compared.

In release 2.0's stall and branch-metric report (R22) the lanes' stage 1
keeps +79.4 ps at SS in the routed block, from ``u_reversal.rdata[18]`` to
``u_backward_bm.distance_upper_q[8][0]`` of engine 2. The clamp ends every
stage-1 path, so with a loss of 40 ps that path would keep about 39 ps, and
with a loss of 90 ps it would miss by about 11 ps, unless the layout of the
2.1 engine wins time back.

4 Not run here
==============

No placement, clock tree or routing was made, so the timing carries no
wires at all, only the pins on each net, and the clock is ideal at every
flop and clock gate. The flops stay plain flops, without the scan swap and
its slower cells. The level inputs were timed against the engine's pin
budget, not against the level table's registers in the top. Hold was not
checked. Power comes from the stated activities above, not from the
workload's activity, and neither analysis counts glitches. One synthesis
was made per release and per set of constraints, so the spread of stage 1
between syntheses is known from two runs only.
