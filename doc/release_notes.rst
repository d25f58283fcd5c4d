==========================================
Gonzalesa-DET Release Notes
==========================================

-------------
1 Release 1.0
-------------

Release 1.0 is the first release of Gonzalesa-DET, the two-dimensional
max-log BCJR stripe detector of a multi-beam optical archival drive, as one
flat ASAP7 block with two detector engines. It contains the frozen RTL, the
layout that passed sign-off, the hand-off views and the run records. The
release is identified as given below.

==============================  ===============================================
Item                            Value
==============================  ===============================================
Release                         1.0
Release commit                  55ad59f, layout equal to that of 88347f2
RTL                             frozen at commit 93604fa
Layout                          commit 88347f2
Sign-off runs                   R06, SIGNOFF PASS; R07 with the release
                                bars, SIGNOFF PASS
Engines                         2 (``NUM_ENGINES`` = 2)
SRAM macros                     18 fakeram_256x64 (8 sample buffer, 4 alpha,
                                6 reliability store)
Outline                         295.92 x 147.96 um (43,784 um2), 2:1
Core clock                      1.11 GHz (0.9009 ns) at SS, 0.63 V, 100 C
APB clock                       100 MHz, asynchronous to the core clock
Detected bit rate               3.33 Gbit/s, one band block per 3,072 cycles
Cells                           82,688 after synthesis, 17,814 flops
==============================  ===============================================

The function, schedule and floorplan are given in Gonzalesa-DET
Specification, and the ports and registers in Gonzalesa-DET Interface.

-------------------
2 Sign-off
-------------------

Run R06 took the layout of commit 88347f2 through every check of the
sign-off command and gave SIGNOFF PASS, with 29 checks passed and five not
applicable (frozen, antenna, levels, faults and record). The project's own
checks passed on the same layout. Run R07 rebuilt commit 55ad59f from a
clean checkout, gave a layout equal byte for byte to R06's, and passed the
release bars of the sign-off command (nothing open, every figure within 2%
of R06's record). The main figures are given below, from R06's report, and
R07's are the same.

======================================  ========================================
Figure                                  Run R06
======================================  ========================================
Setup slack, func, SS / TT / FF         +84.5 / +182.6 / +230.7 ps
Hold slack, func, SS / TT / FF          +26.2 / +13.7 / +6.1 ps
Setup slack, shift, SS                  +711.7 ps
Clock skew, port-register skew          40.6 ps, 19.3 ps
Router and DRC violations               0 and 0
SLVT share of cells                     0.3% (limit 32%)
Utilization at the floorplan            62.00%
M7 tracks reserved for SoC buses        1,547 of 4,624 (33.5%), no wire in
                                        the bands
Power, sustained workload, TT           119.6 mW (estimate)
Static IR drop                          1.35% VDD, 1.46% VSS (estimate, limit 2%)
Coverage, lines and branches            98.7% and 96.9%
Mutants caught, all and control         93.3% and 90%
Gate-level simulation                   22 of 22 runs, synthesized and final
                                        netlists
======================================  ========================================

The static drop lies within the design margin of 1.8% that the estimated
SRAM power calls for. The eleven bench runs are bit-exact against the
reference model with and without stalls. The project's own checks that
passed on the R06 layout are the floorplan, SLVT, bump sources and table,
clock-pin slew, routing reports, equivalence, scan shift, four-state start
and hand-off views. Synthesis of the frozen RTL gave 82,688 cells with two
engines, against 119,541 with three in the first synthesis (run R01).

Run R08, a clean rebuild of commit 2c43dbc with the mutant proofs in
``make signoff``, again gave SIGNOFF PASS with every recorded figure equal
to R06's. The commits after the release add the capture and mutant proofs
and their records, and release 1.1 beside 1.0, and change none of 1.0's
design, layout or view files. Runs R10 and R14 rebuilt the 1.0 layout from
clean checkouts with every recorded figure equal to R06's, and run R21
rebuilt it byte for byte equal to the released layout.

-------------------
3 Acceptance
-------------------

The statement of work sets two acceptance items. Item 1 asks that LLRs
with random stalls on both streams, about 30% of cycles, are identical to
an unstalled run, and that the block sustains at least 99% of 1.5 bits per
cycle per engine with ready held high. Item 2 asks that the stall and
branch-metric paths meet single-cycle timing at SS and FF, the level
table's multicycle path aside. Both are met on the released design, and
are shown where given below.

===================================  ===============================================
Item                                 Shown by
===================================  ===============================================
1\. Stalled run equals unstalled     bench runs +test=stalls +seed=1 and
                                     +test=stalls +seed=2 (30% on each stream)
                                     and +test=lazy_ready, each compared bit
                                     for bit with the reference model. They
                                     passed on the RTL and on both netlists
                                     in run R06.
1\. Throughput, ready held high      bench run +test=workload, 100.00%
2\. Stall and branch-metric paths    report of the stall and branch-metric
                                     paths (runs/acceptance_paths.txt), 104
                                     items passed. Worst setup slack +81.5 ps
                                     at SS, on the stall from ``llr_ready``,
                                     and worst hold slack +12.5 ps at FF, on
                                     the stall into the SRAM pins. No
                                     exception but the level-table multicycle
                                     path touches these paths.
===================================  ===============================================

The bench runs are those listed in ``design.json``, which the sign-off
command runs on the RTL and on the synthesized and final netlists.

-------------------
4 Hand-off views
-------------------

``make views`` builds the views from the layout that sign-off judges. The
LEF, the Liberty files at SS, TT and FF and the manifest are kept in
``views/``. The GDS, the netlists with and without supply pins, the SPEF and
the SDC of the func and shift modes are built with them, and the manifest
holds their SHA-256. Their content and limits are given in Gonzalesa-DET
Integration Guide, section 9.

The GDS of every release is written with its date stamps zeroed, so that a
rebuild gives the same bytes and the GDS hash of each manifest can be
checked. Before that change, the GDS of run R10 differed from R08's in
those records alone.

-------------------------------
5 Changes since run R04
-------------------------------

Run R04, on the layout of commit 93604fa, failed only the structure check,
on the APB inputs that the slave never reads (``penable`` and
``pwdata[31:6]``). They are now allowed with that reason. The changes that
followed are given below.

- The bump map was redrawn, so that both rails share four rows 40 um apart
  and alternate every 20 um along a row, and the M7 strap pairs now stand
  about 6.75 um apart. Against run R04 the drop fell from 1.68% to 1.35% on
  VDD and from 1.98% to 1.46% on VSS, as measured in run R06.
- The scan stitch removes each cell that drives only a net left without
  loads, which were 16 tie cells at the scan outputs.
- The views are built from the output of the ECO stage, and checked against
  the final layout.
- Each M7 column between the reserved bands now holds its own strap pairs
  only, 28 straps of each rail. Run R05 had been measured on a faulty grid,
  in which each column's pattern ran on past the next band.
- The clock tree places a cell at least every 60 um, because a trunk wire of
  about 140 um routed to 64.6 ps of slew at SS, over the 60 ps clock-pin
  limit. The worst clock-pin slew is now 53.7 ps at SS.

-------------------
6 Open items
-------------------

No sign-off miss is listed as pending. The items below remain open, each
with its reason.

=================================  ==============================================================
Item                               Reason
=================================  ==============================================================
SRAM power, drop and timing        The fakeram_256x64 has an abstract, typical-only view. The
                                   SRAM power (3.5 mW each on top of the view's figure), the
                                   block's power and IR drop, and every path that touches a
                                   macro are therefore estimates.
Hold at FF                         +6.1 ps. It passes, but the SoC must repeat the hold check
                                   at the block's boundary with the hand-off views.
Scan capture timing                The capture cycle with ``test_mode`` at 1 has no timing mode
                                   of its own in the constraints. Its function is proved: the
                                   routed netlist equals the RTL with ``test_mode`` at 1 and
                                   ``scan_en`` at 0 from any loaded state
                                   (runs/capture_and_mutants.rst).
DRC sample                         The kit's deck ran on 90 of the die's 450 windows, with the
                                   SRAMs as their LEF pins. 70,084 markers in 14 rules that
                                   stock blocks break too are not judged.
LVS and antennas                   The kit has no LVS deck, so the GDS was traced for opens and
                                   shorts with no device extracted. It has no antenna rules,
                                   and the LEF carries no antenna data.
Power activity                     The workload's activity comes from a simulation without
                                   cell delays, so glitch power is left out.
View limits                        The timing models cover the func mode only, leave out the
                                   -through and -to exceptions and do not derate the
                                   clock-to-output arcs. The SPEF serves every corner, since
                                   the kit has one set of RC rules.
Unit placement                     The placer puts the forward recursions of both engines to
                                   the west and the backward recursions to the east, rather
                                   than each engine in a column of its own. Timing and
                                   routing pass as placed.
Surviving mutants                  Four mutants of the draw survive, the same as in runs R04
                                   to R06, and none changes what the ports show. All four were
                                   proved equal to the RTL at the ports in functional mode, on
                                   commit 2c43dbc, by commits after the release commit which
                                   change no design, layout or view file: 90 (drain memory-active flag held at
                                   1) and 95 (one stage of a sample feeder's side flag held at
                                   1) by a miter of the two designs, 22 (reset term of the
                                   valid-pipeline gate in engine 1's backward recursion held
                                   at 0) and 30 (clock of the gate of level-table entry 56
                                   inverted) by a chain of relational proofs of unit pairs,
                                   joined by an argument written in
                                   runs/capture_and_mutants.rst. The proofs start from zeros
                                   and hold ``scan_en`` at 0. Mutant 30 is proved with
                                   ``test_mode`` at 0 only, because in test mode a reset pulse
                                   shorter than one high phase of the clock would show it, and
                                   the minimum reset length rules such a pulse out. The pair
                                   proofs that hold SRAMs (engine, engine_22, schedule) now read
                                   free SRAM words. Before, the front end read the model's
                                   undriven word as a constant x, so assumptions on read words
                                   folded away. They prove again on the 1.0 and 1.1 RTL, and
                                   their self-tests still fail on the visible harnesses.
=================================  ==============================================================

-------------------
7 Release 1.1
-------------------

7.1 Changes
===========

Release 1.1 adds a per-track erasure mask, so that the LDPC decoder can be
told that a track carries no information while the drive reads, for example
when a beam of the optical head fails. The LLR of an erased track leaves as
0, and the other tracks of the beat are unchanged. The release is
identified as given below.

==============================  ===============================================
Item                            Value
==============================  ===============================================
Release                         1.1
Release commit                  69cc96a
Base layout                     release 1.0, layout of commit 88347f2
Sign-off run                    R10, SIGNOFF PASS, both configurations
                                in one ``make signoff``
Registers added                 ERASE_LOW (0x010) and ERASE_HIGH (0x014)
Cells added                     151 logic cells and 101 fill cells
==============================  ===============================================

The changes are given below.

- ERASE_LOW holds the erasure bits of tracks 0 to 5 and ERASE_HIGH those of
  tracks 6 to 11. Both are RW at any time, detection running or not, and a
  core reset clears them (Gonzalesa-DET Interface, sections 4.2 to 4.4).
- A beat takes the mask as it enters the output skid buffer and keeps it
  until it is transferred. The exact rule for the beats that leave after a
  write is given in Gonzalesa-DET Interface, section 3.1.
- 0x010 and 0x014 answer OKAY. In 1.0 they answered SLVERR, and firmware
  detects release 1.1 by that difference.
- The twelve erasure flops join scan chain 10, which grows to 1,196 flops.

7.2 What did not change
=======================

Detection, the schedule, the stream timing, BLOCKS and the signs that
neighboring stripes read are those of 1.0, and the mask never stalls either
stream. ID still reads 0x4744_5402, because software decodes the engine
count from its low byte. The ports, pins, pin order, outline, LEF abstract,
macros, power grid, M7 bands and bump map are unchanged, and so are the
clock crossings. Release 1.0's RTL, testbench, constraints, flow scripts,
sign-off configuration, record and committed views stay as released, and
``make`` still rebuilds and signs off the 1.0 layout.

7.3 How it was made
===================

Release 1.1 is a functional ECO on the signed-off 1.0 layout, not a new run
of the flow. The RTL and testbench changes are patches applied to copies of
the released sources, and the patched RTL is synthesized on its own as the
reference for equivalence. The ECO script opens 1.0's routed database, adds
the new cells in fill sites, keeps every 1.0 cell locked in place, routes
the new and touched nets incrementally and fills the gaps again. The new
cells take the place of fill, so the base layers change as well as the
metal. The change is described in Gonzalesa-DET Specification, sections 5,
7, 9.6 and 12.

The 1.1 layout has a sign-off configuration of its own, with the same
locked limits as 1.0's. It judges the patched sources and their synthesis,
holds the ports, pins, pin order, outline and the placement of every 1.0
cell to the 1.0 layout, and allows at most 300 added cells (twice the
estimate, fill not counted), with no 1.0 cell moved, resized or removed. The equivalence of the ECO netlist to the patched
RTL, capture-mode equivalence, scan shift through every chain, the
clock-pin slew, the floorplan check, the report of the stall and
branch-metric paths and the view check are run on the 1.1 layout, and the
four-state start on the patched RTL. The views are listed in
Gonzalesa-DET Integration Guide, section 11.4.

The files of the ECO are given below. Nothing under ``rtl/`` or ``tb/``
changes, and make applies the patches to copies under ``build/erasure/``.

========================================  ==========================================
File                                      Content
========================================  ==========================================
``eco/erasure_rtl.patch``                 RTL change
``eco/erasure_tb.patch``                  testbench change
``eco/design.json``                       design description of the patched
                                          sources
``flow/erasure.tcl``                      ECO script on 1.0's routed database
``signoff/gonzalesa_det_erasure.toml``    sign-off configuration with the frozen
                                          table and goals
========================================  ==========================================

7.4 Sign-off
============

The main figures of the 1.1 layout, from run R09 and repeated in run R10,
are given below.

======================================  ========================================
Figure                                  Runs R09 and R10, release 1.1
======================================  ========================================
Setup slack, func, SS / TT / FF         +84.5 / +181.5 /
                                        +230.5 ps
Hold slack, func, SS / TT / FF          +26.2 / +13.7 /
                                        +6.1 ps
Setup slack, shift, SS                  +711.5 ps
Router and DRC violations               0 router, 0 judged DRC markers
Power, sustained workload, TT           119.3 mW (estimate)
Static IR drop, VDD / VSS (%)           1.35 / 1.46
                                        (estimate, limit 2%)
Stall and branch-metric paths           met at SS and FF (runs/erasure_acceptance_paths.txt),
                                        104 items passed in run R10
Throughput, ready held high             100% with tracks 1, 4, 6 and 11 erased
Cells added by the ECO                  151, fill not counted (at most 300)
1.0 cells moved, resized or removed     0, 0 and 0
Coverage, lines and branches            98.7% and 97.0%
Mutants caught, all and control         93.3% and 90%, the same four
                                        survivors as in 1.0
Faults drawn in the erasure logic       7 of 7 caught by the bench
======================================  ========================================

Run R09, on a checkout of commit e5ac006, passed every check but
``rebuilt``. Its configuration paired the three 1.1 Liberty files with
their builds by one pattern, while the command pairs them by file name.
Each file got an entry of its own (commit f481061), and the check then
passed on the same views. The own checks of the 1.1 layout passed in the
same run: floorplan and scan, SLVT, bump map, clock-pin slew at every
corner and mode, routing reports, equivalence to the patched RTL, capture
mode, scan shift with the chain list written again, the four-state start,
the stall and branch-metric paths, and the views with every pin equal to
1.0's. The four surviving mutants are proved equal to the 1.1 RTL as well
(``make erasure-mutant-proofs``), and the committed 1.1 LEF equals 1.0's.

Run R10, a clean checkout of commit 69cc96a built with ``make signoff`` and
the release bars, gave SIGNOFF PASS for both configurations, with every
own check of both layouts passing and every recorded figure equal to
R06's for 1.0 and R09's for 1.1. Release 1.1 is that commit, and later
commits change no design, layout or view file of it.

7.5 Open items
==============

The open items of section 6 hold for release 1.1 as well. The items below
are added.

- The register-side cells of the ECO lie up to 37 um from the place that
  their connections ask for, where the register block leaves no free site;
  their paths keep at least 101 ps of setup slack.
- The proofs of the surviving mutants on 1.1 start from zeros and hold
  ``scan_en`` at 0, as on 1.0. The mask logic of the output unit is in no
  pair proof and rests on the written argument of the chain.
- The bench avoids an erasure write whose setup phase falls within 10 ps of
  a clk edge, where the interface allows either of two landing edges.
- The rule for the beats after a write assumes that a block's beats are
  pushed back to back, which the runs bear out and no proof shows.
- The mutant draw of the sign-off command put no mutant in the new logic,
  so seven faults drawn by hand on it stand in. The bench catches all
  seven.

-------------------
8 Release 1.2
-------------------

8.1 Changes
===========

Release 1.2 is the 1.25 GHz speed grade of release 1.1, for a drive
generation whose equalizer delivers band steps at up to 1.25 GHz. The 1.1
detector, with its function, ports, registers and erasure mask, was laid
out afresh for a core clock of 0.8000 ns at SS, 0.63 V, 100 C. The release
is identified as given below.

==============================  ===============================================
Item                            Value
==============================  ===============================================
Release                         1.2, commit a40a1e4
Layout                          commit 02042c2 (equal in later commits)
RTL                             the 1.1 RTL, unchanged
Sign-off runs                   R13, SIGNOFF PASS (30 checks passed);
                                R14, a clean checkout of a40a1e4 with the
                                release bars, SIGNOFF PASS for 1.0, 1.1
                                and 1.2
Core clock                      1.25 GHz (0.8000 ns) at SS, 0.63 V, 100 C
Detected bit rate               3.75 Gbit/s, one band block per 3,072 cycles
Cells                           82,336 after synthesis, 92,396
                                after layout
==============================  ===============================================

The changes are given below.

- The core clock period is 0.8000 ns in func. pclk keeps 10 ns, and both
  clocks keep 10 ns in shift.
- The core-reset guard is still 40 clk cycles, which now take 32 ns, and
  the pclk period may be at most about 15 ns. A first access 40 ns after
  ``rst_n`` rises still completes normally.
- The detected bit rate rises from 3.33 to 3.75 Gbit/s, which the LDPC
  decoder must take.
- The Liberty files, the netlists, the SPEF, the GDS and the SDC are new.
  The timing and the integration figures of the grade are given in
  Gonzalesa-DET Interface, section 7, and Gonzalesa-DET Integration Guide,
  section 12.

8.2 What did not change
=======================

Detection, the schedule, the streams, the registers and ID, the erasure
mask and the resets, counted in clk cycles, behave as in release 1.1, and the RTL and testbench are
1.1's. The uncertainty, the on-chip variation, the port budgets in ns and
the level-table multicycle path are those of release 1.0. The outline, the
macro places, the pins with their layers, shapes, places and order, the
LEF, the power grid, the M7 bands and the bump map are 1.0's, and the 1.2
LEF is byte for byte the 1.0 LEF. Releases 1.0 and 1.1 stay as released,
and ``make`` still rebuilds and signs off both of their layouts.

8.3 How it was made
===================

The grade is a new run of the flow on a copy of the 1.1 sources, not an
ECO. Timed at 0.8 ns on its sign-off parasitics, the 1.0 layout failed on
189 endpoints by up to 18.0 ps, 143 of them on the path from ``llr_ready``
into the skid buffer entries (run R11). Fixing that in place would have
resized and re-buffered most of both engines, which an ECO that keeps every
1.0 cell cannot do.

The layout runs 1.0's flow and settings with the changes below.

- Constraints of the grade for the func and shift modes and the flow,
  written from 1.0's with the period at 800.0 ps. The maximum delays of the
  reset pins and of the crossings follow the period, 800 ps in func, and so
  does the crossing bound of the shift mode. The level-table multicycle
  path is kept, with its reason and its RTL assertion. Every report and own
  check of the grade reads these constraints.
- Synthesis at its higher effort, which gave 82,336 cells and 5.5 ps more
  setup slack than the default effort in run R12.
- 1.0's die and core given to the floorplan, rather than derived again at
  62% from the larger netlist, and every signal pin fixed at the layer,
  shape and place of the 1.0 layout.
- Hold repaired with 1.0's margin of 10 ps. SLVT is held to a design target
  of 10% of cells, under the 32% limit. The layout has 1.6%, reported by
  unit.

The path from ``llr_ready`` into the skid buffer entries has a budget of
270 ps from the pin at 0.8 ns. The first layout took it in 237.3 ps with
SLVT input buffering and sizing (run R12), so the RTL change held ready for
it, a late select of the entries, was not made.

Run R12 also found that the pin placer had moved 110 of the 257 pins, all
on the south edge (clocks, resets, APB and scan), because it follows the
cells that each pin serves. The floorplan
check against 1.0's layout caught them, and the grade now fixes every
signal pin at the place of 1.0's hand-off layout.

The grade has a sign-off configuration of its own with a locked limits file
of its own, which differs from 1.0's in the clk period alone. It names a
design description of the grade, the 1.1 file list and testbench with clk at
0.8 ns, so that every bench run and the power workload run at 1.25 GHz. It
holds the ports, pins, pin order and outline to the 1.0 layout. The make
goals of the grade are given below.

==========================  ======================================================
Goal                        Content
==========================  ======================================================
``grade-eco``               layout of the grade, from synthesis to the ECO stage
``grade-checks``            own checks: floorplan against the 1.0 layout, scan,
                            SLVT by unit, clock-pin slew, routing, equivalence
                            to the 1.1 RTL, capture mode, scan shift, four-state
                            start, stall and branch-metric paths at 0.8 ns,
                            views against 1.0's
``grade-signoff``           own checks and the sign-off command on the grade's
                            configuration
``grade-views``             1.2 views, built from the 1.2 layout
``grade-views-update``      copies the 1.2 LEF, Liberty files and manifest into
                            ``views/1v2/``
``grade-measure-1v0``       1.0 layout timed at 0.8 ns, failing endpoints by unit
``grade-measure``           the same for the 1.2 layout
``grade-pictures``          layout and drop pictures of the 1.2 layout
==========================  ======================================================

One ``make signoff`` builds and signs off releases 1.0, 1.1 and 1.2.

The make rules of the grade (``mk/grade.mk``) copy the sources with the
1.1 patches to ``build/1g25/`` and run the whole build again there with
the files below.

===========================================  ======================================
File                                         Content
===========================================  ======================================
``flow/config_1g25.mk``                      flow settings, 1.0's die and core,
                                             every pin at 1.0's place
``grade/design_1g25.json``                   design description, clk at 0.8 ns
``constraints/gonzalesa_det_1g25_*.sdc``     constraints, written from 1.0's by
                                             ``scripts/grade_constraints.tcl``
``signoff/gonzalesa_det_1g25.toml``          sign-off configuration with the
                                             grade's locked limits
===========================================  ======================================

8.4 Sign-off
============

The main figures of the 1.2 layout, from run R13, are given below.

======================================  ========================================
Figure                                  Run R13, release 1.2
======================================  ========================================
Setup slack, func, SS / TT / FF         +29.4 / +116.6 /
                                        +158.0 ps
Hold slack, func, SS / TT / FF          +28.3 / +15.9 /
                                        +9.0 ps
Setup slack, shift, SS                  +623.8 ps
Router and DRC violations               0 router, 0
                                        judged DRC markers
SLVT share of cells                     1.6% (design target 10%, limit 32%)
Power, sustained workload, TT           124.1 mW (estimate)
Static IR drop, VDD / VSS (%)           1.43 / 1.49
                                        (estimate, limit 2%)
Coverage, lines and branches            98.7% and
                                        97.0%
Mutants caught, all and control         93.3% and
                                        90.0%
Stall and branch-metric paths           106 items passed at SS and FF
                                        at 0.8 ns (runs/1v2_acceptance_paths.txt),
                                        worst setup +22.5 ps,
                                        worst hold +15.3 ps
Throughput, ready held high             100% of 1.5 bits per cycle per engine
======================================  ========================================

The setup slack of the shift mode is +623.8, +680.3 and +708.4 ps at SS, TT
and FF. The mutant draw left the survivors 22, 30, 90 and 95, as in 1.1.
The report of the stall and branch-metric paths reads the flow's
parasitics, and the sign-off figures come from the command's own
extraction. The own checks of ``make grade-checks`` passed on the R13
layout, and the 1.2 LEF (byte-equal to 1.0's) and Liberty files stand in
``views/1v2/``.

Run R14, a clean checkout of commit a40a1e4 built with ``make -j3 signoff
SIGNOFF_ARGS=--release`` in 134 minutes, gave SIGNOFF PASS for all three
configurations (1.0 30 checks passed, 1.1 32 and 1.2 31, the lock check
included). Every own check of the three layouts passed, every recorded
figure equals R06's, R09's and R13's, and the DEF, netlist and GDS of each
layout are byte for byte those of the project checkout's builds. Release
1.2 is that commit. Later commits add the check of the grade's constraint
files to CI, and the run records, and change no design, layout or view
file.

8.5 Open items
==============

The open items of sections 6 and 7.5 hold for release 1.2, except the
placement of the 1.1 ECO's register-side cells, since the 1.2 layout is
placed anew. The items below are restated or added.

- The SRAM views are typical-only abstracts, so the power, the static drop
  and every path that touches a macro at 0.8 ns are estimates. The SRAM
  power rests on the assumed 3.5 mW per macro of release 1.0, although the
  macros are now clocked 12.6% faster.
- The worst hold slack of the 1.2 layout is +9.0 ps at FF.
  The SoC must repeat its hold check at the block's boundary with the 1.2
  views.
- The clock skew that the sign-off command reports, 46.8 ps, is above the
  tree's target of 40 ps. The port-register skew is 18.0 ps, and every
  check passes.
- The four surviving mutants are proved on the 1.1 RTL, which is the
  grade's RTL, by ``make erasure-mutant-proofs``. They were not proved again
  on the grade's copy.

-------------------
9 Release 2.0
-------------------

9.1 Changes from release 1.1
============================

Release 2.0 is the detector of release 1.1, the erasure mask included, with
three detector engines. A flat block of three engines holds about 120,000
cells, more than one sign-off level of the flow takes, so the engine is laid
out once as a level of its own, ``gd_engine``, and placed three times in a
new top, ``gonzalesa_det_3e``. The partition, outline, pin budgets, drop
split, clock tree, scan and freeze are given in Gonzalesa-DET
Specification, section 14. The release is identified as given below.

==============================  ===============================================
Item                            Value
==============================  ===============================================
Release                         2.0, commit 231e621, release run R23
RTL                             frozen at commit 50d2aa4
Layouts                         engine of commit 494fd2f, top of commit
                                6e1b2f1
Sign-off runs                   R20 for the engine and R22 for the top,
                                SIGNOFF PASS; R21, a clean checkout of
                                c2408cf, SIGNOFF PASS for all five
                                configurations on the R20 layouts
Levels                          ``gd_engine``, placed three times in
                                ``gonzalesa_det_3e``
Engines                         3 (``NUM_ENGINES`` = 3)
SRAM macros                     20 fakeram_256x64 (8 sample buffer, 6 alpha,
                                6 reliability store)
Block outline                   335.340 x 167.670 um (56,226 um2), 2:1
Engine outline                  207.360 x 53.460 um
Core clock                      1.11 GHz (0.9009 ns) at SS, 0.63 V, 100 C
Detected bit rate               5.0 Gbit/s, 4.5 bits per cycle, one band
                                block per 2,048 cycles
Cells                           35,570 in the engine and 13,861 in the top
                                after synthesis, 120,551 over all levels
==============================  ===============================================

The changes are given below.

- ``NUM_ENGINES`` is 3, so a band block takes 2,048 cycles instead of
  3,072, and the detected bit rate rises from 3.33 to 5.0 Gbit/s, which the
  LDPC decoder must take.
- ID reads 0x4744_5403, since its low byte gives the engine count
  (Gonzalesa-DET Interface, section 4.2).
- The block has a new outline of 335.340 x 167.670 um, twenty SRAMs and a
  new LEF. Its ports, pin sides and pin order are 1.0's, and the floorplan
  check holds them to 1.0's.
- The engine has ports for its four scan chains (``scan_in[3:0]``,
  ``scan_out[3:0]``), and its chain inputs are held low outside shift. The
  block keeps its sixteen chains at its ports, chains 0 to 11 passing
  through the engines (Gonzalesa-DET Specification, section 14.7).
- The Liberty files, netlists, SPEF, GDS and SDC are new (section 9.5).

9.2 What did not change
=======================

Every requirement of sections 1 to 13 of the specification holds
unchanged. Detection, the number formats, the streams, the registers other
than ID, the erasure registers ERASE_LOW and ERASE_HIGH of release 1.1 and
the resets behave as in release 1.1, and the core and APB clocks are
1.0's. The three-engine patch is proved equal to the 1.1 RTL at three
engines (``make derivative-equiv-1v1``, three proofs), and the locked bench
runs unchanged on the 2.0 sources, every run bit-exact at 4.5 bits per
cycle. Nothing under ``rtl/`` or ``tb/`` changes. Releases 1.0, 1.1 and 1.2
stay as released, and ``make signoff`` rebuilds their layouts byte for byte
equal to their releases (run R21).

9.3 How it was made
===================

The make rules of 2.0 copy the 1.1 sources with release 1.1's patches and
the three-engine patch into the build folder. The patch sets the default of
``NUM_ENGINES`` to 3, drops the engines' parameter overrides, since a
hardened engine has one layout, and gives ``gd_engine`` its scan ports,
gated by ``scan_en``. Each level has its own design description,
constraints, flow, views and sign-off configuration. The engine's
constraints carry the pin budgets of Gonzalesa-DET Specification, section
14.4, and the top reads the engine's LEF and Liberty views. The engine's
static drop limit is 0.7% and the top's 2.0%. The project's drop sum
holds the top's drop at each engine's supply pins to 1.3%, and that plus a
bound for the drop along the engine's M7 straps and the engine's own drop
to 2.0% (Gonzalesa-DET Specification, section 14.5).

The files of each level are given below. ``mk/derivative.mk`` builds both
in ``build/3e/``, and ``derivative/engines3_rtl.patch`` is the
three-engine patch.

==========================  ====================================  ======================================
Item                        ``gd_engine``                         ``gonzalesa_det_3e``
==========================  ====================================  ======================================
Design description          ``derivative/design_engine.json``     ``derivative/design_3e.json``
Constraints                 ``constraints/gd_engine_*.sdc``       ``constraints/gonzalesa_det_3e_*.sdc``
Flow settings               ``flow/config_engine.mk``             ``flow/config_3e.mk``
Flow scripts                ``flow/engine/``                      ``flow/top3e/``
ECO stage                   ``flow/derivative/eco.tcl``           ``flow/derivative/eco.tcl``
Sign-off configuration      ``signoff/gd_engine.toml``            ``signoff/gonzalesa_det_3e.toml``
==========================  ====================================  ======================================

The runs that made the release are given below, each with what it decided.

=====  ===================================================================
Run    Decision
=====  ===================================================================
R15    First synthesis of commit ff7d600. The engine holds 35,577 cells
       and the top 13,880 with the engine as a black box, under the
       ceilings of 72,000 and 30,000, and the whole block 120,611. The
       block outline of 335.340 x 167.670 um follows from these figures at
       62%.
R16    Engine layouts. At 55.080 um tall (R16a) the layout met timing, but
       its abstract gave the top's router no access to its 423 signal pins.
       The pins were lengthened to 0.36 um with a strip along each pin edge
       left free of engine metal from M3 to M7. At 53.460 um (R16b) every
       pin gets access points and routes clean, and a channel of 4.9 um is
       left under the three engines.
R17    First flat timing of both layouts, on the flow's top parasitics.
       Setup met at every corner (+41.6 ps at SS). Three pin budgets were
       raised to the measured shares plus about 40 ps (registered inputs
       620 ps, ``fwd_valid`` 420 ps, ``scan_in`` 225.2 ps), and the engine
       was rebuilt on them.
R18    Engine sign-off, SIGNOFF PASS with 27 checks passed on the third
       run. The first failed the drop at an alpha SRAM under the east M7
       band (1.26% against 0.7%), so each alpha macro now stands under
       three M7 pairs. The second failed ``port_buffers``, so the flow now
       keeps every port buffer.
R19    Top sign-off, SIGNOFF PASS with 29 checks passed. The engines' chain
       inputs are gated low outside shift, so that both netlists agree on
       them. Flat timing failed 4 of 252 items. Hold at FF was -2.3 ps at
       ``scan_out[13]`` in both modes, because the engines, clocked 9.0 to
       26.8 ps after the top's registers at FF, moved the block's mean
       clock arrival. The top's share of ``fwd_valid`` at engines 1 and 2
       was 447.4 and 485.1 ps against 420 ps.
R20    Both levels rebuilt with the changes below, both SIGNOFF PASS, and
       flat timing 261 of 261 items passed.
R21    Clean checkout of commit c2408cf with ``make -j3 signoff``, all five
       configurations SIGNOFF PASS in 2 h 59 min, with every layout
       byte-equal to its release or to R20.
R22    The top rebuilt with M8 and M9 straps every 10 um per rail and its
       drop analysis fed at the bumps, SIGNOFF PASS with 29 checks passed
       against the engine's R20 run, flat timing 261 of 261 items passed
       and the drop sum 33 of 33.
=====  ===================================================================

Run R20 made the changes below to both levels.

- The engine's clock, ``rst``, ``fwd_valid`` and the sequencer's
  registered inputs moved to the south end of its west edge, next to the
  channel along which the top's nets arrive.
- ``fwd_valid`` got a budget of its own, 540 ps at the top, and ``run``
  and ``rst`` 470 ps.
- The engine's views give its insertion delay against the transition at
  its ``clk`` pin, and the top's tree starts one buffer after the root's
  net, from which the engines' clock feeds are taken.
- An ECO stage on each routed level (``make engine-eco``, ``top3e-eco``)
  tunes the engines' clock feeds again on extracted wires, sizes the taps
  in a second pass, puts back a port buffer that timing repair had
  absorbed, and writes the GDS with zeroed date stamps. It brought the
  engines' clocks from 9 to 40 ps after the top's mean to within a few ps
  of it.

Run R22 changed the top alone. Two gaps in the drop figures of R20 came to
light when the drop sum was given its bound for the engine's M7 straps.
The top's sign-off configuration listed no power sources, so its drop
analysis fed every M9 strap over its whole length, while release 1.0 is
fed at its bumps. Fed at release 1.0's bump pattern, the R20 top dropped
2.09% on VDD and 1.66% on VSS against 2%. The engine's analysis, too,
feeds its M7 straps over their whole length, while the top feeds them only
where its M8 straps cross them. With M8 every 20 um per rail, the VDD
straps of copy 0 and the VSS straps of copy 1 met only two M8 straps of
their rail along the engine's 53 um, and the strap bound reached 1.351% of
the supply. Fed at the bumps, the top's drop at the engines' pins reached
1.443% against 1.3%, and the sum 3.294% against 2.0%. These figures were
taken on the R20 layout for run R22.

The M8 and M9 straps were already 2 um wide, the most that the rules
allow, so the top's mesh now has twice as many. Each rail has a strap every
10 um on both layers, with the two rails interleaved every 5 um, so each
engine strap is fed at five or six points and each 16 um bump pad covers
at least one M9 strap of its rail. The configuration lists the feed points
of release 1.0's bump pattern on this die, 32 bumps per rail with 320
points on VDD and 160 on VSS, written from the floorplan. ``make
derivative-bumps`` holds them, and the bump map of Gonzalesa-DET
Integration Guide, section 13.4, to the final layout. Signals route on M2
to M7, so no signal wire was moved for the mesh, but the top was placed
again from the new floorplan, and its ECO stage tuned the engines' clock
feeds again on the new wires. The engine did not change, and R22 timed and
summed against its R20 run.

The surviving mutants are shown harmless by proof. ``make
derivative-mutant-proofs`` proves the top's mutants 12, 22, 90 and 94, and
shows that the engine's 16, 92 and 109 change only ``llr_value`` while
``llr_valid`` is 0 after a core reset, with no valid LLR or top output
changed. ``make derivative-mutant-97`` proves the top's mutant 97
(reliability macro 3 enabled on every cycle) harmless in seven steps. They
prove in turn the sequencer's schedule (run and stall never high together,
no neighbor read in flight when it stops, no read and write on one macro
together), the cycles at which the packers write a half and flag a block's
last words, and that the drain's reads of a half end before that half is
written again (k-induction with 48 proved auxiliary assertions). Both
stores are then proved alike under those properties by signal
correspondence. Each step has a visible case that fails. Both goals and their self-test
are part of ``make signoff`` from commit 63cdf58, and passed in the
project's checkout.

The SRAM model of the pair proofs gives free read words. Before, the front
end read the model's undriven word as a constant x, so assumptions on read
words folded away. All seven 2.0 proofs that hold SRAMs prove again with
free words, and the self-test's visible harnesses still fail.

CI keeps release 1.0's flow and the 1.1 ECO stage beside both levels of
2.0, each through detailed routing. Release 1.2's flow left CI when 2.0's
levels joined it, as the grade's early sign-off had before. The grade's
layout and every check of it run in ``make signoff``, and so do the 1.1,
1.2 and 2.0 coverage, mutants and whole sign-off. The make goals of 2.0 are
given below.

==============================  ==================================================
Goal                            Content
==============================  ==================================================
``engine-views``                engine layout to its ECO stage, and its views
``top3e-eco``                   top layout to its ECO stage, on the engine's views
``derivative-checks``           equivalence to 1.1, bench, equivalence and capture
                                mode of both levels, scan shift, four-state start,
                                mutant proofs
``derivative-layout-checks``    floorplan and scan, SLVT and clock-pin slew of
                                both levels, the top's bump feed points
``derivative-flat-timing``      both levels timed flat at SS, TT and FF
``derivative-acceptance``       stall and branch-metric paths of the flat block
``derivative-drop-sum``         the top's drop at each engine's pins, the bound
                                along the engine's M7 straps, and the sum
``derivative-signoff``          both levels' layouts, own checks, sign-off runs,
                                flat checks and self-tests
``top3e-views``                 block views, built from the top's ECO layout
``top3e-check-views``           views against the layout, the pins and budgets
``engine-pin-access``           the engine's abstract placed and routed to as the
                                top does
``engine-check-route``          routing reports of the engine
``top3e-check-route``           routing reports of the top
==============================  ==================================================

9.4 Sign-off
============

The engine was signed off with ``--record`` in run R20 on the layout of
commit 494fd2f, and the top in run R22 on the layout of commit 6e1b2f1,
against the engine's R20 run. The flat checks ran on these two runs. The
figures are given below. The whole block's timing comes from the flat
timing script, which links both netlists with each engine copy's own
parasitics, since the top's run times the engines through their Liberty
views only.

===============================  ======================  ======================  ========================
Figure                           Engine, R20             Top, R22                Whole block, flat
===============================  ======================  ======================  ========================
Verdict                          SIGNOFF PASS, 27        SIGNOFF PASS, 29        261 of 261 items
                                 passed                  passed                  passed
Setup slack, func, SS / TT / FF  +5.4 / +99.1 /          +45.5 / +150.7 /        +22.0 / +150.7 /
                                 +132.0 ps               +209.0 ps               +184.6 ps
Hold slack, SS / TT / FF         +22.5 / +13.0 /         +25.0 / +14.2 /         +25.0 / +14.1 /
                                 +8.3 ps                 +8.2 ps                 +8.1 ps
Engines' skew to the top                                                         -3.6 to -2.0 ps at SS,
                                                                                 -3.2 to +3.8 ps at FF
Static drop, VDD / VSS           0.50% / 0.46%           0.92% / 1.20%, fed at   top at engine pins at
                                 (limit 0.7%)            the bumps (limit        most 0.724% (1.3%),
                                                         2.0%)                   strap bound at most
                                                                                 0.291%, sum at most
                                                                                 1.308% (2.0%)
Power, sustained workload, TT    25.9 mW (estimate)      140.6 mW with the
                                                         engines (estimate)
Cells, synthesized               35,570                  13,861                  120,551 over all levels
Die                              207.360 x 53.460 um     335.340 x 167.670 um,
                                                         62.3% over the block
SLVT share of cells              2.7%                    10.0%                   4.1%
Router violations                0                       0
Coverage, lines and branches     98.8% and 97.8%         98.7% and 97.0%
Mutants caught, all and control  96.7% and 90%           93.3% and 85%
Surviving mutants                16, 92, 109             12, 22, 90, 94, 97
Throughput, ready held high      100%                    100%, 4.5 bits per
                                                         cycle
Stall and branch-metric paths                                                    106 of 106 items
                                                                                 passed
===============================  ======================  ======================  ========================

The engines' skew to the top is the clock balance of Gonzalesa-DET Design
Review, row T4. The engine is tested where it stands, by the top's bench
with all three copies, and its power is that of copy 0 on the sustained
workload. In the flat session the worst shares of the top against the
engine's pin budgets at SS were 616.8 ps of 620 ps (``fwd_tag``), 419.0 ps
of 470 ps (``rst``) and 520.6 ps of 540 ps (``fwd_valid``), all at
engine 2. The drop sum passed all 33 of its items, and its table is given
in Gonzalesa-DET Integration Guide, section 13.5.

The own checks passed on the R20 layouts and runs: floorplan and scan of
both levels, SLVT, clock-pin slew at both levels, routing reports, pin
access of the engine's abstract, equivalence of each level's netlist in
functional and capture mode, the scan stitching plan, scan shift through
all 16 chains of the flat netlist and the four-state start. Each of them
was seen to fail on its bad inputs. On the R22 top the layout checks
(floorplan and scan of both levels, SLVT, clock-pin slew and the bump feed
points), the scan check against the stitching plan and the views check
were run again and passed. The bump check was seen to fail on a
configuration with one feed point moved. The project's equivalence and
capture-mode checks of the top's netlist, the scan shift simulation and
the four-state start were first run on the R22 top in the release run
R23.

Run R21 built a clean checkout of commit c2408cf with ``make -j3 signoff``.
Its verdicts for 2.0 were SIGNOFF PASS for the engine with 28 checks passed
and for the top with 30, the lock check included, and each record check
passed against R20's rows. The top's ``levels`` check reads the engine's
run, in R20 as in R21. Both 2.0 levels, the GDS and the engine's LEF
and Liberty included, are byte for byte those of R20. The flat timing
passed 261 of 261 items with R20's figures, the stall and branch-metric
report 106 of 106 and the drop sum, then without the strap bound, 12 of 12.
The checkout is older than the commits that add the views check, the 2.0
mutant proofs and their self-test, and free SRAM read words in the 1.0 and
1.1 pair proofs to ``make signoff``. Those goals were run in the project's
checkout on the same layouts and sources, and passed. R21 ran without the
release bars, and its top layout has since been replaced by R22's.

Release 2.0 is commit 231e621. Run R23 built a clean checkout of it with
``make -j3 signoff SIGNOFF_ARGS=--release`` in 3 h 21 min, exit status 0.
All five configurations gave SIGNOFF PASS with the release bars, the lock
and record checks included: the engine with 29 checks passed, its outline
goal met (11,085 um2), and the top with 30, its outline goal met
(56,226 um2). The layouts of 1.0, 1.1 and 1.2 are byte for byte their
releases', the engine's byte for byte R20's and the top's R22's. Every own
check passed, the top's equivalence, capture-mode, scan shift and
four-state checks included, and the flat timing (261 of 261), the stall
and branch-metric report (106 of 106) and the drop sum (33 of 33) gave
R22's figures.

9.5 Hand-off views
==================

``make top3e-views`` writes the views of the block from the top's ECO
layout, with the engine's timing views linked, and ``make
top3e-views-update`` copies the LEF, the Liberty files and the manifest
into ``views/2v0/``. The views there were written from the R22 layout. The
files kept there are given below.

==============================  ===============================================
File                            Content
==============================  ===============================================
``gonzalesa_det.lef``           abstract of the block, on the new outline
``gonzalesa_det_ss.lib``        timing model at SS
``gonzalesa_det_tt.lib``        timing model at TT
``gonzalesa_det_ff.lib``        timing model at FF
``MANIFEST``                    SHA-256 of the GDS, the netlists with and
                                without supply pins, the SPEF, the SDC, and
                                the engine's netlist and SPEF
==============================  ===============================================

The top's netlists and SPEF instantiate ``gd_engine`` without holding it,
so the engine's routed netlist and parasitics of its R20 layout are written
beside them and hashed by the manifest. ``make top3e-check-views`` passed
all 12 of its items on the R22 layout: the ports in the LEF, netlists and
Liberty, the edges, order and cover of the pins, the M7 bands, the pin
shapes, the clocks, the manifest's eight hashes and the port budgets at
SS, TT and FF. At FF the budgets leave 12.5 ps of input hold on
``llr_ready`` and 6.6 ps of output hold on ``llr_data[50]``. No signal pin
moved from the R20 layout, and the supply pins on M9 follow the denser
mesh. The LEF is not held to 1.0's, since the outline is new. The engine's
LEF and Liberty files, which the top's build reads, are built by ``make
engine-views`` and are not handed off.

9.6 Open items
==============

No sign-off miss is listed as pending, and no limit was found to misstate
the statement of work. The open items of section 6 that come from the kit,
the SRAM views and the method (DRC sample, LVS and antennas, power
activity, view limits, scan capture timing) apply to release 2.0 as well.
The drop of both levels, the engine's M7 straps included, is counted by
the drop sum and meets its limits (section 9.4). The items below are
restated or added.

=================================  ==============================================================
Item                               Reason
=================================  ==============================================================
Setup at SS in the engine          +5.4 ps (run R20), on the ``rst`` paths at the 470 ps budget.
                                   It passes with little margin.
Hold at FF                         About 8 ps at both levels, +8.3 ps in the engine (run R20),
                                   +8.2 ps at the top and +8.1 ps flat (run R22). The SoC must
                                   repeat the hold check at the block's boundary with the 2.0
                                   views.
Engine pin budget of ``fwd_tag``   The top's share at engine 2 is 616.8 ps of its 620 ps budget
                                   (run R22, 586.1 ps in R20). The flat path keeps at least
                                   22.0 ps of setup slack.
SRAM power, drop and timing        The SRAM views are typical-only abstracts, so power, drop and
                                   every path that touches a macro are estimates, as in 1.x.
Surviving mutants                  The eight survivors of both levels are shown harmless by
                                   proof (section 9.3) rather than killed by the bench.
=================================  ==============================================================
