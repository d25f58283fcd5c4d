# ----------------------------------------------------------------------------
# derivative_mutants.mk
# Proofs of release 2.0's surviving mutants
# ----------------------------------------------------------------------------

# Read after derivative_checks.mk and equivalence.mk, whose folders, thread
# count, bench run and time-outs these rules use. Every proof and run takes
# the patched copy of release 2.0 (make derivative-sources), to which the
# mutant patches apply as they apply to rtl/.
DERIVATIVE_MUTANT_CASES   := tests/cases/derivative_mutants
DERIVATIVE_MUTANT_OUT      = $(DERIVATIVE_CHECKS)/mutants
DERIVATIVE_MUTANT_RTL      = $(DERIVATIVE_BUILD)/rtl

# Survivors of the engine's draw, and those of the top's that are proved.
# Top mutants 90 and 94 are release 1.0's mutants 90 and 95, whose patches
# still apply.
DERIVATIVE_ENGINE_MUTANTS := 16 92 109
DERIVATIVE_TOP_PROVED     := 12 22 90 94
derivative_patch_90       := tests/cases/mutants/mutant_90.patch
derivative_patch_94       := tests/cases/mutants/mutant_95.patch
derivative_patch           = $(or $(derivative_patch_$(1)),$(DERIVATIVE_MUTANT_CASES)/mutant_$(1).patch)

DERIVATIVE_CONTROLS       := $(foreach number,$(DERIVATIVE_ENGINE_MUTANTS),$(DERIVATIVE_MUTANT_CASES)/controls_$(number).proof)
DERIVATIVE_TOP_MITERS     := $(DERIVATIVE_MUTANT_CASES)/mutant_90.proof $(DERIVATIVE_MUTANT_CASES)/mutant_94.proof
DERIVATIVE_PAIRS          := $(sort $(wildcard $(DERIVATIVE_MUTANT_CASES)/pairs/*.pair))
DERIVATIVE_VISIBLE        := $(sort $(wildcard $(DERIVATIVE_MUTANT_CASES)/visible/*.pair))

.PHONY: derivative-mutant-proofs derivative-mutant-proofs-selftest derivative-mutant-97 \
        derivative-mutant-copy derivative-mutant-observe-run

# ============================================================================
# Proof runners
# ============================================================================

# A miter of the engine or of the three-engine top.
#   $(1) settings file, $(2) working folder, $(3) level (engine or 3e)
derivative_mutant_proof = python3 scripts/mutant_proof.py $(1) --work $(2) --design derivative/design_$(3).json \
                            --rtl $(DERIVATIVE_MUTANT_RTL) --model tb/models/ICGx2_ASAP7_75t_L.sv \
                            --timeout $(MUTANT_TIMEOUT_S)

derivative_pair_proof = python3 scripts/pair_proof.py $(1) --work $(2) --rtl $(DERIVATIVE_MUTANT_RTL) \
                          --model tb/models/ICGx2_ASAP7_75t_L.sv --timeout $(PAIR_TIMEOUT_S)

# Runs proofs side by side, $(DERIVATIVE_THREADS) at a time, each printing
# one line into its own file, and gathers the last lines in the list's order.
#   $(1) settings files, $(2) working folder, $(3) summary file, $(4) runner:
#   engine or 3e for a miter, pair for a pair proof
define derivative_proofs
	test -n "$(1)" || { echo "FAIL  no proof settings found"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)
	printf '%s\n' $(1) | xargs -P $(DERIVATIVE_THREADS) -I{} sh -c \
	  'name=$$(basename {} | sed "s/\.[a-z]*$$//"); \
	   $(if $(filter pair,$(4)),$(call derivative_pair_proof,{},$(2)/$$name),$(call derivative_mutant_proof,{},$(2)/$$name,$(4))) \
	     > $(2)/$$name.txt 2>&1' || true
	for settings in $(1); do \
	  name=$$(basename $$settings | sed 's/\.[a-z]*$$//'); \
	  test -s $(2)/$$name.txt || echo "FAIL  $$name: the proof printed nothing" > $(2)/$$name.txt; \
	  tail -n 1 $(2)/$$name.txt; \
	done | tee $(3)
endef

# ============================================================================
# Mutated copies, the locked bench and the engine's ports
# ============================================================================

# A copy of the 2.0 sources with one mutant applied, for the simulations.
MUTANT_COPY  ?=
MUTANT_PATCH ?=

derivative-mutant-copy:
	rm -rf $(MUTANT_COPY)
	mkdir -p $(MUTANT_COPY)
	cp -r $(DERIVATIVE_MUTANT_RTL) $(MUTANT_COPY)/rtl
	$(if $(MUTANT_PATCH),patch -s -d $(MUTANT_COPY)/rtl -p2 --fuzz=0 --no-backup-if-mismatch < $(MUTANT_PATCH))

# The engine of the RTL beside the copy's engine, renamed gm_, driven as the
# sequencer drives it (observe_tb.sv). The last line of the log says whether
# the LLR word differed, and only while llr_valid was 0.
OBSERVE_RUN ?=
OBSERVE_ENGINE_FILES := $(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("derivative/design_engine.json"))["files"]))' 2>/dev/null))

derivative-mutant-observe-run:
	test -d $(OBSERVE_RUN)/rtl || { echo "FAIL  no mutated copy in $(OBSERVE_RUN)"; exit 1; }
	rm -rf $(OBSERVE_RUN)/renamed
	cp -r $(OBSERVE_RUN)/rtl $(OBSERVE_RUN)/renamed
	sed -i 's/\bgd_/gm_/g' $(OBSERVE_RUN)/renamed/*.sv
	printf '%s\n' $(DERIVATIVE_MODELS) $(addprefix $(DERIVATIVE_MUTANT_RTL)/,$(OBSERVE_ENGINE_FILES)) \
	  $(addprefix $(OBSERVE_RUN)/renamed/,$(OBSERVE_ENGINE_FILES)) $(DERIVATIVE_MUTANT_CASES)/observe_tb.sv > $(OBSERVE_RUN)/observe.f
	$(call sim_run,$(OBSERVE_RUN)/observe.f,observe_tb,$(OBSERVE_RUN)/observe.log,)
	grep -E '^(time|llr_value)' $(OBSERVE_RUN)/observe.log | sed 's/^/    /'
	grep -E '^OBSERVE' $(OBSERVE_RUN)/observe.log

# Each mutated copy must pass every run of the locked bench, as in the
# sign-off draw.
#   $(1) mutant number
define derivative_mutant_bench
	$(DERIVATIVE_MAKE) derivative-mutant-copy MUTANT_COPY=$(DERIVATIVE_MUTANT_OUT)/copies/$(1) \
	  MUTANT_PATCH=$(call derivative_patch,$(1))
	$(DERIVATIVE_MAKE) derivative-bench-run BENCH_RUN=$(DERIVATIVE_MUTANT_OUT)/copies/$(1)/bench \
	  BENCH_RTL="$(patsubst $(DERIVATIVE_BUILD)/%,$(DERIVATIVE_MUTANT_OUT)/copies/$(1)/%,$(DERIVATIVE_RTL))" \
	  > $(DERIVATIVE_MUTANT_OUT)/copies/$(1)/bench.log 2>&1 || \
	  { echo "FAIL  mutant $(1): the locked bench fails the copy, see $(DERIVATIVE_MUTANT_OUT)/copies/$(1)/bench.log"; exit 1; }
	echo "mutant $(1): $$(grep -c '^PASS' $(DERIVATIVE_MUTANT_OUT)/copies/$(1)/bench/summary.txt) bench runs pass"
endef

# An engine mutant must also show at the engine's ports, in the LLR word
# alone.
#   $(1) mutant number
define derivative_mutant_seen
	$(call derivative_mutant_bench,$(1))
	$(DERIVATIVE_MAKE) derivative-mutant-observe-run OBSERVE_RUN=$(DERIVATIVE_MUTANT_OUT)/copies/$(1) \
	  | tee $(DERIVATIVE_MUTANT_OUT)/copies/$(1)/observe.txt
	grep -q '^OBSERVE DIFFERENT' $(DERIVATIVE_MUTANT_OUT)/copies/$(1)/observe.txt || \
	  { echo "FAIL  mutant $(1): the engine's ports did not show it as the LLR word alone"; exit 1; }
endef

# ============================================================================
# Proofs of both levels
# ============================================================================

# Engine mutants 16, 92 and 109 change the LLR word at the engine's port
# while llr_valid is 0, so no proof of every output of the engine can pass.
# The miters show every other output of the engine unchanged under any
# inputs, and the pair proofs show, under the sequencer's schedule, the LLR
# word unchanged whenever llr_valid is 1 and the top's outputs unchanged,
# since the packers take the word only under its valid bit.
#
# Top mutants 12, 22, 90 and 94 change no output of the top: 90 and 94 by
# miters, 22 by the pair proofs of release 1.0 redone on 2.0, and 12 by the
# spread proofs, which show the saturating branch of the alpha store never
# taken, so that its word is the RTL's. Mutant 97 stays a survivor, see
# derivative-mutant-97.
derivative-mutant-proofs: derivative-sources
	rm -rf $(DERIVATIVE_MUTANT_OUT)/copies
	mkdir -p $(DERIVATIVE_MUTANT_OUT)/copies
	$(call derivative_mutant_seen,16)
	$(call derivative_mutant_seen,92)
	$(call derivative_mutant_seen,109)
	$(call derivative_mutant_bench,12)
	$(call derivative_mutant_bench,22)
	$(call derivative_mutant_bench,90)
	$(call derivative_mutant_bench,94)
	$(call derivative_mutant_bench,97)
	$(call derivative_proofs,$(DERIVATIVE_CONTROLS),$(DERIVATIVE_MUTANT_OUT)/controls,$(DERIVATIVE_MUTANT_OUT)/controls.txt,engine)
	$(call derivative_proofs,$(DERIVATIVE_TOP_MITERS),$(DERIVATIVE_MUTANT_OUT)/top,$(DERIVATIVE_MUTANT_OUT)/top.txt,3e)
	$(call derivative_proofs,$(DERIVATIVE_PAIRS),$(DERIVATIVE_MUTANT_OUT)/pairs,$(DERIVATIVE_MUTANT_OUT)/pairs.txt,pair)
	status=0; \
	for summary in controls:$(words $(DERIVATIVE_CONTROLS)) top:$(words $(DERIVATIVE_TOP_MITERS)) \
	               pairs:$(words $(DERIVATIVE_PAIRS)); do \
	  file=$(DERIVATIVE_MUTANT_OUT)/$${summary%%:*}.txt; \
	  test "$$(grep -c '^PASS' $$file)" -eq $${summary##*:} || \
	    { echo "FAIL  $$(grep -c '^PASS' $$file) of $${summary##*:} proofs in $$file passed"; status=1; }; \
	done; \
	exit $$status
	echo "PASS  engine mutants $(DERIVATIVE_ENGINE_MUTANTS): no output of the engine changes but the LLR word while llr_valid is 0, and no output of the top"
	echo "PASS  top mutants $(DERIVATIVE_TOP_PROVED): no output of the top changes"

# Mutant 97 adds reads of reliability macro 3 while nothing addresses it.
# The store is proved in steps. store_schedule shows, under the sequencer
# with the engines' ports free, that run and stall are never high together,
# that no neighbor read is in flight while the sequencer is stopped and not
# stalled, and that no engine read and write hit a macro together.
# store_last shows, with an engine fed by the sequencer, when packer 0
# flags a block's last words, and store_writes_0 to 2 when each packer
# writes a half and flags its last words, given packer 0's. store_drain
# takes that timing on the store's packer ports and shows, by induction,
# that no packer write hits a macro while the drain reads it. store_97
# takes the schedule and drain properties as assumptions and shows the
# store's outputs and macro pins of both copies alike, by signal
# correspondence.
DERIVATIVE_97_PROOFS := $(addprefix $(DERIVATIVE_MUTANT_CASES)/store/,store_schedule.pair store_last.pair \
                          store_writes_0.pair store_writes_1.pair store_writes_2.pair store_drain.pair store_97.pair)

derivative-mutant-97: PAIR_TIMEOUT_S = 1200
derivative-mutant-97: derivative-sources
	mkdir -p $(DERIVATIVE_MUTANT_OUT)
	$(call derivative_proofs,$(DERIVATIVE_97_PROOFS),$(DERIVATIVE_MUTANT_OUT)/mutant_97,$(DERIVATIVE_MUTANT_OUT)/mutant_97.txt,pair)
	test "$$(grep -c '^PASS' $(DERIVATIVE_MUTANT_OUT)/mutant_97.txt)" -eq $(words $(DERIVATIVE_97_PROOFS)) || \
	  { echo "FAIL  mutant 97: $$(grep -c '^PASS' $(DERIVATIVE_MUTANT_OUT)/mutant_97.txt) of $(words $(DERIVATIVE_97_PROOFS)) proofs passed"; exit 1; }
	echo "PASS  mutant 97: no output of the store changes under the sequencer's schedule and the engines' write timing"

# ============================================================================
# Self-tests
# ============================================================================

# With no mutant the engine's ports must agree. Each miter must find a
# mutant that changes an output, and each pair harness must end in a
# counterexample on a mutant that changes what it asserts. The schedule's
# new properties, the relaxed relation of mutant 109, the store's schedule,
# a packer that flags every word as last, one that writes a word to the
# other half and a drain whose last-word flags are free must each fail at
# their own assertion, and signal correspondence must leave a store whose
# macro 3 never reads undecided.
DERIVATIVE_HARNESS := $(DERIVATIVE_MUTANT_CASES)/engine_pair.sv

#   $(1) harness, $(2) text on the assertion's first line, with no quote,
#   comma or unbalanced parenthesis
harness_line = $$(grep -nF '$(2)' $(1) | head -n 1 | cut -d: -f1)

#   $(1) visible proof's name, $(2) text as for harness_line
define derivative_visible_at
	grep -q "^FAIL  $(1): .*assertion at $(notdir $(DERIVATIVE_HARNESS)):$(call harness_line,$(DERIVATIVE_HARNESS),$(2))," \
	  $(DERIVATIVE_MUTANT_OUT)/visible.txt || { echo "FAIL  $(1) did not fail at its own assertion"; exit 1; }
endef

#   $(1) settings file, $(2) name, $(3) level, $(4) what the mutant changes
define derivative_miter_visible
	if $(call derivative_mutant_proof,$(1),$(DERIVATIVE_MUTANT_OUT)/$(2),$(3)) > $(DERIVATIVE_MUTANT_OUT)/$(2).txt; then \
	  echo "FAIL  the miter passed $(4)"; exit 1; fi
	cat $(DERIVATIVE_MUTANT_OUT)/$(2).txt
	grep -q '^FAIL.*an output differs' $(DERIVATIVE_MUTANT_OUT)/$(2).txt
endef

derivative-mutant-proofs-selftest: derivative-sources
	mkdir -p $(DERIVATIVE_MUTANT_OUT)
	$(DERIVATIVE_MAKE) derivative-mutant-copy MUTANT_COPY=$(DERIVATIVE_MUTANT_OUT)/unmutated
	$(DERIVATIVE_MAKE) derivative-mutant-observe-run OBSERVE_RUN=$(DERIVATIVE_MUTANT_OUT)/unmutated \
	  | tee $(DERIVATIVE_MUTANT_OUT)/unmutated/observe.txt
	grep -q '^OBSERVE SAME' $(DERIVATIVE_MUTANT_OUT)/unmutated/observe.txt || \
	  { echo "FAIL  the engine's ports differ with no mutant applied"; exit 1; }
	$(call derivative_miter_visible,$(DERIVATIVE_MUTANT_CASES)/visible/controls_visible.proof,controls_visible,engine,an engine whose window bit is changed)
	$(call derivative_miter_visible,tests/cases/mutant_visible/side.proof,side_visible,3e,a sample buffer whose side pipeline is stuck)
	$(call derivative_proofs,$(DERIVATIVE_VISIBLE),$(DERIVATIVE_MUTANT_OUT)/visible,$(DERIVATIVE_MUTANT_OUT)/visible.txt,pair)
	test "$$(grep -c '^FAIL.*: counterexample, assertion at' $(DERIVATIVE_MUTANT_OUT)/visible.txt)" -eq $(words $(DERIVATIVE_VISIBLE)) || \
	  { echo "FAIL  $$(grep -c '^FAIL.*: counterexample' $(DERIVATIVE_MUTANT_OUT)/visible.txt) of $(words $(DERIVATIVE_VISIBLE)) visible mutants were found different"; exit 1; }
	$(call derivative_visible_at,schedule_entry_visible,u_engine.u_reversal.read && u_engine.u_reversal.address)
	$(call derivative_visible_at,schedule_reading_visible,u_engine.u_alpha_store.reading_q || alpha_full)
	$(call derivative_visible_at,schedule_select_visible,llr_step_taken && alpha_extra[u_engine)
	$(call derivative_visible_at,engine_109_visible,entry_stale || a.u_reversal.g_entry)
	grep -q "^FAIL  store_schedule_visible: .*assertion at store_pair.sv:$(call harness_line,$(DERIVATIVE_MUTANT_CASES)/store_pair.sv,run || stall || )," \
	  $(DERIVATIVE_MUTANT_OUT)/visible.txt || { echo "FAIL  store_schedule_visible did not fail at its own assertion"; exit 1; }
	grep -q "^FAIL  store_last_visible: .*assertion at store_drain.sv:$$(grep -nF 'LAST_WRITE_TIMED(last_write' $(DERIVATIVE_MUTANT_CASES)/store_drain.sv | head -n 1 | cut -d: -f1)," \
	  $(DERIVATIVE_MUTANT_OUT)/visible.txt || { echo "FAIL  store_last_visible did not fail at its own assertion"; exit 1; }
	grep -q "^FAIL  store_writes_visible: .*assertion at store_drain.sv:$$(grep -nF 'WRITE_HALF(hits, d) ||' $(DERIVATIVE_MUTANT_CASES)/store_drain.sv | head -n 1 | cut -d: -f1)," \
	  $(DERIVATIVE_MUTANT_OUT)/visible.txt || { echo "FAIL  store_writes_visible did not fail at its own assertion"; exit 1; }
	grep -q "^FAIL  store_drain_visible: .*assertion at store_drain.sv:$(call harness_line,$(DERIVATIVE_MUTANT_CASES)/store_drain.sv,u_store.drain_req && u_store.drain_half)," \
	  $(DERIVATIVE_MUTANT_OUT)/visible.txt || { echo "FAIL  store_drain_visible did not fail at its own assertion"; exit 1; }
	if $(call derivative_pair_proof,$(DERIVATIVE_MUTANT_CASES)/store/store_97_bad.pair,$(DERIVATIVE_MUTANT_OUT)/store_97_bad) \
	     > $(DERIVATIVE_MUTANT_OUT)/store_97_bad.txt; then \
	  echo "FAIL  signal correspondence proved a store whose macro 3 never reads"; exit 1; fi
	cat $(DERIVATIVE_MUTANT_OUT)/store_97_bad.txt
	grep -q '^FAIL  store_97_bad: .*undecided' $(DERIVATIVE_MUTANT_OUT)/store_97_bad.txt
	echo "PASS  both miters find their visible mutants, and each of the $(words $(DERIVATIVE_VISIBLE)) pair harnesses its own"
