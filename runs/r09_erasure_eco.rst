..
   ----------------------------------------------------------------------------
   r09_erasure_eco.rst
   Track erasure ECO on the 1.0 layout, first sign-off
   ----------------------------------------------------------------------------

====================================================
R09 Track erasure ECO on the 1.0 layout
====================================================

1 Run
=====

Release 1.1 adds the erasure mask of Gonzalesa-DET Interface, section 3.1,
as a functional ECO. ``make erasure`` ran flow/erasure.tcl on the 1.0
database that ``make`` rebuilt in the project's checkout (7_eco.odb, the
layout of R08), and the 1.1 configuration was then run in full with
``--record`` (``signoff run signoff/gonzalesa_det_erasure.toml -j 6
--record``) on the ECO layout, in the checkout of commit e5ac006. The own checks of the
ECO layout (``make erasure-checks``) ran on the same layout. The script
reported::

    ECO: 151 cells added to the netlist, 60 of them masks
    ECO: 1640 fill cells taken out, 1476 put back
    ECO: 244 nets routed again
    ECO: 252 cells added in all, fill included
    ECO: slow setup    77.4 ps, hold    27.2 ps
    ECO: fast setup   229.1 ps, hold     7.3 ps
    ECO: 0 slew, 0 capacitance and 0 fanout violations

Detailed routing of the touched nets ended with no violation, and the
whole script took under two minutes at eight threads.

2 Cause and fix of the trial runs
=================================

Three trial runs came first. The first stopped in the script's own check,
because the database escapes the brackets of instance names, so a pattern
for the skid buffer entries matched nothing and no beat multiplexer was
found. The second routed clean but left 23 slew violations: the erasure
flops (SDFHx1) drove about 90 um of wire to the repeaters at the output
unit, up to 351 ps against the 320 ps limit. The flops became SDFHx4,
the strongest scan flop, which cleared every violation without a further
cell; the script now stops if any timing or limit miss remains. The
legalizer still moved 25 new cells up to 37 um from their wanted places,
where the register block's column leaves no free site near the address
flops; their paths keep at least 101 ps of setup slack. A netlist that
Yosys could not read, because a cell and a net shared a name, failed the
first frozen check and was fixed by naming each output net after its cell
with a suffix.

3 Results
=========

The verdict of the recorded run was::

    SIGNOFF FAIL gonzalesa_det_erasure (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, record

Every check passed but ``rebuilt``. Its configuration then paired the
three 1.1 Liberty files with their builds by one pattern, which the
command pairs by file name, and the committed names differ from the built
ones. Each file got an entry of its own (commit f481061), and
``--only rebuilt`` then passed 4 of 4 on the same views. The run recorded
its 15 main figures in ``signoff.csv`` under ``gonzalesa_det_erasure``.

The figures of 1.0 and 1.1 are compared below, 1.0 from run R08 and 1.1
from this run. Slack is the sign-off command's, at each corner and mode.

====================================  ==============  ==============
Figure                                1.0 (R08)       1.1 (R09)
====================================  ==============  ==============
Setup slack, func, SS / TT / FF (ps)  84.5 / 182.6 /  84.5 / 181.5 /
                                      230.7           230.5
Setup slack, shift, SS (ps)           711.7           711.5
Hold slack, func and shift, SS / TT   26.2 / 13.7 /   26.2 / 13.7 /
/ FF (ps)                             6.1             6.1
Static drop, VDD / VSS                1.35% / 1.46%   1.35% / 1.46%
Power, sustained workload (mW)        119.62          119.32
Synthesized cells                     82,688          83,065
Logic cells of the layout             82,636          83,006
Standard-cell area (um2)              14,972          14,990
Wire length (mm)                      814.7           819.0
Frozen: cells added / moved /         n/a             151 / 0 / 0 /
removed / resized                                     0
Frozen: nets routed again             n/a             277
====================================  ==============  ==============

The power of 1.1 is that of the workload run with tracks 1, 4, 6 and 11
erased (mask 0x852 held), as the 1.1 bench runs it, so fewer LLR bits
toggle. The frozen check found no change of ports, pins, pin order, outline or the
placement of any 1.0 cell, and counts no fill. The synthesized count is
that of the patched RTL's own synthesis, the reference of the equivalence
checks; the layout was not made from it. The drop and power rest on the
abstract SRAM views and are estimates, as in 1.0.

The own checks of the ECO layout all passed: floorplan and scan (chains of
1,183 to 1,196 flops, 17,822 flops in 16 chains), SLVT share 0.3%, bump
map equal to 1.0's, clock-pin slew at every corner and mode (worst 53.7 ps
against 60 ps), routing reports (no violation, 77.37 ps setup and 7.26 ps
hold in the flow's own report), equivalence of the ECO netlist to the
patched RTL (26 s) and capture mode (25 s), scan shift through every chain
with the chain list written again, the four-state start of the patched
RTL from unknown and three random starts, the stall and branch-metric
paths (``erasure_acceptance_paths.txt``), the views with every pin equal
to 1.0's, and the proofs of the four surviving mutants on the patched RTL.
The seven faults planted in the erasure logic were each caught by the
bench. The picture ``erasure_eco.png`` shows the added cells and wires.

4 Not run
=========

The release bars were not applied in this run; run R10 applies them from
a clean checkout. The lock check compared the project's copies with the
locked files and passed.
