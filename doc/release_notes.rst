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
