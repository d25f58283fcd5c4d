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
clk           in     1      none      none         core clock, 0.9009 ns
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
- Both halves of the sample buffer hold a band block whose last forward
  period has not yet ended.

Blocks are consecutive groups of 768 beats, and the first beat transferred
after a core reset is step 0 of a block. Gonzalesa-DET buffers up to two
band blocks whether ENABLE is set or not. A half becomes free again when the
engines finish the last forward period of the band block it holds. With
ready held high on the LLR stream and ENABLE set, it accepts one band block
per 2,048 cycles with three engines and per 3,072 with two.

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
taken.
A low ``llr_ready`` with no beat offered has no effect.

------------------------
4 APB and registers
------------------------

4.1 Transfers
=============

The slave follows APB3 with ``pready`` and ``pslverr``. Registers are 32 bits
wide at byte addresses, and ``paddr[1:0]`` must be 0. Every access, read or
write, crosses to the clk domain by a request and acknowledge handshake and
takes several pclk cycles, during which ``pready`` is 0. ``pready`` is 1 for
the single cycle that completes the transfer. ``pslverr`` is valid with
``pready`` and is 0 whenever ``pready`` is 0. For a read completed without
error, ``prdata`` is valid with ``pready``. With ``pslverr``, ``prdata`` is 0
for a read of an unmapped address and carries no meaning otherwise.

An isolated access takes 5 pclk cycles from its setup phase to ``pready``
(the setup cycle and four access cycles), whatever the phase of the two
clocks. The pclk side starts a new request only after the acknowledge of the
previous one has fallen, so back-to-back accesses take 6 cycles. A testbench
waits for ``pready`` and does not count on either figure.

4.2 Register map
================

The registers are listed below. Access RW* marks a register whose writes are
refused while detection runs (section 4.4).

========================  =========  ======  =========================  ==========================
Address                   Name       Access  Reset value                Description
========================  =========  ======  =========================  ==========================
0x000                     ID         RO      0x4744_5400 + NUM_ENGINES  block identity
0x004                     CTRL       RW      0x0000_0000                control
0x008                     SHIFT      RW*     0x0000_0000                LLR shift
0x00C                     STATUS     RO      0x0000_0000                status
0x100 + 4i, i = 0 to 63   LEVEL[i]   RW*     0x0000_0000                level table entry i
========================  =========  ======  =========================  ==========================

With three engines ID reads 0x4744_5403, and with two 0x4744_5402. The fields
are given below. Bits not listed read 0, and writes to them are ignored.

=========  ======  ======  =====================================================
Register   Bits    Name    Description
=========  ======  ======  =====================================================
CTRL       0       ENABLE  detection enable
SHIFT      2:0     SHIFT   right shift applied to the best-cost difference
STATUS     0       BUSY    sequencer running
STATUS     1       ENABLE  copy of CTRL.ENABLE
STATUS     31:16   BLOCKS  band blocks drained, modulo 65,536
LEVEL[i]   5:0     LEVEL   expected sample of entry i, two's complement, read
                           back without sign extension
=========  ======  ======  =====================================================

BLOCKS steps once per band block, when the drain has read the block's last
word from the reliability store. That happens before the block's last LLR
beat is transferred, so once the last beat of the n-th block since reset has
been transferred, BLOCKS reads at least n modulo 65,536. The index i of
LEVEL[i] and the meaning of SHIFT are defined in Gonzalesa-DET
Specification, sections 2.4 and 2.6.

4.3 Register timing
===================

An access takes effect, or reads its value, in the clk cycle in which the clk
side performs it. A write to CTRL acts from the next clk cycle. A read of
STATUS returns BUSY and BLOCKS of that cycle.

4.4 Access rules
================

The response to each kind of access is given below. The conditions are
evaluated in the clk cycle in which the access is performed.

==============================  ============================  ========  ==============
Access                          Condition                     Response  Effect
==============================  ============================  ========  ==============
read of ID, CTRL, SHIFT,        core out of reset             OKAY      none
STATUS or LEVEL[i]
write of CTRL                   core out of reset             OKAY      written
write of SHIFT or LEVEL[i]      ENABLE = 0 and BUSY = 0       OKAY      written
write of SHIFT or LEVEL[i]      ENABLE = 1 or BUSY = 1        SLVERR    none
write of ID or STATUS           any                           SLVERR    none
read or write of any other      any                           SLVERR    none, read
address, unaligned included                                             data 0
any access                      core in reset                 SLVERR    none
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

A core reset clears CTRL, SHIFT, STATUS and the level table, and drops all
samples and LLRs held inside, whether their band block is complete or not.
At power-up both resets are asserted together with both clocks running.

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
LEVEL or SHIFT write and the sequencer     Cannot meet. The write needs ENABLE = 0, and the
starting                                   sequencer starts only with ENABLE = 1 and no such
                                           write landed in the two clk cycles before.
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
                                           forward nor backward, about 128 cycles after the
                                           block's last forward period ends.
ENABLE set again before the block's last   The sequencer samples ENABLE at cycle 32 of each
forward period reaches its cycle 32        block's last forward period. If ENABLE is 1 then
                                           and the next block is buffered, it follows without
                                           a gap.
ENABLE set while idle                      The sequencer starts once the oldest buffered
                                           block is ready, and its first forward period
                                           begins 32 cycles later.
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
one at which it falls. The outcomes of a core reset that meets a transfer are
given below.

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
APB access whose setup phase sees the      SLVERR, no request reaches the clk side, no effect.
core-in-reset flag
APB request raised, core reset before      SLVERR and no effect. If the request rose within
the clk side performs it                   the last two clk cycles of the reset, it may
                                           instead be performed after the reset, with OKAY
                                           and its effect.
clk side performed the access, core        OKAY, with the read data of before the reset, or
reset before ``pready``                    SLVERR. Either way every clk-domain register holds
                                           its reset value after the reset.
core reset after ``pready``                The transfer completed normally. A write is then
                                           cleared by the reset.
sample beat in the first cycle after       ``smp_ready`` is 1 from edge f, so a beat offered
edge f                                     then is transferred at edge f+1 as step 0 of a
                                           block.
LLR stream after edge f                    ``llr_valid`` stays 0 until the first new block
                                           has been detected.
APB access in the first cycles after the   SLVERR with no effect. For 40 clk cycles (36 ns)
core reset ends                            after edge f the clk side answers every request with
                                           SLVERR, because the pclk side may still act on its
                                           stale copy of the core-in-reset flag. An access whose
                                           setup phase comes 3 or more pclk cycles after
                                           ``rst_n`` rises, following a reset of the minimum
                                           length, completes normally, and the registers read
                                           their reset values until written.
=========================================  ====================================================

The setup phase of an access is the pclk edge at which ``psel`` is 1 and
``penable`` is 0. An access never hangs across a core reset, because the clk
side answers a request that it finds raised on leaving reset.

6.4 APB reset
=============

The outcomes of an APB reset that meets a transfer are given below. Edge q is
the pclk edge at which the internal APB reset rises.

=========================================  ====================================================
Case                                       Outcome
=========================================  ====================================================
APB reset during an access whose setup     The access never completes, since ``pready`` is 0
phase came before edge q                   from edge q. The clk side performs it anyway, so a
                                           write lands and a read has no effect.
APB reset before the setup phase           No request is raised and nothing happens.
APB access in the first cycle after the    Completes normally. The acknowledge has settled
APB reset ends                             during the reset.
stream beats during an APB reset           Unaffected.
=========================================  ====================================================

6.5 Both resets
===============

When both resets are asserted together, each port behaves as under its own
reset, and the order of release is free. While the core is still in reset
after the APB reset has ended, accesses end with SLVERR and no effect. Once
both have ended and the pclk side's flag has fallen, the first access
completes normally and every register reads its reset value.
