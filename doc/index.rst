==========================================
Gonzalesa-DET Documents
==========================================

Gonzalesa-DET is the two-dimensional max-log BCJR stripe detector of a
multi-beam optical archival drive, built as one flat block in ASAP7 at
1.11 GHz with two detector engines and eighteen SRAM macros, and at
1.25 GHz in release 1.2. Its documents are listed below.

=====================================  ==============================================
Document                               Content
=====================================  ==============================================
Gonzalesa-DET Specification            function, schedule, number formats, memories,
                                       clocks, resets, stall, timing, floorplan,
                                       power, test, and the budgets and layout
                                       of release 1.2
Gonzalesa-DET Interface                ports, streams, registers (the erasure
                                       mask of 1.1 included), the outcome
                                       wherever requests meet, the timing of
                                       release 1.2, and what changes with the
                                       three engines of release 2.0
Gonzalesa-DET Integration Guide        pins, routing over the block, power feed,
                                       clocks and resets, test, hand-off views
                                       of releases 1.0 to 2.0
Gonzalesa-DET Design Review            faults found in the architecture, in the
                                       1.1 change and in the plan of the 1.25 GHz
                                       grade, their fixes and the runs that
                                       cover them
Gonzalesa-DET Release Notes            releases 1.0, 1.1 and 1.2, their sign-off
                                       runs, acceptance, views and open items
=====================================  ==============================================
