# ----------------------------------------------------------------------------
# lp.mk
# Release 2.1, the three-engine detector at lower power
# ----------------------------------------------------------------------------

LP_BUILD          := $(BUILD)/lp
ENGINE_LP_HANDOFF := $(BUILD)/gd_engine_lp
TOP3E_LP_HANDOFF  := $(BUILD)/gonzalesa_det_3e_lp
ENGINE_LP_CONFIG  := signoff/gd_engine_lp.toml
TOP3E_LP_CONFIG   := signoff/gonzalesa_det_3e_lp.toml
LP_PATCH          := derivative/lp_rtl.patch

# A layout of the flow's results merged into GDS, with the dates zeroed as
# the ECO stage does
#   $(1) results file name without extension
define lp_gds
	GDS_ALLOW_EMPTY="$(call flow_setting,GDS_ALLOW_EMPTY)" klayout -zz -rd design_name=$(DESIGN_TOP) \
	  -rd in_def=$(RESULTS)/$(1).def \
	  -rd in_files="$(call flow_setting,GDSOAS_FILES)" \
	  -rd seal_file="" -rd out_file=$(RESULTS)/$(1).gds \
	  -rd tech_file=$(call flow_setting,OBJECTS_DIR)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(OUT)/$(1)_gds.log 2>&1
	python3 scripts/gds_fixed_stamps.py $(RESULTS)/$(1).gds $(RESULTS)/$(1).gds >> $(OUT)/$(1)_gds.log
endef

# ============================================================================
# Sources
# ============================================================================

# Release 2.0's patched sources with release 2.1's own patch after them
$(eval $(call fingerprint,lp_sources,derivative_sources,$(LP_PATCH),))

.PHONY: lp-sources
lp-sources: $(STAMPS)/lp_sources.done

$(STAMPS)/lp_sources.done: $(STAMPS)/lp_sources.sha $(STAMPS)/derivative_sources.done
	rm -rf $(LP_BUILD)/rtl $(LP_BUILD)/tb
	mkdir -p $(LP_BUILD)
	cp -r $(DERIVATIVE_BUILD)/rtl $(DERIVATIVE_BUILD)/tb $(LP_BUILD)/
	patch -s -d $(LP_BUILD) -p1 --no-backup-if-mismatch < $(LP_PATCH)
	touch $@

# ============================================================================
# Engine level
# ============================================================================

# The engine is laid out again with release 2.0's scripts and constraints,
# and the settings of flow/config_engine_lp.mk on top of 2.0's.
ENGINE_LP_VIEWS        := $(ENGINE_LP_HANDOFF)/views
ENGINE_LP_FLOW_SCRIPTS := $(ENGINE_FLOW_SCRIPTS) flow/config_engine.mk flow/lp/cts.tcl

ENGINE_LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD)/engine HANDOFF=$(ENGINE_LP_HANDOFF) \
                   DESIGN_TOP=gd_engine NUM_ENGINES= VARIANT=base \
                   FLOW_CONFIG=flow/config_engine_lp.mk DESIGN_JSON=derivative/design_engine_lp.json \
                   FLOW_SDC=constraints/gd_engine_flow.sdc MODE_SDC=constraints/gd_engine \
                   FLOW_SCRIPTS="$(ENGINE_LP_FLOW_SCRIPTS)" SIGNOFF_CONFIG=$(ENGINE_LP_CONFIG) \
                   ECO_SCRIPT=$(DERIVATIVE_ECO)

lp-engine-%: lp-sources
	$(ENGINE_LP_MAKE) $*

.PHONY: lp-engine-views lp-engine-check-route
lp-engine-views: lp-sources
	$(ENGINE_LP_MAKE) engine-view-set

# The flow's own routing, then the routing again after the recovery
lp-engine-check-route: lp-sources
	$(ENGINE_LP_MAKE) check-route
	$(ENGINE_LP_MAKE) lp-recovery-check-route

# The rules below serve the low-power engine's own make alone.
ifeq ($(FLOW_CONFIG),flow/config_engine_lp.mk)

# Power recovery on the routed layout, after the ECO stage, whose hand-off
# files it replaces. The views are written from its layout. The replaced
# files take the ECO stage's time, which would otherwise run again at the
# next make because its hand-off files are newer than it.
LP_RECOVERY_SCRIPT := flow/lp/recovery.tcl
LP_RECOVERY_FILES  := 8_recovery.odb 8_recovery.def 8_recovery.v 8_recovery.spef

$(eval $(call fingerprint,lp_recovery,eco,$(LP_RECOVERY_SCRIPT),))

.PHONY: lp-recovery
lp-recovery: $(STAMPS)/lp_recovery.done

$(STAMPS)/lp_recovery.done: $(STAMPS)/lp_recovery.sha $(STAMPS)/eco.done
	rm -f $(addprefix $(RESULTS)/,$(LP_RECOVERY_FILES) 8_recovery.gds)
	$(ORFS) RUN_SCRIPT=$(abspath $(LP_RECOVERY_SCRIPT)) RUN_LOG_NAME_STEM=8_recovery run
	for file in $(LP_RECOVERY_FILES); do test -s $(RESULTS)/$$file; done
	$(call lp_gds,8_recovery)
	for kind in odb def v spef gds; do cp $(RESULTS)/8_recovery.$$kind $(HANDOFF)/final.$$kind; done
	touch -r $(STAMPS)/eco.done $(addprefix $(HANDOFF)/final.,odb def v spef gds)
	touch $@

$(ENGINE_VIEW_DIR)/views.done: $(STAMPS)/lp_recovery.done

# The router's result and the slack of the recovered layout, in the form of
# the final stage's report, as for release 1.1's ECO
LP_ROUTE := $(OUT)/lp_route

lp-recovery-check-route: $(STAMPS)/lp_recovery.done
	$(call lp_check_route,$(HANDOFF),8_recovery)

endif

# The router's violations and the slack of a stage that routes again on a
# routed layout
#   $(1) hand-off folder, $(2) stage's log and report name
define lp_check_route
	rm -rf $(LP_ROUTE)
	mkdir -p $(LP_ROUTE)
	$(ORFS) RUN_SCRIPT=$(abspath flow/erasure_report.tcl) RUN_LOG_NAME_STEM=$(2)_report \
	  REPORTS_DIR=$(abspath $(LP_ROUTE)) LOG_DIR=$(abspath $(LP_ROUTE)) \
	  OR_ARGS="-metrics $(abspath $(LP_ROUTE))/$(2)_report.json" \
	  ERASURE_DB=$(abspath $(1)/final.odb) ERASURE_SPEF=$(abspath $(1)/final.spef) \
	  run > $(LP_ROUTE)/run.log 2>&1
	python3 scripts/check_route.py --reports $(WORK)/reports/asap7/$(DESIGN_TOP)/$(VARIANT) \
	  --logs $(WORK)/logs/asap7/$(DESIGN_TOP)/$(VARIANT) --route-log $(2).log --route-drc $(2)_drc.rpt \
	  --timing-report $(abspath $(LP_ROUTE))/8_erasure.rpt \
	  --timing-metrics $(abspath $(LP_ROUTE))/$(2)_report.json --metrics-stage erasure \
	  | tee $(LP_ROUTE)/check_route.log
endef

# ============================================================================
# Top level
# ============================================================================

# Release 2.0's routed top, before its ECO stage, with the low-power
# engine's views, through the same ECO stage: the engine clock feeds are
# built again for the new insertion delays.
TOP3E_LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD)/top HANDOFF=$(TOP3E_LP_HANDOFF) \
                  DESIGN_TOP=gonzalesa_det NUM_ENGINES=3 VARIANT=engines3 \
                  FLOW_CONFIG=flow/config_3e.mk DESIGN_JSON=derivative/design_3e_lp.json \
                  FLOW_SDC=constraints/gonzalesa_det_3e_flow.sdc MODE_SDC=constraints/gonzalesa_det_3e \
                  FLOW_SCRIPTS="$(TOP3E_FLOW_SCRIPTS)" SIGNOFF_CONFIG=$(TOP3E_LP_CONFIG) \
                  ENGINE_VIEWS=$(abspath $(ENGINE_LP_VIEWS)) ECO_SCRIPT=$(DERIVATIVE_ECO) \
                  LP_TOP_FROM=$(abspath $(DERIVATIVE_BUILD)/top/flow) LP_TOP_HANDOFF_FROM=$(TOP3E_HANDOFF) \
                  FLOW_VIEW_INPUTS="$(foreach corner,SS FF,$(abspath $(ENGINE_LP_VIEWS))/gd_engine_$(corner).arrival)"

.PHONY: lp-top-eco
lp-top-eco: lp-sources lp-engine-views top3e-final
	$(TOP3E_LP_MAKE) lp-top-eco-stage

.PHONY: lp-top-check-route
lp-top-check-route: lp-top-eco
	$(TOP3E_LP_MAKE) lp-top-eco-check-route

# The rules below serve the low-power top's own make alone.
ifneq ($(LP_TOP_FROM),)

LP_TOP_FROM_RESULTS := $(LP_TOP_FROM)/results/asap7/$(DESIGN_TOP)/$(VARIANT)
LP_TOP_FROM_STAMPS  := $(LP_TOP_FROM)/$(VARIANT)/stamps
LP_TOP_ENGINE_VIEWS := $(addprefix $(ENGINE_VIEWS)/,gd_engine.lef gd_engine.gds gd_engine.v \
                         $(foreach corner,SS TT FF,gd_engine_$(corner).lib gd_engine_$(corner).arrival))
LP_TOP_FROM_FILES   := 6_final.odb 6_final.sdc 6_final.spef

# Redone when 2.0's routed top, the engine's views or the ECO's inputs change
$(eval $(call fingerprint,lp_top_eco,,$(LP_TOP_FROM_STAMPS)/final.sha $(LP_TOP_ENGINE_VIEWS) $(ECO_INPUTS),))

.PHONY: lp-top-eco-stage lp-top-eco-check-route
lp-top-eco-stage: $(STAMPS)/lp_top_eco.done

LP_ROUTE := $(OUT)/lp_route

lp-top-eco-check-route: $(STAMPS)/lp_top_eco.done
	$(call lp_check_route,$(HANDOFF),7_eco)

# The flow builds its technology file for the GDS merge anew, with this
# level's engine LEF.
$(STAMPS)/lp_top_eco.done: $(STAMPS)/lp_top_eco.sha
	rm -rf $(RESULTS) $(WORK)/objects/asap7/$(DESIGN_TOP)/$(VARIANT)
	mkdir -p $(RESULTS) $(HANDOFF)
	cp $(addprefix $(LP_TOP_FROM_RESULTS)/,$(LP_TOP_FROM_FILES)) $(RESULTS)/
	$(ORFS) $(WORK)/objects/asap7/$(DESIGN_TOP)/$(VARIANT)/klayout.lyt
	$(ORFS) RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=7_eco run
	for file in $(ECO_FILES); do test -s $(RESULTS)/$$file; done
	$(call lp_gds,7_eco)
	for kind in odb def v spef gds; do cp $(RESULTS)/7_eco.$$kind $(HANDOFF)/final.$$kind; done
	cp $(LP_TOP_HANDOFF_FROM)/synth.v $(HANDOFF)/synth.v
	touch $@

endif

# ============================================================================
# Sign-off of both levels
# ============================================================================

# As for release 2.0: both layouts, the own checks that read them alone,
# the sign-off command on the engine and then on the top, whose levels
# check needs the engine's PASS, then the checks that read both sign-off
# runs and the power report against 2.0's, and last the tests of the own
# checks on bad inputs. Every run is made even if an earlier one fails.
LP_LAYOUT_OWN_CHECKS  = lp-checks lp-engine-check-route lp-top-check-route $(LP_LAYOUT_CHECKS) \
                        lp-engine-proof lp-engine-lockstep lp-mutant-proofs lp-mutant-97
LP_SELFTESTS          = lp-checks-selftest $(LP_BLOCK_SELFTESTS) lp-power-report-selftest \
                        lp-engine-proof-selftest lp-mutant-proofs-selftest

.PHONY: lp-layouts lp-signoff
lp-layouts: lp-engine-views lp-top-eco

lp-signoff: lp-layouts
	status=0; \
	$(MAKE) --no-print-directory -j1 -k $(LP_LAYOUT_OWN_CHECKS) || status=1; \
	signoff run $(ENGINE_LP_CONFIG) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/gd_engine_lp $(SIGNOFF_ARGS) || status=1; \
	signoff run $(TOP3E_LP_CONFIG) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/gonzalesa_det_3e_lp $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -j1 -k $(LP_FLAT_CHECKS) lp-power-report || status=1; \
	$(MAKE) --no-print-directory -j1 -k $(LP_SELFTESTS) || status=1; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================

# After 2.0's flows, whose routed top the 2.1 top starts from: the engine
# through detailed routing with the early sign-off of its placed layout,
# its recovery stage and views, the top's ECO stage with the early sign-off
# of its layout, the routing checks of every stage that routes, and
# equivalence of both levels' netlists. The source checks of 2.1
# (ci-lp-engine, ci-lp-top, the mutant proofs) run in the source job.
.PHONY: ci-lp-flow
ci-lp-flow: ci-derivative-flow lp-sources
	$(ENGINE_LP_MAKE) -j1 ci-early
	$(MAKE) --no-print-directory -j1 lp-engine-check-route lp-engine-views lp-equiv-engine
	$(MAKE) --no-print-directory -j1 lp-top-check-route lp-equiv-top
	signoff run $(TOP3E_LP_CONFIG) --early $(TOP3E_LP_HANDOFF)/final.def -j $(CI_THREADS) --out $(CI_OUT)/lp_top_early

# ============================================================================
# Pictures
# ============================================================================

# The 2.1 engine by unit, as 2.0's picture is drawn, and the top's drop
# from its bumps with the 2.1 engines, from its sign-off run
LP_PICTURES      := $(LP_BUILD)/pictures
LP_PICTURE_COMMIT ?= $(shell git rev-parse --short HEAD)
LP_PICTURE_FILES := $(LP_PICTURES)/2v1_engine_placement.png $(LP_PICTURES)/2v1_top_ir_drop.png

.PHONY: lp-pictures $(LP_PICTURE_FILES)
lp-pictures: $(LP_PICTURE_FILES)
	cp $(LP_PICTURE_FILES) runs/
	ls -l $(addprefix runs/,$(notdir $(LP_PICTURE_FILES)))

$(LP_PICTURE_FILES): PICTURES = $(LP_PICTURES)

$(LP_PICTURES)/2v1_engine_placement.png: | $(LP_PICTURES)
	$(call draw_picture,engine,2v1_engine_placement,--abstract $(ENGINE_LP_VIEWS)/gd_engine.lef,$(ENGINE_LP_HANDOFF)/final.def,$(LP_PICTURE_COMMIT))

$(LP_PICTURES)/2v1_top_ir_drop.png: | $(LP_PICTURES)
	$(call draw_picture,ir,2v1_top_ir_drop,--lef $(ENGINE_LP_VIEWS)/gd_engine.lef --signoff $(BUILD)/signoff/gonzalesa_det_3e_lp --toml $(TOP3E_LP_CONFIG),$(TOP3E_LP_HANDOFF)/final.def,$(LP_PICTURE_COMMIT))

$(LP_PICTURES):
	mkdir -p $@
