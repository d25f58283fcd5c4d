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
store. Detector engines, run in lockstep by one stripe sequencer, detect the
block held in one half while the next block fills the other half. The engines
write their LLRs into a double-buffered reliability store, from which the
output unit drains one band step per beat to the LDPC decoder on the east
edge. An APB slave on its own clock gives access to the level table, the LLR
shift and the control registers.

The main figures are given in the table below. The design supports two and
three engines, and is built with two.

=============================  =====================  ===========================
Item                           Three engines          Two engines (built)
=============================  =====================  ===========================
Core clock                     1.11 GHz (0.9009 ns)   1.11 GHz (0.9009 ns)
Corner for timing              SS, 0.63 V, 100 C      SS, 0.63 V, 100 C
Band block                     768 steps x 12 tracks  768 steps x 12 tracks
Cycles per block               2,048                  3,072
Detected bits per cycle        4.5                    3.0
Detected bit rate              4.995 Gbit/s           3.33 Gbit/s
SRAM macros (fakeram_256x64)   20                     18
Cells, first synthesis         119,541                82,473
Die, frozen outline            not laid out           295.92 x 147.96 um
=============================  =====================  ===========================

The engine count is set by the parameter ``NUM_ENGINES`` of the top module
``gonzalesa_det``, which takes the values 2 and 3. The first synthesis, at the
slow corner and 0.9009 ns, counted 119,541 cells with three engines. That is
more than the sign-off machine's capacity of about 110,000 cells, so three
engines are not built. Two engines gave 82,473 cells, the count nearest the
84,000 of the estimate. ``NUM_ENGINES`` is therefore 2, which is also the
default of the RTL. Detection results do not depend on the engine count.

The sustained workload run of the testbench measures the throughput with both
streams held ready. It counts the LLR beats from the first beat of the second
block to the first beat of the last block, at 12 bits per beat, divides them
by the cycles between those two beats, and gives the result in percent of
1.5 x ``NUM_ENGINES`` bits per cycle. Blocks then leave every 3,072 cycles
with two engines and every 2,048 with three, and the figure is 100.00% for
both engine counts.

Release 1.1 adds a per-track erasure mask to the LLR stream. It is made as a
change to the signed-off layout of release 1.0, not by a new run of the
flow. Detection, the schedule and the stream timing are those of 1.0. Text
added in 1.1 is marked as such, and the rest holds for both releases.

Release 1.2 is the 1.1 design laid out afresh for a core clock of 1.25 GHz
(0.8000 ns) at the same corner, with 1.0's outline, pins and power grid. It
detects 3.75 Gbit/s with two engines. Sections 8.3 and 9.7 give what
changes with the clock, and every other section holds for release 1.2 as
written for 1.1.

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
read see a completed earlier stripe-pass (section 3.6). The result is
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

The lanes hold each squared distance as floor(dk^2 / 4) and shift the sum of
three right by one. Because dk^2 mod 4 is 0 or 1, the three dropped bit pairs
add up to at most 3 and never change the sum shifted right by three, so the
result is exactly the formula above.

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

A period is 64 run-cycles. A run-cycle is a clk cycle in which the sequencer
runs and the block is not stalled. The sequencer counts run-cycles with a
counter cyc (0 to 63). In each period an engine runs the forward recursion of
one segment and the backward recursion and LLRs of the segment it took
forward in the period before. The schedule figures for both engine counts are
given below. The margins are derived in section 3.6.

=========================================  ===============  ===============
Figure                                     Three engines    Two engines
=========================================  ===============  ===============
Steps per engine R                         256              384
Segments per engine M                      4                6
Periods per stripe-pass                    4                6
Periods per block                          32               48
Cycles per block                           2,048            3,072
Reliability macros used by engine e        macro e          shared middle
Margin before a neighbor word is read      99 cycles        227 cycles
Margin before a preceding-step word        81 cycles        209 cycles
=========================================  ===============  ===============

3.2 Segment order
=================

All engines work on the same stripe-pass and the same segment index k in
every period. Inside a stripe-pass the segments are taken in descending order.
Forward period j of pass p (j = 0 to M-1) processes segment k = M-1-j. The
descending order makes the step before every window start available in time
(section 3.6).

Period P of a block (P = 0 to 8M-1) therefore runs the forward of pass
P div M, segment M-1-(P mod M). Its backward is the forward of period P-1,
which for P = 0 is the last forward of the previous block.

3.3 Elements and engine pipeline
================================

A forward period presents 64 elements, one per cycle. Element c is presented
when cyc = c. It belongs to window w = c mod 2 at step j = c div 2 of that
window, that is to step n = n0 + 32 w + j. Windows a and b therefore alternate
every cycle, which lets the two-cycle state-metric update of one window
overlap with that of the other.

The backward of a segment runs in the next period, in reversed element order.
At backward position t it takes element 63-t. Its samples and interfering bits
come from the engine's window reversal buffer (section 4.5), and its alphas
from the alpha store (section 4.4).

The first periods of a block with two engines are listed below. The pattern
repeats for every pass.

======  ====  ======  =============  ======================
Period  Pass  Stripe  Forward k      Backward
======  ====  ======  =============  ======================
0       0     0       5              previous block, pass 7, k = 0
1       0     0       4              pass 0, k = 5
...     ...   ...     ...            ...
5       0     0       0              pass 0, k = 1
6       1     1       5              pass 0, k = 0
...     ...   ...     ...            ...
47      7     0       0              pass 7, k = 1
======  ====  ======  =============  ======================

With three engines the block has 32 periods and each pass starts at k = 3.

The engine pipeline is fixed. Its offsets are given below in run-cycles,
counted from cyc 0 of the forward period for forward events and from cyc 0 of
the backward period for backward events.

==============================================  ====================
Event                                           Run-cycle
==============================================  ====================
forward element c presented to the engine       c
alpha write request of element c                c + 6
backward position t read from the reversal      t + 5
buffer
backward position t at the LLR unit, with its   t + 9
alpha word
LLR of backward position t leaves the engine    t + 12
(``llr_valid``)
==============================================  ====================

Element c of a forward period thus leaves as an LLR 139 - c run-cycles after
cyc 0 of that period. The samples pass four delay stages on their way into the
reversal buffer, so that the backward never needs the alpha word of element
63 before the store can return it.

3.4 Sequencer
=============

The sequencer broadcasts its state to every unit from flops. The fields and
their timing are given below.

=================  ============================================================
Field              Timing
=================  ============================================================
running            Rises at the first unstalled edge at which ENABLE,
                   table_quiet and the block-ready flag of the next half are
                   all 1. Falls at the edge that ends cyc 63 of a period with
                   no forward, no backward and nxt_valid 0.
run                running and not stalled. Every run-cycle advances the
                   engines, the feeders and the store ports by one step.
cyc                0 to 63, steps on every run-cycle. The first running cycle
                   has cyc = 32.
cur_valid, half,   Forward of the current period. Loaded from the nxt fields
pass, k            at the edge that ends cyc 63. The first running cycle has a
                   null current period.
nxt_valid, half,   Forward of the next period, decided at the edge that ends
pass, k            cyc 31 and visible from cyc 32. During cyc 0 to 31 they
                   equal the cur fields.
half_release[h]    High for the one run-cycle with cyc = 0 that follows the
                   forward period of pass 7, k = 0 of the block in half h.
busy               Equal to running. STATUS.BUSY reads busy.
=================  ============================================================

table_quiet comes from the register block. It is 0 from the edge at which a
LEVEL or SHIFT write lands until three edges later, and during a core reset
and the three cycles after it, because a reset also changes the table.

The decision at the edge that ends cyc 31 follows these rules.

- Within a block, the next (pass, segment) follows section 3.2.
- After the last forward period of a block (pass 7, k = 0), the next block is
  taken if ENABLE, table_quiet and the block-ready flag of its half are all 1
  at that edge.
- If no block is taken, the next period is a null period. It has no forward,
  and the backward of the last segment still runs in it, so the last block
  always completes. A null or empty period takes a block by the same rule at
  its own decision edge.
- A period with neither a forward nor a backward, whose decision took no
  block, ends with the sequencer stopped.

From idle, the sequencer starts in the middle of a null period, so the first
forward period begins 32 cycles later with the reads for it already under way.
The sequence for a single block with two engines is shown below, with cycles
counted from the first running cycle.

==============  ================  ===================  =====================
Cycles          Period            Forward              Backward
==============  ================  ===================  =====================
0 to 31         null, half        none                 none
32 to 95        block period 0    pass 0, k = 5        none
96 to 159       block period 1    pass 0, k = 4        pass 0, k = 5
...             ...               ...                  ...
3040 to 3103    block period 47   pass 7, k = 0        pass 7, k = 1
3104 to 3167    null              none                 pass 7, k = 0
3168 to 3231    empty             none                 none
==============  ================  ===================  =====================

The sequencer stops at the edge that ends cycle 3231, 128 run-cycles after the
block's last forward period ends, and BUSY falls. With three engines the same
sequence ends at cycle 2207. The empty period lets the last LLR writes finish
before the clocks stop (section 3.6). When the next block is ready in time,
periods follow each other without a gap, and a block takes 3,072 cycles with
two engines and 2,048 with three.

The sample half of a block is released to the input writer by half_release,
at cyc 0 of the period after the block's last forward period. The backward of
that period takes its samples from the reversal buffer. Blocks use halves 0,
1, 0 and so on from reset, in the sample buffer and in the reliability store
alike.

3.5 Input writer
================

The input writer keeps three beats of one step group and writes the four
stripes' words in the cycle after the third beat. It fills half 0 first after
a core reset, and a partly collected group is dropped by the reset. The edge
that transfers beat 767 of a block changes the fill half. The next unstalled
edge, which takes the writer's request for the block's last step group into
the sample buffer, sets the block-ready flag of the full half. A sequencer
that is idle with ENABLE and table_quiet at 1 therefore starts at the
unstalled edge after that (section 3.4). ``smp_ready`` is the inverse of the
block-ready flag of the half being filled, forced low by the stall and by the
core reset. If the next half is free there is no bubble between blocks. If
it still holds a block, ``smp_ready`` is 0 until the cycle after that half's
release.

The writer fills halves whether ENABLE is set or not, so up to two blocks
are buffered while detection is disabled. The sample macros run on every
cycle that is not stalled, so the writer works while the sequencer is idle.

3.6 Ordering of LLR writes and neighbor reads
=============================================

Only the engine that owns a step writes its LLRs. The words that give the
interfering bits of a forward period are read from group 7 of the period
before it onwards (section 4.3). A word holds four steps of one window, which
the backward takes in descending order, so step 0 of a word completes it.
When the backward takes the last step of a word at position t, the LLR leaves
the engine at t + 12, the write request reaches the wrapper 2 to 9 cycles
later in the next slot of its window, and the word is in the array after the
edge that ends cycle t + 22 at the latest.

For a segment read by pass p, the neighbor stripe was written by the latest
earlier pass. In the worst case that is pass p-1, whose backward of the same
segment runs M-2 periods before the period in which pass p starts to read it.
The word with window a's steps 0 to 3 is the last one that backward produces
(t = 63, in the array by cycle 85) and the first one pass p reads (at cyc 56
of the period before its forward). The margin is 64 (M-2) + 56 - 85 cycles,
99 with three engines and 227 with two.

The preceding step of a window start n0 lies in window b of segment k-1, or
for k = 0 in the last segment of engine e-1. With descending order, segment
k-1 is taken after segment k in pass p-1. The word holding its step n0-1 is
completed at t = 6, in the first group of its backward, and is in the array
by cycle 28. Pass p reads that word at cyc 45 of the period before its
forward of segment k, M-3 periods later. The margin is 64 (M-3) + 45 - 28
cycles, 81 with three engines and 209 with two. Across engines the margin is larger, because the
last segment of engine e-1 is the first one of every pass. With ascending
order the word at an engine boundary would be read while its writer was still
producing it.

Pass p never sees a value written by a later pass, because every later write
of a word follows the last read of it by more than a period.

The LLR of backward position t must leave the engine by run-cycle t + 57. The
sequencer stops at the end of the one empty period that follows the last
backward, and a word still held in an LLR packer at that moment would never be
written, so the block would never drain. The engine as built takes t + 12,
which leaves 45 cycles. An RTL check reports any LLR word left unwritten when
the sequencer stops.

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

The wrappers of each store run on the cycles given below.

=====================  ========================================================
Store                  Runs on
=====================  ========================================================
Sample buffer          every cycle that is not stalled
Alpha store            run-cycles
Reliability store      run-cycles, and drain cycles that are not stalled
=====================  ========================================================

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

The input writer writes the four stripes' words of a step group in one cycle.
They go to four different macros, because (q + s) mod 4 differs for every s.
The writer fills only a released half, so its writes never meet an engine
read.

Each engine reads words of its forward segment only, through a sample feeder
of its own. A segment lies in one quarter, since 192 is a multiple of 64, so
an engine uses one macro per period. The quarters read by the engines in each
period are listed below. They differ in every period, so the engines never
share a macro.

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

The feeder makes the request for element c at cyc = c-5, and the request
reaches the macro at cyc = c-4. All reads for forward period P therefore fall
between cyc 60 of period P-1 and cyc 59 of period P. The read windows of
successive periods do not overlap, so a change of segment, stripe-pass or
block never puts two reads on one macro. An engine reads 22 to 24 words per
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
preceding step is read, and the preceding bits equal the current ones. A read
presented in cycle t gives its word at t+3, which is staged at t+4 and used
from t+5.

An LLR packer per engine collects the four steps of a word. A completed word
is written in the next slot 4 (window a) or 6 (window b), and its request
reaches the wrapper 2 to 9 cycles after the LLR of its last step leaves the
engine.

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
with either engine count. An RTL check reports more than one request to a
macro in a cycle.

The output drain reads the other half, one word per cycle, in the order of
step groups m = 0 to 191 and within each group stripes 0 to 3. The last LLR
word of a block comes from the backward of pass 7, k = 0, which runs in the
period after the block's last forward period and writes the half the drain
will read. The drain timing is given below.

=============================================  ===================================
Event                                          Timing
=============================================  ===================================
first drain read                               2 cycles after the last LLR write
                                               request of the block
drain word to the output unit (drain_valid)    4 cycles after its read
first ``llr_valid`` of the block               9 cycles after the first drain read
block_drained pulse                            with the drain_valid of the block's
                                               last word
=============================================  ===================================

Without stalls, the last write request of a block comes 84 cycles after the
block's last forward period ends, so the block's first LLR beat is offered
95 cycles after that end. The drain reads 768 words and finishes
long before the block after next writes that half again.

4.4 Alpha store
===============

Each engine has two alpha macros. A word holds the relative alphas A[1] to
A[7] of one step, 8 bits each, in bits 8c-1 to 8c-8 for state c. Bits 63 to
56 are 0. The address is the element number c of the forward period.

The macros alternate by period. In period P the forward writes macro
P mod 2, and the backward reads the other macro, which holds the alphas of
period P-1. The forward makes the write request of element c in cycle c + F
counted from the start of its period, with F = 6. The backward makes the read
request of element c in cycle 63 - c + F counted from the start of the next
period, and the word reaches the LLR unit 3 cycles later. Both thus lag the
period boundary by the same F, and the last F accesses of each fall into the
following period. The resulting port schedule in period P is given below.

==============  ==============================  ==============================
Cycles          Macro P mod 2                   Macro (P+1) mod 2
==============  ==============================  ==============================
0 to 5          last reads of period P-2's      last writes of period P-1
                alphas by the backward of P-1   (elements 58 to 63)
6 to 63         writes of period P              reads of period P-1's alphas
                (elements 0 to 57)              (elements 63 to 6)
==============  ==============================  ==============================

Each macro sees exactly one access per cycle while the engine is busy, and
the accesses change from one kind to the other at cyc = 6.

4.5 Window reversal buffer
==========================

Each engine keeps the samples and interfering bits of its forward period for
its backward in a 64-entry register file. An entry holds 18 sample bits and
the four bits up_prev, up, lo_prev and lo. In each cycle, the backward reads
the entry that the forward of the same cycle overwrites. The address runs up
in one period and down in the next, so that element c of period P and element
63-c of period P+1 share an entry. The buffer works on the forward period
delayed by the four delay stages of section 3.3.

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
is high. The clk side answers 2 clk cycles after its synchronized request
rises, so an isolated access takes 5 pclk cycles. The pclk-side read-data
register has no reset. Each path between the clocks is constrained to a
datapath delay of one clk period, which keeps the qualified data ahead of its
synchronized control.

Added in 1.1. ERASE_LOW and ERASE_HIGH (Gonzalesa-DET Interface, section
4.2) are two 6-bit registers of the core register block, ``erase_low`` and
``erase_high`` in ``gd_core_regs``. Like CTRL and SHIFT they are clocked by
ungated clk, with the write enable as a hold multiplexer. They load the six
write-data bits that the handshake already carries, so no new crossing,
port or pin is needed. The write path of 1.0 holds no more than those six
bits, the width of its widest register, and the twelve-track mask is
therefore split into two registers. Reads return them in bits 5:0, and the
access-error decode no longer flags 0x010 and 0x014. Both can be written at
any time, detection running or not, and together they drive the 12-bit mask
``erase`` of the output unit (section 7).

Clocks are gated with the ``gd_clock_gate`` wrapper of the kit's integrated
clock gate. Every register group and every SRAM wrapper has its own gate. A
gate's enable is the domain's reset or the unit being active and not stalled,
and its test enable is ``scan_en``.

----------
6 Resets
----------

Each domain has an active-low reset pin that may assert and release at any
time relative to its clock. ``gd_reset_sync`` passes both the assertion and
the release through two flops of the domain clock, so the internal reset
follows its pin by two edges. Its registered output drives every synchronous
reset, every clock-gate enable and the port gating of its domain, so all of
them change on one timed edge. Flip-flops have synchronous resets, because the
kit's scan flops have no asynchronous one. Both clocks must run at all
times, in reset too. Stopping either clock is not supported.

In ``test_mode`` the internal reset is also asserted by the pin, so that scan
capture can control the reset. The bypass is built as an OR of the
synchronizer output and the pin gated by ``test_mode``. With ``test_mode`` at
0 the pin then reaches nothing but its synchronizer.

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
                          acknowledge.
=========  =============  ==================================================

At power-up both resets must be asserted together, each for at least its
minimum length, so that every synchronizer without a reset is flushed.

A core reset alone returns all clk-domain state to reset. CTRL, SHIFT and the
level table become 0, both buffers become empty, partial blocks are dropped,
and the skid buffer empties. ``smp_ready`` and ``llr_valid`` are low from the
edge at which the internal reset rises. table_quiet is 0 during the reset and
for three cycles after it. The APB side keeps running, and accesses that reach
the clk side during the reset end with an error and no effect.

For 40 clk cycles (36 ns) after a core reset ends, the clk side answers every
request with an error and performs nothing, and so it does for a request that
is still raised when those cycles end. During that time the pclk side may
still act on synchronizer values from before the reset, by sampling answer
registers while they change, or by aborting with a stale core-in-reset flag an
access that the clk side has already performed. The 40 cycles cover two pclk
periods, the crossing and a margin, and hold for pclk periods up to about
17 ns.

An APB reset alone returns the pclk side to idle and abandons the access in
progress, whose ``pready`` never rises. The clk side completes its half of the
handshake, so a write whose request had been raised still lands. Detection,
the streams and every clk-domain register are unaffected.

Added in 1.1. A core reset also clears ERASE_LOW and ERASE_HIGH, so the
first block after it leaves unmasked unless a write lands first. An APB
reset leaves both as they are, and the mask stays in force through it.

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
beat is refused while the drain delivers, the drain adds one more beat on the
same edge, because the stall is registered, so the buffer reaches two. It
cannot exceed two, because nothing enters while the stall is set. An RTL check
reports a third entry in use. The third entry is spare. It would absorb one
more register stage on the stall net, should layout need one to cross the die.

Added in 1.1. The output unit masks each beat as it enters the skid buffer.
The entry multiplexer takes ``masked_beat`` in place of the transposer's
beat, in which bits 5t+4 to 5t are 0 for every track t whose erasure bit is
set, and the other tracks pass unchanged. A beat therefore takes the mask at
the edge at which it is pushed, and a beat in the buffer, offered or
refused, never changes, which keeps ``llr_data`` stable while a beat is
refused. A write that lands at edge t acts on every beat pushed after t.
Since the buffer holds at most two beats, 0 to 2 beats transferred after t
still carry the old mask, as Gonzalesa-DET Interface, section 3.1 states.
The masking gates lie between the transposer and the entry flops, so the
path from the entries to the pins and the select path from ``llr_ready``
are those of 1.0. The mask never stalls either stream, and throughput is
unchanged.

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
corners. The 50 ps hold of the SRAM inputs needs hold buffers. The layout
of commit 88347f2 has 3,184 inserted after the clock tree and 567 more after
global routing.

8.2 Multicycle path
===================

The only timing exception inside a clock runs from the level-table flops into
the branch-metric lanes, with a setup multiplier of 2 and a hold multiplier
of 1. It is safe because the table never changes while it is used.

- A LEVEL or SHIFT write is accepted only while ENABLE is 0 and the sequencer
  is idle.
- The sequencer starts only when table_quiet is 1, that is when no such write
  has landed in the three edges before and no core reset has ended in the
  three cycles before.

An RTL assertion proves the exception in every bench run. It checks that the
level table holds its value at every clk edge at which the sequencer runs and
at the two edges before it starts.

8.3 Budgets of release 1.2
==========================

Added in 1.2. The core clock period is 0.8000 ns at SS, 0.63 V, 100 C. The
uncertainty, the on-chip variation and the port budgets of section 8.1 hold
in ns, because the port budgets stand for the neighbors' wire and logic
delay and not for a share of the cycle. The time left inside the block on
the main paths is given below, before the flop's own setup, as in
section 8.1.

==========================================  ==========  =================
Path                                        Budget      Remark
==========================================  ==========  =================
flop to flop, clk                           773 ps      0.8 ns - 27 ps
smp_data, smp_valid pin to first flop       413 ps
stall flop (east) to smp_ready pin (west)   413 ps      crosses the die
llr_ready pin to stall flop                 323 ps
flop to llr_valid, llr_data pin             323 ps
APB pin to flop, flop to pin                5.47 ns
SRAM output to wrapper read register        533 ps      estimate
wrapper request flop to SRAM input          723 ps      estimate
level table to branch-metric lanes          1.573 ns    multicycle, 2 cycles
==========================================  ==========  =================

The path that comes closest to its budget is the select path from
``llr_ready`` into the skid buffer entries, which falls under the
``llr_ready`` row. Once the entry's setup and the early derate of the
capture clock are counted, about 270 ps of its 323 ps remain from the pin.
The maximum delays of the reset pins in func, and of the paths between the
clocks in both modes, are one clk period, 800 ps. The multicycle path of
section 8.2 is kept, since the table's quiet interval counts edges and
holds at any period. The core-reset
guard of section 6 stays 40 clk cycles, which take 32 ns. It still covers
two pclk periods and the crossing for pclk periods up to about 15 ns.

------------------------------
9 Floorplan and clock tree
------------------------------

9.1 Outline
===========

The die is a rectangle twice as wide as tall. The floorplan sizes it from the
synthesized netlist, counting every flop at the area of the scan flop that
replaces it after the floorplan, and every macro at its full area, at 62%
starting utilization of the core. The core lies inside a margin of four rows
(1.08 um) on each side, and its height is a whole number of 0.27 um rows.

The outline was frozen at RTL freeze, with the RTL of commit 93604fa, at
295.92 x 147.96 um (43,784 um2, 2:1), the figure that 62% starting
utilization gives for the frozen netlist. The sign-off configuration holds
the die area to it. The derivation is given below for the frozen two-engine
netlist, and for the first synthesis of three engines, which is not built.
The first two-engine synthesis (82,473 cells, 13,933 um2 with scan flops)
gave the same core.

==========================================  =======================  =======================
Quantity                                    Three engines            Two engines, frozen
==========================================  =======================  =======================
Cells                                       119,541                  82,688
Cell area                                   17,972 um2               12,379 um2
Cell area with scan flops, floorplan        20,093 um2               13,935 um2
Macro area, 20 or 18 x 702.24 um2           14,045 um2               12,640 um2
Cells and macros A                          34,138 um2               26,575 um2
Core needed, A / 0.62                       55,061 um2               42,863 um2
Core, whole rows                            333.18 x 165.51 um       293.76 x 145.80 um
Core area                                   55,145 um2               42,830 um2
Utilization at the floorplan                61.9%                    62.0%
Die, core plus 1.08 um each side            335.34 x 167.67 um       295.92 x 147.96 um
Die area                                    56,226 um2               43,784 um2
==========================================  =======================  =======================

The macro area is that of the fakeram_256x64 abstract, 16.72 x 42.0 um, which
rests on a typical-only model, so every size derived from it is an estimate.
Of the built core, the macros take 29.5% and the cells 32.5%. The 30,190 um2
left beside the macros hold the cells at a density of 46%, under the placement
density target of 60%.

9.2 Macro rows
==============

The macros stand in two rows, one flush with the north edge of the core and
one above a 9.72 um strip along the south edge. The strip holds the register
block and gives room for the APB, test, clock and reset pins. With two
engines each row holds nine macros, west to east four sample buffer macros,
one alpha macro of each engine and three reliability macros. The north row
holds half 0 of the sample buffer and of the reliability store and alpha
macro 0 of each engine, the south row half 1 and alpha macro 1. Macros of
one quarter, engine or step range thus share a column.

The fakeram pins all lie on one vertical edge, on M4. Pin edges alternate
east and west from the west end, so the macros stand in pairs back to back,
and the pin edges of two neighboring pairs face each other across a channel
that holds logic. The five channels are equally wide, and the last one lies
between the easternmost macro and the core edge. The width of a channel is
(core width - 9 x 16.72 um) / 5, rounded down to the 0.054 um site, or
28.62 um (28.80 um for the last one). With three engines there are ten macros
a row, and the channels are 33.16 um wide.

The placement is given below, as x from the west edge of the die. The south
row spans y = 10.80 to 52.80 um and the north row y = 104.76 to 146.76 um,
which leaves a band of 51.96 um between the rows. A macro with pins west is
placed N in the south row and FS in the north row, and one with pins east FN
and S. No macro is turned by 90 degrees.

====  ================  =====  ========================  ========================
Slot  x (um)            Pins   North row                 South row
====  ================  =====  ========================  ========================
0     1.08 to 17.80     east   sample buffer 0           sample buffer 4
1     46.42 to 63.14    west   sample buffer 1           sample buffer 5
2     63.14 to 79.86    east   sample buffer 2           sample buffer 6
3     108.48 to 125.20  west   sample buffer 3           sample buffer 7
4     125.20 to 141.92  east   alpha 0, engine 0         alpha 1, engine 0
5     170.54 to 187.26  west   alpha 0, engine 1         alpha 1, engine 1
6     187.26 to 203.98  east   reliability 0             reliability 3
7     232.60 to 249.32  west   reliability 1             reliability 4
8     249.32 to 266.04  east   reliability 2             reliability 5
====  ================  =====  ========================  ========================

The channels lie at x = 17.80 to 46.42, 79.86 to 108.48, 141.92 to 170.54,
203.98 to 232.60 and 266.04 to 294.84 um. The sample buffer macros face the
two western channels, the alpha macros of both engines face the central one,
and the reliability macros face the two eastern ones, the last of which lies
next to the LLR pins.

A soft placement blockage 3 um wide stands in front of every pin edge, over
the full height of the macro. The logic fills the channels and the band
between the rows at a placement density target of 60%. The placer is timing
and routability driven and has no fences, so each unit settles where its
macros and pins draw it.

9.3 Pins
========

The stream pins stand on M4 on the west and east edges, in the band between
the macro rows and 2 um clear of each row. They keep bit order from north to
south, with valid and ready at the north end, spread evenly from
y = 102.76 um down to 54.80 um. The 74 sample pins are 0.648 um apart and the
62 LLR pins 0.774 um apart.

The south pins stand on M5 in the ranges below, as x from the west edge of
the die, which follow from fractions of the die width.

===============================================  ====================  ======================
Pins                                             Range of the width    x (um)
===============================================  ====================  ======================
clk, pclk, rst_n, presetn                        0.46 to 0.54          136.12 to 159.80
APB, ``scan_en``, ``test_mode``                  1/3 to 2/3            98.64 to 197.28
``scan_in[7:0]``, ``scan_out[7:0]``              0.03 to 1/3 - 2 um    8.88 to 96.64
``scan_in[15:8]``, ``scan_out[15:8]``            2/3 + 2 um to 0.97    199.28 to 287.04
===============================================  ====================  ======================

9.4 Clock tree
==============

The clk root enters at the middle of the south edge. The tree is built on M4
and M5 from BUFx4, BUFx8 and BUFx12f buffers, with its wire resistance and
capacitance taken from those layers, a skew bound of 40 ps and a sink slew
bound of 55 ps. No wire of the tree runs further than 60 um between its
cells. The builder judges wires on placement estimates, and a trunk wire of
about 140 um that it had accepted routed to 64.6 ps of slew at SS, over the
60 ps clock-pin limit. The clock is routed on M4 and above.

Before the tree is built, each wrapper's macro gate is sized to ICGx8DC and
placed just outside the keep-out in front of its macro's clock pin, with the
pin left connected. The tree builder then sees the real loads and balances
each macro behind its gate with the registers. It places a BUFx12f between
each gate and its macro, and the short wires keep the macro clock pin within
the slew limit. The tree's estimate after placement clocks the SRAMs from
11.4 ps before to 1.5 ps after the mean register arrival, which keeps the
SRAM inputs' hold repair small (layout of commit 88347f2). Registers at the stream ports are
timed against the mean arrival of the tree. The pclk tree is small and local
to the register block.

9.5 Figures of the signed-off layout
====================================

The layout of commit 88347f2, built from the frozen RTL, passed every check
of the sign-off command in run R06. Its main figures are given below, from
the run's report and from the flow and own checks of the same layout. The
first layout was run R02 (commit 91dbfac). Its figures and those of the
sign-off runs R03 to R05 are recorded in Gonzalesa-DET Runs.

==========================================  ====================================
Item                                        Run R06, layout of commit 88347f2
==========================================  ====================================
Sign-off verdict                            SIGNOFF PASS, 29 checks passed
Setup slack, func, SS / TT / FF             +84.5 / +182.6 / +230.7 ps
Hold slack, func, SS / TT / FF              +26.2 / +13.7 / +6.1 ps
Setup slack, shift, SS                      +711.7 ps
clk tree insertion at SS, mean and range    267.7 ps, 253.6 to 292.5 ps
clk skew and port-register skew, SS         40.6 ps and 19.3 ps
pclk tree insertion at SS                   68.7 to 70.2 ps
Worst clock-tree pin slew, SS               53.7 ps
Hold buffers                                3,184 after the tree, 567 after
                                            global routing
Global route overflow                       84 tracks, cleared by detailed
                                            routing
Router and DRC violations                   0 and 0
Standard-cell area                          14,972 um2
Wire length                                 814.7 mm
SLVT share of cells                         0.3%
Power, sustained workload, TT               119.6 mW (estimate)
Static IR drop                              1.35% VDD, 1.46% VSS (estimate)
==========================================  ====================================

No clock pin is over the 60 ps slew limit at any corner, in either mode. The
power and the drop rest on the SRAM figures of section 10, and paths that
touch the macros on their typical-only timing view, so those figures are
estimates.

9.6 Layout change of release 1.1
================================

Added in 1.1. Release 1.1 is made on the routed database of the 1.0 layout
(commit 88347f2). The outline, the macro rows, the pins and their order, the
M7 bands, and the power grid and feed of section 10 are unchanged. Every
1.0 cell stays locked in place with its master. The new cells are placed in
fill sites, and only the fill that they overlap is removed. The rest of each
gap is filled again. The new and touched nets are routed incrementally. No
timing repair runs, since the new cells are sized and buffered as they are
added. Because the new cells occupy fill sites, the base layers change as
well as the metal.

The cells that release 1.1 adds are given below.

==============================================  ==========================  ========================
Group                                           Where                       Cells
==============================================  ==========================  ========================
erasure flops, SDFHx4 scan flops                ungated clk leaves of       12
                                                ``u_regs.enable`` and
                                                ``u_regs.llr_shift``
hold multiplexers, reset, write and access      beside the register block   55
decode, read-back, access-error change
mask repeaters, one buffer and one inverter     beside the output unit      24
per track
masking gates, one per beat bit                 outputs of the beat         60
                                                multiplexers (stripes 1 to
                                                3) and of ``chunk[0][0]``
                                                (stripe 0)
fill                                            remainder of each gap       101
==============================================  ==========================  ========================

The flops are named as synthesis names the registers of the patched RTL
(``u_regs.erase_low[k]$_DFFE_PP_`` and ``u_regs.erase_high[k]$_DFFE_PP_``),
so that the equivalence checks match them by name. Each drives the mask to
the output unit, about 90 um away, which is why the strongest scan flop is
used.

9.7 Layout of release 1.2
=========================

Added in 1.2. Release 1.2 is a new layout of the 1.1 RTL, made with 1.0's
flow at the 0.8 ns clock. The die and core are given to the floorplan as
1.0's (section 9.1), not derived again, because a derived core gains a row
once the cell area outgrows 540 rows at 62%, and every channel, macro, pin,
M7 band and bump would then move with it. The macro rows of section 9.2, the M7 bands and the power grid and
feed of section 10 are therefore unchanged, and every signal pin is fixed at
the layer, shape and place that the 1.0 layout gives it (section 9.3).

Synthesis runs at its higher effort setting and gives 82,336 cells. Hold is
repaired with the 10 ps margin of 1.0. SLVT is held to a design target of
10% of cells and takes 1.6%. The clock tree keeps the structure of
section 9.4, and its 40 ps skew bound is now 5% of the period. The
``llr_ready`` select path met its 270 ps with SLVT input buffering and
sizing, so the RTL is that of 1.1. The figures of the signed-off layout are
given in Gonzalesa-DET Release Notes, section 8.4.

-------------------------
10 Power grid and feed
-------------------------

Signals route on M2 to M7. A third of the M7 tracks is left free for SoC
buses that cross the block, as M7 routing blockages in evenly spaced vertical
bands over the full height of the die. The number of bands is the die width
divided by 40 um, rounded, and each band holds a third of the M7 tracks
divided by that number, rounded up. At the frozen outline, 7 bands of 221
tracks (14.144 um) block 1,547 of the 4,624 M7 tracks (33.5%), centered at a
pitch of about 42.3 um. The band coordinates are listed in Gonzalesa-DET
Integration Guide, section 6.

The power grid is given below, by layer. Offsets count from the west or south
edge of the core.

=========  ==========  ========  =========  ========  =====================================
Layer      Direction   Width     Spacing    Pitch     Use
=========  ==========  ========  =========  ========  =====================================
M1, M2     along rows  0.018 um  rows       0.27 um   cell rails on every row boundary
M5         vertical    0.120 um  0.072 um   5.40 um   straps, offset 1.35 um
M6         horizontal  0.288 um  0.096 um   5.40 um   straps, offset 2.70 um
M7         vertical    0.544 um  0.480 um   about     pairs between the reserved bands
                                            6.75 um
M8         horizontal  2.0 um    8.0 um     20 um     mesh, offset 4 um
M9         vertical    2.0 um    8.0 um     20 um     mesh and supply pins, offset 4 um
M5 (SRAM)  vertical    0.120 um  0.072 um   4.32 um   over every macro, to its M4 pins
=========  ==========  ========  =========  ========  =====================================

On M8 and M9 the VDD and VSS straps therefore alternate every 10 um. The M7
pairs are spread evenly over each column that the reserved bands leave free,
0.5 um clear of its edges, with the number of pairs set by the column width
divided by 6.75 um and rounded. Each edge column carries two pairs, about
6.0 um apart, and each of the six columns between the bands four pairs,
6.77 to 6.79 um apart, 28 pairs in all. Each pair feeds the M6 straps on both
sides, so no M6 strap carries current further than half that spacing, which
matters most over the SRAMs. The power grid script stops with an error if an
M7 strap would enter a reserved band.

The layout of commit 88347f2 holds these pairs and no other M7 strap, 28 of
VDD and 28 of VSS, none of them in a band. The drop of run R06 was computed
on this grid.

Vias join M1 to M2, M2 to M5, M5 to M6, M6 to M7, M7 to M8 and M8 to M9. The
cuts of the M6 to M7 and M8 to M9 arrays are spread to 0.078 um and
0.114 um, because the stock arrays break the spacing rules of V6 and V8. The
kit gives M8 and M9 no resistance, so the flow sets theirs from the
extraction rules.

The SoC feeds each rail from bumps. The feed model used for sign-off is given
below.

=====================================  ==========================================
Item                                   Value
=====================================  ==========================================
Bump pitch                             40 um on each rail
Bump positions                         both rails share four rows 40 um apart
                                       and alternate every 20 um along a row,
                                       together centered on the die
Pad                                    16 um square, centered on the bump
Source points                          every 4 um along each M9 strap of the
                                       bump's rail that passes under its pad
SRAM power for the analysis            3.5 mW per macro (estimate)
Static IR drop limit                   2% per rail, 14 mV at 0.7 V
=====================================  ==========================================

The bump map that sign-off uses is written from the final layout and is
given below.

.. include:: bump_map.rst

The static drop of run R06 on the layout of commit 88347f2 is given below,
with the sustained workload's power of 119.6 mW at TT. Of that power,
77.1 mW is the SRAMs', the kit's abstract view giving 14.1 mW and the
assumed 3.5 mW per macro adding 63.0 mW, so the drop is an estimate. Over
the die of 0.0438 mm2 the workload draws about 2.7 W/mm2.

======  ===========  ==========  ================================================
Rail    Worst drop   Share       Worst point
======  ===========  ==========  ================================================
VDD     9.45 mV      1.35%       the clock buffer of alpha macro 0 of engine 0 at
                                 (145.2, 105.0) um
VSS     10.22 mV     1.46%       alpha macro 0 of engine 1 at (178.9, 126.0) um
======  ===========  ==========  ================================================

Both rails are within the 2% limit. In run R04, with the earlier bump map, in
which the VSS grid was also offset by 20 um in y and had only three rows, and
M7 pairs about 13.5 um apart, the drop was 1.68% on VDD and 1.98% on VSS.

Added in 1.1. Release 1.1 keeps this grid, its M7 pairs and the bump map
unchanged (section 9.6).

-----------------------
11 Threshold voltages
-----------------------

The cells are LVT, and SLVT is allowed on logic cells where timing needs it,
up to 32% of all cells. Flops, clock gates and clock buffers are always LVT.
Synthesis maps at the slow corner with both libraries. The layout of commit
88347f2 has 0.3% SLVT cells (274 of 92,630).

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

No chain crosses clocks. The clk-domain flops are split into vertical slices
of equal count, west to east, one per chain. A chain runs north through the
west half of its slice and back south through its east half, so it starts and
ends near its pins on the south edge. Flops behind one clock gate stay
together in a chain, because a link between differently gated branches of
the tree needs hold buffers.

The reset synchronizers keep their plain flops and stay out of the chains.
The first stage of every other synchronizer is followed in its chain by its
second stage, so no chain ends on a first stage. Every clock gate takes
``scan_en`` on its test-enable pin, and ``scan_en`` is driven by a buffer
tree of its own. In the ``shift`` mode ``scan_en`` and ``test_mode`` are 1
and both clocks run at 100 MHz.

Added in 1.1. The twelve erasure flops are clk scan flops and join chain 10
directly after ``u_regs.enable``, ERASE_LOW bits 0 to 5 first and then
ERASE_HIGH bits 0 to 5. Like ``u_regs.enable`` they sit on ungated clk
leaves, and they take ``scan_en`` from its net. Chain 10 grows from
1,184 to 1,196 flops and keeps its polarity, no chain mixes clocks, and
every chain still starts and ends at its 1.0 ports. The chain list that the
scan shift simulation reads is written again from the 1.1 netlist.

----------------------
13 Checks in the RTL
----------------------

The RTL carries the checks below, which every bench run evaluates.

=================================  ========================================================
Check                              Condition
=================================  ========================================================
Level table static                 ``assert_level_table_static`` in ``gonzalesa_det``. No
                                   change at an edge with the sequencer running, or at the
                                   two edges before it starts.
Sample macro requests              At most one request per sample macro per cycle, and no
                                   feeder read while the sequencer is idle
                                   (``gd_sample_buffer``).
Reliability macro requests         At most one request per reliability macro per cycle, no
                                   engine access to a half not yet drained, and no engine
                                   request while the sequencer is stopped
                                   (``gd_reliability_store``).
LLR words left                     No LLR word still in a packer when the sequencer stops
                                   (``gd_reliability_store``).
Skid occupancy                     No overflow and no third entry in use
                                   (``gd_output_unit``).
Sample half release                No release of a half that holds no block
                                   (``gd_input_writer``).
=================================  ========================================================

-----------------------------------
14 Release 2.0, three engines
-----------------------------------

14.1 Levels
===========

Added in 2.0. Release 2.0 is the detector of release 1.1, the erasure mask
included, with three engines. It detects 4.5 bits per cycle, one band block
every 2,048 cycles, or 5.0 Gbit/s at 1.11 GHz. Every requirement of
sections 1 to 13 holds unchanged. A flat block of three engines would hold
about 120,000 cells, more than one sign-off level of the flow takes, so the
engine is laid out once as a level of its own and placed three times in the
top.

The table below lists the two levels.

=====================  ==========================  =========================================
Level                  Module                      Contents
=====================  ==========================  =========================================
``gd_engine``          ``gd_engine``               both branch-metric lanes, both
                                                   recursions, reversal buffer, LLR unit,
                                                   alpha store with its two macros, control
``gonzalesa_det_3e``   ``gonzalesa_det``,          input writer, sample buffer (8 macros),
                       ``NUM_ENGINES`` = 3         sequencer, reliability store (6 macros),
                                                   output unit, registers, APB slave,
                                                   resets, and ``g_engine[0..2].u_engine``
=====================  ==========================  =========================================

The sources are the 1.1 sources with one patch of release 2.0. It sets the
default of ``NUM_ENGINES`` to 3, instantiates the engines without parameter
overrides, since a hardened engine has one layout, and gives ``gd_engine``
the ports of its four scan chains (``scan_in[3:0]``, ``scan_out[3:0]``, the
outputs tied low in RTL). The top wires engine e's chains to the block's
chains 4e to 4e+3, and its ``scan_out`` takes the engines' outputs, which
are low, so the block's function is that of 1.1 at three engines.

14.2 First synthesis
====================

The first synthesis of each level, run R15, gives the figures below. The
engine was synthesized alone with its own constraints, and the top with the
engine as a black box. Areas count each flop at the size of the scan flop
that replaces it after the floorplan.

==============================  =========  ========  ============  ===========  =========
Level                           Cells      Flops     Cell area     SRAMs        Ceiling
==============================  =========  ========  ============  ===========  =========
``gd_engine``                   35,577     6,843     5,830 um2     2            72,000
``gonzalesa_det_3e``, own       13,880     4,667     2,685 um2     14           30,000
Whole block                     120,611    25,196    20,175 um2    20
==============================  =========  ========  ============  ===========  =========

The whole block, with the twenty SRAMs at 702.24 um2 each, takes
34,219 um2. The figures by unit are given in the run record of R15.

14.3 Outline
============

The outline follows section 9.1 with the area of both levels. At 62% the
core needs 55,193 um2, which with the die twice as wide as tall and a
margin of 1.08 um gives a core of 613 rows.

=================  =====================================
Item               Value
=================  =====================================
Die                335.340 x 167.670 um
Core               333.180 x 165.510 um, from (1.08, 1.08)
Utilization        62.05% at the floorplan
M7 bands           8 bands of 219 tracks (14.016 um)
=================  =====================================

Data flows west to east. The eight sample macros stand in three columns in
the west, and the six reliability macros in two columns of three in the
east, macro e of each half in engine e's row. The three engines are stacked
between them, each 207.360 by 53.460 um, placed unrotated at the same x
offset and stacked against the north edge of the core. A channel of about
4.9 um runs under them along the south edge, from the west region to the
east region. It carries the clock trunk, the nets between the two halves
and their buffers, because the engines' abstract closes M1 to M7 over
their area but for the reserved M7 bands and a strip of 0.36 um along each
pin edge. The pins lie on M4 and M6 in that strip, which holds no other
engine metal from M3 to M7, so the top's wires reach them along their
tracks and its vias land on them.

The engine's outline follows from what the macro columns, their pin
channels and the south channel leave. It holds its 5,830 um2 of cells at
about 63% of the area that the alpha pair and its keep-outs leave, against
about 46% in 1.0. A first layout at a height of 55.080 um, which left the
two halves joined only through the core's margins, gave the present
height. The outline is fixed at the RTL freeze (section 14.9).

14.4 Engine pins
================

The engine's pin budgets are given below as the top's share of each path,
from the mean clock arrival at the engine's registers. The engine keeps the
rest of the 873.9 ps between two edges less the uncertainty, before the
flop's setup. The first budgets were set before the engine's first
synthesis, the first flat timing of both layouts (run R17) raised three of
them, and the flat timing of the first signed-off layouts (run R20) two
more.

=====================================  ==========  ==========  ==========  ==================================
Pins                                   First       Top's       Engine's    Inside the engine
=====================================  ==========  ==========  ==========  ==================================
``cyc``, ``fwd_samples``,              500 ps      620 ps      254 ps      a flop at the pin
``fwd_ibits``, ``fwd_tag``,
``llr_shift``
``run``, ``rst``                       300 ps      470 ps      404 ps      to every clock-gate enable and
                                                                           synchronous reset of the row
``fwd_valid``                          300 ps      540 ps      334 ps      to the input gate's enable
``levels``                             900 ps      900 ps      875 ps      two cycles to the branch-metric
                                                                           lanes (section 8.2)
``llr_valid``, ``llr_window``,         500 ps      500 ps      374 ps      from a flop at the pin
``llr_step``, ``llr_value``,
``llr_tag``
``scan_in``, ``scan_out``              90.1 ps     225.2 ps                no function in ``func``
=====================================  ==========  ==========  ==========  ==================================

Only ``run``, ``rst``, ``fwd_valid`` and ``levels`` reach logic without a
flop at the pin. A registered input needs little inside the engine, while
the top's share holds the launch flop, the sequencer's or the reliability
store's output logic and the wire from its channel. The gate enables are
the other way round. In 1.0 the stall reached every clock-gate enable of an
engine with 159.9 ps to spare on a die of 296 um, while 2.0's engine spreads
the same fan-out over a row of 207 um. The level table gets a whole cycle
at the top, because its 1,152 wires cross the west channel.

The first flat run measured the top's share at SS at up to 576 ps on the
registered inputs, 387 ps on ``fwd_valid``, whose sequencer stands in the
east while the pin is on the engine's west edge, and 136 ps on the scan
inputs, which the top's chain registers drive across a channel. The
budgets above leave about 40 ps over those figures, and the engine was
rebuilt on them. The flat timing script (section 14.8) checks every
budget on every layout.

On the signed-off layouts of runs R18 and R19 the top's share of
``fwd_valid`` came to 485 ps at the third engine, whose pin then stood at
the north end of its west edge, 390 um of wire from the sequencer. The
clock, ``rst``, ``fwd_valid`` and the sequencer's registered inputs were
moved to the south end of the west edge, next to the channel along which
the top's nets arrive, and the top's share of ``rst``, whose core reset
fans out over the whole block, then came to 437 ps. An engine laid out
with 540 ps at the top for ``fwd_valid`` and 420 ps for ``rst`` met its
paths from those pins with 108 and 77 ps to spare, so ``fwd_valid`` keeps
the budget of its own, ``run`` and ``rst`` were raised to 470 ps, and the
engine was rebuilt on them (run R20).

14.5 Supply drop
================

The statement's 2% per rail is shared between the levels, because an engine
cell sees the top's drop at the engine's supply pins and the engine's own
drop below them. The split comes from 1.0's flat sign-off voltages on the
sustained workload, where the grid above the cells accounts for up to
1.03% and the spread inside a 10 um tile for 0.17% to 0.26%.

===========================================  =========  ===========================
Drop                                         Limit      Checked by
===========================================  =========  ===========================
``gd_engine``, from its pins to every cell   0.7%       sign-off of the engine
top, from bumps to every top cell and macro  2.0%       sign-off of the top
top, from bumps to each engine's pins        1.3%       drop-sum script
engine pins, M7 straps and engine, each      2.0%       drop-sum script
copy
===========================================  =========  ===========================

The engine's grid ends at M7, with its 20 strap pairs at the places of the
top's M7 pairs, and the top's M8 and M9 mesh feeds them through M7 to M8 vias.
The top's M8 and M9 straps are 2 um wide, the most that the rules allow, and
10 um apart on each rail, with the two rails interleaved every 5 um. Each
engine strap is therefore fed at five or six points along its 53 um, and
each 16 um bump pad covers at least one M9 strap of its rail. The top's
sign-off feeds each rail at release 1.0's bump pattern on this die, given in
Gonzalesa-DET Integration Guide, section 13.

Neither analysis counts the drop along an engine strap between the top's
vias. The engine's sign-off analysis feeds each strap over its whole length,
and the top's reads one voltage at each engine supply pin. The drop-sum
script therefore bounds that part per rail and copy. Each strap is taken as
a resistive line of the kit's M7 sheet resistance (0.401 ohm per square,
the platform's resistance per um at the minimum width of 0.032 um), fed at
the centres of the top's vias on it and loaded at each M6 to M7 via by the
current that the engine's sign-off analysis draws there. The worst node
over all straps is added to the top's drop at the pins and the engine's own
drop. The script fails if a strap has no via of the top, if the via
currents do not add up to within 2% of the engine's analysed current, or if
any layout, current report or resistance it reads is missing. The bound is
pessimistic because it ignores the sharing between straps through the M6
mesh.

The first 2.0 top had release 1.0's mesh, with M8 and M9 20 um apart on each
rail, and its sign-off fed the M9 straps over their whole length. Fed at the
bumps, that top dropped 2.09% on VDD, and the strap bound reached 1.35% where
an engine strap met only two M8 straps of its rail. Run R22 gives the
figures before and after the denser mesh.

14.6 Clock tree
===============

Each level builds its own tree with the settings of section 9.4. The
engine's tree is built once and reaches its registers, from the ``clk``
pin, 272 ps later at SS, 203 ps at TT and 164 ps at FF (mean arrivals of
the engine's sign-off run R20, with the ``clk`` pin driven by a BUFx2).

At the top, the tree drives the top's own registers, and the SRAMs' clock
pins join its register tree after it is built, as in 1.0. The engines'
clock pins are kept off the stock macro tree. Each one is fed by a buffer
chain of its own from an early net of the top's tree, tuned so that its
arrival equals the top's mean register arrival less the engine's mean
insertion delay. The engine's views give that delay for each corner
against the transition at the ``clk`` pin (``gd_engine_SS.arrival``,
``gd_engine_FF.arrival``), since the tap's few ps of slew add to it. The
top's own tree starts one buffer after the root's net, which the feeds
take the clock from, so that the third engine's pin, about 150 um from the
root along the channel and the west edge, can be reached in time.

The feeds are first tuned on estimated wires at the tree step. Extracted,
the top's tree reaches its registers about 20 ps sooner at SS than
estimated, and the feeds do not. The ECO stage on the routed top therefore
measures each engine's skew on the extracted wires, builds the feeds again
to the estimate's error, measures again and sizes the taps, and routes
only the nets it touched. The engines' registers then stand within a few
ps of the top's registers, so that the crossing paths (samples, level
table, ``run``, ``rst``, LLRs) and the block's mean clock arrival, which
the port budgets count from, are not moved by the engines. The flat
timing of section 14.8 measures the balance on the signed-off layouts.

14.7 Scan
=========

The block keeps the sixteen chains of section 12 at its ports. Each engine
has four chains of its own, stitched by location inside its layout from
``scan_in[k]`` to ``scan_out[k]`` (1,710 or 1,711 flops each). Chain c of
the block, for c from 0 to 11, passes through chain c mod 4 of engine
c div 4, with a few top flops before and after the engine. Chains 12 to 14
hold the rest of the top's clk flops, and chain 15 the pclk flops. No chain
ends on a synchronizer's first stage. The scan shift simulation runs every
chain of the flat netlist, both levels' netlists together.

14.8 Checks of the hierarchy
============================

The sign-off command judges each level on its own, the top with the
engine's Liberty views, which leave out the paths inside the engine. The
project's own checks below cover the rest.

================================  ===============================================
Check                             What it holds
================================  ===============================================
Flat timing                       the whole block from both netlists, each engine
                                  copy with its own parasitics, both modes, SS,
                                  TT and FF: no negative slack, skew and hold on
                                  the crossing paths, the level table's two
                                  cycles, and every budget of section 14.4
Stall and branch-metric paths     acceptance item 2 from the flat session at SS
                                  and FF
Drop sum                          the top's drop at each engine's supply pins
                                  at most 1.3%, and that plus the engine's own
                                  at most 2.0%, per rail and copy
Floorplan and scan                each level's outline, pins, macros, M7 bands
                                  and chains, the top's 62% over the whole block
SLVT                              each level and the whole block under 32%
Clock-pin slew                    every corner and mode at both levels
Equivalence                       each level's netlist to its RTL, functional
                                  and capture mode, and 2.0's RTL to 1.1's
Scan shift, four-state start      every chain of the flat netlist, and the 2.0
                                  RTL from unknown and random states
================================  ===============================================

14.9 RTL freeze
===============

The RTL of release 2.0 is frozen at the commit that declares it in the
README: the 1.1 sources with ``derivative/engines3_rtl.patch``, which sets
``NUM_ENGINES`` to 3, instantiates the engines without parameter overrides,
gives ``gd_engine`` its scan ports and holds their inputs low outside
shift (``scan_in & scan_en``). The outline is fixed with it.

==========================  ==============================================
Item                        Value
==========================  ==============================================
Block die                   335.340 x 167.670 um (56,226 um2), 2:1
Block core                  (1.080, 1.080) to (334.260, 166.590),
                            333.180 x 165.510 um, 613 rows
Starting utilization        62.3% at the floorplan of the frozen netlist
Engine die                  207.360 x 53.460 um, core inset 0.216 um
                            and one row
Engine places               x 72.576, y 5.952, 59.520 and 113.088, R0
South channel               4.872 um, 18 rows, under the engines
==========================  ==============================================

15 Release 2.1, power recovery
-----------------------------------

15.1 Changes
============

Added in 2.1. Release 2.1 is release 2.0 with the standard-cell power of
the sustained workload at least 10% lower. Its function, LLRs, clocks,
modes, port budgets, outline, pins, SRAMs, M7 reservation, drop split,
register map and ID are those of 2.0, and the top's LEF equals 2.0's. The
levels are ``gd_engine_lp`` and ``gonzalesa_det_3e_lp``, with the modules
of 2.0. The sources are 2.0's with one patch of 2.1
(``derivative/lp_rtl.patch``), which changes the branch-metric lane alone.

The baseline is the block's standard-cell power in 2.0's sign-off runs R20
and R22, 53.63 mW: 15.66 mW in each engine and 6.64 mW in the top's own
cells. The SRAMs' figures are estimates and do not change. The whole
saving of 10%, 5.36 mW, is taken from the engines, so each engine's power
goal is 2.0's 25.88 mW less a third of it (24.09 mW), and the top's, which
counts each engine copy at its own run's power, 2.0's 140.56 mW less all
of it (135.19 mW).

The changes below were each measured on the engine's sign-off power of
the sustained workload (run R25). Sign-off power counts no glitches, so
neither the figures nor the saving include glitch power.

===============================  ==========================================  ===========
Change                           Where                                       Saving per
                                                                             engine (mW)
===============================  ==========================================  ===========
Lane registers narrowed          ``derivative/lp_rtl.patch``                 1.404
Leaf clock buffers sized down,   ``flow/lp/cts.tcl``,                        0.437
cells downsized above the floor  ``flow/lp/recovery.tcl``
Buffers at far input pins        ``flow/lp/recovery.tcl``                    -0.011
Whole engine                                                                 1.830
===============================  ==========================================  ===========

By kind, the engine's standard cells fell from 15.66 to 13.83 mW: flops
by 0.13 mW (384 fewer), logic by 0.97 mW, the clock tree by 0.50 mW, setup
repair buffers by 0.23 mW (1,223 against 1,619) and hold buffers by
0.02 mW. The two lanes take 8.03 mW against 9.27 mW in 2.0.

15.2 Branch-metric lane
=======================

The lane keeps 2.0's three stages, latency and valid pipeline. A distance
is held as its sign and five magnitude bits of its ones' complement form.
Any distance of magnitude 32 or more saturates the metric, because its
quarter square alone is 256 or more, so such a distance is held as the
code of 32 (sign set, magnitude bits all ones), whose quarter square is
exactly 256. A quarter square then fits 9 bits, its largest value below
256 being 240, and the three-term sum 10 bits. The metrics equal 2.0's bit
for bit for every pair of 6-bit sample and level.

The table below gives the registers of one lane.

=======  ===========================================  =========  =========
Stage    Register                                     2.0 bits   2.1 bits
=======  ===========================================  =========  =========
1        96 distances (16 upper, 64 own, 16 lower)    672        576
2        96 quarter squares                           960        864
3        64 branch metrics                            448        448
         valid pipeline                               3          3
Lane                                                  2,083      1,891
=======  ===========================================  =========  =========

Synthesized alone and timed at SS without placement (run R24), stage 1
keeps +97.6 ps against +138.0 ps in 2.0, since the clamp follows the
subtractor's last carry, and stages 2 and 3 gain 125 and 109 ps.

15.3 Power recovery
===================

After the ECO stage, the routed engine's cells are downsized by the
place-and-route tool's power recovery, judged on the extracted wires of
the routed layout. The recovery may only take slack above the floor of
45 ps at SS, 5% of the period, so that 2.0's margins are not given away.
Its margin is the larger of the floor plus 5 ps, the largest error seen of
the flow's extraction against sign-off's, and the worst slack at SS plus
20 ps, since the tool takes the whole step back where the worst slack
ends lower than it began. Every cell on a path under the margin, and the
clock network, is held. Hold at FF is mended afterwards only at ends that
lost it. In R25 the margin was 73.1 ps and 5,208 cells were resized.

Before global routing, on placement estimates, the same recovery left the
engine 3.2 ps of setup at sign-off, so the floor is judged only on the
routed layout.

The same stage puts a buffer (BUFx4) at each input pin whose loads lie
more than 10 um from it, because timing repair can draw the first cell of
an input far into the engine, which loads the top's driver with the wire.
This adds about 18 ps to the engine's own input paths, which the recovery
had held. In the flat timing of the block, the top's largest share at
engine 2 is then 590.0 ps of its 620 ps budget, against 641.0 ps on the
R25a engine without them and 616.8 ps in 2.0.

15.4 Clock tree
===============

The engine's tree is built as in 2.0. Afterwards each leaf buffer steps
down in size while the slew at its clock pins stays within 50 ps at SS,
which keeps the 60 ps limit at every corner (272 leaves, 319 steps in
R25). The insertion delay must not exceed 2.0's at any corner, since the
top's feed to engine 2 is already at its shortest. The table below gives
the engine's mean register arrival from the ``clk`` pin, driven by a
BUFx2, in the sign-off runs, and in the flat timing of the block (least
margin of the three copies) against 2.0's own runs.

=======  ============  ============  ==================  ==================
Corner   2.0 engine    2.1 engine    2.0 in the block    2.1 in the block
=======  ============  ============  ==================  ==================
SS       272 ps        247.0 ps      263.7 ps            240.8 ps
TT       203 ps        183.7 ps      197.1 ps            179.3 ps
FF       164 ps        147.9 ps      159.6 ps            144.6 ps
=======  ============  ============  ==================  ==================

The top's ECO stage builds the engines' clock feeds again for the shorter
insertion delay, as in 2.0.

15.5 Scan
=========

The engine's four chains hold 1,614 or 1,615 flops (2.0: 1,710 or 1,711),
so the block's chains 0 to 11 hold 1,630 or 1,631 flops. Chains 12 to 15
are 2.0's. 2.0's test patterns therefore do not apply to 2.1, while its
register map and ID are 2.0's.

15.6 Verification
=================

The locked bench runs on both 2.1 levels with 2.0's test list. The 2.1
engine is proved equal to 2.0's engine at its ports by a sequential proof
(``make lp-engine-proof``). Both engines take the same inputs in every
cycle, under these assumptions:

* ``scan_en`` is 0.
* ``levels`` keeps its value while any lane stage of either lane holds a
  valid step, the basis of the level table's multicycle path.
* Both engines start in corresponding states. Every register that both
  hold starts at the same value, and each narrowed lane register starts
  at the narrowed value of its 2.0 twin. The start is not a reset, because
  the SRAM wrapper's address and data registers have no reset, and their
  power-up values can reach ``llr_value`` in any engine.
* Each SRAM's read word is free in every cycle and equal in both engines,
  which stands for one memory, since the SRAM's inputs are asserted equal.

The proof compares ``llr_valid`` in every cycle and ``llr_value`` where
``llr_valid`` is high, and also the other outputs and the SRAM inputs. It
holds by induction at depth 1 with the lane relation as an invariant
(579 assertions, z3). It holds without the level-table assumption too.
Beside it, ``make lp-engine-lockstep`` runs the 2.0 engine next to each
2.1 engine copy on every test of the bench and compares them every cycle.
A clamp at 31 or a quarter square in 8 bits fails both the proof and the
lockstep run.
