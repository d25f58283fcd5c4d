==========================================
Gonzalesa-DET Interface
==========================================

-----------
1 Ports
-----------

Gonzalesa-DET takes samples from the equalizer on a valid/ready stream at the
west edge and gives LLRs to the LDPC decoder on a valid/ready stream at the
east edge. Registers are reached over APB3 on a separate clock. The ports are
listed below. A reset value applies while the reset of the port's clock
domain is asserted.

============  =====  =====  ========  ===========  ===============================================
Name          Dir    Width  Clock     Reset value  Description
============  =====  =====  ========  ===========  ===============================================
clk           in     1      none      none         core clock, 0.9009 ns (0.8 ns in 1.2, section 7)
rst_n         in     1      async     none         core reset, active low
pclk          in     1      none      none         APB clock, 10 ns, asynchronous to clk
presetn       in     1      async     none         APB reset, active low
smp_valid     in     1      clk       none         sample beat offered
smp_ready     out    1      clk       0            sample beat can be accepted
smp_data      in     72     clk       none         twelve 6-bit samples of one band step
llr_valid     out    1      clk       0            LLR beat offered
llr_ready     in     1      clk       none         LLR beat can be accepted
llr_data      out    60     clk       not reset    twelve 5-bit LLRs of one band step
psel          in     1      pclk      none         APB select
penable       in     1      pclk      none         APB access phase
pwrite        in     1      pclk      none         APB write
paddr         in     12     pclk      none         APB byte address
pwdata        in     32     pclk      none         APB write data
prdata        out    32     pclk      not reset    APB read data
pready        out    1      pclk      0            APB transfer complete
pslverr       out    1      pclk      0            APB error, valid with pready
scan_en       in     1      none      none         scan shift enable, 0 in func
test_mode     in     1      none      none         test mode, 0 in func
scan_in       in     16     by chain  none         scan chain inputs
scan_out      out    16     by chain  0            scan chain outputs
============  =====  =====  ========  ===========  ===============================================

Scan chains 0 to 14 run on clk and chain 15 on pclk. In the RTL the scan
outputs are tied to 0. After stitching each carries the last flop of its
chain and is not reset. ``scan_en`` and ``test_mode`` are static in
functional operation.

A reset pin may change at any time relative to its clock. Each domain uses
an internal reset that follows its pin through two flops of the domain clock.
It rises two or three edges after the pin falls and falls two or three edges
after the pin rises. "The reset ends" below means that the internal reset
falls.

------------------
2 Sample stream
------------------

A sample beat carries one band step of twelve tracks. Its format is given
below.

=============  ==================================================
smp_data bits  Content
=============  ==================================================
6t+5 : 6t      sample of track t (t = 0 to 11), two's complement
=============  ==================================================

A beat is transferred at a rising clk edge at which ``smp_valid`` and
``smp_ready`` are both 1. Once ``smp_valid`` is 1, the equalizer must hold it
and ``smp_data`` stable until the beat is transferred. ``smp_ready`` does not
depend on ``smp_valid`` within a cycle. It is 0 in the cases below.

- The core is in reset.
- The block is stalled by a refused LLR beat (section 3).
- The half of the sample buffer that the next beat would fill still holds a
  band block whose last forward period has not yet ended.

``smp_ready`` comes from flops and depends only on the core reset, the stall
and the state of the sample buffer halves. Blocks are consecutive groups of
768 beats, and the first beat transferred after a core reset is step 0 of a
block, which fills half 0. The edge that transfers beat 767 of a block
changes the fill half. If the other half is free, ``smp_ready`` stays 1 and
the next block follows without a gap. If it still holds a block,
``smp_ready`` is 0 from the next cycle until the cycle after the engines
release that half, at cycle 0 of the period that follows the block's last
forward period.

Gonzalesa-DET buffers up to two band blocks whether ENABLE is set or not,
and takes no further beat until detection frees a half. With ready held high
on the LLR stream and ENABLE set, it accepts one band block per 3,072 cycles
with the two engines of releases 1.0 to 1.2, and per 2,048 with the three
engines of release 2.0 (section 8).

--------------
3 LLR stream
--------------

An LLR beat carries the final LLRs of one band step. Its format is given
below.

=============  ==================================================================
llr_data bits  Content
=============  ==================================================================
5t+4 : 5t      LLR of track t (t = 0 to 11), two's complement, -15 to 15
=============  ==================================================================

The LLR is the best cost with bit 1 minus the best cost with bit 0. A
negative LLR means that bit 1 is more likely, and zero or positive means
bit 0. The value -16 never appears.

A beat is transferred at a rising clk edge at which ``llr_valid`` and
``llr_ready`` are both 1. ``llr_valid`` and ``llr_data`` come from flops.
Once ``llr_valid`` is 1, it stays 1 and ``llr_data`` stays stable until the
beat is transferred. ``llr_valid`` does not depend on ``llr_ready``, and the
decoder may make ``llr_ready`` depend on ``llr_valid``. Blocks leave in the
order their samples arrived, each in step order 0 to 767, at up to one beat
per cycle.

A beat that is offered and refused (``llr_valid`` 1 and ``llr_ready`` 0 at an
edge) stalls all of Gonzalesa-DET from the next edge until the beat is
taken. A low ``llr_ready`` with no beat offered has no effect.

Without stalls, the first beat of a block is offered 95 clk cycles after the
end of the block's last forward period, and the block's 768 beats then
follow at one per cycle. The timing of the schedule is given in
Gonzalesa-DET Specification, sections 3.4 and 4.3.

3.1 Track erasure
=================

Release 1.1 adds a per-track erasure mask, held in ERASE_LOW and ERASE_HIGH
(section 4.2). The LLR of an erased track leaves as 0 in all five bits, and
the other tracks of the beat are unchanged. Detection, BLOCKS and the stream
timing are those of release 1.0, and the mask never stalls either stream.

A beat takes the mask at the clk edge at which it is pushed into the output
skid buffer that drives ``llr_valid`` and ``llr_data`` (it holds at most two
beats), and keeps it until it is transferred, so a beat that is offered and refused
never changes. For a write that lands at clk edge t (section 4.3), every beat
pushed at or before t carries the old mask, and every beat pushed after t
carries the new one. Seen at the ports, the beats that carry the old mask
are given below. Beats are counted in the order in which they are
transferred, and a beat is refused at an edge at which ``llr_valid`` is 1
and ``llr_ready`` is 0. A beat still offered after edge t that was refused
before t was refused at t as well, since it stays offered until taken.

=============================================  ====================================================
State in the clk cycle after edge t            Beats after edge t that carry the old mask
=============================================  ====================================================
``llr_valid`` 0                                none
``llr_valid`` 1, offered beat not refused at   the offered beat
edge t
``llr_valid`` 1, offered beat refused at edge  the offered beat, and the next beat if it belongs
t                                              to the same block (the offered beat is not step
                                               767)
=============================================  ====================================================

So 0 to 2 beats transferred after edge t carry the old mask, and all later
beats carry the new one. In steady flow, with ``llr_ready`` high, the beat
offered in the cycle after t is the last with the old mask.

------------------------
4 APB and registers
------------------------

4.1 Transfers
=============

The slave follows APB3 with ``pready`` and ``pslverr``. Registers are 32 bits
wide at byte addresses. An address with ``paddr[1:0]`` not 0 is unmapped.
Every access, read or write, crosses to the clk domain by a request and
acknowledge handshake and takes several pclk cycles, during which ``pready``
is 0. ``pready`` is 1 for the single cycle that completes the transfer.
``pslverr`` is valid with ``pready`` and is 0 whenever ``pready`` is 0. For a
read completed without error, ``prdata`` is valid with ``pready``. ``prdata``
is 0 for every write and for every access that ends with ``pslverr``.

The slave starts an access at the first pclk edge at which ``psel`` is 1
while it is idle. That edge is called the setup phase below. ``penable`` is
not read, so an access whose setup phase fell in the slave's own reset still
starts at its next cycle with ``psel`` 1. The master must hold ``psel`` and the
address, data and write signals until ``pready``, as APB3 requires.

An isolated access takes 5 pclk cycles from its setup phase to ``pready``
(the setup cycle and four access cycles), whatever the phase of the two
clocks. The clk side performs the access and answers 2 clk cycles after its
synchronized request rises. The pclk side starts a new request only after the
acknowledge of the previous one has fallen, so back-to-back accesses take
6 cycles. A testbench waits for ``pready`` and does not count on either
figure.

4.2 Register map
================

The registers are listed below. Access RW* marks a register whose writes are
refused while detection runs (section 4.4).

========================  ==========  ======  =========================  ======================================
Address                   Name        Access  Reset value                Description
========================  ==========  ======  =========================  ======================================
0x000                     ID          RO      0x4744_5400 + NUM_ENGINES  block identity
0x004                     CTRL        RW      0x0000_0000                control
0x008                     SHIFT       RW*     0x0000_0000                LLR shift
0x00C                     STATUS      RO      0x0000_0000                status
0x010                     ERASE_LOW   RW      0x0000_0000                erasure of tracks 0 to 5, added in 1.1
0x014                     ERASE_HIGH  RW      0x0000_0000                erasure of tracks 6 to 11, added in 1.1
0x100 + 4i, i = 0 to 63   LEVEL[i]    RW*     0x0000_0000                level table entry i
========================  ==========  ======  =========================  ======================================

Releases 1.0, 1.1 and 1.2 have two engines, and ID reads 0x4744_5402 in
each of them. Release 2.0 has three engines, and ID reads 0x4744_5403
(section 8).
The fields are given below. Bits not listed read 0, and writes to them are
ignored. A LEVEL, ERASE_LOW or ERASE_HIGH write uses only ``pwdata[5:0]``.

==========  ======  ======  =====================================================
Register    Bits    Name    Description
==========  ======  ======  =====================================================
CTRL        0       ENABLE  detection enable
SHIFT       2:0     SHIFT   right shift applied to the best-cost difference
STATUS      0       BUSY    sequencer running
STATUS      1       ENABLE  copy of CTRL.ENABLE
STATUS      31:16   BLOCKS  band blocks drained, modulo 65,536
LEVEL[i]    5:0     LEVEL   expected sample of entry i, two's complement, read
                            back without sign extension
ERASE_LOW   5:0     ERASE   bit t erases track t (``llr_data[5t+4:5t]``),
                            t = 0 to 5
ERASE_HIGH  5:0     ERASE   bit t erases track t + 6 (``llr_data[5t+34:5t+30]``),
                            t = 0 to 5
==========  ======  ======  =====================================================

Release 1.0 has no register at 0x010 or 0x014 and answers an access to
either with SLVERR and read data 0, as at every unmapped address. Firmware
finds the erasure registers by reading 0x010, which release 1.1 answers with
OKAY. Erasing tracks in both halves takes two writes (section 6.6).

BLOCKS steps once per band block, at the 858th unstalled clk edge after the
edge that ends the block's last forward period, as the drain hands the
block's last word from the reliability store to the output unit. The four
beats of that word leave afterwards, so once the last beat of the n-th block
since reset has been transferred, BLOCKS reads at least n modulo 65,536. The
count waits while the block is stalled. The index i of LEVEL[i] and the
meaning of SHIFT are defined in Gonzalesa-DET Specification, sections 2.4
and 2.6.

4.3 Register timing
===================

An access takes effect, or reads its value, at the clk edge at which the clk
side answers it, 2 clk cycles after its synchronized request rises. The
request rises at the pclk edge of the setup phase, or, when the acknowledge
of the previous access is still seen high then, at the first pclk edge at
which it is seen low. The clk side's two-flop synchronizer passes it at the
second rising clk edge after that pclk edge, so the access lands at the
fourth rising clk edge after the pclk edge at which the request rose. Where
a clk edge coincides with that pclk edge, the access lands at the fourth or
the fifth. A write to CTRL acts from the next clk cycle. A write to
ERASE_LOW or ERASE_HIGH acts on the beats pushed after its edge
(section 3.1). A LEVEL or SHIFT write holds the
sequencer off for three edges (table_quiet in Gonzalesa-DET Specification,
section 3.4). A read of STATUS returns BUSY and BLOCKS of the clk cycle
that ends at the edge at which the access lands.

4.4 Access rules
================

The response to each kind of access is given below. The conditions are
evaluated in the clk cycle that ends at the edge at which the access lands.

==============================  ============================  ========  ==============
Access                          Condition                     Response  Effect
==============================  ============================  ========  ==============
read of ID, CTRL, SHIFT,        core out of reset             OKAY      none
STATUS, LEVEL[i], ERASE_LOW
or ERASE_HIGH
write of CTRL, ERASE_LOW or     core out of reset, detection  OKAY      written
ERASE_HIGH                      running or not
write of SHIFT or LEVEL[i]      ENABLE = 0 and BUSY = 0       OKAY      written
write of SHIFT or LEVEL[i]      ENABLE = 1 or BUSY = 1        SLVERR    none
write of ID or STATUS           any                           SLVERR    none
read or write of any other      any                           SLVERR    none, read
address, unaligned included                                             data 0
any access                      core in reset, or within 40   SLVERR    none
                                clk cycles after it ends
==============================  ============================  ========  ==============

To change the level table or the shift, software clears ENABLE, reads STATUS
until BUSY is 0, writes the table and the shift, and sets ENABLE again.

--------------------------
5 Resets at the ports
--------------------------

The two resets act on the ports as given below.

==========  =============  ====================================================
Reset       Minimum low    Ports while asserted
==========  =============  ====================================================
rst_n       4 clk cycles   ``smp_ready`` and ``llr_valid`` are 0 from the edge
                           at which the internal core reset rises. APB
                           accesses end with SLVERR and no effect.
presetn     4 pclk cycles  ``pready`` and ``pslverr`` are 0 from the edge at
                           which the internal APB reset rises. The streams
                           are unaffected.
==========  =============  ====================================================

A core reset clears CTRL, SHIFT, STATUS, ERASE_LOW, ERASE_HIGH and the level
table, and drops all samples and LLRs held inside, whether their band block
is complete or not. The APB reset clears no register, so the erasure mask
stays in force through it.
For 40 clk cycles (36 ns) after it ends, every APB access still ends with
SLVERR and no effect (section 6.3). The internal APB reset follows
``presetn`` by two pclk edges. At power-up both resets are asserted together
with both clocks running. Both clocks must run at all times, in reset too.
Stopping either clock is not supported.

-----------------------------------------
6 Outcomes where requests meet
-----------------------------------------

6.1 Registers and detection
===========================

The outcomes for register accesses that meet detection, or each other, are
given below.

=========================================  ====================================================
Case                                       Outcome
=========================================  ====================================================
LEVEL or SHIFT write with ENABLE = 1       SLVERR, no effect.
LEVEL or SHIFT write with ENABLE = 0       SLVERR, no effect.
while BUSY = 1
LEVEL or SHIFT write and the sequencer     Cannot meet. The write needs ENABLE = 0 and
starting                                   BUSY = 0, and the sequencer starts only with
                                           ENABLE = 1 and no such write landed in the three
                                           clk edges before.
write of ID or STATUS                      SLVERR, no effect.
read or write of an unmapped or            SLVERR, no effect, read data 0.
unaligned address
read of LEVEL, SHIFT or CTRL during        OKAY with the current value. Detection is not
detection                                  disturbed.
read of STATUS while BUSY or BLOCKS        Order free. The value before or after the change is
changes                                    returned.
ENABLE cleared during a block              The block in progress, with its last backward
                                           period, completes, and all its LLRs are drained.
                                           So does a block that the sequencer had already
                                           taken at its decision point.
                                           No further block starts. Buffered sample blocks
                                           stay, and the sample stream keeps filling free
                                           halves. BUSY falls after one period with neither
                                           forward nor backward, 128 run-cycles after the
                                           block's last forward period ends.
ENABLE set again before the edge that      The sequencer samples ENABLE at the edge that ends
ends cycle 31 of the block's last          cycle 31 of each period. If ENABLE is 1 at that
forward period                             edge of the block's last forward period and the
                                           next block is buffered, it follows without a gap.
                                           If ENABLE rises later, while the sequencer still
                                           runs, the block is taken at the decision edge of
                                           the null or of the empty period that follows, and
                                           its first forward period comes one or two periods
                                           late.
ENABLE set while idle                      The sequencer starts at the first unstalled edge
                                           at which the oldest buffered block is complete,
                                           in the middle of a null period, and its first
                                           forward period begins 32 cycles later.
=========================================  ====================================================

6.2 Streams
===========

The outcomes at the stream ports are given below. Edge t is the rising clk
edge named in the case.

=========================================  ====================================================
Case                                       Outcome
=========================================  ====================================================
LLR beat refused at edge t                 ``llr_valid`` and ``llr_data`` hold. From edge
(``llr_valid`` 1, ``llr_ready`` 0)         t+1 on, no engine, SRAM, sequencer, input writer
                                           or drain advances. ``smp_ready`` is 0 from edge t,
                                           so no sample beat is taken at edge t+1 or later
                                           while the stall lasts.
refused beat taken at edge u               The stall ends at edge u, and the block advances
                                           again from edge u+1. A beat that entered the skid
                                           buffer at edge t, if any, is offered after edge u.
decoder that raises ``llr_ready`` only     Supported. A low ``llr_ready`` with ``llr_valid``
after ``llr_valid``                        low holds nothing, so the first beat is always
                                           offered.
sample beat at the edge at which a         The beat is transferred and kept. The stall holds
refusal is registered                      the block only from the next edge.
``smp_valid`` while ``smp_ready`` is 0     No transfer. The equalizer holds the beat.
LLR stalls and sample stalls of any        The LLRs are identical to those of an unstalled
pattern                                    run.
=========================================  ====================================================

6.3 Core reset
==============

Edge r is the clk edge at which the internal core reset rises, and edge f the
one at which it falls. The outcomes of a core reset that meets a stream
transfer are given below.

=========================================  ====================================================
Case                                       Outcome
=========================================  ====================================================
sample beat at edge r                      Transferred at the port, then dropped with its
                                           block. ``smp_ready`` is 0 from edge r.
LLR beat at edge r                         Transferred if ``llr_ready`` is 1, otherwise lost.
                                           ``llr_valid`` is 0 from edge r. The decoder
                                           receives a partial block and must discard it.
core reset during a stall                  The reset acts at once. The held beat is
                                           withdrawn.
sample beat in the first cycle after       ``smp_ready`` is 1 from edge f, so a beat offered
edge f                                     then is transferred at edge f+1 as step 0 of a
                                           block, which fills half 0.
LLR stream after edge f                    ``llr_valid`` stays 0 until the first new block
                                           has been detected.
detection after edge f                     The sequencer cannot start before three cycles
                                           after edge f, and ENABLE is 0 until written.
=========================================  ====================================================

The outcomes of a core reset that meets an APB access are given below. The
setup phase is defined in section 4.1. The guard is the 40 clk cycles (36 ns)
after edge f, during which the clk side answers every request with SLVERR and
performs nothing. It covers the time in which the pclk side may still act on
synchronizer values from before the reset.

=========================================  ====================================================
Case                                       Outcome
=========================================  ====================================================
setup phase while the pclk side sees the   SLVERR after one access cycle (2 pclk cycles in
core-in-reset flag                         all). No request is raised, no effect.
core reset seen by the pclk side while     SLVERR at once, ``prdata`` 0, and the request is
the access waits for its answer            dropped. No effect, unless the clk side had
                                           already performed the access, in which case the
                                           reset clears it.
core reset too short to be seen by the     SLVERR, given by the clk side when its guard ends,
pclk side, request still raised            because the request is still raised then. No
                                           effect.
clk side performed the access, core        OKAY if the pclk side saw the acknowledge first,
reset before ``pready``                    with the read data of before the reset. SLVERR
                                           otherwise. Either way a write that landed is
                                           cleared by the reset, and every clk-domain
                                           register holds its reset value after it.
core reset after ``pready``                The transfer completed normally. A write is then
                                           cleared by the reset.
access during the guard                    SLVERR, no effect. So is an access whose request
                                           is still raised when the guard ends.
first access after a core reset of the     SLVERR with no effect if its setup phase comes
minimum length                             less than 36 ns (3.6 pclk cycles) after
                                           ``rst_n`` rises. OKAY if it comes 40 ns (4 pclk
                                           cycles) or more after, and the registers then read
                                           their reset values until written. In between the
                                           outcome depends on the synchronizers, and the
                                           effect always matches the response.
=========================================  ====================================================

An access never hangs across a core reset, because the pclk side ends it on
the core-in-reset flag, or the clk side answers a request that it finds
raised when its guard ends.

6.4 APB reset
=============

The outcomes of an APB reset that meets a transfer are given below. Edge q is
the pclk edge at which the internal APB reset rises, two pclk edges after
``presetn`` falls.

=========================================  ====================================================
Case                                       Outcome
=========================================  ====================================================
APB reset during an access whose request   The access is abandoned, since ``pready`` and
had been raised before edge q              ``pslverr`` are 0 from edge q. The clk side
                                           performs it anyway, so a write lands and a read
                                           has no effect.
APB reset during an access whose request   The access is abandoned. Nothing happens in the
had not been raised                        clk domain.
first access after the APB reset ends      Completes normally, with OKAY in 5 to 7 pclk
                                           cycles. It waits for the acknowledge of an
                                           abandoned access to fall, if that is still high.
stream beats during an APB reset           Unaffected.
=========================================  ====================================================

6.5 Erasure registers and resets
================================

The outcomes of a reset that meets the erasure registers are given below.
They follow sections 6.3 and 6.4, which hold for these registers as for
CTRL.

=========================================  ====================================================
Case                                       Outcome
=========================================  ====================================================
core reset with a mask set                 Both registers are 0 from edge r. The beats of the
                                           first block after the reset leave unmasked unless
                                           a write lands first.
erasure write in flight at a core reset    Both registers are 0 after the reset, whatever
                                           the APB side answers (section 6.3).
access to ERASE_LOW or ERASE_HIGH within   SLVERR, no effect, read data 0.
40 clk cycles after the core reset ends
APB reset with a mask set                  The mask stays and beats keep being masked.
erasure write whose request was raised at  The access is abandoned at the APB port, and the
or before edge q                           write still lands in the clk domain.
erasure write whose setup phase comes      No effect.
after edge q
first access after the APB reset ends      Completes normally, and reads the mask in force.
=========================================  ====================================================

6.6 Two erasure writes
======================

Each write lands at its own edge (section 4.3) and changes only its own
half. Beats pushed between the two landing edges carry the new value of the
half written first and the old value of the other. A write of the value
already held changes no beat.

6.7 Both resets
===============

When both resets are asserted together, each port behaves as under its own
reset, and the order of release is free. While the core is still in reset
after the APB reset has ended, accesses end with SLVERR and no effect. Once
both have ended and the core's guard has run out, the first access completes
normally and every register reads its reset value.

-----------------------------------
7 Timing of release 1.2
-----------------------------------

Release 1.2 is the 1.25 GHz speed grade of the block. Its function, ports,
streams, registers and erasure mask, and every rule and outcome of sections 1
to 6, are those of release 1.1. The core clock runs at 0.8000 ns (1.25 GHz)
at SS, 0.63 V, 100 C, and only the figures that follow from its period
change. They are given below for both grades. The first access is timed
from the rise of ``rst_n`` after a core reset of the minimum length, as in
section 6.3.

============================================  ======================  ======================
Item                                          Releases 1.0 and 1.1    Release 1.2
============================================  ======================  ======================
clk period, func                              0.9009 ns (1.11 GHz)    0.8000 ns (1.25 GHz)
clk period, shift                             10 ns                   10 ns
pclk period, func and shift                   10 ns                   10 ns
``rst_n`` minimum low, 4 clk cycles           3.6 ns                  3.2 ns
Core-reset guard, 40 clk cycles               36 ns                   32 ns
First access, SLVERR before                   36 ns (3.6 pclk)        32 ns (3.2 pclk)
First access, OKAY from                       40 ns (4 pclk)          40 ns (4 pclk)
Band block, 3,072 cycles                      2.77 us                 2.46 us
Detected bit rate, two engines                3.33 Gbit/s             3.75 Gbit/s
============================================  ======================  ======================

The guard and the first access follow the rules of sections 5 and 6.3 with
these figures. Software that starts its first access 40 ns after ``rst_n``
rises therefore serves every release. ID reads 0x4744_5402 and
0x010 answers OKAY, as in release 1.1, because the two releases behave the
same at every port and differ only in speed.

The budgets at the ports are given below. They stay in ns, because they
stand for the wire and logic delay of the neighboring blocks and not for a
share of the cycle. Each applies to the input and the output delay alike.
The scan ports, which carry nothing in func, keep a tenth of their chain's
period.

===============================================  ==========  ======================  ===========
Ports                                            Clock       Releases 1.0 and 1.1    Release 1.2
===============================================  ==========  ======================  ===========
sample stream                                    clk         360 ps                  360 ps
LLR stream                                       clk         450 ps                  450 ps
APB                                              pclk        4.5 ns                  4.5 ns
``scan_in[14:0]``, ``scan_out[14:0]``, func      clk         90 ps                   80 ps
``scan_in[15]``, ``scan_out[15]``, func          pclk        1 ns                    1 ns
every port, shift                                clk, pclk   4.5 ns                  4.5 ns
===============================================  ==========  ======================  ===========

Inside the block, the sample path thus keeps 440 ps of the cycle and the LLR
path 350 ps in release 1.2, against 541 ps and 451 ps in release 1.0, before
uncertainty, setup and on-chip variation.

The uncertainty (27 ps for setup, 8 ps for hold) and the 5% on-chip
variation are those of release 1.0. The level-table multicycle path of two
clk cycles is kept, for the reason given in Gonzalesa-DET Specification,
section 8.2. The 1.2 Liberty files at SS, TT
and FF and the 1.2 SDC of the func and shift modes describe this timing. The
LEF is release 1.0's. The views are listed in Gonzalesa-DET Integration
Guide, section 12.5.

-----------------------------------
8 Release 2.0, three engines
-----------------------------------

Release 2.0 is release 1.1 with three detector engines (``NUM_ENGINES`` =
3) at the core clock of release 1.0, 0.9009 ns. Its RTL is the 1.1 RTL with
one patch, which sets the engine count, instantiates the engines without
parameter overrides and gives the engine scan ports of its own inside the
block (Gonzalesa-DET Specification, sections 14.1 and 14.9). No port of
the block is added, removed or changed. The stream formats and handshakes,
the register map, the erasure mask, the resets, and every rule and outcome
of sections 1 to 6 are those of release 1.1. Detection results do not
depend on the engine count (Gonzalesa-DET Specification, section 1), so
for the same samples, level table, shift and mask, release 2.0 gives the
LLRs of release 1.1, beat for beat.

The engines' chain inputs are held at 0 while ``scan_en`` is 0, so
``scan_in`` is not read in functional operation, as in release 1.1, and
the RTL still ties ``scan_out`` to 0. After stitching, chains 0 to 11 pass
through the engines and have new lengths, which are given in
Gonzalesa-DET Integration Guide, section 13.7.

8.1 Rate and schedule
=====================

Engine e owns 768 / ``NUM_ENGINES`` steps of every band block, cut into
segments of 64 steps, and runs the forward recursion of one segment in each
period of 64 run-cycles. A block has eight stripe-passes, so it takes
8 x 4 = 32 periods, or 2,048 run-cycles, with three engines, against
8 x 6 = 48 periods and 3,072 run-cycles with two (Gonzalesa-DET
Specification, sections 3.1 and 3.4). The figures that follow from the
engine count are given below at 1.11 GHz.

=============================================  ======================  ======================
Item                                           Release 1.1             Release 2.0
=============================================  ======================  ======================
Engines (``NUM_ENGINES``)                      2                       3
Steps of a band block per engine               384                     256
Periods of 64 run-cycles per band block        48                      32
Band block, ready held high on both streams    3,072 cycles (2.77 us)  2,048 cycles (1.85 us)
Detected bits per cycle                        3.0                     4.5
Detected bit rate                              3.33 Gbit/s             4.995 Gbit/s
BUSY high for a single block from idle         3,232 cycles            2,208 cycles
BLOCKS wraps after 65,536 blocks, ready high   every 181 ms            every 121 ms
=============================================  ======================  ======================

A block period of 2,048 cycles holds when the next block is buffered in
time and neither stream stalls, as in section 2. The period of 64
run-cycles and the engine pipeline are unchanged. Every figure that
sections 2, 3 and 6 count from a period therefore holds in release 2.0,
among them the 32 cycles from the start of the sequencer to its first
forward period, the 95 cycles from the end of a block's last forward
period to its first LLR beat, and the 128 run-cycles from that end to the
fall of BUSY.

The LDPC decoder must take the 768 beats of a block every 2,048 cycles to
keep this rate. A decoder that takes fewer stalls the block through
``llr_ready`` (section 3), and the sample stream slows with it, while the
LLRs stay the same.

8.2 Registers
=============

ID reads 0x4744_5403. Bits 31:8 identify the block as in every release,
and bits 7:0 give the engine count, 3.

STATUS keeps its fields and their meaning. BUSY is the sequencer's running
state, and BLOCKS steps once per band block drained, at the edge given in
section 4.2. Only their timing follows the shorter block. In steady flow
BLOCKS steps once every 2,048 cycles, so it wraps sooner than in release
1.1 (section 8.1).

Every other register, with its address, access type, reset value, fields
and access rule, is that of release 1.1.

8.3 Drivers of release 1.1
==========================

A driver written for release 1.1 needs no change for release 2.0, on one
condition. It must identify the block by ID bits 31:8 (0x474454) and take
the engine count from bits 7:0, as the register map defines ID. A driver
that compares the whole of ID with 0x4744_5402 rejects release 2.0. The
items that a 1.1 driver relies on are given below.

=====================  =========================================================================
Item                   Release 2.0 against release 1.1
=====================  =========================================================================
ports                  unchanged in name, width, direction and reset value (section 1)
register map           unchanged but ID, in address, access type, reset value and fields
                       (section 4.2)
level table and SHIFT  unchanged. Written only with ENABLE and BUSY at 0, and otherwise answered
                       with SLVERR (section 4.4)
CTRL.ENABLE            unchanged, with the start and stop of detection (section 6.1)
ERASE_LOW, ERASE_HIGH  unchanged, with the mask timing (sections 3.1, 6.5 and 6.6)
APB transfer           unchanged, 5 pclk cycles isolated and 6 back to back (section 4.1)
resets                 unchanged, with the minimum lengths, the 40-cycle guard and the first
                       access 40 ns after ``rst_n`` rises (sections 5 and 6.3 to 6.7)
streams                unchanged in format, handshake, stall and block order (sections 2 and 3)
LLR values             equal beat for beat for the same samples, level table, shift and mask
block timing           shorter per band block, and BUSY and BLOCKS with it (section 8.1)
=====================  =========================================================================

A time-out that a 1.1 driver sizes for 3,072 cycles per block still holds,
because every block ends sooner. A driver that counts blocks from BLOCKS
must read it at intervals shorter than the time in which it wraps, which
section 8.1 gives for both releases.

A driver tells the releases apart with two reads, each started at least
40 ns after ``rst_n`` rises. Their results are given below.

===============  ====================  ================================================
ID               Read of 0x010         Release
===============  ====================  ================================================
0x4744_5402      SLVERR, read data 0   1.0
0x4744_5402      OKAY                  1.1 or 1.2, which differ only in the clock
0x4744_5403      OKAY                  2.0
===============  ====================  ================================================

The testbench, which checks the streams, registers and resets at the ports
and takes the engine count from ID, ran its twelve runs unchanged on the
2.0 sources in sign-off run R20. Every run passed on the RTL and on the
synthesized netlist.

8.4 Timing
==========

The clocks, the port budgets, the uncertainty, the 5% on-chip variation
and the level table's multicycle path of two clk cycles are those of
release 1.0, given in section 7 under releases 1.0 and 1.1. The 2.0
Liberty files at SS, TT and FF and the 2.0 SDC of the func and shift modes
describe this timing on the new layout. The block has a new outline, pin
places and LEF, which are given with the views in Gonzalesa-DET
Integration Guide, section 13.
