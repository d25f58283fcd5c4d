..
   ----------------------------------------------------------------------------
   r27_lp_proof.rst
   Proof of the 2.1 engine against 2.0's and its lockstep runs
   ----------------------------------------------------------------------------

==================================================
R27 Release 2.1's engine proved equal to 2.0's
==================================================

1 Proof
=======

``make lp-engine-proof`` puts 2.0's and 2.1's engine RTL side by side with
shared inputs and proves them equal at their ports under the assumptions of
the specification, section 15.6. The clock gates become enables on the one
clock, after the gate model of the bench, and the optimizer is told to keep
registers with no start value apart (without it, one engine's
``u_llr.pair_valid_q`` was merged into ``u_backward_acs.pair_valid_q``,
which would have assumed them equal). The model holds 1,040 registers, 579
assertions and 580 assumptions.

A plain k-induction of the whole miter had not ended after 30 minutes at
depth 1 or 2, and signal correspondence on the AIG (13,489 latches) gave no
answer. With every register outside the lanes' distance and square
registers asserted equal in both engines, and the lane relation asserted
(2.1 distance equal to the narrowed 2.0 distance, min(square, 256) equal),
each assertion is proved at depth 1 in z3 after the base case. Each z3 run
first shows its assumptions satisfiable, so that no assertion holds
vacuously.

======================================  ==========  ==========
Run                                     Result      Time
======================================  ==========  ==========
Proof, the assumptions of section 15.6  579 of 579  636 s, 2 threads
Proof without the level assumption      579 of 579  454 s
Clamp at 31 (self-test)                 counter-    step 1
                                        example
Quarter square in 8 bits (self-test)    counter-    step 1
                                        example
======================================  ==========  ==========

The counterexamples of the self-test fail the lane relation, not a port. A
port-only bounded search on the 8-bit square had not ended after 24
minutes and was stopped. The lockstep runs below show those mutants at the
ports.

2 Lockstep
==========

``make lp-engine-lockstep`` binds the 2.0 engine beside each of the three
engine copies of the 2.1 block, with the bench unchanged, and compares
``llr_valid`` every cycle and the LLR word, window, step and tag where it
is high. Over the twelve tests and three copies, 830,970 cycles with
311,787 valid LLRs compared equal, and every run printed BENCH PASS. The
clamp at 31 gave 362 mismatches on the saturate test and the 8-bit square
6,208.

3 Not covered
=============

The proof is of the RTL only, and its start is a pair of corresponding
states, not a reset. The netlists are proved equal to their RTL by the
equivalence checks of each level.
