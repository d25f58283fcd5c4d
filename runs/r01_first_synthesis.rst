..
   ----------------------------------------------------------------------------
   r01_first_synthesis.rst
   First synthesis and the engine count
   ----------------------------------------------------------------------------

==============================
R01 First synthesis
==============================

The full RTL was synthesized at the SS corner against the 0.9009 ns clock,
once with each engine count that the design supports, to set
``NUM_ENGINES`` as the specification asks (synthesis at commit b99ea75 and
the units that followed it, 8 threads, about 15 s each).

The two counts are given below (synthesis log, FLOW-040 line).

===========  =========  ==========  =====================================
Engines      Cells      Registers   Area, macros included (um2)
===========  =========  ==========  =====================================
3            119,541    25,184      32,016.7
2            82,473     17,814      25,017.3
===========  =========  ==========  =====================================

Three engines exceed the sign-off machine's capacity of about 110,000
synthesized cells, and two engines lie nearest the 84,000-cell estimate, so
``NUM_ENGINES`` is 2. The block then detects one band block every 3,072
cycles, 3.0 bits per cycle, which is 1.5 bits per cycle per engine.

The engine is the reason the estimate was low. The units' own synthesis
(three-engine top, same settings) gave the figures below.

=================================  ===========  ==================
Unit                               Cells        Plan estimate
=================================  ===========  ==================
Engine (each)                      35,700       28,500
Reliability store                  6,207        800
Sample buffer                      3,761        600
Core registers                     1,485        2,200 (registers)
Output unit                        1,283        1,000
Input writer                       1,195        800
APB slave                          201
Sequencer                          127          300
=================================  ===========  ==================

Each branch-metric lane is about 13,000 cells against 9,500 planned. It
holds the 96 squared distances and 64 three-term sums that the number
formats require, pipelined in three stages, so no cheaper exact form was
found. The store's packers and neighbor readers hold about 370 flops per
engine, which the plan did not count.
