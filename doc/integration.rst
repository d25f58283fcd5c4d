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
figures are given below. They are those of the first layout (commit 91dbfac),
which is built with two engines.

==============================  ===============================================
Item                            Value
==============================  ===============================================
Signal layers                   M2 to M7, with a third of M7 left to the SoC
Power layers                    M8 and M9 mesh, M5, M6 and M7 straps
Die                             295.92 x 147.96 um (43,784 um2), 2:1
Core                            293.76 x 145.80 um, 1.08 um inside the die
SRAM macros                     18 fakeram_256x64
Supplies                        VDD and VSS, 0.7 V nominal
Power                           176 mW (flow estimate)
==============================  ===============================================

The outline will be frozen at RTL freeze, which has not been declared, and the
frozen die width, height and area will replace these figures. The derivation
of the outline is given in Gonzalesa-DET Specification, section 9.1.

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
block M1 to M4 near the north and south edges. They follow bit order from
north to south, valid and ready first, evenly spread from y = 102.76 um down
to 54.80 um, at a pitch of 0.648 um on the west edge and 0.774 um on the east
edge. The south pins are reached over the south macro row on M5. Their ranges
are given below, as x from the west edge of the die.

===============================================  ======================
Pins                                             x (um)
===============================================  ======================
clk, pclk, rst_n, presetn                        136.12 to 159.80
APB, ``scan_en``, ``test_mode``                  98.64 to 197.28
``scan_in[7:0]``, ``scan_out[7:0]``              8.88 to 96.64
``scan_in[15:8]``, ``scan_out[15:8]``            199.28 to 287.04
===============================================  ======================

The exact position of each pin is in the LEF of the hand-off.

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

The block routes its signals on M2 to M7 and its power on M5 to M9. The SoC
must not route over the block on M1 to M6, M8 or M9. On M7, a third of the
tracks is kept free for the SoC as evenly spaced vertical bands, which cover
the full height of the die and hold no wire or via of the block.

The bands follow from the die width and the M7 track grid, whose pitch is
0.064 um with the first track 0.016 um from the west edge. The first layout
die holds 4,624 M7 tracks. The number of bands is the die width divided by
40 um and rounded, which gives 7. Each band holds a third of the tracks
divided by 7 and rounded up, which gives 221 tracks (14.144 um), and band b
is centered on track round((b + 0.5) x 4,624 / 7). The bands of the first
layout are given below, as x from the west edge of the die.

======  =====================  ===============
Band    x (um)                 Center (um)
======  =====================  ===============
0       14.064 to 28.208       21.136
1       56.368 to 70.512       63.440
2       98.608 to 112.752      105.680
3       140.912 to 155.056     147.984
4       183.216 to 197.360     190.288
5       225.456 to 239.600     232.528
6       267.760 to 281.904     274.832
======  =====================  ===============

Together the bands hold 1,547 of the 4,624 tracks (33.5%) and are 99.0 um
wide. Their centers lie 42.24 to 42.30 um apart. The block's M7 power straps
and the via stacks from M8 down to M6 lie between the bands. The band
coordinates are recomputed from the frozen outline at RTL freeze.

---------------
4 Power feed
---------------

The SoC feeds VDD and VSS from flip-chip bumps. The block is analyzed with
each rail's bumps on a 40 um grid of their own, the VSS grid offset from the
VDD grid by 20 um in x and in y, and the two together centered on the die.
Each bump is a 16 um pad, modeled as source points every 4 um along each M9
strap of its own rail that passes under the pad. At the first layout die the
bump columns lie at x = 17.96 + 20 i um (i = 0 to 13) and the rows at
y = 13.98 + 20 j um (j = 0 to 6), shared between the rails as given below.
The SoC's bump map must place its bumps there, or the analysis must be
repeated with its own map.

======  ===========================  ===========================  =====
Rail    Columns                      Rows                         Bumps
======  ===========================  ===========================  =====
VDD     even i, x = 17.96 to 257.96  even j, y = 13.98 to 133.98  28
VSS     odd i, x = 37.96 to 277.96   odd j, y = 33.98 to 113.98   21
======  ===========================  ===========================  =====

The M9 supply straps are 2 um wide, and VDD and VSS straps alternate every
10 um. The static IR drop of the block, from bump to cell rail, must be held
within 2% of the supply per rail. That share is the block's alone. The drop
in the package and the SoC's bump network adds to it and must be budgeted by
the SoC. The flow estimates 176 mW for the first layout, of which 63 mW comes
from the eighteen SRAMs at 3.5 mW each. Its drop estimate, with every M9
strap as a source, is 2.74% on VDD and 2.50% on VSS. That is over the limit,
so the grid will be strengthened before the outline freezes. The measured
power and drop will come from the sign-off power and IR checks of the routed
run on the workload.

------------------------------------
5 Clocks and resets from the SoC
------------------------------------

The SoC provides the clocks and resets given below.

===========  ==================================  ==========================================
Signal       Requirement                         Remark
===========  ==================================  ==========================================
clk          1.11 GHz in func, 100 MHz in shift  runs during reset
pclk         100 MHz, asynchronous to clk        runs during reset, period at most 17 ns
rst_n        low for at least 4 clk cycles       may assert and release at any time
presetn      low for at least 4 pclk cycles      may assert and release at any time
scan_en      0 in func, 1 in shift
test_mode    0 in func, 1 in shift               lets each reset pin reach its domain
                                                 directly for scan capture
===========  ==================================  ==========================================

Both resets must be asserted together at power-up. A core reset drops every
sample and LLR held in the block. The equalizer must therefore start a new
block with its next beat, and the decoder must discard the block it was
receiving. Resetting the equalizer and the decoder with the same reset does
both. After a core reset, register accesses end with SLVERR for 40 clk
cycles, so software starts its first access no earlier than 40 ns after
``rst_n`` rises. An APB reset alone leaves detection running. The register
effects of each reset are given in Gonzalesa-DET Interface, section 6.

The clk tree of the first layout has an insertion delay of 280 to 304 ps and a
skew of 24 ps, and the pclk tree an insertion delay of 130 to 134 ps. The
figures of the frozen run replace these at RTL freeze.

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
Liberty        timing model of the block at the slow and fast corners
Netlist        routed Verilog netlist with scan chains
SPEF           extracted parasitics of the routed block
SDC            constraints of the func and shift modes
=============  ================================================================

The routed database, the run records and the sign-off results go with the
views. Figures in this guide that depend on layout are those of the first
layout, and the frozen run's figures replace them at RTL freeze.
