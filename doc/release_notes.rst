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
Power, sustained workload, TT           119.6 mW (estimate)
Static IR drop                          1.35% VDD, 1.46% VSS (estimate, limit 2%)
Coverage, lines and branches            98.7% and 96.9%
Mutants caught, all and control         93.3% and 90%
Gate-level simulation                   22 of 22 runs, synthesized and final
                                        netlists
======================================  ========================================

-------------------
3 Acceptance
-------------------

The statement of work sets two acceptance items. Both are met on the
released design, and are shown where given below.

=============================================  ===============================================
Item                                           Shown by
=============================================  ===============================================
LLRs with random stalls on both streams,       bench runs +test=stalls +seed=1 and
about 30% of cycles, identical to an           +test=stalls +seed=2 (30% on each stream),
unstalled run                                  each compared bit for bit with the
                                               reference model. They passed on the RTL
                                               and on both netlists in run R06.
At least 99% of 1.5 bits per cycle per         bench run +test=workload, 100.00%
engine with ready held high
Stall and branch-metric paths meet             report of the stall and branch-metric
single-cycle timing at SS and FF, the          paths (runs/acceptance_paths.txt), 104
level table's multicycle path aside            items passed. Worst setup slack +81.5 ps at
                                               SS, worst hold slack +12.5 ps at FF.
=============================================  ===============================================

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
                                   proved equal to the RTL at the ports in functional mode by
                                   commits after the release commit, which change no design,
                                   layout or view file: 90 (drain memory-active flag held at
                                   1) and 95 (one stage of a sample feeder's side flag held at
                                   1) by a miter of the two designs, 22 (reset term of the
                                   valid-pipeline gate in engine 1's backward recursion held
                                   at 0) and 30 (clock of the gate of level-table entry 56
                                   inverted) by a chain of relational proofs of unit pairs,
                                   joined by an argument written in
                                   runs/capture_and_mutants.rst. The proofs start from zeros.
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
Stall and branch-metric paths           met at SS and FF (runs/erasure_acceptance_paths.txt)
Throughput, ready held high             100% with tracks 1, 4, 6 and 11 erased
======================================  ========================================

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
