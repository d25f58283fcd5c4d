==========================================
Gonzalesa-DET Integration Guide
==========================================

-----------
1 Block
-----------

Gonzalesa-DET is delivered as one flat hard block, ``gonzalesa_det``, with
its own power mesh on M8 and M9. The SoC connects its stream, APB, clock,
reset and test pins at the die edges, feeds its supplies from bumps, and may
route its own buses over the block in the reserved bands of M7. The main
figures are given below.

==============================  ===============================================
Item                            Value
==============================  ===============================================
Signal layers                   M2 to M7, with a third of M7 left to the SoC
Power layers                    M8 and M9 mesh, M5 and M6 straps
Outline                         rectangle, twice as wide as tall
Core, derived                   300.8 x 150.4 um with three engines (estimate)
SRAM macros                     20 fakeram_256x64 with three engines
Supplies                        VDD and VSS, 0.7 V nominal
==============================  ===============================================

The die width, height and area are set by the floorplan at RTL freeze and
recorded with the frozen run in runs/. The derivation of the core is given in
Gonzalesa-DET Specification, section 9.1.

----------------
2 Pins by edge
----------------

Pins lie on three edges, as given below. The north edge has none.

======  ==================================================  =====  =====
Edge    Pins                                                Count  Layer
======  ==================================================  =====  =====
west    smp_valid, smp_ready, smp_data[71:0]                74     M4
east    llr_valid, llr_ready, llr_data[59:0]                62     M4
south   clk, rst_n, pclk, presetn                           4      M5
south   psel, penable, pwrite, paddr[11:0], pwdata[31:0],   81     M5
        prdata[31:0], pready, pslverr
south   scan_en, test_mode, scan_in[15:0], scan_out[15:0]   34     M5
======  ==================================================  =====  =====

The west and east pins lie between the two macro rows, because the macros
block M1 to M4 near the north and south edges. They follow bit order, with
bit 0 to the north. The south pins are reached over the south macro row on
M5. The clock and reset pins and the APB pins lie in the middle third of the
south edge, next to the register block, and the scan pins are spread along
the rest of it. The pin coordinates are set by the floorplan run and
recorded in runs/.

The port budgets that the SoC side must meet are given below. Each applies to
the input and output delay alike.

=============  ==============  =================  ==================
Ports          Clock           External delay     Drive and load
=============  ==============  =================  ==================
sample stream  clk             360 ps             BUFx2, 3 fF
LLR stream     clk             450 ps             BUFx2, 3 fF
APB            pclk            4.5 ns             BUFx2, 3 fF
=============  ==============  =================  ==================

The LLR budget assumes a decoder across the die. The sample budget assumes an
equalizer next to the west edge. The decoder must read a negative LLR as
bit 1, as defined in Gonzalesa-DET Interface, section 3.

-----------------------------------
3 Routing over the block
-----------------------------------

The block routes its signals on M2 to M7 and its power on M5, M6, M8 and M9.
The SoC must not route over the block on M1 to M6, M8 or M9. On M7, a third
of the tracks is kept free for the SoC as evenly spaced vertical bands, which
cover the full height of the die and hold no wire or via of the block. One
band is centered on each macro slot and is a third of the slot pitch wide.
The bands at the derived three-engine outline are given below, as x from the
west edge of the core.

======  ===============  ======  ===============
Band    x (um)           Band    x (um)
======  ===============  ======  ===============
0       10.0 to 20.1     5       160.4 to 170.5
1       40.1 to 50.1     6       190.5 to 200.5
2       70.2 to 80.2     7       220.6 to 230.6
3       100.3 to 110.3   8       250.7 to 260.7
4       130.3 to 140.4   9       280.7 to 290.8
======  ===============  ======  ===============

Together the ten bands are 100.3 um wide, a third of the core width. With two
engines there are nine bands at a pitch of W/9. The via stacks from M8 down to
M6 lie between the bands. The band coordinates are recomputed from the frozen
outline by the floorplan at RTL freeze and recorded with that run.

---------------
4 Power feed
---------------

The SoC feeds VDD and VSS from flip-chip bumps on a 40 um array, with the two
rails alternating. The block is analyzed with each bump as a row of sources
along its own rail's M9 strap under a 16 um pad. The feed model is given in
Gonzalesa-DET Specification, section 10, and assumes bumps at
(20 + 40 i, 20 + 40 j) um from the die origin, VDD where i + j is even. The
SoC's bump map must place its bumps there, or the analysis must be repeated
with its own map.

The static IR drop of the block, from bump to cell rail, is held within 2% of
the supply per rail. That share is the block's alone. The drop in the package
and the SoC's bump network adds to it and must be budgeted by the SoC. The
power of the block is about 135 mW (estimate), of which 70 mW comes from the
twenty SRAMs at 3.5 mW each. The measured power and drop come from the
sign-off power and IR checks of the routed run on the workload, and are
recorded with that run in runs/.

------------------------------------
5 Clocks and resets from the SoC
------------------------------------

The SoC provides the clocks and resets given below.

===========  ==================================  ==========================================
Signal       Requirement                         Remark
===========  ==================================  ==========================================
clk          1.11 GHz in func, 100 MHz in shift  runs during reset
pclk         100 MHz, asynchronous to clk        runs during reset
rst_n        low for at least 4 clk cycles       may assert and release at any time
presetn      low for at least 4 pclk cycles      may assert and release at any time
scan_en      0 in func, 1 in shift
test_mode    0 in func, 1 in shift               bypasses the reset synchronizers
===========  ==================================  ==========================================

Both resets must be asserted together at power-up. A core reset drops every
sample and LLR held in the block. The equalizer must therefore start a new
block with its next beat, and the decoder must discard the block it was
receiving. Resetting the equalizer and the decoder with the same reset does
both. An APB reset alone leaves detection running. The register effects of
each reset are given in Gonzalesa-DET Interface, section 6.

The insertion delay of the clk tree and the skew at the port registers are
set by the clock tree run and recorded with the routed run in runs/.

-----------------
6 Hand-off views
-----------------

The build makes the views below from the routed database.

=============  ================================================================
View           Content
=============  ================================================================
GDS            full layout, macros merged
LEF            abstract with signal pins, supply pins on the M9 straps, and
               obstructions on every layer outside the M7 bands
Liberty        timing model of the block at the slow, typical and fast corners
Netlist        routed Verilog netlist with scan chains
SPEF           extracted parasitics of the routed block
SDC            constraints of the func and shift modes
=============  ================================================================

The routed database, the run records and the sign-off results go with the
views. Figures in this guide that depend on layout are replaced by the
frozen run's figures at RTL freeze.
