# ----------------------------------------------------------------------------
# equivalence.mk
# Capture-mode equivalence and proofs of surviving mutants
# ----------------------------------------------------------------------------

# Included by the Makefile after ci.mk, whose EQUIV_LIBS, EQUIV_THREADS and
# CHECK_THREADS these rules use. The checker refuses paths through symbolic
# links, so the folders below are the real ones behind build/.

EQUIVALENCE_OUT  = $(shell readlink -f $(BUILD))/equivalence
CAPTURE_WORK     = $(EQUIVALENCE_OUT)/capture
CAPTURE_BAD      = $(EQUIVALENCE_OUT)/capture_bad
CAPTURE_NETLIST  := $(HANDOFF)/final.v
CAPTURE_RTL      := $(RTL_FILES)
CAPTURE_SYNTH    := $(NETLIST)
CAPTURE_HOLD     := scan_en=0 test_mode=1
FUNCTION_HOLD    := scan_en=0 test_mode=0

.PHONY: equiv-capture equiv-capture-selftest capture-run capture-selftest-run \
        mutant-proofs mutant-proofs-selftest pair-proofs pair-proofs-selftest

# ============================================================================
# Capture mode
# ============================================================================

# Synthesis with its stages kept, and the reference, as for the functional
# proof; the stages must rebuild the flow's netlist byte for byte.
#   $(1) working folder, $(2) RTL files, $(3) the flow's synthesis netlist
define capture_inputs
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/synth
	SYNTH_TOP=gonzalesa_det NUM_ENGINES=$(NUM_ENGINES) SYNTH_THREADS=$(CHECK_THREADS) \
	SYNTH_FILES="$(abspath $(2))" SYNTH_SDC=$(SDC) SYNTH_NETLIST=$(1)/synth/gonzalesa_det.v \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" FLOW_HOME=$(FLOW_HOME) \
	  $(call equiv_stages,$(1)/in/stages,$(1)/synth/synth.log)
	cmp -s $(1)/synth/gonzalesa_det.v $(3) || \
	  { echo "FAIL  synthesis with stages gave another netlist than the flow's $(3)"; exit 1; }
	$(call equiv_reference,$(1)/in/ref.v,$(1)/in/findings.txt,$(1)/reference.log,$(abspath $(2)))
endef

# One proof of a netlist with some inputs held. The inputs lie in $(1)/in.
#   $(1) working folder, $(2) netlist, $(3) held inputs, $(4) variable for the exit status
define capture_proof
	$(call equiv_prepare_held,$(1),$(2),$(1)/in/stages,$(3))
	start=$$(date +%s); $(4)=0; \
	( $(call equiv_run,$(1),$(1)/run.log) ) || $(4)=$$?; \
	$(call equiv_verdict,$(1)/run.log) || echo "FAIL  no verdict in $(1)/run.log"; \
	echo "equivalence of $(2) with $(3): exit $$$(4) after $$(( $$(date +%s) - start )) s"
endef

# Only exit 0 passes: 1 is a difference, 2 an undecided proof, and higher
# codes a refused input or a fault of the tool.
equiv-capture: eco
	$(MAKE) --no-print-directory capture-run

capture-run:
	test -s $(CAPTURE_NETLIST) || { echo "FAIL  missing $(CAPTURE_NETLIST)"; exit 1; }
	$(call capture_inputs,$(CAPTURE_WORK),$(CAPTURE_RTL),$(CAPTURE_SYNTH))
	cp $(CAPTURE_NETLIST) $(CAPTURE_WORK)/source.v
	$(call capture_proof,$(CAPTURE_WORK),$(CAPTURE_WORK)/source.v,$(CAPTURE_HOLD),status) | tee $(CAPTURE_WORK)/summary.txt
	grep -q ': exit 0 after' $(CAPTURE_WORK)/summary.txt || { echo "FAIL  capture mode is not proved"; exit 1; }
	echo "PASS  capture mode (test_mode 1, scan_en 0) of $(CAPTURE_NETLIST) equals the RTL"

# A copy whose reset bypasses take scan_en in place of test_mode must still
# pass in functional mode and be found different in capture (exit 1). It
# reuses the reference and stages of the last capture run.
equiv-capture-selftest: equiv-capture
	$(MAKE) --no-print-directory capture-selftest-run

capture-selftest-run:
	test -d $(CAPTURE_WORK)/in/stages || { echo "FAIL  no capture run to reuse in $(CAPTURE_WORK)"; exit 1; }
	rm -rf $(CAPTURE_BAD)
	mkdir -p $(CAPTURE_BAD)
	python3 scripts/rewire_netlist.py $(CAPTURE_NETLIST) tests/cases/capture_bypass/rewire.txt $(CAPTURE_BAD)/source.v
	for mode in function capture; do \
	  mkdir -p $(CAPTURE_BAD)/$$mode/in; \
	  cp -al $(CAPTURE_WORK)/in/stages $(CAPTURE_BAD)/$$mode/in/stages; \
	  cp $(CAPTURE_WORK)/in/ref.v $(CAPTURE_WORK)/in/ref.v.boxes $(CAPTURE_BAD)/$$mode/in/; \
	done
	$(call capture_proof,$(CAPTURE_BAD)/function,$(CAPTURE_BAD)/source.v,$(FUNCTION_HOLD),status) | tee $(CAPTURE_BAD)/summary.txt
	$(call capture_proof,$(CAPTURE_BAD)/capture,$(CAPTURE_BAD)/source.v,$(CAPTURE_HOLD),status) | tee -a $(CAPTURE_BAD)/summary.txt
	grep -q 'test_mode=0: exit 0 after' $(CAPTURE_BAD)/summary.txt || \
	  { echo "FAIL  the rewired copy should still pass in functional mode"; exit 1; }
	grep -q 'test_mode=1: exit 1 after' $(CAPTURE_BAD)/summary.txt || \
	  { echo "FAIL  the rewired copy was not found different in capture mode"; exit 1; }
	echo "PASS  the capture proof fails the rewired reset bypass, which the functional proof passes"

# ============================================================================
# Mutants of the sign-off draw that no bench run catches
# ============================================================================

# The equivalence checker leaves these proofs undecided, so Yosys builds a
# miter of the RTL and the mutated copy and ABC proves it, from a start of
# zeros with every other input free. tests/cases/mutants/ holds each mutant
# as a patch and its proof settings (mutant_N.proof).
#
# Mutants 22 and 30 change registers that the outputs take only under a
# valid bit, so no miter of the whole design compares them. They are proved
# by relational proofs of two copies of a unit side by side (the RTL and the
# mutated copy, or two copies of the RTL), which assume of their inputs what
# the other proofs assert of their outputs; runs/capture_and_mutants.rst
# gives the chain. tests/cases/mutants/pairs/ holds their settings.
MUTANT_OUT        := $(BUILD)/equivalence/mutants
MUTANTS_PROVED    := 90 95
MUTANT_TIMEOUT_S  ?= 1200
PAIR_OUT          := $(BUILD)/equivalence/pairs
PAIR_PROOFS       := $(sort $(wildcard tests/cases/mutants/pairs/*.pair))
PAIR_VISIBLE      := $(sort $(wildcard tests/cases/mutant_visible/*.pair))
PAIR_TIMEOUT_S    ?= 1800

# One proof.
#   $(1) settings file, $(2) working folder
mutant_proof = python3 scripts/mutant_proof.py $(1) --work $(2) --parameter NUM_ENGINES=$(NUM_ENGINES) \
                 --model tb/models/ICGx2_ASAP7_75t_L.sv --timeout $(MUTANT_TIMEOUT_S)

# Runs the proofs of a list of mutants and passes only if each one passed.
#   $(1) mutant numbers, $(2) summary file
define mutant_proofs
	mkdir -p $(MUTANT_OUT)
	for number in $(1); do \
	  $(call mutant_proof,tests/cases/mutants/mutant_$$number.proof,$(MUTANT_OUT)/mutant_$$number) || true; \
	done | tee $(2)
	test "$$(grep -c '^PASS' $(2))" -eq $(words $(1)) || \
	  { echo "FAIL  $$(grep -c '^PASS' $(2)) of $(words $(1)) mutant proofs passed"; exit 1; }
endef

# Runs pair proofs side by side, $(CHECK_THREADS) at a time, each printing
# one line into its own file, and gathers the lines in the list's order.
#   $(1) settings files, $(2) summary file
define pair_proofs
	test -n "$(1)" || { echo "FAIL  no pair proof settings found"; exit 1; }
	rm -rf $(PAIR_OUT)/$(notdir $(basename $(2)))
	mkdir -p $(PAIR_OUT)/$(notdir $(basename $(2)))
	printf '%s\n' $(1) | xargs -P $(CHECK_THREADS) -I{} sh -c \
	  'name=$$(basename {} .pair); python3 scripts/pair_proof.py {} --work $(PAIR_OUT)/$(notdir $(basename $(2)))/$$name \
	     --model tb/models/ICGx2_ASAP7_75t_L.sv --timeout $(PAIR_TIMEOUT_S) > $(PAIR_OUT)/$(notdir $(basename $(2)))/$$name.txt 2>&1' || true
	for settings in $(1); do \
	  name=$$(basename $$settings .pair); \
	  test -s $(PAIR_OUT)/$(notdir $(basename $(2)))/$$name.txt || echo "FAIL  $$name: the proof printed nothing" > $(PAIR_OUT)/$(notdir $(basename $(2)))/$$name.txt; \
	  tail -n 1 $(PAIR_OUT)/$(notdir $(basename $(2)))/$$name.txt; \
	done | tee $(2)
endef

mutant-proofs: pair-proofs
	$(call mutant_proofs,$(MUTANTS_PROVED),$(MUTANT_OUT)/summary.txt)

# Every pair proof must pass.
pair-proofs:
	mkdir -p $(PAIR_OUT)
	$(call pair_proofs,$(PAIR_PROOFS),$(PAIR_OUT)/summary.txt)
	test "$$(grep -c '^PASS' $(PAIR_OUT)/summary.txt)" -eq $(words $(PAIR_PROOFS)) || \
	  { echo "FAIL  $$(grep -c '^PASS' $(PAIR_OUT)/summary.txt) of $(words $(PAIR_PROOFS)) pair proofs passed"; exit 1; }
	echo "PASS  $(words $(PAIR_PROOFS)) pair proofs: mutants 22 and 30 change no output"

# A mutant that the outputs show must be found different, with a trace.
mutant-proofs-selftest: pair-proofs-selftest
	mkdir -p $(MUTANT_OUT)
	if $(call mutant_proof,tests/cases/mutant_visible/side.proof,$(MUTANT_OUT)/visible) > $(MUTANT_OUT)/visible.txt; then \
	  echo "FAIL  the proof passed a mutant that changes the samples"; exit 1; fi
	cat $(MUTANT_OUT)/visible.txt
	grep -q '^FAIL.*an output differs' $(MUTANT_OUT)/visible.txt
	echo "PASS  the mutant proof finds the visible mutant different"

# Each harness of the pair proofs, with a mutant of its unit that changes
# what the harness asserts, must end in a counterexample.
pair-proofs-selftest:
	mkdir -p $(PAIR_OUT)
	$(call pair_proofs,$(PAIR_VISIBLE),$(PAIR_OUT)/visible.txt)
	test "$$(grep -c '^FAIL.*: counterexample, assertion at' $(PAIR_OUT)/visible.txt)" -eq $(words $(PAIR_VISIBLE)) || \
	  { echo "FAIL  $$(grep -c '^FAIL.*: counterexample' $(PAIR_OUT)/visible.txt) of $(words $(PAIR_VISIBLE)) visible mutants were found different"; exit 1; }
	echo "PASS  each of the $(words $(PAIR_VISIBLE)) pair harnesses finds its visible mutant different"
