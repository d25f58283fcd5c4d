==========================================
Gonzalesa-DET Integration Guide
==========================================

-----------
1 Block
-----------

Gonzalesa-DET is delivered as one flat hard block, ``gonzalesa_det``, with
its own power mesh on M8 and M9. The SoC connects its stream, APB, clock,
reset and test pins at the die edges, feeds both supplies from bumps, and may
route its own buses over the block in the reserved bands of M7. The outline
was frozen with the RTL at commit 93604fa. Figures that depend on the layout
are those of sign-off run R06, made on the layout of commit 88347f2, and are
given below.

==============================  ===============================================
Item                            Value
==============================  ===============================================
Die                             295.92 x 147.96 um (43,784 um2), 2:1
Core                            293.76 x 145.80 um, 1.08 um inside the die
Signal layers                   M2 to M7, with a third of M7 left to the SoC
Power layers                    M8 and M9 mesh, M5, M6 and M7 straps
SRAM macros                     18 fakeram_256x64
Engines                         2 (``NUM_ENGINES`` = 2)
Supplies                        VDD and VSS, 0.7 V nominal
Power, sustained workload       119.6 mW at TT (estimate, section 7.3)
Static IR drop                  1.35% VDD, 1.46% VSS (estimate,
                                section 7.4)
Sign-off verdict, run R06       SIGNOFF PASS, 29 checks passed
==============================  ===============================================

The derivation of the outline is given in Gonzalesa-DET Specification,
section 9.1.

----------------
2 Pins
----------------

2.1 Pins by edge
================

The 255 signal pins lie on three edges, as given below. The north edge has
none. The supply pins are described in section 7.1.

======  ==================================================  =====  =====
Edge    Pins                                                Count  Layer
======  ==================================================  =====  =====
west    smp_valid, smp_ready, smp_data[71:0]                74     M4
east    llr_valid, llr_ready, llr_data[59:0]                62     M4
south   clk, rst_n, pclk, presetn                           4      M5
south   psel, penable, pwrite, paddr[11:0], pwdata[31:0],   83     M5
        prdata[31:0], pready, pslverr, scan_en, test_mode
south   scan_in[15:0], scan_out[15:0]                       32     M5
======  ==================================================  =====  =====

2.2 Pin positions
=================

Each pin is a shape 0.024 um wide along the die edge and 0.084 um deep. The
positions below are pin centers in the final DEF of the layout of commit
88347f2, as y from the south edge for the west and east pins and as x from the
west edge for the south pins. The LEF of the hand-off holds every shape.

The stream pins lie between the two macro rows, because the macros block M1
to M4 near the north and south edges. They follow bit order from north to
south, valid and ready first, and are spread evenly over y = 54.80 to
102.76 um. Snapping to the M4 track grid makes single steps differ by up
to 0.042 um from the mean pitch given below.

==========================  ============  ============  ==========
Pins, north to south        First (um)    Last (um)     Pitch (um)
==========================  ============  ============  ==========
smp_valid, smp_ready        102.444       101.772       0.672
smp_data[0] to [71]         101.148       55.116        0.648
llr_valid, llr_ready        102.396       101.580       0.816
llr_data[0] to [59]         100.812       55.164        0.774
==========================  ============  ============  ==========

The south pins are reached over the south macro row on M5. The pin placer
orders them freely inside the range of their group, which follows from
fractions of the die width. The ranges and the pins placed at their ends are
given below.

===============================  ==================  =====================================
Pins                             Range x (um)        Placed x (um)
===============================  ==================  =====================================
clk, rst_n, presetn, pclk        136.12 to 159.80    clk 136.140, rst_n 159.564,
                                                     presetn 159.660, pclk 159.756
APB, ``scan_en``, ``test_mode``  98.64 to 197.28     98.700 (``penable``) to 197.196
                                                     (``prdata[10]``)
``scan_in[7:0]``,                8.88 to 96.64       21.612 (``scan_out[0]``) to 96.588
``scan_out[7:0]``                                    (``scan_out[7]``)
``scan_in[15:8]``,               199.28 to 287.04    199.308 (``scan_in[8]``) to 285.900
``scan_out[15:8]``                                   (``scan_in[14]``)
===============================  ==================  =====================================

2.3 Port budgets
================

The budgets that the SoC side must meet are given below. Each applies to the
input and output delay alike, and is timed against the reference pin that the
hand-off SDC names for its clock (section 9).

=============  ==============  =================  ==================
Ports          Clock           External delay     Drive and load
=============  ==============  =================  ==================
sample stream  clk             360 ps             BUFx2, 3 fF
LLR stream     clk             450 ps             BUFx2, 3 fF
APB            pclk            4.5 ns             BUFx2, 3 fF
=============  ==============  =================  ==================

The sample budget assumes an equalizer next to the west edge, and the LLR
budget a decoder across the die.

-------------------------
3 Streams and registers
-------------------------

3.1 Streams
===========

Both streams are valid/ready handshakes on clk. A beat is transferred at a
rising edge at which valid and ready are both 1, and valid with its data is
held until then. A sample beat carries twelve 6-bit two's-complement samples,
track t in bits 6t+5 to 6t. An LLR beat carries twelve 5-bit LLRs of -15 to
+15, track t in bits 5t+4 to 5t. Blocks are groups of 768 beats, the first
beat after a core reset being step 0 of a block, and leave in the order they
came, each in step order.

The LLR is the best cost with bit 1 minus the best cost with bit 0. A
negative LLR therefore means that bit 1 is more likely, and zero or positive
means bit 0. The decoder must read the sign this way.

``llr_valid`` does not depend on ``llr_ready``, so the decoder may wait for
``llr_valid`` before raising ready. A beat that is offered and refused stalls
the whole block from the next edge until it is taken, and ``smp_ready`` is 0
while the stall lasts. A low ``llr_ready`` with no beat offered holds
nothing. The output skid buffer has three entries. In steady flow it holds
one beat, and a refusal while the drain delivers fills a second. The third
entry is never used and is kept for one more register stage on the stall
path. With ready held high on the LLR stream and detection enabled, the block
takes and gives one band block per 3,072 clk cycles. The full rules are in
Gonzalesa-DET Interface, sections 2, 3 and 6.2.

3.2 Registers
=============

The registers are reached over APB3 with ``pready`` and ``pslverr``. They are
listed below. Access RW* marks a register whose writes end with SLVERR while
ENABLE is 1 or the sequencer is busy.

=======================  =========  ======  =========================  ==========================
Address                  Name       Access  Reset value                Content
=======================  =========  ======  =========================  ==========================
0x000                    ID         RO      0x4744_5402                identity, two engines
0x004                    CTRL       RW      0x0000_0000                ENABLE in bit 0
0x008                    SHIFT      RW*     0x0000_0000                LLR shift in bits 2:0
0x00C                    STATUS     RO      0x0000_0000                BUSY, ENABLE, BLOCKS
0x100 + 4i, i = 0 to 63  LEVEL[i]   RW*     0x0000_0000                level table entry i
=======================  =========  ======  =========================  ==========================

Every access crosses to clk by a request and acknowledge handshake. An
isolated access takes 5 pclk cycles from its setup phase to ``pready``, and
back-to-back accesses take 6. Software should wait for ``pready`` and count
on neither figure. Every other address, unaligned ones included, ends with
SLVERR. The fields and access rules are given in Gonzalesa-DET Interface,
section 4.

---------------------
4 Clocks
---------------------

The SoC provides the clocks given below. Both clocks must run at all times,
in reset too. Stopping either clock is not supported.

===========  =============  =============  ====================================
Clock        func           shift          Remark
===========  =============  =============  ====================================
clk          0.9009 ns      10 ns          1.11 GHz in func
pclk         10 ns          10 ns          asynchronous to clk, period at most
                                           17 ns
===========  =============  =============  ====================================

The trees are balanced inside the block. Their insertion delay from the
clock pin to the register clock pins, at the three corners in the func mode
of the layout of commit 88347f2, is given below (the project's own clock
check, run with R06).

=========  ======================  ======================  ======================
Clock      SS, mean (range) ps     TT, mean (range) ps     FF, mean (range) ps
=========  ======================  ======================  ======================
clk        267.7 (253.6 to 292.5)  200.8 (188.4 to 218.8)  163.1 (151.8 to 178.7)
pclk       69.6 (68.7 to 70.2)     51.1 (50.0 to 51.7)     40.3 (39.1 to 40.8)
=========  ======================  ======================  ======================

The sign-off clock check of run R06 gives a clk skew of 40.6 ps. The 453 clk
registers at the stream ports lie within 19.3 ps of the mean arrival at SS,
against the sign-off limit of 45.0 ps, and the 57 pclk registers at the APB
ports within 0.9 ps. The worst slew at a clock-tree pin is 53.7 ps at SS,
against the 60 ps limit that the constraints set on clock paths. The port
budgets of section 2.3 count from the mean arrival of the tree, which the
hand-off SDC names as a reference pin per clock.

---------------------
5 Resets
---------------------

Each domain has an active-low reset pin that may assert and release at any
time relative to its clock. It passes through a two-flop synchronizer, so
the domain's internal reset follows its pin by two or three edges. The
minimum lengths are given below.

===========  ==============================  ==========================================
Signal       Minimum low                     Ports while the internal reset is asserted
===========  ==============================  ==========================================
rst_n        4 clk cycles                    ``smp_ready`` and ``llr_valid`` 0. APB
                                             accesses end with SLVERR, no effect.
presetn      4 pclk cycles                   ``pready`` and ``pslverr`` 0. Streams
                                             unaffected.
===========  ==============================  ==========================================

Both resets must be asserted together at power-up, each for at least its
minimum length, with both clocks running. The order of release is free.

A core reset alone returns every clk-domain register to reset. CTRL, SHIFT,
STATUS and the level table become 0, and every sample and LLR held in the
block is dropped, whether its band block was complete or not. The equalizer
must therefore start a new block with its next beat, and the decoder must
discard the block it was receiving. Resetting the equalizer and the decoder
with the same reset does both. The APB side keeps running. For 40 clk cycles
(36 ns) after the core reset ends, every register access ends with SLVERR and
no effect, so software starts its first access no earlier than 40 ns after
``rst_n`` rises.

An APB reset alone returns the pclk side to idle. The access in progress is
abandoned and its ``pready`` never rises, but a write whose request had
already crossed still lands. Detection, the streams and every register are
unaffected. The outcome of each overlap of a reset with a transfer is given
in Gonzalesa-DET Interface, section 6.

---------------------------
6 Routing over the block
---------------------------

The block routes its signals on M2 to M7 and its power on M5 to M9. The SoC
must not route over the block on M1 to M6, M8 or M9. On M7, a third of the
tracks is kept free for the SoC as evenly spaced vertical bands, which cover
the full height of the die and hold no wire or via of the block.

The bands follow from the die width and the M7 track grid, whose pitch is
0.064 um with the first track 0.016 um from the west edge. The die holds
4,624 M7 tracks. The number of bands is the die width divided by 40 um and
rounded, which gives 7. Each band holds a third of the tracks divided by 7
and rounded up, which gives 221 tracks (14.144 um), and band b is centered on
track round((b + 0.5) x 4,624 / 7). The bands are given below, as x from the
west edge of the die.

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
and the via stacks from M8 down to M6 lie between the bands. The LEF leaves
these seven bands open on M7.

---------------
7 Power
---------------

7.1 Grid and supply pins
========================

The block's grid runs from the cell rails on M1 and M2 through straps on M5,
M6 and M7 to a mesh of 2 um straps on M8 and M9, 20 um apart per rail, on
which VDD and VSS alternate every 10 um. The supply pins are the M9 straps,
which run the full height of the core (y = 1.07 to 146.89 um). VDD has 15 of
them at x = 5.08 + 20 k um (k = 0 to 14) and VSS 14 at x = 15.08 + 20 k um
(k = 0 to 13), given as strap centers. The grid is described by layer in
Gonzalesa-DET Specification, section 10.

7.2 Bump feed
=============

The SoC feeds VDD and VSS from flip-chip bumps. The static IR drop of
section 7.4 was computed with the bump map given below, which is written
from the final layout. Both rails share four bump rows 40 um apart and
alternate every 20 um along each row, so that each rail has a 40 um grid of
its own. The SoC's bump map must place its bumps there, or the analysis must
be repeated with its own map.

.. include:: bump_map.rst

7.3 Power
=========

The power of the sustained workload run of the testbench (18.5 us, 2,216 nJ)
is 119.6 mW in run R06, from the sign-off power check at the TT corner in the
func mode with the activity of that run. The SRAM figures are estimates. They
rest on the kit's abstract view of the fakeram macro, which gives 14.1 mW
for the 18 macros, and on the specification's 3.5 mW per SRAM, which adds
63.0 mW. The power is given below by unit. Each engine's figure holds its
branch-metric lanes (11.5 and 11.3 mW), recursions, LLR unit, window reversal
buffer and alpha store logic.

=============================================  ===========  ===========  ===========
Unit                                           Cells (mW)   SRAMs (mW)   Total (mW)
=============================================  ===========  ===========  ===========
engine 0, with its 2 alpha macros              16.22        10.91        27.12
engine 1, with its 2 alpha macros              16.08        10.91        26.99
sample buffer, 8 macros                        0.86         30.94        31.80
reliability store, 6 macros                    1.38         24.31        25.69
output unit, input writer, sequencer,          0.59                      0.59
registers, reset and scan logic
clock network, tree buffers and clock gates    7.44                      7.44
Block                                          42.56        77.06        119.62
=============================================  ===========  ===========  ===========

Of the block's power, 2.44 mW is leakage, 2.32 mW of it in the SRAM view.
Every register group and SRAM has its own clock gate, so the power falls
when the block waits. The cases below are computed from the same netlist and
parasitics, with the SRAMs at their abstract view alone, because the 3.5 mW
is a figure for an active SRAM. All three figures are estimates.

==========================================  ===========
Case                                        Power (mW)
==========================================  ===========
sustained workload, SRAMs at their view     56.6
stalled by a refused LLR beat               4.5
idle after reset, no samples                4.7
==========================================  ===========

The power analysis takes its activity from a simulation without cell delays,
so glitch power is left out.

7.4 Static IR drop
==================

The static IR drop of the block, from bump to cell rail, must be held within
2% of the supply per rail. That share is the block's alone. The drop in the
package and the SoC's bump network adds to it and must be budgeted by the
SoC. The drop of run R06, with the bump map of section 7.2 and the workload
power of section 7.3, is given below.

======  ==========  ==========  =========  ===================================
Rail    Worst (mV)  Worst (%)   Mean (mV)  Worst point (um)
======  ==========  ==========  =========  ===================================
VDD     9.45        1.35        4.58       clock buffer of alpha macro 0 of
                                           engine 0 at (145.2, 105.0)
VSS     10.22       1.46        4.92       alpha macro 0 of engine 1 at
                                           (178.9, 126.0)
======  ==========  ==========  =========  ===================================

Both rails are within the 2% limit (14 mV at 0.7 V). The figures are
estimates, because the SRAM power rests on the assumed 3.5 mW per macro.

---------------
8 Test
---------------

The block has full scan in 16 chains, which shift at 100 MHz on both
clocks. Chains 0 to 14 hold the clk-domain flops and chain 15 the pclk-domain
flops, so no chain crosses clocks. Their lengths in the layout of commit
88347f2 are given below. A full load of the clk chains takes 1,184 shift
cycles, 11.84 us at 100 MHz.

==================================  =====  ======  ==============
Chains                              Clock  Flops   Polarity
==================================  =====  ======  ==============
0, 2, 5, 7, 10, 12                  clk    1,184   non-inverting
1, 3, 4, 6, 8, 9, 11, 13, 14        clk    1,183   inverting
15                                  pclk   59      inverting
==================================  =====  ======  ==============

The scan flops pass their inverted output to the next flop of the chain, so a
chain with an odd number of flops delivers the complement of the bits shifted
in. The test program must expect the polarity given for each chain.
``scan_out`` is not reset, and after stitching each carries the last flop of
its chain.

The test pins are used as given below.

=============  ============================  ==========================================
Pin            func                          shift
=============  ============================  ==========================================
scan_en        0                             1. Every clock gate opens through its
                                             test enable.
test_mode      0                             1. Each reset pin reaches its domain
                                             directly, so capture can control reset.
rst_n,         as section 5                  held 1 (released) while the chains shift
presetn
=============  ============================  ==========================================

Of the 17,814 flops, 17,810 are on the chains. The four outside are the two
stages of each reset synchronizer. Their output is the synchronous reset of
the domain and enters every clock-gate enable there, so a scanned stage would
reset the domain at capture with whatever had been shifted in. In
``test_mode`` the reset pin reaches the domain through the bypass instead,
and capture takes its reset from the pin. All 338 clock gates take
``scan_en`` on their test enable, and a gate's latch holds no state of its
own. The chains were shifted through in a simulation of the routed netlist
at 100 MHz on both clocks.

---------------------
9 Hand-off views
---------------------

``make views`` builds the views below from the layout that sign-off judges,
the output of the ECO stage. For run R06 that is the layout of commit 88347f2,
on which the ECO stage changed no cell. The LEF, the three Liberty files and
the manifest are kept under version control in ``views/``. The manifest holds
the SHA-256 of every other view. The project's view check compares the views
with the final layout.

=============  ================================================================
View           Content
=============  ================================================================
GDS            full layout, macros merged
LEF            abstract with the signal pins, the supply pins on M9, and
               obstructions on M1 to M9 except around pins and in the seven
               M7 bands
Liberty        timing models at SS, TT and FF, func mode
Netlist        routed Verilog netlist with scan chains, one with logic cells
               only and one with every cell and its supply pins
SPEF           extracted parasitics of the routed block, one set for every
               corner, because the kit has one set of RC rules
SDC            constraints of the func and shift modes, with the reference
               pin of each clock written out
=============  ================================================================

The views have the limits given below, which the SoC's own analysis must
allow for.

- The Liberty files model the func mode only. The shift mode is covered by
  its SDC and the netlist.
- The timing models leave out the exceptions given with -through or -to,
  which are the level-table multicycle path and the maximum delays between
  clk and pclk. Paths inside the block are timed and signed off with them.
- The clock-to-output arcs of the models are not derated. The SoC applies its
  own 5% on-chip variation to them.
- Paths that touch the SRAMs rest on the macro's typical-only timing view,
  with twice the derate of the logic. Their figures are estimates.
- The LEF carries no antenna data.

The routed database, the run records and the sign-off results go with the
views.

---------------------
10 Open items
---------------------

Run R06 passed every check of the sign-off command. The items below remain
open, each with its reason. None of them is listed as a sign-off miss.

=================================  ==============================================================
Item                               Reason and what the SoC must do
=================================  ==============================================================
SRAM power, drop and timing        The fakeram_256x64 has an abstract, typical-only view, so
                                   the SRAM power (3.5 mW each on top of the view's figure),
                                   the power and IR drop of section 7 and every path that
                                   touches a macro are estimates. They must be repeated with
                                   the characterized SRAM.
Hold margin                        The worst hold slack is +6.1 ps at FF. The SoC's own hold
                                   check at the block's boundary must be made with the
                                   hand-off views, because flat timing inside a top can read a
                                   few picoseconds worse than the block alone.
Scan capture timing                Shift is simulated through all 16 chains. The capture
                                   cycle with ``test_mode`` at 1 has no timing mode of its own
                                   in the constraints. Its function is proved equal to the RTL
                                   with ``scan_en`` at 0 from any loaded state.
DRC and LVS                        The kit's deck ran on 90 of the die's 450 windows, with the
                                   SRAMs taken as their LEF pins. 70,084 markers lie in 14
                                   rules that stock blocks break too and are not judged. The
                                   kit has no LVS deck, so the GDS was traced for opens and
                                   shorts but no device was extracted. The kit has no antenna
                                   rules, and the LEF carries no antenna data.
Views                              The limits of section 9 apply: func-mode timing models
                                   without the -through and -to exceptions, no derate on the
                                   clock-to-output arcs, and one SPEF for every corner.
Mutants                            Four of the mutant draw survive (two of the whole draw and
                                   two of the control logic), as in runs R04 to R06. None
                                   changes what the ports show. All four are proved equal to
                                   the RTL at the ports with ``scan_en`` at 0, mutant 30 with
                                   ``test_mode`` at 0 only (runs/capture_and_mutants.rst).
=================================  ==============================================================

---------------------
11 Release 1.1
---------------------

11.1 Erasure registers
======================

Release 1.1 adds a per-track erasure mask. The LLR of an erased track leaves
as 0 in all five bits, and the other tracks of the beat are unchanged.
Detection, the stream timing and every register of 1.0 are unchanged. The
two registers that hold the mask are given below.

=======  ==========  ======  ===========  ==============================================
Address  Name        Access  Reset value  Content
=======  ==========  ======  ===========  ==============================================
0x010    ERASE_LOW   RW      0x0000_0000  bit t erases track t, t = 0 to 5
0x014    ERASE_HIGH  RW      0x0000_0000  bit t erases track t + 6, t = 0 to 5
=======  ==========  ======  ===========  ==============================================

Both registers can be written at any time, with detection running or not,
and only ``pwdata[5:0]`` is used. A beat takes the mask as it enters the
output skid buffer, so up to two beats that leave after a write still carry
the old mask. Erasing tracks in both halves takes two writes, and the beats
pushed between them carry the new value of one half and the old value of
the other. A core reset clears both registers, and an APB reset leaves the
mask in force. The fields, timing and access rules are given in
Gonzalesa-DET Interface, sections 3.1 and 4.2 to 4.4, and the outcomes where
a reset or a second write meets them in sections 5, 6.5 and 6.6.

ID reads 0x4744_5402 in both releases, because software decodes the engine
count from its low byte. Firmware tells the releases apart by a read of
0x010. Release 1.0 answers it with SLVERR and read data 0, as any unmapped
address, and release 1.1 with OKAY and the mask. The read must start at
least 40 ns after ``rst_n`` rises (section 5), or it ends with SLVERR in
either release.

11.2 Physical view
==================

Release 1.1 is a change made on the signed-off 1.0 layout, and the block
keeps its outside. The pins, their order and positions, the port budgets,
the outline, the LEF abstract with its obstructions and M7 bands, the power
grid, the supply pins and the bump map are those of sections 1, 2, 6 and 7.
The 1.1 LEF is therefore expected to equal 1.0's in every pin, and the
project's view check compares each pin of the 1.1 LEF and Liberty files with
the committed 1.0 views. Clocks, resets and the test pins are used as in
sections 4, 5 and 8.

For test, only chain 10 changes. The twelve erasure flops follow
``u_regs.enable`` in it, which makes it 1,196 flops long, still
non-inverting. A full load of the clk chains then takes 1,196 shift cycles,
11.96 us at 100 MHz. Of the 17,826 flops, 17,822 are on the chains.

11.3 Figures
============

The figures of the 1.1 layout, from sign-off run R09 of its own
configuration and repeated from a clean checkout in run R10, are given
below.

==========================================  ==================================================
Item                                        Runs R09 and R10, release 1.1
==========================================  ==================================================
Sign-off verdict                            SIGNOFF PASS
Setup slack, func, SS / TT / FF             +84.5 / +181.5 /
                                            +230.5 ps
Hold slack, func, SS / TT / FF              +26.2 / +13.7 /
                                            +6.1 ps
Setup slack, shift, SS                      +711.5 ps
clk skew and port-register skew, SS         40.6 ps and 19.7 ps
Worst clock-tree pin slew, SS               53.7 ps
Cells added, fill not counted               151 (goal at most 300), with 101 new fill cells
Power, sustained workload, TT               119.3 mW (estimate)
Static IR drop, VDD / VSS (%)               1.35 / 1.46 (estimate,
                                            limit 2%)
==========================================  ==================================================

The power and the drop rest on the same SRAM figures as 1.0's, so they are
estimates. The open items of section 10 hold for release 1.1 as well.

11.4 Hand-off views
===================

``make erasure-views`` builds the 1.1 views from the ECO layout, with the
content and limits of 1.0's (section 9). Their files are given below. The
LEF, the Liberty files and the manifest are kept in ``views/1v1/``, under
the same file names as 1.0's in ``views/``, which stay as released.

=============  ================================================================
View           1.1 file
=============  ================================================================
LEF            ``views/1v1/gonzalesa_det.lef``
Liberty        ``views/1v1/gonzalesa_det_ss.lib``, ``gonzalesa_det_tt.lib`` and
               ``gonzalesa_det_ff.lib``, func mode
Manifest       ``views/1v1/MANIFEST``, with the SHA-256 of the views below
GDS            full layout, macros merged
Netlist        routed Verilog netlist, one with logic cells only and one with
               every cell and its supply pins
SPEF           one set for every corner
SDC            func and shift modes, with the reference pin of each clock
=============  ================================================================

The GDS, the netlists, the SPEF and the SDC are built with the LEF and
Liberty files and held by the manifest, as in 1.0. Both releases name the
block ``gonzalesa_det``, so an SoC reads the views of one release only.

---------------------
12 Release 1.2
---------------------

12.1 Speed grade
================

Release 1.2 is the 1.25 GHz speed grade of release 1.1. Its function, ports,
registers and erasure mask are those of 1.1, and it was laid out afresh for a
core clock of 0.8000 ns at SS, 0.63 V, 100 C. The block keeps the outside of
release 1.0, so an SoC built for release 1.1 keeps its floorplan and changes
only the Liberty files, the netlist and the clock. The GDS, SPEF and SDC of
the 1.2 layout go with them (section 12.5).

The detected bit rate rises from 3.33 to 3.75 Gbit/s, 1.5 bits per cycle in
each of the two engines. The LDPC decoder must take that rate, one band
block of 768 beats every 3,072 clk cycles (2.46 us). The beats of a block
leave at up to one per cycle, and a decoder that refuses beats stalls the
block and, through ``smp_ready``, the equalizer. With ready held high the
sustained workload run of the testbench measures 100% of 1.5 bits per cycle
per engine.

12.2 Clocks and resets
======================

The SoC provides the clocks given below. Both clocks must run at all times,
in reset too. Stopping either clock is not supported.

===========  =============  =============  ====================================
Clock        func           shift          Remark
===========  =============  =============  ====================================
clk          0.8000 ns      10 ns          1.25 GHz in func
pclk         10 ns          10 ns          asynchronous to clk, period at most
                                           about 15 ns
===========  =============  =============  ====================================

The core-reset guard is still 40 clk cycles, which take 32 ns in release 1.2
against 36 ns in 1.0 and 1.1. It covers two pclk periods and the crossing,
so pclk may be at most about 15 ns in release 1.2. The software rule of
section 5 is unchanged, and a first access that starts at least 40 ns after
``rst_n`` rises completes normally in every release. The minimum low time of
``rst_n`` stays 4 clk cycles, 3.2 ns.

The port budgets of section 2.3 hold unchanged in ns. The scan ports keep a
tenth of their chain's period in func, which is 80 ps on the clk chains. The
clock trees are built anew for the 1.2 netlist, with 1.0's structure and
skew target. As in 1.0, the port budgets count from the mean arrival of the
tree, which the 1.2 SDC names as a reference pin per clock. The figures of
the 1.2 trees are given in section 12.4.

12.3 Physical view
==================

The outline, the macro places, the pins with their layers, shapes, places
and order, the LEF abstract with its obstructions and M7 bands, the power
grid, the supply pins and the bump map are those of release 1.0, given in
sections 1, 2, 6 and 7. The 1.2 LEF is byte for byte the 1.0 LEF. The SoC's
floorplan, routing over the block and bump map therefore serve every release.

The block has the 16 scan chains of section 8 on the same ports and clocks,
with the erasure flops of 1.1. The chains are stitched again by location in
the new placement, so the test program must take their lengths from the 1.2
layout. Chains 0 to 14 hold 1,184 to 1,185
flops, and chain 15 holds 59. A chain with an odd number of
flops is inverting, as in section 8, and a full load of the clk chains takes
1,185 shift cycles at 100 MHz.

12.4 Figures
============

The figures of the 1.2 layout, from sign-off run R13 of its own
configuration, are given below.

==========================================  ==================================================
Item                                        Run R13, release 1.2
==========================================  ==================================================
Sign-off verdict                            SIGNOFF PASS (30 checks passed)
Setup slack, func, SS / TT / FF             +29.4 / +116.6 /
                                            +158.0 ps
Hold slack, func, SS / TT / FF              +28.3 / +15.9 /
                                            +9.0 ps
Setup slack, shift, SS                      +623.8 ps
clk tree insertion at SS, mean              287.3 ps
clk skew and port-register skew, SS         46.8 ps and 18.0 ps
Worst clock-tree pin slew, SS               56.9 ps (limit 60 ps)
Power, sustained workload, TT               124.1 mW (estimate)
Static IR drop, VDD / VSS (%)               1.43 / 1.49 (estimate,
                                            limit 2%)
==========================================  ==================================================

The power is that of the sustained workload run at 1.25 GHz, from the
sign-off power check at TT in the func mode. The SoC grid must feed it
through the bump map of section 7.2. The SRAMs count at the kit's abstract
view plus 3.5 mW each, as in 1.0, so the power and the drop are estimates.
The open items of section 10 hold for release 1.2, with the hold margin of
this layout.

12.5 Hand-off views
===================

``make grade-views`` builds the 1.2 views from the 1.2 layout, with the
content and limits of 1.0's (section 9). Their files are given below. The
LEF, the Liberty files and the manifest are kept in ``views/1v2/``, under
the same file names as 1.0's in ``views/``.

=============  ================================================================
View           1.2 file
=============  ================================================================
LEF            ``views/1v2/gonzalesa_det.lef``, equal to 1.0's
Liberty        ``views/1v2/gonzalesa_det_ss.lib``, ``gonzalesa_det_tt.lib`` and
               ``gonzalesa_det_ff.lib``, func mode at 0.8 ns
Manifest       ``views/1v2/MANIFEST``, with the SHA-256 of the views below
GDS            full layout, macros merged
Netlist        routed Verilog netlist, one with logic cells only and one with
               every cell and its supply pins
SPEF           one set for every corner
SDC            func and shift modes at the 1.2 clock, with the reference pin
               of each clock
=============  ================================================================

The GDS, the netlists, the SPEF and the SDC are built with the LEF and
Liberty files and held by the manifest. Every release names the block
``gonzalesa_det``, so an SoC reads the views of one release only.

---------------------
13 Release 2.0
---------------------

13.1 Block
==========

Release 2.0 is the detector of release 1.1 with three engines. It is
delivered as one hard block named ``gonzalesa_det``, as releases 1.0 to 1.2
are, but it is built in two levels. The engine, ``gd_engine``, is laid out
once and placed three times, unrotated, in the top level
``gonzalesa_det_3e``, which holds every other unit and fourteen of the
twenty SRAMs. The SoC sees only the top's outline, pins and views. The
ports, streams and registers are those of release 1.1, and what software
must know of the three engines is given in Gonzalesa-DET Interface,
section 8. The figures that depend on the engine's layout come from
sign-off run R20 on the layout of commit 494fd2f, which run R21 rebuilt
byte for byte from a clean checkout. Those that depend on the top's layout
come from sign-off run R22 on the layout of commit 6e1b2f1, which was timed
against the engine's R20 run. The main figures are given below.

==============================  ===============================================
Item                            Value
==============================  ===============================================
Die                             335.340 x 167.670 um (56,226 um2), 2:1
Core                            333.180 x 165.510 um, 1.08 um inside the die
Engines                         3, each 207.360 x 53.460 um, placed R0 at
                                x = 72.576 um and y = 5.952, 59.520 and
                                113.088 um
SRAM macros                     20 fakeram_256x64, the 8 of the sample buffer
                                and the 6 of the reliability store in the
                                top, 2 alpha macros in each engine
Signal layers                   M2 to M7, with a third of M7 left to the SoC
Power layers                    M8 and M9 mesh, M5, M6 and M7 straps
Supplies                        VDD and VSS, 0.7 V nominal
Utilization                     62.3% at the floorplan, over the whole block
                                (run R22)
Power, sustained workload       140.6 mW at TT, engines included (estimate,
                                run R22, section 13.5)
Sign-off verdicts               SIGNOFF PASS, 27 checks passed in the engine
                                (run R20) and 29 at the top (run R22)
==============================  ===============================================

Data flows west to east. The eight sample buffer macros stand in three
columns against the north edge in the west, the three engines are stacked
in the middle above a channel of 4.872 um along the south edge, and the six
reliability macros stand in two columns in the east, two in each engine's
row. The derivation of the outline is given in Gonzalesa-DET
Specification, sections 14.3 and 14.9.

Release 2.0 does not fit a floorplan made for releases 1.0 to 1.2. The
outline, the pin places, the M7 bands, the supply pins and the bump
pattern all change. The ports, the pin sides and layers, and the order of
the pins along each edge are those of release 1.0.

13.2 Pins
=========

The 255 signal pins lie on 1.0's three edges and layers, as given below.
The north edge has none. Each pin is a shape 0.024 um wide along the die
edge and 0.084 um deep, as in 1.0, and the supply pins are described in
section 13.4.

======  ==================================================  =====  =====
Edge    Pins                                                Count  Layer
======  ==================================================  =====  =====
west    smp_valid, smp_ready, smp_data[71:0]                74     M4
east    llr_valid, llr_ready, llr_data[59:0]                62     M4
south   clocks, resets, APB, ``scan_en``, ``test_mode``     119    M5
        and scan ports
======  ==================================================  =====  =====

The positions below are pin centers in the LEF of ``views/2v0/``, which
the project's view check holds equal to the final DEF of the R22 layout,
as y from the south edge for the west and east pins and as x from the west
edge for the south pins. No signal pin moved from the R20 layout to R22's.
The project's floorplan check holds every pin to 1.0's side, layer and
order.

The sample pins stand below the lowest sample macro (y = 36.72 um) and are
spread evenly over y = 3.08 to 34.72 um. The LLR pins take the middle third
of the east edge, y = 57.89 to 109.78 um, beside the middle engine. Both
follow bit order from north to south, valid and ready first. Snapping to
the M4 track grid makes single steps 0.384 to 0.432 um on the west edge
and 0.816 to 0.864 um on the east edge.

==========================  ============  ============  ==========
Pins, north to south        First (um)    Last (um)     Pitch (um)
==========================  ============  ============  ==========
smp_valid, smp_ready        34.524        34.092        0.432
smp_data[0] to [71]         33.660        3.276         0.428
llr_valid, llr_ready        109.356       108.540       0.816
llr_data[0] to [59]         107.676       58.332        0.836
==========================  ============  ============  ==========

The engines take the middle of the south edge, so the south pins keep
1.0's order from west to east but stand in two groups. Every pin up to the
last one that is not a scan port stands west of the engines, next to the
register block. That group holds ``scan_in[7:0]``, ``scan_out[7:0]``, the
APB, clock, reset and test pins. The scan ports that follow,
``scan_in[15:8]`` and ``scan_out[15:8]``, stand east of the engines. The
groups are given below, with the pins placed at their ends.

===================  ==================  ===========================================  ==========
Group                Range x (um)        Placed x (um)                                Pitch (um)
===================  ==================  ===========================================  ==========
west, 103 pins       2.00 to 70.58       2.316 (``scan_out[0]``) to 70.236            0.666
                                         (``prdata[10]``)
east, 16 pins        281.94 to 333.34    283.548 (``scan_in[8]``) to 331.740          3.213
                                         (``scan_in[14]``)
===================  ==================  ===========================================  ==========

In the west group single steps are 0.624 or 0.672 um. The clock and reset
pins stand at x = 31.644 (``clk``), 32.316 (``rst_n``), 32.940
(``presetn``) and 33.612 um (``pclk``), next to ``scan_en`` at 30.972 um,
and ``test_mode`` stands at 47.628 um.

13.3 Routing over the block
===========================

The block routes its signals on M2 to M7 and its power on M5 to M9, as in
1.0. The SoC must not route over the block on M1 to M6, M8 or M9. On M7, a
third of the tracks is kept free for the SoC as eight vertical bands, which
cover the full height of the die, the engines included, and hold no wire
or via of either level. The top's M7 power pairs and via stacks lie
between the bands. Each engine brings its own M7 pairs as supply pins at
the places of the top's pairs, and its abstract leaves the bands open over
its area.

The bands follow from the rule of section 6 on the new width. The M7 track
pitch is 0.064 um with the first track 0.016 um from the west edge, so the
die holds 5,240 M7 tracks. The number of bands is the die width divided by
40 um and rounded, which gives 8. Each band holds a third of the tracks
divided by 8 and rounded up, which gives 219 tracks (14.016 um), and band
b is centered on track round((b + 0.5) x 5,240 / 8). The bands are given
below, as x from the west edge of the die.

======  =====================  ===============
Band    x (um)                 Center (um)
======  =====================  ===============
0       14.000 to 28.016       21.008
1       55.920 to 69.936       62.928
2       97.840 to 111.856      104.848
3       139.760 to 153.776     146.768
4       181.680 to 195.696     188.688
5       223.600 to 237.616     230.608
6       265.520 to 279.536     272.528
7       307.440 to 321.456     314.448
======  =====================  ===============

Together the bands hold 1,752 of the 5,240 tracks (33.4%) and are 112.128
um wide. Their centers lie 41.92 um apart, and bands 2 to 6 cross the
engines. The bands differ from 1.0's in number, width and place, so a bus
planned over a 1.x block must be placed again. The LEF of ``views/2v0/``
leaves these eight bands open on M7 and closes M1 to M9 everywhere else but
near the pins. In the R22 layout the floorplan check found none of the
4,782 M7 signal wires, none of the top's 15,986 M7 shapes and none of the
294 M7 shapes of the engines' views in a band, and the view check found the
eight openings of the LEF equal to the routed M7 blockages.

13.4 Supply pins and bumps
==========================

The grid of the top runs from the cell rails on M1 and M2 through straps on
M5 and M6 and pairs on M7 to a mesh on M8 and M9. It holds 12 M7 pairs of
its own between the bands, and each engine brings 20 pairs. The engine's
grid ends at M7, and the top's M8 straps feed its pairs through vias
(Gonzalesa-DET Specification, sections 10 and 14.5). The M8 and M9 straps
are 2 um wide and stand 10 um apart on each rail, the two rails
interleaved every 5 um. The supply pins are the M9 straps, which run the
full height of the core (y = 1.071 to 166.599 um), as given by the LEF of
``views/2v0/``.

Release 1.0's bump pattern (Gonzalesa-DET Specification, section 10) gives
the map below on the 2.0 outline. Each 16 um pad covers at least one M9
strap of its rail, and the sign-off model feeds it at points 4 um apart
along each such strap. The top's sign-off configuration lists these feed
points, and ``make derivative-bumps`` holds them and this map to the final
layout.

.. include:: bump_map_3e.rst

13.5 Power and drop
===================

The power of the sustained workload run of the testbench (14.97 us,
2,104 nJ) is 140.6 mW in run R22, from the top's sign-off power check at TT
in the func mode. The top counts each engine with the 25.88 mW of the
engine's own sign-off run (R20), which is copy 0's power on the same
workload. The SRAM figures are estimates. They rest on the kit's abstract
view of the fakeram macro and on the specification's 3.5 mW per SRAM. The
power is given below by part.

=============================================  ===========  ===========  ===========
Part                                           Cells (mW)   SRAMs (mW)   Total (mW)
=============================================  ===========  ===========  ===========
3 engines, each with its 2 alpha macros        46.99        30.66        77.65
14 sample buffer and reliability macros                     56.27        56.27
top logic, clock tree and engine clock feeds   6.64                      6.64
Block                                          53.63        86.93        140.56
=============================================  ===========  ===========  ===========

Over the die of 0.0562 mm2 the workload draws about 2.5 W/mm2. The power
analysis takes its activity from a simulation without cell delays, so
glitch power is left out.

The specification's 2% per rail is shared between the levels
(Gonzalesa-DET Specification, section 14.5). An engine cell sees the top's
drop at the engine's supply pins, the drop along the engine's M7 supply
straps between the top's vias, and the engine's own drop below its pins.
The static drop of the sign-off runs is given below.

==============================================  =========  ==================================
Drop                                            Limit      VDD / VSS
==============================================  =========  ==================================
top, from the bumps to every top cell and       2.0%       0.92% / 1.20% (R22)
macro
engine, from its pins to every cell             0.7%       0.50% / 0.46% (R20)
==============================================  =========  ==================================

The top's worst points are an SRAM of the reliability store at
(315.44, 139.97) um for VDD (6.43 mV) and the first sample buffer SRAM at
(9.44, 143.90) um for VSS (8.39 mV). The project's drop sum adds, on each
copy, the top's drop at the engine's pins, a bound for the drop along the
engine's straps (each strap a resistive line fed at the top's vias and
loaded by the engine's own currents), and the engine's own drop. Its
results on the R20 engine and R22 top are given below, in percent of
0.7 V.

==========================  ====  ======  ==============  ======  =====
Copy                        Rail  Top at  Along the M7    Engine  Sum
                                  pins    straps (bound)
==========================  ====  ======  ==============  ======  =====
``g_engine[0].u_engine``    VDD   0.443   0.291           0.501   1.235
``g_engine[0].u_engine``    VSS   0.547   0.130           0.456   1.134
``g_engine[1].u_engine``    VDD   0.380   0.125           0.501   1.006
``g_engine[1].u_engine``    VSS   0.724   0.128           0.456   1.308
``g_engine[2].u_engine``    VDD   0.539   0.113           0.501   1.152
``g_engine[2].u_engine``    VSS   0.223   0.184           0.456   0.863
==========================  ====  ======  ==============  ======  =====

Every sum is within 2.0%, and the top's drop at the pins within its 1.3%.
The bound loads each strap with its own current alone and leaves out the
sharing between straps through the M6 straps, so it can only be high. The
SRAM power, and with it every drop figure, is an estimate.

13.6 Clocks, resets and port budgets
====================================

The clocks are those of section 4: ``clk`` at 0.9009 ns in func and 10 ns
in shift, and ``pclk`` at 10 ns, asynchronous to ``clk``, at most 17 ns.
Both clocks must run at all times, in reset too. Stopping either clock is
not supported. The top builds its own trees. Each engine's ``clk``
pin is fed by a buffer chain of its own, tuned so that the engine's
registers are clocked with the top's mean register arrival (Gonzalesa-DET
Specification, section 14.6). The insertion delay of the top's trees from
the clock pin to the top's own register clock pins, at the three corners
in the func mode of the R22 layout, is given below (the project's own
clock check).

=========  ======================  ======================  ======================
Clock      SS, mean (range) ps     TT, mean (range) ps     FF, mean (range) ps
=========  ======================  ======================  ======================
clk        407.9 (389.6 to 426.1)  304.8 (291.7 to 318.3)  245.7 (235.5 to 256.3)
pclk       51.1 (50.2 to 51.9)     36.6 (35.7 to 37.2)     28.6 (27.5 to 29.2)
=========  ======================  ======================  ======================

In the flat timing of the R20 engine with the R22 top, the mean clock
arrival at each engine's registers stands -3.6 to -2.0 ps from the top's
mean at SS and -3.2 to +3.8 ps at FF. The sign-off clock check of run R22
gives a clk skew of 26.7 ps at the top. The 451 clk registers at the ports
lie within 12.0 ps of the mean arrival at SS, against the sign-off limit
of 45.0 ps, and the 56 pclk registers at the APB ports within 0.8 ps. The
worst slew at a clock-tree pin at SS is 49.4 ps at the top (R22), at the
clock gate of a sample buffer macro, and 54.3 ps inside the engine (R20),
against the 60 ps limit. As in 1.0, the port budgets count from the mean
arrival of the tree, which the hand-off SDC names as a reference pin per
clock.

The resets are those of section 5, with the same minimum lengths. Both
synchronizers stand in the top. Each engine takes the top's synchronized
core reset on its ``rst`` pin as a single-cycle path, so a core reset acts
in the engines at the same edge as in the top. The wire from ``rst_n`` and
``presetn`` to the first flop of its synchronizer is bounded to one clk
period, 0.9009 ns.

The budgets that the SoC side must meet are given below. They are those of
1.0, and each applies to the input and output delay alike. Every port
takes the drive of a BUFx2 and, for outputs, a load of 3 fF. The clock and
reset pins have no budget.

=============================================  ==========  =================
Ports                                          Clock       External delay
=============================================  ==========  =================
sample stream                                  clk         360 ps
LLR stream                                     clk         450 ps
APB                                            pclk        4.5 ns
``scan_in[14:0]``, ``scan_out[14:0]``, func    clk         90.1 ps
``scan_in[15]``, ``scan_out[15]``, func        pclk        1 ns
every port, shift                              clk, pclk   4.5 ns
=============================================  ==========  =================

On the R22 views the port budgets leave at least 12.5 ps of input hold at
FF, on ``llr_ready``, and 6.6 ps of output hold, on ``llr_data[50]``. The
project's view check reports these with the other margins. The SoC's own
hold check at the block's boundary must be made with the 2.0 views.

The LDPC decoder must take one band block of 768 beats every 2,048 clk
cycles (1.85 us), 4.995 Gbit/s at 4.5 bits per cycle. A decoder that
refuses beats stalls the block and, through ``smp_ready``, the equalizer.
With ready held high the sustained workload run measures 100% of 1.5 bits
per cycle per engine (run R20).

13.7 Test
=========

The block keeps the 16 chains of section 8 at the same ports, and they
shift at 100 MHz on both clocks. Each engine has four chains of its own,
stitched inside its layout. Chain c of the block, for c = 0 to 11, runs
from its port through 8 top flops, chain c mod 4 of engine c div 4 and 8
more top flops to its port. Chains 12 to 14 hold the rest of the top's clk
flops, and chain 15 the pclk flops, so no chain crosses clocks. Their
lengths in the R22 layout, from the project's scan check, are given below.
They did not change from the R20 layout. A full load of the clk chains takes 1,727
shift cycles, 17.27 us at 100 MHz.

==================================  =====  =========================  ======  ==============
Chains                              Clock  Engine chain, its flops    Flops   Polarity
==================================  =====  =========================  ======  ==============
0, 4, 8                             clk    chain 0, 1,710             1,726   non-inverting
1, 2, 3, 5, 6, 7, 9, 10, 11         clk    chains 1 to 3, 1,711 each  1,727   inverting
12, 13                              clk    none                       1,471   inverting
14                                  clk    none                       1,470   non-inverting
15                                  pclk   none                       59      inverting
==================================  =====  =========================  ======  ==============

As in 1.0, each scan flop passes its inverted output to the next flop of
the chain, so a chain with an odd number of flops delivers the complement
of the bits shifted in. Of the 25,196 flops, 25,192 are on the chains. The
four outside are the two stages of each reset synchronizer, for the reason
given in section 8. The engines' chain inputs are held low while
``scan_en`` is 0, and the test pins are used as given in section 8. On
the R22 layout the scan check compared every chain with the plan that the
stitching wrote and found all 16 as planned. The release run R23 shifted
the chains through in a simulation of the R22 top's routed netlist together
with the engine's at 100 MHz on both clocks (1,823 shifts), and all 16
chains passed.

13.8 Figures
============

The figures of the engine's sign-off run R20 and of the top's sign-off run
R22, each run with ``--record``, and of the project's flat checks on these
two runs are given below. Run R21 rebuilt the engine's layout byte for byte
and gave R20's figures. The release run R23, from a clean checkout of
release 2.0 (commit 231e621) with the release bars, rebuilt both levels
byte for byte and gave the same figures.

====================================  ======================  ======================  ======================
Item                                  Engine, run R20         Top, run R22            Whole block, flat
====================================  ======================  ======================  ======================
Sign-off verdict                      SIGNOFF PASS, 27        SIGNOFF PASS, 29        flat timing, 261 of
                                      checks passed           checks passed           261 items passed
Setup slack, func, SS / TT / FF       +5.4 / +99.1 /          +45.5 / +150.7 /        +22.0 / +150.7 /
                                      +132.0 ps               +209.0 ps               +184.6 ps
Hold slack, func, SS / TT / FF        +22.5 / +13.0 /         +25.0 / +14.2 /         +25.0 / +14.1 /
                                      +8.3 ps                 +8.2 ps                 +8.1 ps
Setup slack, shift, SS                +4,719.8 ps             +720.0 ps               +719.8 ps
Stall and branch-metric paths                                                         106 of 106 items
                                                                                      passed
Static IR drop, VDD / VSS             0.50% / 0.46%           0.92% / 1.20%, fed at   sum at most 1.308%
                                      (limit 0.7%)            the bumps (limit 2.0%)  (limit 2.0%), 33 of
                                                                                      33 items passed
Power, sustained workload, TT         25.9 mW (estimate)      140.6 mW, engines
                                                              included (estimate)
Cells, synthesized                    35,570                  13,861                  120,551
Flops                                 6,843                   4,667                   25,196
Cell area                             6,184 um2               4,042 um2
Wire length                           240,439 um              376,005 um
Router violations                     0                       0
DRC, judged rules                     0                       0
DRC deck, windows run                 36 of 126               116 of 578
====================================  ======================  ======================  ======================

The whole block's timing comes from the flat timing script, which links
both netlists with each engine copy's own parasitics, since the top's run
times the engines through their Liberty views only. The strap term of the
drop sum is a bound, as section 13.5 states.

The open items of section 10 hold for release 2.0 in kind, with the figures
of its own runs. The kit's DRC deck ran on a sample of windows, and its
markers in rules that stock blocks break too are not judged, 17,563 in 11
rules in the engine (run R20) and 88,058 in 15 rules at the top (run R22).
The hold margin at FF is about 8 ps at both levels and in the flat timing.
The surviving mutants of both levels are shown harmless by proof, as
Gonzalesa-DET Release Notes, section 9 gives.

13.9 Hand-off views
===================

``make top3e-views`` builds the 2.0 views from the top's ECO layout, with
the engine's timing views linked, and ``make top3e-views-update`` copies
the LEF, the Liberty files and the manifest into ``views/2v0/``, under the
same file names as 1.0's in ``views/``. ``make top3e-check-views`` compares
the built views with the final layout and the committed manifest. On the
R22 layout it passed its 12 items: the ports in the LEF, the netlists and
the Liberty files, the pin edges, order, cover and shapes, the M7 bands,
the clocks, the manifest's eight hashes and the port budgets at SS, TT and
FF. The views are given below.

=============  ================================================================
View           2.0 file
=============  ================================================================
LEF            ``views/2v0/gonzalesa_det.lef``, the new outline, with the
               signal pins, the supply pins on M9, and obstructions on M1 to
               M9 except near pins and in the eight M7 bands
Liberty        ``views/2v0/gonzalesa_det_ss.lib``, ``gonzalesa_det_tt.lib``
               and ``gonzalesa_det_ff.lib``, func mode
Manifest       ``views/2v0/MANIFEST``, with the SHA-256 of the views below
GDS            full layout, with the engine's layout merged
Netlist        routed Verilog netlist of the top, one with logic cells only
               and one with every cell and its supply pins
SPEF           the top's extracted parasitics, one set for every corner
Engine         the engine's routed netlist (``gd_engine.v``) and extracted
               parasitics (``gd_engine.spef``), from its R20 layout
SDC            func and shift modes, with the reference pin of each clock
=============  ================================================================

The limits of section 9 apply. Beyond them, the top's netlists and SPEF
describe the top level only, in which each engine is an instance of
``gd_engine``, so the engine's netlist and SPEF are handed off beside them
and hashed by the same manifest. An SoC that simulates or times the block
at gate level with parasitics reads both levels. The engine's LEF and
Liberty files, which the top's build reads, are not handed off, since the
block's Liberty files model the engines inside the block. The GDS
holds the fakeram_256x64 cell without shapes, as the kit gives the macro
an abstract only, and sign-off took the SRAMs as their LEF pins. Every
release names the block ``gonzalesa_det``, so an SoC reads the views of
one release only.
