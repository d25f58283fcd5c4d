# ----------------------------------------------------------------------------
# derivative.mk
# Release 2.0, the three-engine detector in two levels
# ----------------------------------------------------------------------------

DERIVATIVE_BUILD   := $(BUILD)/3e
ENGINE_HANDOFF     := $(BUILD)/gd_engine
TOP3E_HANDOFF      := $(BUILD)/gonzalesa_det_3e
ENGINE_CONFIG      := signoff/gd_engine.toml
TOP3E_CONFIG       := signoff/gonzalesa_det_3e.toml
DERIVATIVE_PATCHES := eco/erasure_rtl.patch eco/erasure_tb.patch derivative/engines3_rtl.patch

# ============================================================================
# Sources
# ============================================================================

# Both levels are built from a copy of rtl/ and tb/ with release 1.1's
# patches applied, and release 2.0's own patch after them.
DERIVATIVE_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv) $(shell find tb -type f)) $(DERIVATIVE_PATCHES)

$(eval $(call fingerprint,derivative_sources,,$(DERIVATIVE_SOURCE_INPUTS),))

.PHONY: derivative-sources
derivative-sources: $(STAMPS)/derivative_sources.done

$(STAMPS)/derivative_sources.done: $(STAMPS)/derivative_sources.sha
	rm -rf $(DERIVATIVE_BUILD)/rtl $(DERIVATIVE_BUILD)/tb
	mkdir -p $(DERIVATIVE_BUILD)
	cp -r rtl tb $(DERIVATIVE_BUILD)/
	for file in $(DERIVATIVE_PATCHES); do \
	  patch -s -d $(DERIVATIVE_BUILD) -p1 --no-backup-if-mismatch < $$file; done
	python3 -c 'import json, os, sys; \
	  files = [f for name in ("engine", "3e") for design in [json.load(open(f"derivative/design_{name}.json"))] \
	           for f in design["files"] + design["bench"]["files"]]; \
	  missing = [f for f in files if not os.path.getsize(f)]; sys.exit(" ".join(missing) or None)'
	touch $@

# ============================================================================
# Engine level
# ============================================================================

# Each level runs the whole build in a make of its own, with its build
# folder, design, settings and constraints: make engine-place,
# engine-views, top3e-route and so on.
# The ECO script of both levels counts for their ECO stage alone.
DERIVATIVE_ECO      := flow/derivative/eco.tcl
ENGINE_FLOW_SCRIPTS := $(sort $(filter-out $(DERIVATIVE_ECO),$(wildcard flow/engine/*.tcl flow/derivative/*.tcl)))
TOP3E_FLOW_SCRIPTS  := $(sort $(filter-out $(DERIVATIVE_ECO),$(wildcard flow/top3e/*.tcl flow/derivative/*.tcl)))

ENGINE_MAKE = $(MAKE) --no-print-directory BUILD=$(DERIVATIVE_BUILD)/engine HANDOFF=$(ENGINE_HANDOFF) \
                DESIGN_TOP=gd_engine NUM_ENGINES= VARIANT=base \
                FLOW_CONFIG=flow/config_engine.mk DESIGN_JSON=derivative/design_engine.json \
                FLOW_SDC=constraints/gd_engine_flow.sdc MODE_SDC=constraints/gd_engine \
                FLOW_SCRIPTS="$(ENGINE_FLOW_SCRIPTS)" SIGNOFF_CONFIG=$(ENGINE_CONFIG) ECO_SCRIPT=$(DERIVATIVE_ECO)

engine-%: derivative-sources
	$(ENGINE_MAKE) $*

# ============================================================================
# Top level
# ============================================================================

# The top reads the engine's views from its hand-off folder.
ENGINE_VIEWS := $(ENGINE_HANDOFF)/views
uppercase     = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

TOP3E_MAKE = $(MAKE) --no-print-directory BUILD=$(DERIVATIVE_BUILD)/top HANDOFF=$(TOP3E_HANDOFF) \
               DESIGN_TOP=gonzalesa_det NUM_ENGINES=3 VARIANT=engines3 \
               FLOW_CONFIG=flow/config_3e.mk DESIGN_JSON=derivative/design_3e.json \
               FLOW_SDC=constraints/gonzalesa_det_3e_flow.sdc MODE_SDC=constraints/gonzalesa_det_3e \
               FLOW_SCRIPTS="$(TOP3E_FLOW_SCRIPTS)" SIGNOFF_CONFIG=$(TOP3E_CONFIG) \
               SYNTH_BLOCKS=gd_engine SYNTH_BLOCK_LIBS=$(abspath $(ENGINE_VIEWS))/gd_engine_SS.lib \
               SYNTH_BLOCK_LEFS=$(abspath $(ENGINE_VIEWS))/gd_engine.lef \
               ENGINE_VIEWS=$(abspath $(ENGINE_VIEWS)) ECO_SCRIPT=$(DERIVATIVE_ECO) \
               VIEW_LIMITS=signoff/gonzalesa_det_3e.limits.toml VIEW_RELEASE=views/2v0 VIEW_REFERENCE= \
               $(foreach corner,ss tt ff,VIEW_BLOCK_LIBS_$(corner)=$(abspath $(ENGINE_VIEWS))/gd_engine_$(call uppercase,$(corner)).lib) \
               VIEW_BLOCK_FILES="$(foreach kind,v spef,$(abspath $(ENGINE_VIEWS))/gd_engine.$(kind))" \
               FLOW_VIEW_INPUTS="$(foreach corner,SS FF,$(abspath $(ENGINE_VIEWS))/gd_engine_$(corner).arrival)"

# The top synthesizes against the engine's Liberty and places its abstract,
# so the engine's views come first, and it takes release 1.0's pin order
# from 1.0's layout. A pattern rule takes its prerequisites only from its
# own line.
top3e-%: derivative-sources engine-views $(STAMPS)/eco.done
	$(TOP3E_MAKE) $*

# ============================================================================
# Sign-off of both levels
# ============================================================================

# Both layouts and the engine's views, then the own checks that read the
# layouts alone, then the sign-off command on the engine and on the top,
# whose levels check needs the engine's PASS. Flat timing, the stall and
# branch-metric report and the drop sum read both sign-off runs' netlists,
# parasitics and voltages, so they come last. Every run is made even if an
# earlier one fails.
DERIVATIVE_LAYOUT_CHECKS := derivative-checks derivative-layout-checks top3e-scan-check \
                            engine-check-route top3e-check-route engine-pin-access top3e-check-views

# Each own check of release 2.0 on its bad inputs, the flat ones on the
# sign-off runs' files
DERIVATIVE_SELFTESTS     := derivative-selftests derivative-layout-selftests top3e-scan-check-selftest \
                            engine-pin-access-selftest engine-view-strips-selftest \
                            derivative-flat-timing-selftest derivative-acceptance-selftest \
                            derivative-drop-sum-selftest derivative-pictures-selftest derivative-mutant-proofs-selftest

.PHONY: derivative-layouts derivative-signoff
derivative-layouts: engine-views top3e-eco

derivative-signoff: derivative-layouts
	status=0; \
	$(MAKE) --no-print-directory -j1 -k $(DERIVATIVE_LAYOUT_CHECKS) derivative-mutant-proofs derivative-mutant-97 \
	  || status=1; \
	signoff run $(ENGINE_CONFIG) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/gd_engine $(SIGNOFF_ARGS) || status=1; \
	signoff run $(TOP3E_CONFIG) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/gonzalesa_det_3e $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -j1 -k derivative-flat-timing derivative-acceptance derivative-drop-sum || status=1; \
	$(MAKE) --no-print-directory -j1 -k $(DERIVATIVE_SELFTESTS) || status=1; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================

# Both levels' lock and design, the proof of 2.0 against 1.1, and each
# level's flow through detailed routing with the early sign-off of its
# placed layout, the routing check and equivalence of its routed netlist.
# The engine runs to its views, which the top reads. The bench, coverage,
# mutants and mutant proofs, the other own checks and both whole sign-off
# runs are left to make signoff. make ci runs the source checks in its
# source job, and ci-derivative-flow after the other flows.
.PHONY: ci-derivative ci-derivative-function ci-derivative-engine ci-derivative-top ci-derivative-mutants \
        ci-derivative-flow
ci-derivative: ci-derivative-function ci-derivative-mutants ci-derivative-flow

ci-derivative-function: ci-derivative-engine ci-derivative-top derivative-equiv-1v1

ci-derivative-engine: derivative-sources
	signoff run $(ENGINE_CONFIG) --only lock,design -j $(CI_THREADS) --out $(CI_OUT)/engine

ci-derivative-top: derivative-sources
	signoff run $(TOP3E_CONFIG) --only lock,design -j $(CI_THREADS) --out $(CI_OUT)/top3e

ci-derivative-mutants: derivative-mutant-proofs derivative-mutant-97 derivative-mutant-proofs-selftest

# After release 1.1's stage, so that no two flows run side by side.
ci-derivative-flow: ci-erasure derivative-sources $(STAMPS)/eco.done
	$(ENGINE_MAKE) -j1 ci-early check-route
	$(MAKE) --no-print-directory -j1 derivative-eqcheck-engine engine-views
	$(TOP3E_MAKE) -j1 ci-early check-route
	$(MAKE) --no-print-directory -j1 derivative-eqcheck-top
