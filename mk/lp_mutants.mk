# ----------------------------------------------------------------------------
# lp_mutants.mk
# Proofs of release 2.1's surviving mutants
# ----------------------------------------------------------------------------

# Read after lp.mk and derivative_mutants.mk. Release 2.1 changes only the
# branch-metric lane, and its draws leave release 2.0's survivors, some under
# other numbers. 2.0's proof settings, harnesses and patches are proved
# again on the 2.1 copy (make lp-sources), with the lane pair and every
# other lemma that the survivors' proofs rest on.
LP_MUTANT_RTL     = $(LP_BUILD)/rtl
LP_MUTANT_OUT     = $(shell readlink -m $(LP_BUILD))/checks/mutants
LP_BENCH_DESIGN  := derivative/design_3e_lp.json
LP_BENCH_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_BENCH_DESIGN)"))["files"]))' 2>/dev/null)
LP_ENGINE_FILES  := $(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("derivative/design_engine_lp.json"))["files"]))' 2>/dev/null))

# Survivors of 2.1's draws, with the 2.0 patches that make the same change.
# Engine mutant 21 is 2.0's engine mutant 16, and top mutant 20 is 2.0's
# top mutant 22.
LP_ENGINE_MUTANTS := 21 92 109
LP_TOP_MUTANTS    := 12 20 90 94 97
lp_engine_patch_21 := $(DERIVATIVE_MUTANT_CASES)/mutant_16.patch
lp_top_patch_20    := $(DERIVATIVE_MUTANT_CASES)/mutant_22.patch
lp_top_patch_90    := tests/cases/mutants/mutant_90.patch
lp_top_patch_94    := tests/cases/mutants/mutant_95.patch
lp_patch            = $(or $(lp_$(1)_patch_$(2)),$(DERIVATIVE_MUTANT_CASES)/mutant_$(2).patch)

LP_CONTROLS   := $(foreach number,16 92 109,$(DERIVATIVE_MUTANT_CASES)/controls_$(number).proof)
LP_TOP_MITERS := $(DERIVATIVE_MUTANT_CASES)/mutant_90.proof $(DERIVATIVE_MUTANT_CASES)/mutant_94.proof
LP_PAIRS      := $(sort $(wildcard $(DERIVATIVE_MUTANT_CASES)/pairs/*.pair))
LP_VISIBLE    := $(sort $(wildcard $(DERIVATIVE_MUTANT_CASES)/visible/*.pair))
LP_97_PROOFS  := $(addprefix $(DERIVATIVE_MUTANT_CASES)/store/,store_schedule.pair store_last.pair \
                   store_writes_0.pair store_writes_1.pair store_writes_2.pair store_drain.pair store_97.pair)

.PHONY: lp-mutant-proofs lp-mutant-97 lp-mutant-proofs-selftest lp-mutant-copy lp-mutant-bench-run \
        lp-mutant-observe-run ci-lp-engine ci-lp-top ci-lp-mutants

# ============================================================================
# Proof runners
# ============================================================================

#   $(1) settings file, $(2) working folder, $(3) level (engine_lp or 3e_lp)
lp_mutant_proof = python3 scripts/mutant_proof.py $(1) --work $(2) --design derivative/design_$(3).json \
                    --rtl $(LP_MUTANT_RTL) --model tb/models/ICGx2_ASAP7_75t_L.sv --timeout $(MUTANT_TIMEOUT_S)

lp_pair_proof = python3 scripts/pair_proof.py $(1) --work $(2) --rtl $(LP_MUTANT_RTL) \
                  --model tb/models/ICGx2_ASAP7_75t_L.sv --timeout $(PAIR_TIMEOUT_S)

# Proofs side by side, $(DERIVATIVE_THREADS) at a time, each printing one
# line into its own file. The last lines are gathered in the list's order.
#   $(1) settings files, $(2) working folder, $(3) summary file, $(4) level
#   of a miter (engine_lp or 3e_lp), or pair
define lp_proofs
	test -n "$(1)" || { echo "FAIL  no proof settings found"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)
	printf '%s\n' $(1) | xargs -P $(DERIVATIVE_THREADS) -I{} sh -c \
	  'name=$$(basename {} | sed "s/\.[a-z]*$$//"); \
	   $(if $(filter pair,$(4)),$(call lp_pair_proof,{},$(2)/$$name),$(call lp_mutant_proof,{},$(2)/$$name,$(4))) \
	     > $(2)/$$name.txt 2>&1' || true
	for settings in $(1); do \
	  name=$$(basename $$settings | sed 's/\.[a-z]*$$//'); \
	  test -s $(2)/$$name.txt || echo "FAIL  $$name: the proof printed nothing" > $(2)/$$name.txt; \
	  tail -n 1 $(2)/$$name.txt; \
	done | tee $(3)
endef

#   $(1) summary file, $(2) number of proofs, $(3) what they show
define lp_all_passed
	test "$$(grep -c '^PASS' $(1))" -eq $(2) || \
	  { echo "FAIL  $$(grep -c '^PASS' $(1)) of $(2) proofs in $(1) passed"; exit 1; }
	echo "PASS  $(3)"
endef

# ============================================================================
# Mutated copies, the locked bench and the engine's ports
# ============================================================================

# A copy of the 2.1 sources with one mutant applied
MUTANT_COPY  ?=
MUTANT_PATCH ?=

lp-mutant-copy:
	rm -rf $(MUTANT_COPY)
	mkdir -p $(MUTANT_COPY)
	cp -r $(LP_MUTANT_RTL) $(MUTANT_COPY)/rtl
	$(if $(MUTANT_PATCH),patch -s -d $(MUTANT_COPY)/rtl -p2 --fuzz=0 --no-backup-if-mismatch < $(MUTANT_PATCH))

# Every run of the top's design description, as the sign-off command runs
# them, on the copy in MUTANT_COPY. A run passes when the simulator exits 0
# and the last line is BENCH PASS.
lp-mutant-bench-run:
	test -d $(MUTANT_COPY)/rtl || { echo "FAIL  no mutated copy in $(MUTANT_COPY)"; exit 1; }
	rm -rf $(MUTANT_COPY)/bench
	mkdir -p $(MUTANT_COPY)/bench
	printf '%s\n' $(patsubst $(LP_MUTANT_RTL)/%,$(MUTANT_COPY)/rtl/%,$(LP_BENCH_RTL)) $(DERIVATIVE_MODELS) \
	  $(LP_BUILD)/tb/gonzalesa_det_tb.sv > $(MUTANT_COPY)/bench/files.f
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  period = design["clocks"][0]["period_ns"]; \
	  [print(args.lstrip("+").replace(" +", ",") + "|" + args + f" +period_ns={period}") \
	   for args in design["bench"]["plusargs"]]' $(LP_BENCH_DESIGN) > $(MUTANT_COPY)/bench/runs.txt
	while IFS='|' read -r name args; do \
	  status=0; \
	  $(call sim_run,$(MUTANT_COPY)/bench/files.f,gonzalesa_det_tb,$(MUTANT_COPY)/bench/$$name.log,$$args) || status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(MUTANT_COPY)/bench/$$name.log)" = "BENCH PASS" ] && \
	     ! grep -q 'BENCH FAIL' $(MUTANT_COPY)/bench/$$name.log; then verdict=PASS; else verdict=FAIL; fi; \
	  printf '%-4s  %-20s exit %d\n' $$verdict $$name $$status; \
	done < $(MUTANT_COPY)/bench/runs.txt | tee $(MUTANT_COPY)/bench/summary.txt
	test "$$(grep -c '^PASS' $(MUTANT_COPY)/bench/summary.txt)" -eq "$$(wc -l < $(MUTANT_COPY)/bench/runs.txt)"

# The 2.1 engine beside the copy's engine, renamed gm_, driven as the
# sequencer drives it (observe_tb.sv of release 2.0)
lp-mutant-observe-run:
	test -d $(MUTANT_COPY)/rtl || { echo "FAIL  no mutated copy in $(MUTANT_COPY)"; exit 1; }
	rm -rf $(MUTANT_COPY)/renamed
	cp -r $(MUTANT_COPY)/rtl $(MUTANT_COPY)/renamed
	sed -i 's/\bgd_/gm_/g' $(MUTANT_COPY)/renamed/*.sv
	printf '%s\n' $(DERIVATIVE_MODELS) $(addprefix $(LP_MUTANT_RTL)/,$(LP_ENGINE_FILES)) \
	  $(addprefix $(MUTANT_COPY)/renamed/,$(LP_ENGINE_FILES)) $(DERIVATIVE_MUTANT_CASES)/observe_tb.sv > $(MUTANT_COPY)/observe.f
	$(call sim_run,$(MUTANT_COPY)/observe.f,observe_tb,$(MUTANT_COPY)/observe.log,)
	grep -E '^(time|llr_value)' $(MUTANT_COPY)/observe.log | sed 's/^/    /'
	grep -E '^OBSERVE' $(MUTANT_COPY)/observe.log

# Each mutated copy must pass every run of the locked bench, as in the
# sign-off draw.
#   $(1) level (engine or top), $(2) mutant number
define lp_mutant_bench
	$(MAKE) --no-print-directory lp-mutant-copy MUTANT_COPY=$(LP_MUTANT_OUT)/copies/$(1)_$(2) \
	  MUTANT_PATCH=$(call lp_patch,$(1),$(2))
	$(MAKE) --no-print-directory lp-mutant-bench-run MUTANT_COPY=$(LP_MUTANT_OUT)/copies/$(1)_$(2) \
	  > $(LP_MUTANT_OUT)/copies/$(1)_$(2)/bench.log 2>&1 || \
	  { echo "FAIL  $(1) mutant $(2): the locked bench fails the copy, see $(LP_MUTANT_OUT)/copies/$(1)_$(2)/bench.log"; exit 1; }
	echo "$(1) mutant $(2): $$(grep -c '^PASS' $(LP_MUTANT_OUT)/copies/$(1)_$(2)/bench/summary.txt) bench runs pass"
endef

# An engine mutant must also show at the engine's ports, in the LLR word
# alone.
#   $(1) mutant number
define lp_mutant_seen
	$(call lp_mutant_bench,engine,$(1))
	$(MAKE) --no-print-directory lp-mutant-observe-run MUTANT_COPY=$(LP_MUTANT_OUT)/copies/engine_$(1) \
	  | tee $(LP_MUTANT_OUT)/copies/engine_$(1)/observe.txt
	grep -q '^OBSERVE DIFFERENT' $(LP_MUTANT_OUT)/copies/engine_$(1)/observe.txt || \
	  { echo "FAIL  engine mutant $(1): the engine's ports did not show it as the LLR word alone"; exit 1; }
endef

# ============================================================================
# Proofs of both levels
# ============================================================================

# Engine mutants 21, 92 and 109 change the LLR word at the engine's port
# while llr_valid is 0. The miters show every other output of the engine
# unchanged under any inputs, and the pair proofs show, under the
# sequencer's schedule, the LLR word unchanged whenever llr_valid is 1 and
# the top's outputs unchanged. The lane pair, which the engine pairs take as
# an assumption, is proved on the narrowed lane.
#
# Top mutants 12, 20, 90 and 94 change no output of the top: 90 and 94 by
# miters, 20 by the pair proofs, and 12 by the spread proofs, which show the
# saturating branch of the alpha store never taken. Mutant 97 has a target
# of its own, lp-mutant-97.
lp-mutant-proofs: lp-sources
	rm -rf $(LP_MUTANT_OUT)/copies
	mkdir -p $(LP_MUTANT_OUT)/copies
	$(call lp_mutant_seen,21)
	$(call lp_mutant_seen,92)
	$(call lp_mutant_seen,109)
	$(call lp_mutant_bench,top,12)
	$(call lp_mutant_bench,top,20)
	$(call lp_mutant_bench,top,90)
	$(call lp_mutant_bench,top,94)
	$(call lp_mutant_bench,top,97)
	$(call lp_proofs,$(LP_CONTROLS),$(LP_MUTANT_OUT)/controls,$(LP_MUTANT_OUT)/controls.txt,engine_lp)
	$(call lp_proofs,$(LP_TOP_MITERS),$(LP_MUTANT_OUT)/top,$(LP_MUTANT_OUT)/top.txt,3e_lp)
	$(call lp_proofs,$(LP_PAIRS),$(LP_MUTANT_OUT)/pairs,$(LP_MUTANT_OUT)/pairs.txt,pair)
	status=0; \
	for summary in controls:$(words $(LP_CONTROLS)) top:$(words $(LP_TOP_MITERS)) pairs:$(words $(LP_PAIRS)); do \
	  file=$(LP_MUTANT_OUT)/$${summary%%:*}.txt; \
	  test "$$(grep -c '^PASS' $$file)" -eq $${summary##*:} || \
	    { echo "FAIL  $$(grep -c '^PASS' $$file) of $${summary##*:} proofs in $$file passed"; status=1; }; \
	done; \
	exit $$status
	echo "PASS  engine mutants $(LP_ENGINE_MUTANTS): no output of the engine changes but the LLR word while llr_valid is 0, and no output of the top"
	echo "PASS  top mutants $(filter-out 97,$(LP_TOP_MUTANTS)): no output of the top changes"

# Mutant 97 adds reads of reliability macro 3 while nothing addresses it.
# The store's schedule, last-word, write and drain properties are proved
# on the 2.1 top, and store_97 takes them as assumptions to show the
# store's outputs and macro pins of both copies alike.
lp-mutant-97: PAIR_TIMEOUT_S = 1200
lp-mutant-97: lp-sources
	mkdir -p $(LP_MUTANT_OUT)
	$(call lp_proofs,$(LP_97_PROOFS),$(LP_MUTANT_OUT)/mutant_97,$(LP_MUTANT_OUT)/mutant_97.txt,pair)
	$(call lp_all_passed,$(LP_MUTANT_OUT)/mutant_97.txt,$(words $(LP_97_PROOFS)),mutant 97: no output of the store changes under the sequencer's schedule and the engines' write timing)

# ============================================================================
# Self-tests
# ============================================================================

# On the 2.1 copy, the locked bench must fail a copy whose second and third
# engines take each other's samples, the engine's ports must agree with no
# mutant, each miter must find a mutant that changes an output, each pair
# harness must end in a counterexample at its own assertion, and signal
# correspondence must leave a store whose macro 3 never reads undecided.
#   $(1) visible proof's name, $(2) harness, $(3) text on the assertion's
#   first line, as for harness_line
define lp_visible_at
	grep -q "^FAIL  $(1): .*assertion at $(notdir $(2)):$(call harness_line,$(2),$(3))," $(LP_MUTANT_OUT)/visible.txt || \
	  { echo "FAIL  $(1) did not fail at its own assertion"; exit 1; }
endef

#   $(1) settings file, $(2) name, $(3) level, $(4) what the mutant changes
define lp_miter_visible
	if $(call lp_mutant_proof,$(1),$(LP_MUTANT_OUT)/$(2),$(3)) > $(LP_MUTANT_OUT)/$(2).txt; then \
	  echo "FAIL  the miter passed $(4)"; exit 1; fi
	cat $(LP_MUTANT_OUT)/$(2).txt
	grep -q '^FAIL.*an output differs' $(LP_MUTANT_OUT)/$(2).txt
endef

LP_STORE_DRAIN := $(DERIVATIVE_MUTANT_CASES)/store_drain.sv

lp-mutant-proofs-selftest: lp-sources
	mkdir -p $(LP_MUTANT_OUT)
	$(MAKE) --no-print-directory lp-mutant-copy MUTANT_COPY=$(LP_MUTANT_OUT)/bench_bad \
	  MUTANT_PATCH=tests/cases/derivative_equiv_bad/engine_samples.patch
	if $(MAKE) --no-print-directory lp-mutant-bench-run MUTANT_COPY=$(LP_MUTANT_OUT)/bench_bad \
	     > $(LP_MUTANT_OUT)/bench_bad/bench.log 2>&1; then \
	  echo "FAIL  the locked bench passed the copy with two engines' samples exchanged"; exit 1; fi
	grep -q '^FAIL  test=workload ' $(LP_MUTANT_OUT)/bench_bad/bench/summary.txt
	$(MAKE) --no-print-directory lp-mutant-copy MUTANT_COPY=$(LP_MUTANT_OUT)/unmutated
	$(MAKE) --no-print-directory lp-mutant-observe-run MUTANT_COPY=$(LP_MUTANT_OUT)/unmutated \
	  | tee $(LP_MUTANT_OUT)/unmutated/observe.txt
	grep -q '^OBSERVE SAME' $(LP_MUTANT_OUT)/unmutated/observe.txt || \
	  { echo "FAIL  the engine's ports differ with no mutant applied"; exit 1; }
	$(call lp_miter_visible,$(DERIVATIVE_MUTANT_CASES)/visible/controls_visible.proof,controls_visible,engine_lp,an engine whose window bit is changed)
	$(call lp_miter_visible,tests/cases/mutant_visible/side.proof,side_visible,3e_lp,a sample buffer whose side pipeline is stuck)
	$(call lp_proofs,$(LP_VISIBLE),$(LP_MUTANT_OUT)/visible,$(LP_MUTANT_OUT)/visible.txt,pair)
	test "$$(grep -c '^FAIL.*: counterexample, assertion at' $(LP_MUTANT_OUT)/visible.txt)" -eq $(words $(LP_VISIBLE)) || \
	  { echo "FAIL  $$(grep -c '^FAIL.*: counterexample' $(LP_MUTANT_OUT)/visible.txt) of $(words $(LP_VISIBLE)) visible mutants were found different"; exit 1; }
	$(call lp_visible_at,lane_visible,$(DERIVATIVE_MUTANT_CASES)/lane_pair.sv,a.distance_upper_q[i] == b.distance_upper_q[i])
	$(call lp_visible_at,schedule_entry_visible,$(DERIVATIVE_HARNESS),u_engine.u_reversal.read && u_engine.u_reversal.address)
	$(call lp_visible_at,schedule_reading_visible,$(DERIVATIVE_HARNESS),u_engine.u_alpha_store.reading_q || alpha_full)
	$(call lp_visible_at,schedule_select_visible,$(DERIVATIVE_HARNESS),llr_step_taken && alpha_extra[u_engine)
	$(call lp_visible_at,engine_109_visible,$(DERIVATIVE_HARNESS),entry_stale || a.u_reversal.g_entry)
	$(call lp_visible_at,store_schedule_visible,$(DERIVATIVE_MUTANT_CASES)/store_pair.sv,run || stall || )
	grep -q "^FAIL  store_last_visible: .*assertion at store_drain.sv:$$(grep -nF 'LAST_WRITE_TIMED(last_write' $(LP_STORE_DRAIN) | head -n 1 | cut -d: -f1)," \
	  $(LP_MUTANT_OUT)/visible.txt || { echo "FAIL  store_last_visible did not fail at its own assertion"; exit 1; }
	grep -q "^FAIL  store_writes_visible: .*assertion at store_drain.sv:$$(grep -nF 'WRITE_HALF(hits, d) ||' $(LP_STORE_DRAIN) | head -n 1 | cut -d: -f1)," \
	  $(LP_MUTANT_OUT)/visible.txt || { echo "FAIL  store_writes_visible did not fail at its own assertion"; exit 1; }
	$(call lp_visible_at,store_drain_visible,$(LP_STORE_DRAIN),u_store.drain_req && u_store.drain_half)
	if $(call lp_pair_proof,$(DERIVATIVE_MUTANT_CASES)/store/store_97_bad.pair,$(LP_MUTANT_OUT)/store_97_bad) \
	     > $(LP_MUTANT_OUT)/store_97_bad.txt; then \
	  echo "FAIL  signal correspondence proved a store whose macro 3 never reads"; exit 1; fi
	cat $(LP_MUTANT_OUT)/store_97_bad.txt
	grep -q '^FAIL  store_97_bad: .*undecided' $(LP_MUTANT_OUT)/store_97_bad.txt
	echo "PASS  both miters find their visible mutants on release 2.1, and each of the $(words $(LP_VISIBLE)) pair harnesses its own"

# ============================================================================
# Continuous integration
# ============================================================================

# Both 2.1 levels' sources, bench, coverage and mutants, and the proofs of
# their surviving mutants with the tests of those proofs
ci-lp-engine: lp-sources
	signoff run $(ENGINE_LP_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_OUT)/lp_engine

ci-lp-top: lp-sources
	signoff run $(TOP3E_LP_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_OUT)/lp_top3e

ci-lp-mutants: lp-mutant-proofs lp-mutant-97 lp-mutant-proofs-selftest
