# ----------------------------------------------------------------------------
# derivative_checks.mk
# Function, equivalence and scan checks of release 2.0
# ----------------------------------------------------------------------------

# Read after derivative.mk, whose folders and level makes these rules use.
# The checks run one at a time on DERIVATIVE_THREADS threads, beside the
# layouts. The equivalence checker refuses paths through symbolic links, so
# the working folders are the real ones behind build/.
DERIVATIVE_THREADS ?= 3
DERIVATIVE_CHECKS   = $(shell readlink -m $(DERIVATIVE_BUILD))/checks
DERIVATIVE_DESIGN  := derivative/design_3e.json
DERIVATIVE_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DERIVATIVE_DESIGN)"))["files"]))' 2>/dev/null)
DERIVATIVE_TB      := $(DERIVATIVE_BUILD)/tb

# Thread counts of the tools, on every make that these rules start
DERIVATIVE_LIMITS   = CHECK_THREADS=$(DERIVATIVE_THREADS) SIM_BUILD_THREADS=$(DERIVATIVE_THREADS) \
                      DERIVATIVE_CHECKS=$(DERIVATIVE_CHECKS)
DERIVATIVE_MAKE     = $(MAKE) --no-print-directory $(DERIVATIVE_LIMITS)

.PHONY: derivative-checks derivative-selftests \
        derivative-equiv-1v1 derivative-equiv-1v1-selftest derivative-rtl-pair derivative-rtl-pairs \
        derivative-bench derivative-bench-selftest derivative-bench-run \
        derivative-eqcheck-engine derivative-eqcheck-engine-selftest \
        derivative-capture-engine derivative-capture-engine-selftest \
        derivative-eqcheck-top derivative-eqcheck-top-selftest \
        derivative-capture-top derivative-capture-top-selftest \
        derivative-level-proof derivative-level-rewired \
        derivative-scan-shift derivative-scan-selftest derivative-scan-standin derivative-scan-run \
        derivative-xcheck derivative-xcheck-selftest

derivative-checks: derivative-equiv-1v1 derivative-bench derivative-eqcheck-engine derivative-capture-engine \
                   derivative-eqcheck-top derivative-capture-top derivative-scan-shift derivative-xcheck \
                   derivative-mutant-proofs derivative-mutant-97

derivative-selftests: derivative-equiv-1v1-selftest derivative-bench-selftest \
                      derivative-eqcheck-engine-selftest derivative-capture-engine-selftest \
                      derivative-eqcheck-top-selftest derivative-capture-top-selftest \
                      derivative-scan-selftest derivative-scan-standin derivative-xcheck-selftest \
                      derivative-mutant-proofs-selftest

# ============================================================================
# The three-engine RTL against release 1.1
# ============================================================================

# Release 2.0 must do what release 1.1 does with NUM_ENGINES at 3. Three
# proofs compare them register by register from the first clock, with every
# input free and the scan outputs compared: each RTL read as the reference
# against the other written as gates, and both written as gates. The gates
# lack registers that nothing reads, and while these stand in the reference
# alone the checker leaves a difference undecided (exit 2), so the last
# proof is the one that answers a difference with exit 1. The 2.0 top keeps
# its own default engine count.
PAIR_WORK            ?=
PAIR_FORM            ?= words
PAIR_REFERENCE       ?=
PAIR_REFERENCE_COUNT ?=
PAIR_GATES           ?=
PAIR_GATES_COUNT     ?=
PAIRS_WORK           ?=
PAIRS_RTL            ?=

derivative-rtl-pair:
	rm -rf $(PAIR_WORK)
	mkdir -p $(PAIR_WORK)/in
	$(call design_reference,$(PAIR_WORK)/in/ref.v,$(PAIR_WORK)/in/findings.txt,$(PAIR_WORK)/reference.log,$(abspath $(PAIR_REFERENCE)),gonzalesa_det,$(PAIR_REFERENCE_COUNT),)
	$(if $(filter gates,$(PAIR_FORM)),$(call gates_dump,$(PAIR_WORK)/reference.gates.v,$(PAIR_WORK)/reference_gates.log,gonzalesa_det,$(PAIR_REFERENCE_COUNT),$(abspath $(PAIR_REFERENCE))))
	$(call gates_dump,$(PAIR_WORK)/candidate.gates.v,$(PAIR_WORK)/candidate_gates.log,gonzalesa_det,$(PAIR_GATES_COUNT),$(abspath $(PAIR_GATES)))
	$(call rtl_pair_prepare,$(PAIR_WORK),$(PAIR_WORK)/candidate.gates.v,$(if $(filter gates,$(PAIR_FORM)),$(PAIR_WORK)/reference.gates.v))
	start=$$(date +%s); status=0; \
	( $(call equiv_run,$(PAIR_WORK),$(PAIR_WORK)/run.log) ) || status=$$?; \
	$(call equiv_verdict,$(PAIR_WORK)/run.log) || echo "FAIL  no verdict in $(PAIR_WORK)/run.log"; \
	echo "$(notdir $(PAIR_WORK)): exit $$status after $$(( $$(date +%s) - start )) s" | tee $(PAIR_WORK)/summary.txt; \
	exit $$status

# All three proofs run, and each must pass.
derivative-rtl-pairs:
	rm -rf $(PAIRS_WORK)
	mkdir -p $(PAIRS_WORK)
	status=0; \
	$(DERIVATIVE_MAKE) derivative-rtl-pair PAIR_WORK=$(PAIRS_WORK)/release_1v1_reference PAIR_FORM=words \
	  PAIR_REFERENCE="$(ERASURE_RTL)" PAIR_REFERENCE_COUNT=3 PAIR_GATES="$(PAIRS_RTL)" PAIR_GATES_COUNT= || status=1; \
	$(DERIVATIVE_MAKE) derivative-rtl-pair PAIR_WORK=$(PAIRS_WORK)/release_2v0_reference PAIR_FORM=words \
	  PAIR_REFERENCE="$(PAIRS_RTL)" PAIR_REFERENCE_COUNT= PAIR_GATES="$(ERASURE_RTL)" PAIR_GATES_COUNT=3 || status=1; \
	$(DERIVATIVE_MAKE) derivative-rtl-pair PAIR_WORK=$(PAIRS_WORK)/both_as_gates PAIR_FORM=gates \
	  PAIR_REFERENCE="$(ERASURE_RTL)" PAIR_REFERENCE_COUNT=3 PAIR_GATES="$(PAIRS_RTL)" PAIR_GATES_COUNT= || status=1; \
	cat $(PAIRS_WORK)/*/summary.txt > $(PAIRS_WORK)/summary.txt; \
	exit $$status

EQUIV_1V1 = $(DERIVATIVE_CHECKS)/equiv_1v1

derivative-equiv-1v1: erasure-sources derivative-sources
	$(DERIVATIVE_MAKE) derivative-rtl-pairs PAIRS_WORK=$(EQUIV_1V1)/proofs PAIRS_RTL="$(DERIVATIVE_RTL)"
	cat $(EQUIV_1V1)/proofs/summary.txt
	echo "PASS  the three-engine RTL equals release 1.1 at NUM_ENGINES 3"

# A copy whose second and third engines take each other's samples must be
# found different (exit 1) by the proof of both as gates.
derivative-equiv-1v1-selftest: erasure-sources derivative-sources
	rm -rf $(EQUIV_1V1)/engine_samples
	mkdir -p $(EQUIV_1V1)/engine_samples
	cp -r $(DERIVATIVE_BUILD)/rtl $(EQUIV_1V1)/engine_samples/rtl
	patch -s -d $(EQUIV_1V1)/engine_samples -p1 --no-backup-if-mismatch < tests/cases/derivative_equiv_bad/engine_samples.patch
	if $(DERIVATIVE_MAKE) derivative-rtl-pairs PAIRS_WORK=$(EQUIV_1V1)/engine_samples/proofs \
	     PAIRS_RTL="$(patsubst $(DERIVATIVE_BUILD)/%,$(EQUIV_1V1)/engine_samples/%,$(DERIVATIVE_RTL))" \
	     > $(EQUIV_1V1)/engine_samples/make.log 2>&1; then \
	  echo "FAIL  the copy with two engines' samples exchanged passed"; exit 1; fi
	cat $(EQUIV_1V1)/engine_samples/proofs/summary.txt
	grep -q '^both_as_gates: exit 1 after' $(EQUIV_1V1)/engine_samples/proofs/summary.txt || \
	  { echo "FAIL  the copy with two engines' samples exchanged was not found different"; exit 1; }
	echo "PASS  the proofs find the copy with two engines' samples exchanged different"

# ============================================================================
# Locked testbench on the three-engine RTL
# ============================================================================

# Every run of the design description, as the sign-off command runs them:
# from the project's root, with the first clock's period added last. A run
# passes when the simulator exits 0 and the last line is BENCH PASS.
DERIVATIVE_MODELS  := tb/models/fakeram_256x64.sv tb/models/ICGx2_ASAP7_75t_L.sv
BENCH_RUN          ?=
BENCH_RTL          ?=

derivative-bench-run:
	rm -rf $(BENCH_RUN)
	mkdir -p $(BENCH_RUN)
	printf '%s\n' $(BENCH_RTL) $(DERIVATIVE_MODELS) $(DERIVATIVE_TB)/gonzalesa_det_tb.sv > $(BENCH_RUN)/files.f
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  period = design["clocks"][0]["period_ns"]; \
	  [print(args.lstrip("+").replace(" +", ",") + "|" + args + f" +period_ns={period}") \
	   for args in design["bench"]["plusargs"]]' $(DERIVATIVE_DESIGN) > $(BENCH_RUN)/runs.txt
	while IFS='|' read -r name args; do \
	  start=$$(date +%s%N); status=0; \
	  $(call sim_run,$(BENCH_RUN)/files.f,gonzalesa_det_tb,$(BENCH_RUN)/$$name.log,$$args) || status=$$?; \
	  elapsed_ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(BENCH_RUN)/$$name.log)" = "BENCH PASS" ] && \
	     ! grep -q 'BENCH FAIL' $(BENCH_RUN)/$$name.log; then verdict=PASS; else verdict=FAIL; fi; \
	  printf '%-4s  %-20s exit %d after %d.%03d s\n' $$verdict $$name $$status $$((elapsed_ms / 1000)) $$((elapsed_ms % 1000)); \
	done < $(BENCH_RUN)/runs.txt | tee $(BENCH_RUN)/summary.txt
	grep -h '^throughput\|^FIGURE' $(BENCH_RUN)/test=workload.log | tee -a $(BENCH_RUN)/summary.txt
	test "$$(grep -c '^PASS' $(BENCH_RUN)/summary.txt)" -eq "$$(wc -l < $(BENCH_RUN)/runs.txt)" || \
	  { echo "FAIL  $$(grep -c '^FAIL' $(BENCH_RUN)/summary.txt) of $$(wc -l < $(BENCH_RUN)/runs.txt) runs failed"; exit 1; }

derivative-bench: derivative-sources
	$(DERIVATIVE_MAKE) derivative-bench-run BENCH_RUN=$(DERIVATIVE_CHECKS)/bench BENCH_RTL="$(DERIVATIVE_RTL)"
	grep -q '^FIGURE throughput_pct 100.00$$' $(DERIVATIVE_CHECKS)/bench/summary.txt || \
	  { echo "FAIL  the workload is below 4.5 bits per cycle"; exit 1; }
	echo "PASS  every run of the testbench on the three-engine RTL, at 4.5 bits per cycle"

# The copy with two engines' samples exchanged must fail the workload on
# its LLRs.
derivative-bench-selftest: derivative-sources
	rm -rf $(DERIVATIVE_CHECKS)/bench_bad
	mkdir -p $(DERIVATIVE_CHECKS)/bench_bad
	cp -r $(DERIVATIVE_BUILD)/rtl $(DERIVATIVE_CHECKS)/bench_bad/rtl
	patch -s -d $(DERIVATIVE_CHECKS)/bench_bad -p1 --no-backup-if-mismatch < tests/cases/derivative_equiv_bad/engine_samples.patch
	if $(DERIVATIVE_MAKE) derivative-bench-run BENCH_RUN=$(DERIVATIVE_CHECKS)/bench_bad/runs \
	     BENCH_RTL="$(patsubst $(DERIVATIVE_BUILD)/%,$(DERIVATIVE_CHECKS)/bench_bad/%,$(DERIVATIVE_RTL))" \
	     > $(DERIVATIVE_CHECKS)/bench_bad/make.log 2>&1; then \
	  echo "FAIL  the testbench passed the copy with two engines' samples exchanged"; exit 1; fi
	grep -q '^FAIL  test=workload ' $(DERIVATIVE_CHECKS)/bench_bad/runs/summary.txt
	grep -m 1 'mismatch' $(DERIVATIVE_CHECKS)/bench_bad/runs/test=workload.log
	echo "PASS  the testbench fails the copy with two engines' samples exchanged"

# ============================================================================
# Netlist of each level against its RTL
# ============================================================================

# These rules run in the make of one level (engine or top), whose settings
# give the RTL, constraints, synthesis netlist and hardened blocks. The
# synthesis is run again with its stages kept, and must rebuild the level's
# netlist byte for byte before the stages guide a proof.
LEVEL_WORK    ?=
LEVEL_NETLIST ?=
LEVEL_SYNTH   ?= $(NETLIST)
LEVEL_CLOCKS  ?= clk
LEVEL_HOLD    ?= scan_en=0
LEVEL_TIES    ?=
LEVEL_FROM    ?=
LEVEL_REWIRE  ?=
LEVEL_EXPECT  ?= 1

#   $(1) working folder, $(2) the level's synthesis netlist
define level_inputs
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/synth
	SYNTH_TOP=$(DESIGN_TOP) NUM_ENGINES=$(NUM_ENGINES) SYNTH_THREADS=$(CHECK_THREADS) \
	SYNTH_FILES="$(abspath $(RTL_FILES))" SYNTH_SDC=$(SDC) SYNTH_NETLIST=$(1)/synth/$(DESIGN_TOP).v \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" FLOW_HOME=$(FLOW_HOME) \
	  $(call equiv_stages,$(1)/in/stages,$(1)/synth/synth.log)
	cmp -s $(1)/synth/$(DESIGN_TOP).v $(2) || \
	  { echo "FAIL  synthesis with stages gave another netlist than $(2)"; exit 1; }
	$(call level_reference,$(1)/in/ref.v,$(1)/in/findings.txt,$(1)/reference.log,$(abspath $(RTL_FILES)),$(DESIGN_TOP),$(NUM_ENGINES),$(SYNTH_BLOCKS))
endef

#   $(1) working folder, $(2) netlist, $(3) held inputs
define level_proof
	$(call level_prepare,$(1),$(2),$(1)/in/stages,$(DESIGN_TOP),$(LEVEL_CLOCKS),$(3),$(LEVEL_TIES))
	start=$$(date +%s); status=0; \
	( $(call equiv_run,$(1),$(1)/run.log) ) || status=$$?; \
	$(call equiv_verdict,$(1)/run.log) || echo "FAIL  no verdict in $(1)/run.log"; \
	echo "equivalence of $(2) with $(3): exit $$status after $$(( $$(date +%s) - start )) s" | tee $(1)/summary.txt
endef

derivative-level-proof:
	test -s "$(LEVEL_NETLIST)" || { echo "FAIL  missing $(LEVEL_NETLIST)"; exit 1; }
	test -s "$(LEVEL_SYNTH)" || { echo "FAIL  missing the synthesis netlist $(LEVEL_SYNTH)"; exit 1; }
	$(call level_inputs,$(LEVEL_WORK),$(LEVEL_SYNTH))
	$(call level_proof,$(LEVEL_WORK),$(LEVEL_NETLIST),$(LEVEL_HOLD))
	grep -q ': exit 0 after' $(LEVEL_WORK)/summary.txt || \
	  { echo "FAIL  $(LEVEL_NETLIST) is not proved equal to the RTL of $(DESIGN_TOP) with $(LEVEL_HOLD)"; exit 1; }

# A rewired copy of the netlist, proved with the reference and stages of an
# earlier run, must end with exit status LEVEL_EXPECT.
derivative-level-rewired:
	test -d $(LEVEL_FROM)/in/stages || { echo "FAIL  no run to reuse in $(LEVEL_FROM)"; exit 1; }
	rm -rf $(LEVEL_WORK)
	mkdir -p $(LEVEL_WORK)/in
	cp -al $(LEVEL_FROM)/in/stages $(LEVEL_WORK)/in/stages
	cp $(LEVEL_FROM)/in/ref.v $(LEVEL_FROM)/in/ref.v.boxes $(LEVEL_WORK)/in/
	python3 scripts/rewire_netlist.py $(LEVEL_NETLIST) $(LEVEL_REWIRE) $(LEVEL_WORK)/source.v
	$(call level_proof,$(LEVEL_WORK),$(LEVEL_WORK)/source.v,$(LEVEL_HOLD))
	grep -q ': exit $(LEVEL_EXPECT) after' $(LEVEL_WORK)/summary.txt || \
	  { echo "FAIL  the rewired copy should end with exit $(LEVEL_EXPECT)"; exit 1; }

# ============================================================================
# Engine level
# ============================================================================

# The engine has no test_mode, and its resets come from the top in either
# mode, so its capture proof holds what the functional one holds.
ENGINE_PROVED  ?= $(ENGINE_HANDOFF)/final.v
ENGINE_LEVEL    = $(ENGINE_MAKE) $(DERIVATIVE_LIMITS) LEVEL_NETLIST=$(abspath $(ENGINE_PROVED)) LEVEL_CLOCKS=clk
ENGINE_PROOFS   = $(DERIVATIVE_CHECKS)/engine

derivative-eqcheck-engine: derivative-sources
	$(ENGINE_LEVEL) derivative-level-proof LEVEL_WORK=$(ENGINE_PROOFS)/function LEVEL_HOLD=scan_en=0
	echo "PASS  $(ENGINE_PROVED) equals the engine's RTL with scan_en 0"

derivative-capture-engine: derivative-sources
	$(ENGINE_LEVEL) derivative-level-proof LEVEL_WORK=$(ENGINE_PROOFS)/capture LEVEL_HOLD=scan_en=0
	echo "PASS  capture mode (scan_en 0) of $(ENGINE_PROVED) equals the engine's RTL"

# Two LLR outputs exchanged
derivative-eqcheck-engine-selftest: derivative-eqcheck-engine
	$(ENGINE_LEVEL) derivative-level-rewired LEVEL_FROM=$(ENGINE_PROOFS)/function \
	  LEVEL_WORK=$(ENGINE_PROOFS)/function_bad LEVEL_REWIRE=tests/cases/derivative_engine_bad/outputs.txt \
	  LEVEL_HOLD=scan_en=0 LEVEL_EXPECT=1
	echo "PASS  the engine proof finds the exchanged LLR outputs different"

# Resets taken from scan_en, which capture holds low
derivative-capture-engine-selftest: derivative-capture-engine
	$(ENGINE_LEVEL) derivative-level-rewired LEVEL_FROM=$(ENGINE_PROOFS)/capture \
	  LEVEL_WORK=$(ENGINE_PROOFS)/capture_bad LEVEL_REWIRE=tests/cases/derivative_engine_bad/resets.txt \
	  LEVEL_HOLD=scan_en=0 LEVEL_EXPECT=1
	echo "PASS  the engine's capture proof finds the resets fed from scan_en"

# ============================================================================
# Top level
# ============================================================================

# The engines are black boxes compared at their pins. In the layout their
# scan_in pins are fed by the top's chain flops, and in the RTL by the
# scan_in ports, so the checker finds these pins different. The engine's
# own proof shows that nothing reads scan_in while scan_en is 0, and the
# top's proof holds each engine's scan_en pin to the RTL's, so these pins
# are tied low in both designs.
TOP3E_PROVED   ?= $(TOP3E_HANDOFF)/final.v
TOP3E_LEVEL     = $(TOP3E_MAKE) $(DERIVATIVE_LIMITS) LEVEL_NETLIST=$(abspath $(TOP3E_PROVED)) \
                    LEVEL_CLOCKS="clk pclk" LEVEL_TIES=gd_engine/scan_in
TOP3E_PROOFS    = $(DERIVATIVE_CHECKS)/top
TOP3E_FUNCTION := scan_en=0 test_mode=0
TOP3E_CAPTURE  := scan_en=0 test_mode=1

derivative-eqcheck-top: derivative-sources
	$(TOP3E_LEVEL) derivative-level-proof LEVEL_WORK=$(TOP3E_PROOFS)/function LEVEL_HOLD="$(TOP3E_FUNCTION)"
	echo "PASS  $(TOP3E_PROVED) equals the top's RTL with scan_en 0 and test_mode 0"

derivative-capture-top: derivative-sources
	$(TOP3E_LEVEL) derivative-level-proof LEVEL_WORK=$(TOP3E_PROOFS)/capture LEVEL_HOLD="$(TOP3E_CAPTURE)"
	echo "PASS  capture mode (test_mode 1, scan_en 0) of $(TOP3E_PROVED) equals the top's RTL"

# The core and APB resets exchanged, which reach the engines' rst pins
derivative-eqcheck-top-selftest: derivative-eqcheck-top
	$(TOP3E_LEVEL) derivative-level-rewired LEVEL_FROM=$(TOP3E_PROOFS)/function \
	  LEVEL_WORK=$(TOP3E_PROOFS)/function_bad LEVEL_REWIRE=tests/cases/derivative_top_bad/resets.txt \
	  LEVEL_HOLD="$(TOP3E_FUNCTION)" LEVEL_EXPECT=1
	echo "PASS  the top's proof finds the exchanged resets different"

# Release 1.0's bypass fault: unseen in functional mode, different in capture
derivative-capture-top-selftest: derivative-capture-top
	$(TOP3E_LEVEL) derivative-level-rewired LEVEL_FROM=$(TOP3E_PROOFS)/capture \
	  LEVEL_WORK=$(TOP3E_PROOFS)/bypass_function LEVEL_REWIRE=tests/cases/capture_bypass/rewire.txt \
	  LEVEL_HOLD="$(TOP3E_FUNCTION)" LEVEL_EXPECT=0
	$(TOP3E_LEVEL) derivative-level-rewired LEVEL_FROM=$(TOP3E_PROOFS)/capture \
	  LEVEL_WORK=$(TOP3E_PROOFS)/bypass_capture LEVEL_REWIRE=tests/cases/capture_bypass/rewire.txt \
	  LEVEL_HOLD="$(TOP3E_CAPTURE)" LEVEL_EXPECT=1
	echo "PASS  the top's capture proof fails the rewired reset bypass, which the functional proof passes"

# ============================================================================
# Scan shift through every chain of the whole block
# ============================================================================

# The top's netlist and the engine's, which the three instances share, are
# simulated together. Chains 0 to 11 pass through the engines' chains, which
# the tracer walks in the engine's netlist.
SCAN_TOP_NETLIST    ?= $(TOP3E_HANDOFF)/final.v
SCAN_ENGINE_NETLIST ?= $(ENGINE_HANDOFF)/final.v
DERIVATIVE_SCAN      = $(DERIVATIVE_CHECKS)/scan

#   $(1) folder, $(2) top netlist, $(3) engine netlist
define derivative_scan
	test -s "$(2)" || { echo "FAIL  missing $(2)"; exit 1; }
	test -s "$(3)" || { echo "FAIL  missing $(3)"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)
	python3 scripts/cell_models.py --kit $(SCAN_KIT) --suffix L --suffix SL --netlist $(2) --netlist $(3) \
	  -o $(1)/cells.v
	python3 scripts/scan_chains.py $(2) --block gd_engine=$(3) --models $(1)/cells.v -o $(1)/chains.txt
	printf '%s\n' $(1)/cells.v $(DERIVATIVE_TB)/models/fakeram_256x64.sv $(abspath $(2) $(3)) \
	  $(DERIVATIVE_TB)/scan/gd_scan_tb.sv > $(1)/files.f
	status=0; \
	$(call sim_run,$(1)/files.f,gd_scan_tb,$(1)/sim.log,$(SIM_NETLIST) +chains=$(1)/chains.txt) || status=$$?; \
	grep -E '^(chain|SCAN|ERROR)|shifts at' $(1)/sim.log || true; \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(1)/sim.log
endef

derivative-scan-run:
	$(call derivative_scan,$(SCAN_RUN),$(SCAN_RUN_TOP),$(SCAN_RUN_ENGINE))

derivative-scan-shift: derivative-sources
	$(DERIVATIVE_MAKE) derivative-scan-run SCAN_RUN=$(DERIVATIVE_SCAN)/final \
	  SCAN_RUN_TOP=$(SCAN_TOP_NETLIST) SCAN_RUN_ENGINE=$(SCAN_ENGINE_NETLIST)

# An engine whose second chain starts at its third scan input must fail
# chains 1, 5 and 9, one in each copy, and no other.
#   $(1) folder, $(2) top netlist, $(3) engine netlist
define derivative_scan_broken
	rm -rf $(1)
	mkdir -p $(1)
	python3 scripts/rewire_netlist.py $(3) tests/cases/derivative_scan_broken/rewire.txt $(1)/gd_engine.v
	if $(DERIVATIVE_MAKE) derivative-scan-run SCAN_RUN=$(1)/run SCAN_RUN_TOP=$(2) SCAN_RUN_ENGINE=$(1)/gd_engine.v \
	     > $(1)/make.log 2>&1; then \
	  echo "FAIL  the scan shift passed an engine with a broken chain"; exit 1; fi
	grep -q '^SCAN FAIL: 3 of 16 chains' $(1)/run/sim.log
	for chain in 1 5 9; do grep -q "^ERROR.*chain $$chain: .* bits wrong" $(1)/run/sim.log; done
	echo "PASS  the scan shift fails chains 1, 5 and 9 of the rewired engine and no other"
endef

derivative-scan-selftest: derivative-sources
	$(call derivative_scan_broken,$(DERIVATIVE_SCAN)/broken,$(SCAN_TOP_NETLIST),$(SCAN_ENGINE_NETLIST))

# Small stand-in netlists of both levels, with the hand-off's chain order,
# test the tracer and the shift test before the layouts exist.
SCAN_STANDIN := tests/cases/derivative_scan

derivative-scan-standin: derivative-sources
	$(DERIVATIVE_MAKE) derivative-scan-run SCAN_RUN=$(DERIVATIVE_SCAN)/standin \
	  SCAN_RUN_TOP=$(SCAN_STANDIN)/gonzalesa_det.v SCAN_RUN_ENGINE=$(SCAN_STANDIN)/gd_engine.v
	$(call derivative_scan_broken,$(DERIVATIVE_SCAN)/standin_broken,$(SCAN_STANDIN)/gonzalesa_det.v,$(SCAN_STANDIN)/gd_engine.v)

# ============================================================================
# Four-state start of the three-engine RTL
# ============================================================================

DERIVATIVE_XCHECK = $(DERIVATIVE_CHECKS)/xcheck

derivative-xcheck: derivative-sources
	$(DERIVATIVE_MAKE) xcheck-run XCHECK_RUN=$(DERIVATIVE_XCHECK)/rtl XCHECK_RTL="$(DERIVATIVE_RTL)" \
	  XCHECK_TB=$(DERIVATIVE_TB)

# A copy whose engines leave their backward-pass flags without reset must
# fail. The pipeline flushes the unknown value before any output shows it,
# but a random start sets the flags and the packers' checks find steps out
# of order.
derivative-xcheck-selftest: derivative-sources
	rm -rf $(DERIVATIVE_XCHECK)/unreset
	mkdir -p $(DERIVATIVE_XCHECK)/unreset
	cp -r $(DERIVATIVE_BUILD)/rtl $(DERIVATIVE_XCHECK)/unreset/rtl
	patch -s -d $(DERIVATIVE_XCHECK)/unreset -p1 --no-backup-if-mismatch < tests/cases/derivative_xcheck_unreset/unreset.patch
	if $(DERIVATIVE_MAKE) xcheck-run XCHECK_RUN=$(DERIVATIVE_XCHECK)/unreset XCHECK_TB=$(DERIVATIVE_TB) \
	     XCHECK_RTL="$(patsubst $(DERIVATIVE_BUILD)/%,$(DERIVATIVE_XCHECK)/unreset/%,$(DERIVATIVE_RTL))" \
	     > $(DERIVATIVE_XCHECK)/unreset/make.log 2>&1; then \
	  echo "FAIL  the four-state test passed engines with unreset flags"; exit 1; fi
	grep -h 'unknown control outputs' $(DERIVATIVE_XCHECK)/unreset/unknown.log
	grep -m 1 '^ERROR.*: packer .* out of order' $(DERIVATIVE_XCHECK)/unreset/random1.log
	echo "PASS  the four-state test finds the engines' unreset flags"
