..
   ----------------------------------------------------------------------------
   capture_and_mutants.rst
   Capture-mode equivalence and the four surviving mutants
   ----------------------------------------------------------------------------

==============================================
Capture-mode equivalence and surviving mutants
==============================================

The routed netlist of the ECO stage (``build/gonzalesa_det/final.v``,
layout of commit 88347f2) was proved equal to the RTL with ``test_mode`` at 1
and ``scan_en`` at 0, the state of the block in a scan capture cycle. The
four mutants that survived the mutant draw of sign-off runs R04 to R06
were examined one by one. None of them changes what the ports show, so no
test can catch them. All four were proved equal to the RTL at the ports in
functional mode: mutants 90 and 95 by a miter of the two designs, mutants
22 and 30 by a chain of relational proofs of unit pairs (section 2.3). The
design, the testbench and ``design.json`` were not changed.
The equivalence checker's own log lines are kept in the Gonzalesa-DET
Equivalence Log Excerpts.

1 Capture mode
==============

``make equiv-capture`` synthesizes the RTL again with its stages kept,
checks that the result equals the flow's netlist byte for byte, and proves
the routed netlist against the RTL with both clocks free, ``test_mode`` held
at 1 and ``scan_en`` at 0. The scan outputs are taken off both designs, and
the 18 macros are compared at their pins. The proof allows the netlist to
power up in any state, so it covers every pattern that the chains can load:
from any loaded state, each capture edge gives the outputs, macro pins and
register values that the RTL gives from the matching state. Shift itself
stays covered by the scan shift simulation through every chain. Because the
proof was decided, no capture simulation was written.

``make equiv-capture-selftest`` rewires a copy of the netlist so that the
cells on ``test_mode``, which feed the bypass of both reset synchronizers,
take ``scan_en`` instead (tests/cases/capture_bypass/). The copy must still
pass in functional mode and fail in capture. The table below gives the three
runs.

=============================  ===========  ============  =======================================
Netlist                        Mode         Time          Result
=============================  ===========  ============  =======================================
Routed netlist                 capture      24 s          equal, exit 0
Rewired copy                   functional   21 s          equal, exit 0
Rewired copy                   capture      190 s         different at ``llr_valid``, exit 1
=============================  ===========  ============  =======================================

In the proof of the routed netlist, 96 output bits, 1,350 macro pin bits and
the next states of 18,152 registers were compared. The logs stay in
``build/equivalence/capture/`` and ``build/equivalence/capture_bad/``, with
the make output in ``build/equivalence/capture.log`` and
``capture_selftest.log``::

    equivalence of .../capture/source.v with scan_en=0 test_mode=1: exit 0 after 24 s
    PASS  capture mode (test_mode 1, scan_en 0) of build/gonzalesa_det/final.v equals the RTL
    equivalence of .../capture_bad/source.v with scan_en=0 test_mode=0: exit 0 after 21 s
    equivalence of .../capture_bad/source.v with scan_en=0 test_mode=1: exit 1 after 190 s
    PASS  the capture proof fails the rewired reset bypass, which the functional proof passes

2 Surviving mutants
===================

Each mutant was applied by hand to a copy of the RTL, as a patch in
tests/cases/mutants/. Built in Verilator with random start values, every
mutated copy passed all 11 bench runs, as did the unchanged RTL, so the
copies behave as the draw's mutants did. The table below lists them with
what each one changes and the outcome.

======  ==========================  ===============================================  ==============
Number  Place                       Change                                           Outcome
======  ==========================  ===============================================  ==============
22      ``gd_acs.sv`` line 131      reset term dropped from the control clock gate   proved equal
                                    of the backward recursion of engine 1
30      ``gd_clock_gate.sv`` l. 13  clock of level-table entry 56 inverted at its    proved equal
                                    gate
90      ``gd_drain_reader.sv``      drain memory activity stuck at 1                 proved equal
        line 112
95      ``gd_sample_buffer.sv``     reset lost at stage 1 of the side pipeline of    proved equal
        line 176                    sample feeder 0
======  ==========================  ===============================================  ==============

2.1 Why no test catches them
----------------------------

Mutant 95 lets stage 1 of the side pipeline take stage 0 during a reset.
Stage 0 is cleared at the first reset edge, so stage 1 is cleared one edge
later, and its value is only read together with the valid bit of the same
stage, which the reset clears at once.

Mutant 90 clocks the request flops of the six reliability macro wrappers on
every cycle that is not stalled. With the sequencer stopped and the drain
idle there are no requests, so these flops load the zeros that they already
hold. It changes power alone.

Mutant 22 keeps the two valid flops of one backward recursion through a
reset taken while the engine is stalled or stopped. At the next start the
metric register takes one extra load, and the value is replaced or masked
before the first step of the next backward window reads it: both windows
start from metrics of 0, and the LLR unit takes a zero beta at window
starts. The metrics and the LLR word can still differ while their valid
bits are clear: a reset loads every data register of the recursion and the
LLR unit, so after a reset, a start and a second reset the LLR word of the
mutant can differ from the RTL's with ``llr_valid`` at 0. The packer that
takes the word uses it only under its valid bit.

Mutant 30 loads level-table entry 56 on the falling edge, half a cycle
early. Every flop that reads the table is clocked on the rising edge. A
table write lands only while the sequencer is stopped, so no branch-metric
lane is clocked in that cycle, and the answer register of the write takes
0. The one difference is in the first edge of a reset, when the
branch-metric lanes take entry 56 as 0 instead of its old value: data that
the reset leaves in pipeline stages whose valid bits are cleared, and
which is overwritten or masked like the metrics of mutant 22.

2.2 Proofs
----------

The equivalence checker was run first, sequentially from a reset of four
rounds of both clocks with the bits that no reset sets starting alike, the
mutated RTL against the flow's synthesized netlist. It ended undecided
(exit 2) for all four mutants after its 600 s budget (560 s to 600 s each),
and for mutant 95 also on the sample buffer alone after 300 s: it found no
relation between the registers of the two designs. Yosys and ABC stand in
for this step.

``make mutant-proofs`` builds, for each proved mutant, a miter of the RTL
and the mutated copy with the macros cut out and their pins compared, maps
both clocks and the clock-gate latches onto one global step, so that the
clocks may tick in any order, and proves with signal correspondence and
PDR that no compared signal ever differs. Both copies start with every
register at 0, ``scan_en`` is held at 0, and every other input, resets and
``test_mode`` included, is free at every step. This is a sequential proof:
resets of any length can come at any time.

- Mutant 95 was proved on the sample buffer alone, with all of its outputs
  and macro pins compared and every input free, so it holds inside any
  design.
- Mutant 90 was proved on the whole design. Its only change is the run
  input of the six reliability wrappers, so their read words are cut,
  compared and shared with both copies downstream, and their macro pins are
  compared. Write data and addresses reach the wrappers from outside that
  difference and are shared free inputs. Equal read words and macro pins at
  every step leave the rest of the two designs equal.

The table below gives the two proofs.

======  ==================  ==========  ======================  ========
Mutant  Unit                Registers   Registers after merge   Time
======  ==================  ==========  ======================  ========
95      sample buffer       4,100       1,354                   9 s
90      whole design        3,843       2,865                   25 s
======  ==================  ==========  ======================  ========

A copy of the sample buffer whose side pipeline is stuck at window b
(tests/cases/mutant_visible/) is found different with a trace in frame 19,
which ``make mutant-proofs-selftest`` checks. The logs stay in
``build/equivalence/mutants/``::

    PASS  mutant_90: unit gonzalesa_det, 3843 registers and 17027 gates, 2865 registers after merging, 25 s: no output differs
    PASS  mutant_95: unit gd_sample_buffer, 4100 registers and 20522 gates, 1354 registers after merging, 9 s: no output differs
    FAIL  side: unit gd_sample_buffer, 4098 registers and 20522 gates, 1353 registers after merging, 5 s: an output differs
    PASS  the mutant proof finds the visible mutant different

2.3 Relational proofs of mutants 22 and 30
-------------------------------------------

Because the LLR word may differ while its valid bit is clear, no miter that
compares the engines' outputs at every step can pass for these two
mutants. The settings of mutant 22 that compared the LLR word of engine 1
at every step asked for a relation that the mutant does not meet; they were
removed. Mutant 30 reaches the same registers through all four
branch-metric lanes.

Instead, ``make pair-proofs`` (run by ``make mutant-proofs``) runs twelve
proofs, each on a harness in tests/cases/mutants/ that holds two copies of
one unit side by side: copy ``a`` from rtl/, copy ``b`` from a copy of rtl/
with every ``gd_`` name turned into ``gm_`` and the mutant's patch applied
if the proof names one. Both copies share every input except those named
below, start with every register at 0, hold ``scan_en`` at 0, and see both
edges of the clock and the clock-gate latches (SymbiYosys in multiclock
mode). Each harness assumes of its inputs what another proof asserts, and
asserts of its copies' registers a relation: equal, or equal whenever the
valid bit of the stage is set. ``scripts/pair_proof.py`` runs one proof with
the settings in tests/cases/mutants/pairs/, by k-induction in Yices or by
PDR in ABC; only a finished proof passes.

=================  ==============================  ==============================================  =================================================
Proof              Copies                          Assumes                                         Asserts
=================  ==============================  ==============================================  =================================================
schedule           sequencer and one engine of     nothing; stall, enable, table and block flags,  a recursion step that is not the first of its
                   the RTL                         samples and reset free                          window starts from a metric whose valid bit is set
regs_30            control registers, RTL and      reset, busy and drained flags change at the     every output equal but the level table, which
                   mutant 30                       rising edge (they are flops)                    differs only while reset is up or busy is low
lane               two lanes of the RTL            tables apart only while reset is up or run is   valid bits equal, stage registers and branch
                                                   low                                             metrics equal under their valid bits
acs_forward,       two recursions of the RTL       branch metrics equal under valid; the schedule  valid bits equal, stage-1 words equal under
acs_backward                                                                                       their valid bit, metric equal under its valid bit
acs_forward_22     RTL and the copy of mutant 22   as above                                        as above
acs_backward_22    RTL and mutant 22               as above                                        as above, the valid bits equal except from a
                                                                                                   reset to the next run-cycle
llr                two LLR units of the RTL        backward metric equal on every step the unit    valid bits equal, stage registers and LLR word
                                                   takes                                           equal under their valid bits
engine             two engines of the RTL, lanes,  the units' relations above at the cut words;    outputs equal, the LLR word under its valid bit;
                   recursions and LLR unit cut     the schedule; equal SRAM read words             lane samples and valid bits, LLR unit inputs and
                                                                                                   every request and write word at the macros equal
engine_22          RTL and mutant 22, cut alike    as above                                        as above
packer_0,          two packers of the RTL          LLR word equal under its valid bit              every output equal
packer_1
=================  ==============================  ==============================================  =================================================

The chain closes at the ports as follows. In mutant 30 only the control
registers differ. Their outputs are equal but for the level table, which
reaches nothing but the engines' lanes; in the top, ``run`` is ``running``
and not stalled and ``busy`` is ``running``, so the tables differ only while
reset is up or run is low, which is what the lane proof assumes. The lanes,
recursions and LLR unit then keep their relations, so the engines' outputs
are equal but the LLR word, which is equal under its valid bit; the packers
are the only units that take that word, and their outputs are equal. Every
other unit sees equal inputs and is the same in both designs. In mutant 22
the level tables are equal (a case of the lane proof's assumption). The
patch gives the recursion a parameter that keeps the reset term in the
gate's enable, ``(rst & RESET_GATE) | run``, and sets it to 0 only in the
backward recursion of engine 1, so engine 0 stays the RTL's, and engine 1
differs in its recursions' unit (the forward one with the term kept,
proved as acs_forward_22). The same chain holds for engine 1 with the
proofs marked 22. Mutant 30 changes only ``gd_core_regs.sv``, and mutant 22
changes neither the lanes, the LLR unit nor the packer, so the proofs
without a patch stand for those units in both.

The assume-guarantee chain is not circular: every relation that one proof
asserts and another assumes is on registers (branch metrics, metrics, LLR
words, lane samples, the SRAM read register, the table entries, the
engines' and packers' outputs), whose value at a step depends only on the
clock at that step and on earlier steps, and each assumption can be met at
any step by its free inputs alone (run low, or equal free words). One
relation, the LLR unit's backward metric on the steps it takes, is on the
cut metric at the same step; the engine proof derives it at that step from
the recursion's relation and the schedule, which assume nothing of it.
Induction over the steps then gives every relation in the whole design.
The SRAM model gives a free read word, assumed equal in both copies; the
engine proof asserts equal requests, addresses, and write words under the
write bit at the macro pins, so both macros hold the same contents and read
alike.

``make mutant-proofs mutant-proofs-selftest CHECK_THREADS=8`` was run on
commit 2c43dbc; the twelve pair proofs and the two miter proofs all passed
in 8 min 13 s of wall time for both targets together (33 min of processor
time). The table gives each pair proof; the logs stay in
``build/equivalence/pairs/``.

=================  ==========  ===========================  ========
Proof              Engine      Assertions and assumptions   Time
=================  ==========  ===========================  ========
schedule           PDR         2                            5 s
regs_30            induction   83                           4 s
lane               induction   197                          210 s
acs_forward        PDR         37                           337 s
acs_backward       PDR         37                           342 s
acs_forward_22     PDR         37                           341 s
acs_backward_22    PDR         37                           317 s
llr                induction   16                           3 s
engine             induction   127                          32 s
engine_22          induction   127                          26 s
packer_0           PDR         9                            5 s
packer_1           PDR         9                            6 s
=================  ==========  ===========================  ========

The k-induction proofs run two steps (one clock cycle) deep, the register
pair four. The register pair was first proved by PDR on its outputs alone
in two and a half minutes, but a second PDR run, with the same files read
in another order, had not finished after five; the assertions on its
registers, among them where entry 56 of the mutant stands in each half of
a cycle, let induction finish in seconds whatever the order.

Each harness was run once on a mutant of its unit that changes what it
asserts (tests/cases/mutant_visible/, by PDR), and each ended in a
counterexample, which ``make pair-proofs-selftest`` checks. In the same run:

======================  ==================================================  ===========================================
Harness                 Mutant of copy b                                    Counterexample at
======================  ==================================================  ===========================================
schedule                forward window start flagged for one window only    the forward schedule assertion
regs_pair               mutant 30 with entry 56 not cleared by the reset    the assertion on entry 56 in a loading cycle
lane_pair               interfering bits of the upper track swapped         the upper distances under their valid bit
acs_pair                window start no longer clears the metric            the stage-1 words under their valid bit
llr_pair                LLR shift ignored                                   the LLR word under its valid bit
engine_pair             backward metric not cleared at a window's end       the LLR unit's backward metric
packer_pair             word completed without a valid LLR                  the write hits
======================  ==================================================  ===========================================

::

    PASS  12 pair proofs: mutants 22 and 30 change no output
    PASS  mutant_90: unit gonzalesa_det, 3843 registers and 17027 gates, 2865 registers after merging, 35 s: no output differs
    PASS  mutant_95: unit gd_sample_buffer, 4100 registers and 20522 gates, 1354 registers after merging, 12 s: no output differs
    PASS  each of the 7 pair harnesses finds its visible mutant different
    PASS  the mutant proof finds the visible mutant different

The register pair asserts where mutant 30's entry 56 stands, so it fails
any copy without mutant 30. Its visible mutant first lacked mutant 30 and
therefore failed at that assertion whatever the visible change did, so it
showed nothing. The visible mutant now holds mutant 30 as well; run alone
(``scripts/pair_proof.py tests/cases/mutant_visible/regs_visible.pair``)
it gave a counterexample at the entry-56 assertion in 10 s, which only the
reset of entry 56 can break.

3 Open items
============

No surviving mutant is left unproved in functional mode. Of the
harnesses' assertions, the visible mutants show that each harness can
fail, not that each assertion can. The mutant proofs and the pair proofs
start both copies from zeros; a power-up into other values, followed by a
reset, is covered only as far as the zero start reaches the same states.
They hold ``scan_en`` at 0, as the mutant draw's bench runs do.

The register pair of mutant 30 lets the core reset change only at the
clock's rising edge, as the reset synchronizer's flop does with
``test_mode`` at 0. With ``test_mode`` at 1 the pin reaches the domain
through the bypass at any time. Reasoning, not a proof, gives the
following for that case. A reset held over at least one rising edge, as
the integration guide's minimum of four cycles asks, loads the same 0 into
entry 56 of both designs, the mutant's half a cycle early while the reset
is up, so the proofs' relations still hold. A pulse on ``rst_n`` that
starts and ends within the high phase of one cycle, which that minimum
rules out, clears entry 56 in the mutant and nothing in the RTL, whose
flops and clock-gate latches sample only at the rising edge; mutant 30 is
then visible at the ports once the engines run. No test drives such a
pulse. The proofs of mutant 22 leave the reset free at every step, so they
cover either value of ``test_mode``.

The k-induction proofs use Yices. No harness holds a sum wider than 16
bits (the drained counter of the control registers); the five induction
proofs were also run once with Z3 in place of Yices
(``scripts/pair_proof.py --solver z3``, on the settings of commit 2c43dbc),
and all five were proved again: engine 27 s, engine_22 29 s, lane 285 s,
llr 7 s, regs_30 5 s. They check no timing. The pair proofs' chain across
the units (section 2.3) is an argument written here, resting on the
harnesses' assertions and the top's connections as read; no single proof
holds the whole design. The schedule proof frees the sequencer's inputs
from the rest of the block, which only widens what it covers.

The capture proof holds ``scan_en`` at 0 throughout, so the edge at which
it falls is left to the timing of the shift mode, and the capture clock's
glitches are not judged.
