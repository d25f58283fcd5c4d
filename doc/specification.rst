==========================================
Gonzalesa-DET Specification
==========================================

-----------
1 Design
-----------

Gonzalesa-DET is the bit detector of a multi-beam optical archival drive.
The optical head reads a band of twelve tracks at once, and the tracks lie
close enough to disturb each other. The block therefore detects them jointly,
three tracks at a time, with a windowed max-log BCJR over an 8-state trellis.
Each group of three tracks is a stripe, and each stripe is detected twice per
band block, so that every stripe can use the decisions of both neighbors.

Samples arrive from the equalizer on the west edge, one band step per beat.
They are collected into band blocks of 768 steps in a double-buffered sample
store. Two or three detector engines, run in lockstep by one stripe
sequencer, detect the block held in one half while the next block fills the
other half. The engines write their LLRs into a double-buffered reliability
store, from which the output unit drains one band step per beat to the LDPC
decoder on the east edge. An APB slave on its own clock gives access to the
level table, the LLR shift and the control registers.

The main figures are given in the table below.

=============================  =====================  ===========================
Item                           Three engines          Two engines
=============================  =====================  ===========================
Core clock                     1.11 GHz (0.9009 ns)   1.11 GHz (0.9009 ns)
Corner for timing              SS, 0.63 V, 100 C      SS, 0.63 V, 100 C
Band block                     768 steps x 12 tracks  768 steps x 12 tracks
Cycles per block               2,048                  3,072
Detected bits per cycle        4.5                    3.0
Detected bit rate              4.995 Gbit/s           3.33 Gbit/s
SRAM macros (fakeram_256x64)   20                     18
Cells before layout            about 91,000           about 62,500
                               (estimate)             (estimate)
=============================  =====================  ===========================

The engine count is set by the parameter ``NUM_ENGINES`` of the top module
``gonzalesa_det``. Three engines are the default. The first synthesis counts the
cells of both, and the count nearest 84,000 is chosen, unless three engines
exceed about 110,000 synthesized cells. Detection results do not depend on
the engine count.

---------------------
2 Detection function
---------------------

2.1 Band block and stripes
==========================

A band block holds 768 steps (n = 0 to 767) of twelve tracks (t = 0 to 11).
The sample y[t][n] is a 6-bit two's-complement number. Stripe s (0 to 3)
holds tracks 3s, 3s+1 and 3s+2, and k = 0, 1, 2 is the position of a track
inside its stripe. Bits take the values 0 and 1. The trellis state of stripe s
at step n is c = b0 + 2 b1 + 4 b2, where bk is the bit of track 3s+k at step n.
Every state can follow every other, so each step has 64 branches.

Blocks are consecutive groups of 768 sample beats. The first beat accepted
after a core reset is step 0 of a block.

2.2 Stripe-pass order
=====================

A stripe-pass detects one stripe over the whole block. Each block takes eight
stripe-passes, p = 0 to 7, which detect the stripes in the order below.

=========  ===  ===  ===  ===  ===  ===  ===  ===
Pass p      0    1    2    3    4    5    6    7
Stripe S    0    1    2    3    3    2    1    0
=========  ===  ===  ===  ===  ===  ===  ===  ===

Passes 0 to 3 form the first pass over the band and passes 4 to 7 the second.
Pass 4 sees the same inputs as pass 3 and reproduces its result. It is kept so
that both passes run in the same order over all four stripes.

2.3 Interfering bits
====================

The tracks next to a stripe disturb its outer tracks. Their bits are taken
from the LLRs already stored for the block. The sign of a stored LLR is 1 when
the LLR is negative and 0 when it is zero or positive. For stripe s in pass p,
the interfering bits at step n are defined as follows.

- The upper bit up[n] is the sign of the stored LLR of track 3s-1 when s > 0,
  and 0 when s = 0.
- The lower bit lo[n] is the sign of the stored LLR of track 3s+3 when s < 3
  and p >= 4, and 0 otherwise. In the first pass the lower stripe has not yet
  been detected in the block.
- The stored LLR is the one written by the latest earlier stripe-pass of that
  stripe in the current block.
- The bits of the preceding step are up_prev[n] = up[n-1] and
  lo_prev[n] = lo[n-1] for every n >= 1. This holds at window starts too,
  where the stored sign of step n-1 is read although that step lies in
  another window. At n = 0 the preceding bits equal the current ones.

The engines read and write the reliability store in an order that makes every
read see a completed earlier stripe-pass (section 3.5). The result is
therefore independent of pipeline depth, stalls and the engine count.

2.4 Level table and branch metrics
==================================

The level table has 64 entries of 6-bit two's complement. It gives the
expected sample of a track from the previous and current bits of the track
itself and of the tracks above and below it. Entry i is addressed as::

    i = 32 up_prev + 16 up_cur + 8 own_prev + 4 own_cur + 2 lo_prev + lo_cur

where "own" is track k of the stripe, "up" is track k-1 and "lo" is track k+1.
For k = 0 the upper bits are the interfering bits up_prev[n] and up[n]. For
k = 2 the lower bits are lo_prev[n] and lo[n]. The other bits come from the
trellis, the previous bits from the state p at step n-1 and the current bits
from the state c at step n. One table serves every track and stripe.

The branch metric of step n from state p to state c is::

    dk = y[3s+k][n] - level[i_k(p, c, n)]          for k = 0, 1, 2

    bm[n][p][c] = min((d0^2 + d1^2 + d2^2) >> 3, 127)

Metrics are costs, so the recursions keep minima. For one step a branch-metric
lane needs 96 distinct squared distances, 16 for track 0, 64 for track 1 and
16 for track 2, because the interfering bits are fixed within a step.

2.5 Windows and state metrics
=============================

Each block is cut into 24 windows of 32 steps. Window w covers steps 32w to
32w+31 and is detected on its own, with no overlap into its neighbors. For a
window whose first step is n0 and last step is n1 = n0+31, the recursions are::

    alpha[n0-1][c] = 0 for all c

    alpha[n][c] = min over p of (alpha[n-1][p] + bm[n][p][c])

    beta[n1][c] = 0 for all c

    beta[n-1][p] = min over c of (beta[n][c] + bm[n][p][c])

State metrics are held as 9-bit numbers modulo 512. Because every branch
metric lies in 0 to 127 and every state can follow every other, the spread of
a metric vector never exceeds 127, and the spread of the candidates in one
compare never exceeds 254. A compare a < b is evaluated as
((a - b) mod 512) >= 256, which gives the exact integer result. A model may
compute in plain integers and reduce modulo 512.

The forward recursion stores alpha relative to state 0 for the LLR unit::

    A[n][c] = sat8(alpha[n][c] - alpha[n][0])       for c = 1 to 7

where sat8 saturates to -128 to 127. A[n][0] is 0 and is not stored. The
range actually reached is -127 to 127.

Ties go to the lower state index. The RTL scans candidates in ascending state
order and replaces the best only on a strict less-than. No stored or output
value depends on this, because survivors are not kept.

2.6 LLRs
========

For bit k of the stripe at step n, with S[c] = A[n][c] + beta[n][c] modulo
512, the difference of the best costs is::

    D = min over c with bit k = 1 of S[c]  -  min over c with bit k = 0 of S[c]

The minima use the modulo compare, and D is taken as a 9-bit two's-complement
number. Its exact range is -254 to 254, since alpha plus beta spans at most
254. The LLR is::

    LLR = clamp(D >>> shift, -15, +15)

where >>> is an arithmetic shift right (rounding towards minus infinity) by
the programmed shift of 0 to 7. The LLR is the best cost with bit 1 minus the
best cost with bit 0. A negative LLR means bit 1 is more likely, and zero or
positive means bit 0. Because the shift rounds towards minus infinity, a
negative D never becomes zero, so the sign of an LLR does not depend on the
shift. For example, best costs of 10 with bit 0 and 14 with bit 1 give
D = +4 and a decision of 0.

Because each branch ends in the state that holds its own three bits, an LLR
needs only alpha plus beta of the eight states at its step.

2.7 Number formats
==================

The formats below apply to the reference model and the RTL alike, which agree
bit for bit.

=======================  =====  ===============================  ==============
Quantity                 Bits   Encoding                         Range
=======================  =====  ===============================  ==============
Sample y                 6      two's complement                 -32 to 31
Level                    6      two's complement                 -32 to 31
Distance dk              7      two's complement                 -63 to 63
Sum of squares           14     unsigned                         0 to 11,907
Branch metric bm         7      unsigned, shifted and saturated  0 to 127
State metric             9      unsigned, modulo 512             spread <= 127
Stored alpha A           8      two's complement                 -128 to 127
Difference D             9      two's complement                 -254 to 254
LLR shift                3      unsigned                         0 to 7
LLR                      5      two's complement                 -15 to 15
=======================  =====  ===============================  ==============

2.8 Output of a block
=====================

The output of a block is the LLR of every track and step as stored after
pass 7. Stripe 0 comes from pass 7, stripe 1 from pass 6, stripe 2 from
pass 5 and stripe 3 from pass 4. Blocks leave in the order they arrived, and
each block leaves in step order 0 to 767.

-----------
3 Schedule
-----------

3.1 Engines, segments and periods
=================================

Engine e owns a fixed range of R = 768 / NUM_ENGINES steps of every block,
steps R e to R e + R - 1. Its range is cut into M = R / 64 segments of two
windows. Segment k of engine e covers steps n0 to n0+63 with n0 = R e + 64 k.
Its first 32 steps are window a and its last 32 steps are window b.

A period is 64 run-cycles. The sequencer counts them with a counter cyc
(0 to 63) that advances on every cycle that is neither idle nor stalled. In
each period an engine runs the forward recursion of one segment and the
backward recursion and LLRs of the segment it took forward in the period
before. The schedule figures for both engine counts are given below.

=========================================  ===============  ===============
Figure                                     Three engines    Two engines
=========================================  ===============  ===============
Steps per engine R                         256              384
Segments per engine M                      4                6
Periods per stripe-pass                    4                6
Periods per block                          32               48
Cycles per block                           2,048            3,072
Reliability macros used by engine e        macro e          shared middle
Margin before a neighbor word is read      120 - L cycles   248 - L cycles
Margin before a preceding-step word        96 - L cycles    224 - L cycles
=========================================  ===============  ===============

L is the LLR write latency defined in section 3.5.

3.2 Segment order
=================

All engines work on the same stripe-pass and the same segment index k in
every period. Inside a stripe-pass the segments are taken in descending order.
Forward period j of pass p (j = 0 to M-1) processes segment k = M-1-j. The
descending order makes the step before every window start available in time
(section 3.5).

Period P of a block (P = 0 to 8M-1) therefore runs the forward of pass
P div M, segment M-1-(P mod M). Its backward is the forward of period P-1,
which for P = 0 is the last forward of the previous block.

3.3 Elements and forward and backward timing
============================================

A forward period presents 64 elements, one per cycle. Element c is presented
when cyc = c. It belongs to window w = c mod 2 at step j = c div 2 of that
window, that is to step n = n0 + 32 w + j. Windows a and b therefore alternate
every cycle, which lets the two-cycle state-metric update of one window
overlap with that of the other.

The backward of a segment runs in the next period, in reversed element order.
At cyc = t it takes element 63-t. Its samples and interfering bits come from
the engine's window reversal buffer (section 4.5), and its alphas from the
alpha store (section 4.4).

The first periods of a block with three engines are listed below. The pattern
repeats for every pass.

======  ====  ======  =============  ======================
Period  Pass  Stripe  Forward k      Backward
======  ====  ======  =============  ======================
0       0     0       3              previous block, pass 7, k = 0
1       0     0       2              pass 0, k = 3
2       0     0       1              pass 0, k = 2
3       0     0       0              pass 0, k = 1
4       1     1       3              pass 0, k = 0
...     ...   ...     ...            ...
31      7     0       0              pass 7, k = 1
======  ====  ======  =============  ======================

With two engines the block has 48 periods and each pass starts at k = 5.

3.4 Start from idle, flush and stop
===================================

The sequencer decides the next period at cyc = 32 of the current one, so that
the reads for the next period can start early. The decision follows these
rules.

- Within a block, the next (pass, segment) follows section 3.2.
- After the last forward period of a block (pass 7, k = 0), the next block is
  taken if it is ready. A block is ready when its sample half is full,
  ENABLE is 1 and no LEVEL or SHIFT write has landed in the two clk cycles
  before.
- If no block is ready, the next period is a null period. It has no forward,
  and the backward of the last segment still runs in it, so the last block
  always completes.
- A period with neither a forward nor a backward ends with the sequencer
  stopped, unless its decision point took a block.

From idle, the sequencer starts when a block becomes ready. It starts at
cyc = 32 of a null period, so the first forward period begins 32 cycles later
with the reads for it already under way. BUSY is the running state of the
sequencer.

The sequence for a single block with three engines is shown below, with
cycles counted from the start.

==============  ================  ===================  =====================
Cycles          Period            Forward              Backward
==============  ================  ===================  =====================
0 to 31         null, half        none                 none
32 to 95        block period 0    pass 0, k = 3        none
96 to 159       block period 1    pass 0, k = 2        pass 0, k = 3
...             ...               ...                  ...
2016 to 2079    block period 31   pass 7, k = 0        pass 7, k = 1
2080 to 2143    null              none                 pass 7, k = 0
2144 to 2207    empty             none                 none
==============  ================  ===================  =====================

The sequencer stops after cycle 2207 and BUSY falls. The empty period lets the
last LLR writes and alpha reads finish before the clocks stop. When the next
block is ready in time, periods follow each other without a gap, and a block
takes 2,048 cycles with three engines and 3,072 with two.

The sample half of a block is released to the input writer at the end of the
block's last forward period. The backward of that period takes its samples
from the reversal buffer. Blocks use halves 0, 1, 0 and so on from reset, in
the sample buffer and in the reliability store alike.

3.5 Ordering of LLR writes and neighbor reads
=============================================

Only the engine that owns a step writes its LLRs. The words that give the
interfering bits of a forward period are read from group 7 of the period
before it onwards (section 4.3). L is the LLR write latency, counted from
the end of the 8-cycle group in which the backward takes the last step of a
word to the moment the word is in the array. L must be below 64 cycles, so that a period with
neither forward nor backward leaves no write in flight.

For a segment read by pass p, the neighbor stripe was written by the latest
earlier pass. In the worst case that is pass p-1, whose backward of the same
segment ends 64 (M-2) - 8 cycles before pass p starts reading it. The word with
window a's steps 0 to 3 is the last one the backward produces and the first
one pass p reads, which gives the margin of 64 (M-2) - 8 - L cycles shown in
section 3.1.

The preceding step of a window start n0 lies in the window b of segment k-1,
or for k = 0 in the last segment of engine e-1. With descending order,
segment k-1 is taken after segment k in pass p-1, and its last word is the
first one its backward produces. The read happens in group 5 of the period
before pass p reaches segment k, which gives a margin of 64 (M-3) + 32 - L
cycles. Across engines the margin is larger, because the last segment of
engine e-1 is the first one of every pass. With ascending order the word at
an engine boundary would be read while its writer was still producing it.

Pass p never sees a value written by a later pass, because every later write
of a word follows the last read of it by more than a period.

------------
4 Memories
------------

4.1 SRAM wrapper
================

Every macro is a fakeram_256x64 behind the wrapper ``gd_sram``. The wrapper
registers each request (enable, write, address and data) on a run edge,
clocks the macro only on a cycle with a registered request, and registers the
read word. Its timing is given below.

========================  ===========================================================
Item                      Value
========================  ===========================================================
Requests                  at most one per cycle
Read latency              read requested in run-cycle t, data in run-cycle t+3
Read data                 held until the next read completes, also while stalled
Write                     requested in run-cycle t, in the array after edge t+1
Clock gates               request, request data, macro and read word, each gated
========================  ===========================================================

The kit's simulation model of the macro ORs each write into the old word.
Simulation and sign-off therefore use the project's own model, with the same
pins, a plain write, and an unknown read port after a clocked cycle without
``ce_in``.

4.2 Sample buffer
=================

The sample buffer holds two band blocks in eight macros. Half h is macros 4h
to 4h+3, and a block uses half (block number mod 2). A word holds three steps
of the three tracks of one stripe, 54 bits, as follows.

=====================  ==========================================
Word bits              Content
=====================  ==========================================
18i+6k+5 : 18i+6k      y[3s+k][3m+i], i = 0 to 2, k = 0 to 2
63 : 54                0
=====================  ==========================================

Step n of stripe s lies in quarter q = n div 192, in macro (q + s) mod 4 of
the half, at address 64 s + (n mod 192) div 3.

The input writer collects the three beats of steps 3m to 3m+2 and then
writes the four stripes' words in one cycle. They go to four different
macros, because (q + s) mod 4 differs for every s. The writer fills only a
released half, so its writes never meet an engine read.

Each engine reads words of its forward segment only. A segment lies in one
quarter, since 192 is a multiple of 64, so an engine uses one macro per
period. The quarters read by the engines in each period are listed below.
They differ in every period, so the engines never share a macro.

=====  ==================  ================
k      Three engines       Two engines
=====  ==================  ================
0      0, 1, 2             0, 2
1      0, 1, 3             0, 2
2      0, 2, 3             0, 2
3      1, 2, 3             1, 3
4      not used            1, 3
5      not used            1, 3
=====  ==================  ================

The element of cycle c is registered into the engine at cyc = c, so its word
is requested no later than cyc = c-4. All reads for forward period P fall
between cyc 60 of period P-1 and cyc 59 of period P. The read windows of
successive periods do not overlap, so a change of segment, stripe-pass or
block never puts two reads on one macro. An engine reads 22 or 23 words per
period, about one in three cycles, and at most one per cycle.

4.3 Reliability store
=====================

The reliability store holds the LLRs of two blocks in six macros. Half h is
macros 3h to 3h+2. A word holds four steps of the three tracks of one stripe,
60 bits, as follows.

=====================  ==========================================
Word bits              Content
=====================  ==========================================
15i+5k+4 : 15i+5k      LLR[3s+k][4m+i], i = 0 to 3, k = 0 to 2
63 : 60                0
=====================  ==========================================

Step n of stripe s lies in macro n div 256 of the half, at address
64 s + (n mod 256) div 4.

Each engine uses the store in a fixed slot table. The group is g = cyc[5:3]
and the slot is cyc[2:0]. The uses of each slot are given below.

====  ==========================================================================
Slot  Use
====  ==========================================================================
0     read the upper-neighbor word (stripe s-1) of window a for group g+1
1     read the lower-neighbor word (stripe s+1) of window a for group g+1
2     read the upper-neighbor word of window b for group g+1
3     read the lower-neighbor word of window b for group g+1
4     write the LLR word of window a
5     in group 5, read the upper word holding step n0-1 of the next period.
      In group 6, read the upper word holding step n0+31 of the next period
6     write the LLR word of window b
7     as slot 5, for the lower neighbor
====  ==========================================================================

In group 7, slots 0 to 3 fetch group 0 of the next period. Steps n0-1 and
n0+31 are the steps before the starts of windows a and b of the next
segment. A read whose neighbor does not exist (s = 0 for upper, s = 3 or
the first pass for lower) is skipped, and its bit is 0. At n0 = 0 no
preceding step is read, and the preceding bits equal the current ones.

Because reads use only slots 0, 1, 2, 3, 5 and 7 and writes only slots 4
and 6, a read and a write never meet. Two engines can only meet when both
read, or both write, one macro in one cycle. Both then work on the same
segment index k, since they run in lockstep.

With three engines, engine e finds every word of its range in macro e. The
only exception is step n0-1 of segment 0, which lies in macro e-1. That read
uses slots 5 and 7 of group 5, where engine e-1 is reading step n0-1 of its
own segment 0 from macro e-2, or nothing for engine 0.

With two engines, the middle macro holds steps 256 to 511, which belong to
both engines. The macros used for each segment index are given below.

=====  ===============  ===============  ===================  ===================
k      Engine 0 words   Engine 1 words   Engine 0 step n0-1   Engine 1 step n0-1
=====  ===============  ===============  ===================  ===================
0      0                1                none                 1 (step 383)
1      0                1                0 (step 63)          1 (step 447)
2      0                2                0 (step 127)         1 (step 511)
3      0                2                0 (step 191)         2 (step 575)
4      1                2                0 (step 255)         2 (step 639)
5      1                2                1 (step 319)         2 (step 703)
=====  ===============  ===============  ===================  ===================

In every row the two engines use different macros for their words and for
their preceding steps. No slot can therefore carry two requests to one macro,
with either engine count. An RTL assertion checks at most one request per
macro per cycle.

The output drain reads the other half, one word per cycle, in the order of
step groups m = 0 to 191 and within each group stripes 0 to 3. A drain starts
only after the last LLR word of its block has been written. That word comes
from the backward of pass 7, k = 0, which runs in the first period of the
next block and writes the half the drain will read. The drain finishes about
800 cycles after it starts, long before the block after next writes that
half again.

4.4 Alpha store
===============

Each engine has two alpha macros. A word holds the relative alphas A[1] to
A[7] of one step, 8 bits each, in bits 8c-1 to 8c-8 for state c. Bits 63 to
56 are 0. The address is the element number c of the forward period.

The macros alternate by period. In period P the forward writes macro
P mod 2, and the backward reads the other macro, which holds the alphas of
period P-1. The forward writes element c in cycle c + F counted from the
start of its period, where F is the forward latency set by the RTL (F < 64).
The backward reads element c in cycle 63 - c + F counted from the start of
the next period. Both thus lag the period boundary by the same F, and the
last F accesses of each fall into the following period. The resulting port
schedule in period P is given below.

==============  ==============================  ==============================
Cycles          Macro P mod 2                   Macro (P+1) mod 2
==============  ==============================  ==============================
0 to F-1        last reads of period P-2's      last writes of period P-1
                alphas by the backward of P-1   (elements 64-F to 63)
F to 63         writes of period P              reads of period P-1's alphas
                (elements 0 to 63-F)            (elements 63 to F)
==============  ==============================  ==============================

Each macro sees exactly one access per cycle while the engine is busy, and
the accesses change from one kind to the other at cyc = F.

4.5 Window reversal buffer
==========================

Each engine keeps the samples and interfering bits of its forward period for
its backward in a 64-entry register file. An entry holds 18 sample bits and
the four bits up_prev, up, lo_prev and lo. In each cycle, the backward reads
the entry that the forward of the same cycle overwrites. The address runs up
in one period and down in the next, so that element c of period P and element
63-c of period P+1 share an entry.

---------
5 Clocks
---------

The block has two clocks, given below. They are asynchronous to each other in
both modes.

=======  =============  ==============  ===========================================
Clock    func period    shift period    Domain
=======  =============  ==============  ===========================================
clk      0.9009 ns      10 ns           everything except the APB slave
pclk     10 ns          10 ns           APB slave, pclk side of the handshake
=======  =============  ==============  ===========================================

The level table, SHIFT and CTRL live in the clk domain. An APB access crosses
by a four-phase request and acknowledge handshake. The request, the
acknowledge and a core-in-reset flag cross through two-flop synchronizers.
Address, write data and the write flag are held stable while the request is
high, and read data and the error flag are held stable while the acknowledge
is high. The pclk-side read-data register has no reset. Each path between the
clocks is constrained to a datapath delay of one clk period, which keeps the
qualified data ahead of its synchronized control.

Clocks are gated with the ``gd_clock_gate`` wrapper of the kit's integrated
clock gate. Every register group and every SRAM wrapper has its own gate. A
gate's enable is the domain's reset or the unit being active and not stalled,
and its test enable is ``scan_en``.

----------
6 Resets
----------

Each domain has an active-low reset pin that may assert and release at any
time relative to its clock. ``gd_reset_sync`` passes both the assertion and
the release through two flops of the domain clock. Its registered output
drives every synchronous reset, every clock-gate enable and the port gating of
its domain, so all of them change on one timed edge. Flip-flops have
synchronous resets, because the kit's scan flops have no asynchronous one.
Both clocks must run during reset. In ``test_mode`` the synchronizer output is
replaced by the inverted pin, so that scan capture can control the reset.

The minimum lengths are given below.

=========  =============  ==================================================
Reset      Minimum low    Reason
=========  =============  ==================================================
rst_n      4 clk cycles   One cycle for the asynchronous pin to be captured,
                          two for the synchronizer, and one edge with the
                          internal reset asserted, which clears every flop,
                          clock-gate latch and SRAM wrapper register.
presetn    4 pclk cycles  The same three steps. In those cycles the clk side
                          also sees the request fall and drops its
                          acknowledge, so the acknowledge synchronizer, which
                          has no reset, reads 0 before the pclk side leaves
                          reset.
=========  =============  ==================================================

At power-up both resets must be asserted together, each for at least its
minimum length, so that every synchronizer without a reset is flushed.

A core reset alone returns all clk-domain state to reset. CTRL, SHIFT and the
level table become 0, both buffers become empty, partial blocks are dropped,
and the skid buffer empties. ``smp_ready`` and ``llr_valid`` are low from the
edge at which the internal reset rises. The APB side keeps running, and
accesses that reach the clk side during the reset end with an error and no
effect. A request that the clk side finds already raised when it leaves reset
is answered with an error and is not performed.

An APB reset alone returns the pclk side to idle and abandons the access in
progress, whose ``pready`` never rises. The clk side completes its half of the
handshake, so a write whose request had been raised still lands. Detection,
the streams and every clk-domain register are unaffected.

The outcome of each overlap of a reset with a transfer is given in
Gonzalesa-DET Interface, section 6.

--------------------------------
7 Stall and output skid buffer
--------------------------------

The flop at the east pins that holds ``llr_valid`` also registers the stall,
stall = llr_valid and not llr_ready. A beat refused by the decoder therefore
holds every engine, SRAM wrapper, the sequencer, the input writer and the
output drain from the next edge on. A low ``llr_ready`` with no beat offered
holds nothing, so a decoder that waits for ``llr_valid`` cannot stop the
block. The register block and the clk side of the APB handshake are not held,
so register accesses complete during a stall.

The hold acts through the clock gates. A gate's enable is reset, or active
and not stalled, so a reset acts even while the block is stalled. A held macro
keeps its read data, because its clock is gated. Since the whole block holds
as one, LLRs do not depend on stalls on either stream. ``smp_ready`` is the
writer's ready, forced low by the stall and by the reset.

The skid buffer has three entries. In steady flow it holds one beat. When a
beat is refused, the drain delivers one more beat on the same edge, because
the stall is registered, so the buffer reaches two. It cannot exceed two,
because nothing enters while the stall is set. An RTL assertion checks this.
The third entry is spare. It would absorb one more register stage on the
stall net, should layout need one to cross the die.

----------
8 Timing
----------

8.1 Budgets
===========

The budgets below bind in the ``func`` mode. The port budgets apply to every
port of the interface, in both directions.

====================  ====================================================
Item                  Value
====================  ====================================================
clk period            0.9009 ns at SS, 0.63 V, 100 C
Uncertainty           setup 27 ps, hold 8 ps, every clock and mode
OCV                   5% early and late, 10% on the typical-only SRAM views
Sample stream         360 ps input and output delay on clk
LLR stream            450 ps input and output delay on clk
APB                   4.5 ns input and output delay on pclk
SRAM                  218 ps clock to output (typical only, 240 ps after
                      derate), 50 ps setup and hold (estimate)
====================  ====================================================

The internal time left on the main paths follows from these budgets. The
figures are before the flop's own setup.

==========================================  ==========  =================
Path                                        Budget      Remark
==========================================  ==========  =================
flop to flop, clk                           874 ps      0.9009 ns - 27 ps
smp_data, smp_valid pin to first flop       514 ps
stall flop (east) to smp_ready pin (west)   514 ps      crosses the die
llr_ready pin to stall flop                 424 ps
flop to llr_valid, llr_data pin             424 ps
APB pin to flop, flop to pin                5.47 ns
SRAM output to wrapper read register        634 ps      estimate
wrapper request flop to SRAM input          824 ps      estimate
level table to branch-metric lanes          1.775 ns    multicycle, 2 cycles
==========================================  ==========  =================

Every SRAM output is registered before any logic, and every SRAM input comes
from a flop. A state-metric update takes two cycles of add and compare-select,
and the branch-metric lanes are pipelined freely ahead of it. The stall path,
from the stall flop to every clock-gate enable across the die, and the
branch-metric paths must meet single-cycle timing at the slow and fast
corners. The 50 ps hold of the SRAM inputs needs hold buffers at every input,
about 7,000 cells after layout (estimate).

8.2 Multicycle path
===================

The only timing exception inside a clock runs from the level-table flops into
the branch-metric lanes, with a setup multiplier of 2 and a hold multiplier
of 1. It is safe because the table never changes while it is used.

- A LEVEL or SHIFT write is accepted only while ENABLE is 0 and the sequencer
  is idle.
- The sequencer starts only when no such write has landed in the two clk
  cycles before.

An RTL assertion proves the exception in every bench run. It checks that the
level table holds its value at every clk edge at which an engine is active and
at the two edges before the sequencer starts.

------------------------------
9 Floorplan and clock tree
------------------------------

9.1 Outline
===========

The outline is a rectangle twice as wide as tall, at 62% starting
utilization over the core. It is derived from the cell area of the first
synthesis, and frozen at RTL freeze. The derivation from the cell estimate
is shown below.

==========================================  =======================  =======================
Quantity                                    Three engines            Two engines
==========================================  =======================  =======================
Cell area after scan, estimated             14,000 um2 (estimate)    9,600 um2 (estimate)
Cell area, synthesized                      from the first           from the first
                                            synthesis                synthesis
Macro area, 16.72 x 42.0 um each            14,045 um2 (estimate)    12,640 um2 (estimate)
Utilization                                 62%                      62%
Core area, (cells + macros) / 0.62          45,234 um2 (estimate)    35,896 um2 (estimate)
Core width, square root of 2 x area         300.8 um (estimate)      267.9 um (estimate)
Core height                                 150.4 um (estimate)      134.0 um (estimate)
==========================================  =======================  =======================

The macro area rests on the abstract view of the fakeram macro and is marked
as an estimate, and so is every size derived from it until the outline
freezes. The die adds the floorplan's core margin on each side. The
frozen die width, height and area are stated at RTL freeze.

9.2 Macro placement
===================

The macros stand in a row along the north edge and a row along the south
edge, never turned by 90 degrees. The north row holds half 0 of the sample
buffer and of the reliability store, the south row holds half 1, and each
row holds one alpha macro of each engine. Each engine owns a column a third
(two engines, a half) of the die wide, with its alpha pair at the column's
center. Within a row the slots are evenly spaced, slot i centered at
(i + 0.5) W / N, where W is the core width and N the number of macros per
row. The row sizes are derived below.

==========================================  ===============  ===============
Quantity                                    Three engines    Two engines
==========================================  ===============  ===============
Macros per row N                            10               9
Slot pitch W / N                            30.1 um          29.8 um
Gap between macros                          13.4 um          13.1 um
Height of each row                          42.0 um          42.0 um
Band between the rows                       66.4 um          50.0 um
Engine column width                         100.3 um         134.0 um
==========================================  ===============  ===============

The slot assignment is given below, west to east, with the side on which
each macro has its pins. It keeps the sample buffer west, near the input
writer, and the reliability store east, near the output unit, while each
alpha macro sits within 15 um of its column's center. Sample buffer macros
take slots in the order of their index within the half, and so do
reliability macros.

====  ========================  =====  ========================  =====
Slot  Three engines             Pins   Two engines               Pins
====  ========================  =====  ========================  =====
0     sample buffer 0           east   sample buffer 0           east
1     alpha, engine 0           east   sample buffer 1           east
2     sample buffer 1           east   alpha, engine 0           west
3     sample buffer 2           east   sample buffer 2           east
4     sample buffer 3           east   sample buffer 3           east
5     alpha, engine 1           west   reliability 0             west
6     reliability 0             west   alpha, engine 1           east
7     reliability 1             west   reliability 1             west
8     alpha, engine 2           west   reliability 2             west
9     reliability 2             west
====  ========================  =====  ========================  =====

The fakeram pins all lie on one vertical edge, on M4. Sample buffer macros
face their pins east towards the engines, reliability macros face west
towards the engines that write them, and each alpha macro faces the center of
its column. In the south row a macro with pins west is placed N and one with
pins east FN. In the north row they are FS and S. Only a strip a few microns
wide in front of each pin edge carries a soft placement blockage.

The band between the rows and the gaps between macros hold the logic, at a
target placement density of about 60%. Each engine sits in its column. The
input writer sits at the west pins, the output unit and the stall flop at the
east pins, and the register block at the middle of the south side, next to
the APB pins. The sequencer sits at the die center, from where it reaches
every engine.

9.3 Clock tree
==============

The clk root enters at the middle of the south edge. The SRAM clock pins,
behind their wrapper gates, are balanced with the register tree, and the
registers at the stream ports are placed near the mean arrival of the tree.
The tree's wire resistance and capacitance are taken from the layer that
carries it, and its pin slew stays within the kit's limit at every corner.
The pclk tree is small and local to the register block.

-------------------------
10 Power grid and feed
-------------------------

Signals route on M2 to M7. A third of the M7 tracks is left free for SoC
buses that cross the block, as M7 routing blockages in vertical bands over
the full height of the die. One band is centered on each macro slot and is a
third of the slot pitch wide. The band coordinates are listed in
Gonzalesa-DET Integration Guide, section 3.

M8 and M9 carry a power mesh, joined to M5 and M6 straps through via stacks
placed between the M7 bands. M5 straps cross the macros to reach their M4
supply pins.

The SoC feeds each rail from bumps. The feed model used for sign-off is given
below.

=====================================  ==========================================
Item                                   Value
=====================================  ==========================================
Bump array pitch                       40 um, VDD and VSS alternating
Bump positions                         (20 + 40 i, 20 + 40 j) um from the die
                                       origin, VDD where i + j is even
Pad                                    16 um square, centered on the bump
M9 straps                              one pair per bump column, VDD and VSS
                                       8 um apart, centered on the column
Source points                          every 2 um along the M9 strap of the
                                       bump's rail under its pad (9 per pad)
SRAM power for the analysis            3.5 mW per macro (estimate)
Static IR drop limit                   2% per rail, 14 mV at 0.7 V
=====================================  ==========================================

Every pad then covers an M9 strap of its own rail. At the derived outline the
array holds 28 bumps, 14 per rail.

The power density is about 3 W/mm2 (estimate), or about 135 mW at the
derived outline, of which 70 mW comes from the SRAMs. That is twice the
density of the kit's measured case, which gave 1.3% with sources the width
of a pad at a 50 um bump pitch. The drop scales roughly with density and with
the square of the bump pitch. It comes to about 2.8% at 50 um and about 1.8%
at 40 um (estimate). The strap widths and the M5 and M6 pitch are set from
the first placed power figure, before the outline freezes, and are recorded
with that run in runs/.

-----------------------
11 Threshold voltages
-----------------------

The cells are LVT, and SLVT is allowed on logic cells where timing needs it,
up to 32% of all cells. Flops, clock gates and clock buffers are always LVT.
Synthesis maps at the slow corner with both libraries.

--------
12 Test
--------

The block has full scan. Flops are swapped for scan flops after the
floorplan and stitched by location after the first global placement. The
chains are given below.

=========  ========  =====================================================
Chains     Clock     Content
=========  ========  =====================================================
0 to 14    clk       every clk-domain flop, balanced in length
15         pclk      every pclk-domain flop
=========  ========  =====================================================

No chain crosses clocks. The reset synchronizers stay out of the chains, and
no chain ends on the first stage of a synchronizer. Every clock gate takes
``scan_en`` on its test-enable pin. In the ``shift`` mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz. The chain lengths are set
by the stitching run.

----------------------
13 Checks in the RTL
----------------------

The RTL carries the assertions below, which every bench run evaluates.

=================================  ========================================================
Assertion                          Condition
=================================  ========================================================
Level table static                 no change at an edge with an engine active, or at the
                                   two edges before the sequencer starts
One request per macro              at most one request per SRAM wrapper per cycle
Skid occupancy                     at most two of three entries used
=================================  ========================================================
