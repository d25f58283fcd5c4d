..
   ----------------------------------------------------------------------------
   index.rst
   Run table of the block
   ----------------------------------------------------------------------------

==========================
Gonzalesa-DET Runs
==========================

Each run that decided something is listed below, with the stage it reached.
Slack is at the SS corner against the 0.9009 ns clock (WNS and TNS of setup,
worst hold at any corner where the run timed more than one). Overflow is the
global router's, in tracks, before detailed routing. DRC is the router's
count after detailed routing. Area is the standard-cell area without macros.

=====  =========  ===========================  =========  =======  =========  =========  =====  ==========  =====================
Run    Commit     Stage reached                WNS (ps)   TNS      Hold (ps)  Overflow   DRC    Area (um2)  Record
=====  =========  ===========================  =========  =======  =========  =========  =====  ==========  =====================
R01    b99ea75    synthesis, 3 and 2 engines   0 / +4     0        n/a        n/a        n/a    17,972 /    r01_first_synthesis
                                                                                                12,377
R02a   91dbfac    final, 3 engines             +42.3      0        +20.2      175        0      n/a         r02_first_layout
R02b   91dbfac    final, 2 engines             +65.6      0        +26.9      104        0      n/a         r02_first_layout
R03    26b7a48    sign-off, 2 engines          +91.1      0        +8.5       104        0      15,061      r03_first_signoff
R04    93604fa    sign-off, 2 engines          +91.1      0        +7.2       44         0      14,950      r04_second_signoff
=====  =========  ===========================  =========  =======  =========  =========  =====  ==========  =====================

The picture ``layout.png`` is written by scripts/layout_picture.tcl from the
final DEF of run R04. ``signoff.csv`` holds the figures that the sign-off
command recorded in run R04, against which later runs are compared.
