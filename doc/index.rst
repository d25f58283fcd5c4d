==========================================
Gonzalesa-DET Documents
==========================================

Gonzalesa-DET is the two-dimensional max-log BCJR stripe detector of a
multi-beam optical archival drive, built as one flat block in ASAP7 at
1.11 GHz with two detector engines and eighteen SRAM macros. Its documents
are listed below.

=====================================  ==============================================
Document                               Content
=====================================  ==============================================
Gonzalesa-DET Specification            function, schedule, number formats, memories,
                                       clocks, resets, stall, timing, floorplan,
                                       power, test
Gonzalesa-DET Interface                ports, streams, registers (the erasure
                                       mask of 1.1 included), and the outcome
                                       wherever requests meet
Gonzalesa-DET Integration Guide        pins, routing over the block, power feed,
                                       clocks and resets, hand-off views
Gonzalesa-DET Design Review            faults found in the architecture, their
                                       fixes and the runs that cover them
Gonzalesa-DET Release Notes            releases 1.0 and 1.1, their sign-off runs,
                                       acceptance, views and open items
=====================================  ==============================================
