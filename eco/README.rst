===============================================
Gonzalesa-DET 1.1 track erasure ECO
===============================================

-----------
1 Contents
-----------

Release 1.1 adds the per-track erasure mask of Gonzalesa-DET Interface,
section 3.1, to the signed-off 1.0 layout. The files below hold the change.
Nothing under rtl/ or tb/ changes: make copies both to build/erasure/ and
applies the patches there (``make erasure-sources``).

=======================  ===========================================================
File                     Content
=======================  ===========================================================
erasure_rtl.patch        ERASE_LOW and ERASE_HIGH in the core register block, the
                         mask ahead of the skid buffer in the output unit, and the
                         wiring between them
erasure_tb.patch         the testbench change: the erasure run and the register
                         map of 1.1
design.json              design description of 1.1, naming the patched copies
=======================  ===========================================================

The layout change is flow/erasure.tcl, run by ``make erasure`` on 1.0's
signed-off database. Its sign-off configuration is
signoff/gonzalesa_det_erasure.toml.

-----------------
2 Cell estimate
-----------------

The estimate below was written from the patched RTL and the netlist edits
that flow/erasure.tcl makes, while its first trial run was in progress and
before any cell count of it had been seen. The goal of the ECO
configuration allows twice this figure.

=============================================  =====
Logic                                          Cells
=============================================  =====
erasure flops (scan flops, ungated clk)        12
hold multiplexer and reset of each flop        24
address decode, access and write enables       16
reset buffer                                   1
access-error change (ACK_ERR)                  1
read-back of both registers (6 bits)           12
mask repeaters beside the output unit          24
masking gates, one per beat bit                60
total logic                                    150
=============================================  =====

The new cells go into fill sites. Fill that a new cell overlaps is taken
out, and the remainder of each gap gets new fill cells, estimated at two for
each logic cell (300), so 450 cells in all, fill included. The sign-off
command's count of added cells leaves fill out, so its goal is held to
twice the logic estimate (300).
