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
test can catch them. Two were proved equal to the RTL at the ports, and two
stay open. The design, the testbench and ``design.json`` were not changed.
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
22      ``gd_acs.sv`` line 131      reset term dropped from the control clock gate   open
                                    of the backward recursion of engine 1
30      ``gd_clock_gate.sv`` l. 13  clock of level-table entry 56 inverted at its    open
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
starts.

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

3 Open items
============

Mutants 22 and 30 are unproved. For 22 the miter was cut to the backward
recursion and LLR unit of engine 1 (settings in tests/cases/mutants/), with
the branch metrics, stored alphas and LLR shift as shared inputs and the
LLR values compared (3,177 registers, 2,322 after merging). PDR reached
frame 10 in 25 minutes without an answer, and ABC's combined prover gave up
after 173 s. The proof needs the alignment of the backward valid pipeline
with the window starts, carried over 360 metric bits in each copy. Mutant 30 reaches the same metrics
through all four branch-metric lanes, so its miter holds the squaring data
path of both engines, and no proof of it was tried. ``make
mutant-proofs-open`` runs the proof of mutant 22 and fails while it stays
undecided.

The proofs start both copies from zeros. A power-up into other values,
followed by a reset, is covered only as far as the zero start reaches the
same states. Neither mutant proof checks timing. The capture proof holds
``scan_en`` at 0 throughout, so the edge at which it falls is left to the
timing of the shift mode, and the capture clock's glitches are not
judged.
