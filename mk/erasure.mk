# ----------------------------------------------------------------------------
# erasure.mk
# Release 1.1 track erasure, built on the 1.0 layout
# ----------------------------------------------------------------------------

ERASURE          := $(BUILD)/erasure
ERASURE_CONFIG   := signoff/gonzalesa_det_erasure.toml
ERASURE_DESIGN   := eco/design.json
ERASURE_PATCHES  := eco/erasure_rtl.patch eco/erasure_tb.patch
ERASURE_HANDOFF  := $(BUILD)/gonzalesa_det_erasure
ERASURE_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ERASURE_DESIGN)"))["files"]))' 2>/dev/null)
ERASURE_NETLIST  := $(ERASURE)/synth/gonzalesa_det.v

.PHONY: erasure-sources erasure-synth

# ============================================================================
# Patched sources
# ============================================================================

# The patches apply to copies of rtl/ and tb/, which stay as released.
ERASURE_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv) $(shell find tb -type f)) $(ERASURE_PATCHES)

$(eval $(call fingerprint,erasure_sources,,$(ERASURE_SOURCE_INPUTS),))

erasure-sources: $(STAMPS)/erasure_sources.done

$(STAMPS)/erasure_sources.done: $(STAMPS)/erasure_sources.sha
	rm -rf $(ERASURE)/rtl $(ERASURE)/tb
	mkdir -p $(ERASURE)
	cp -r rtl tb $(ERASURE)/
	for file in $(ERASURE_PATCHES); do \
	  patch -s -d $(ERASURE) -p1 --no-backup-if-mismatch < $$file; done
	for file in $(ERASURE_RTL); do test -s $$file; done
	touch $@

# ============================================================================
# Patched synthesis
# ============================================================================

# The same synthesis as release 1.0's, on the patched copy. Its netlist is
# the reference of the ECO's equivalence checks; the layout is not rebuilt
# from it.
$(eval $(call fingerprint,erasure_synth,erasure_sources,$(SDC) tools/synth.tcl tools/tools.mk,$(NUM_ENGINES) $(SYNTH_DONT_USE)))

erasure-synth: $(STAMPS)/erasure_synth.done

$(STAMPS)/erasure_synth.done: $(STAMPS)/erasure_synth.sha $(STAMPS)/erasure_sources.done
	mkdir -p $(ERASURE)/synth $(ERASURE_HANDOFF)
	SYNTH_TOP=gonzalesa_det NUM_ENGINES=$(NUM_ENGINES) SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$(abspath $(ERASURE_RTL))" SYNTH_SDC=$(SDC) SYNTH_NETLIST=$(ERASURE_NETLIST) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" FLOW_HOME=$(FLOW_HOME) \
	  $(call synthesize,$(ERASURE)/synth/synth.log)
	cp $(ERASURE_NETLIST) $(ERASURE_HANDOFF)/synth.v
	touch $@

# ============================================================================
# ECO on the routed database
# ============================================================================

# flow/erasure.tcl opens 1.0's signed-off database (7_eco.odb) and writes
# 8_erasure.* beside it, with a database after each step. The GDS is merged
# there too, since the merge finds the libraries relative to the DEF, and
# its time stamps are zeroed as 1.0's are. Its layout then goes to a
# hand-off folder of its own; 1.0's stays as it is.
ERASURE_FILES := 8_erasure.odb 8_erasure.def 8_erasure.v 8_erasure.spef

$(eval $(call fingerprint,erasure,eco,flow/erasure.tcl scripts/gds_fixed_stamps.py flow/config.mk $(SDC),))

.PHONY: erasure
erasure: $(STAMPS)/erasure.done

$(STAMPS)/erasure.done: $(STAMPS)/erasure.sha $(STAMPS)/eco.done $(STAMPS)/erasure_synth.done
	rm -f $(addprefix $(RESULTS)/,$(ERASURE_FILES) 8_erasure.gds 8_erasure_*.odb)
	$(ORFS) RUN_SCRIPT=$(abspath flow/erasure.tcl) RUN_LOG_NAME_STEM=8_erasure run
	for file in $(ERASURE_FILES); do test -s $(RESULTS)/$$file; done
	GDS_ALLOW_EMPTY="$(call flow_setting,GDS_ALLOW_EMPTY)" klayout -zz -rd design_name=gonzalesa_det \
	  -rd in_def=$(RESULTS)/8_erasure.def \
	  -rd in_files="$(call flow_setting,GDSOAS_FILES)" \
	  -rd seal_file="" -rd out_file=$(RESULTS)/8_erasure.gds \
	  -rd tech_file=$(call flow_setting,OBJECTS_DIR)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(OUT)/erasure_gds.log 2>&1
	python3 scripts/gds_fixed_stamps.py $(RESULTS)/8_erasure.gds $(RESULTS)/8_erasure.gds >> $(OUT)/erasure_gds.log
	mkdir -p $(ERASURE_HANDOFF)
	for kind in odb def v spef gds; do cp $(RESULTS)/8_erasure.$$kind $(ERASURE_HANDOFF)/final.$$kind; done
	touch $@

# ============================================================================
# Own checks of the ECO layout
# ============================================================================

# The same checks as release 1.0's, on the ECO layout and the patched
# sources. ERASURE_LAYOUT is the ECO stage's stamp, and the checks read the
# layout from ERASURE_HANDOFF.
ERASURE_LAYOUT   := $(STAMPS)/erasure.done
ERASURE_OUT      := $(ERASURE)
ERASURE_REPORTS  := $(FLOW_REPORTS)
ERASURE_LOGS     := $(FLOW_LOGS)
ERASURE_TB       := $(ERASURE)/tb

# The equivalence checker refuses paths through symbolic links.
ERASURE_REAL      = $(shell readlink -m $(ERASURE_OUT))

.PHONY: erasure-checks erasure-signoff erasure-own-checks erasure-check-route erasure-equiv \
        erasure-capture erasure-scan-shift erasure-xcheck erasure-acceptance \
        erasure-views erasure-views-update erasure-check-views

erasure-checks: erasure-own-checks erasure-check-route erasure-equiv erasure-capture erasure-scan-shift \
                erasure-xcheck erasure-acceptance erasure-check-views erasure-mutant-proofs \
                erasure-mutant-proofs-selftest

erasure-signoff: erasure-checks
	signoff run $(ERASURE_CONFIG) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/gonzalesa_det_erasure $(SIGNOFF_ARGS)

# ============================================================================
# Floorplan, bumps and clock pins
# ============================================================================

# The grid is release 1.0's, so the ECO's bump map must still equal
# doc/bump_map.rst.
erasure-own-checks: $(ERASURE_LAYOUT)
	mkdir -p $(ERASURE_OUT)
	$(call own_checks,$(ERASURE_HANDOFF)/final.def,$(ERASURE_HANDOFF)/final.spef,$(ERASURE_CONFIG),$(ERASURE_OUT))

# ============================================================================
# Routing reports
# ============================================================================

# The ECO stage writes no report of the final stage's form, so one is
# written here from its database, for the route check's slack items.
ERASURE_ROUTE    := $(ERASURE_OUT)/route

erasure-check-route: $(ERASURE_LAYOUT)
	rm -rf $(ERASURE_ROUTE)
	mkdir -p $(ERASURE_ROUTE)
	$(ORFS) RUN_SCRIPT=$(abspath flow/erasure_report.tcl) RUN_LOG_NAME_STEM=8_erasure_report \
	  REPORTS_DIR=$(abspath $(ERASURE_ROUTE)) LOG_DIR=$(abspath $(ERASURE_ROUTE)) \
	  OR_ARGS="-metrics $(abspath $(ERASURE_ROUTE))/8_erasure_report.json" \
	  ERASURE_DB=$(abspath $(ERASURE_HANDOFF)/final.odb) ERASURE_SPEF=$(abspath $(ERASURE_HANDOFF)/final.spef) \
	  run > $(ERASURE_ROUTE)/run.log 2>&1
	python3 scripts/check_route.py --reports $(ERASURE_REPORTS) --logs $(ERASURE_LOGS) \
	  --route-log 8_erasure.log --route-drc 8_erasure_drc.rpt \
	  --timing-report $(abspath $(ERASURE_ROUTE))/8_erasure.rpt \
	  --timing-metrics $(abspath $(ERASURE_ROUTE))/8_erasure_report.json --metrics-stage erasure \
	  | tee $(ERASURE_ROUTE)/check_route.log

# ============================================================================
# Equivalence
# ============================================================================

# The reference is the patched RTL, and synthesis with stages must rebuild
# the patched synthesis netlist.
erasure-equiv: $(ERASURE_LAYOUT) $(STAMPS)/erasure_synth.done
	$(call equiv_check,$(ERASURE_REAL)/equiv,$(ERASURE_RTL),$(ERASURE_NETLIST),$(ERASURE_HANDOFF)/final.v)

erasure-capture: $(ERASURE_LAYOUT) $(STAMPS)/erasure_synth.done
	$(MAKE) --no-print-directory capture-run CAPTURE_WORK=$(ERASURE_REAL)/capture \
	  CAPTURE_NETLIST=$(ERASURE_HANDOFF)/final.v CAPTURE_RTL="$(ERASURE_RTL)" CAPTURE_SYNTH=$(ERASURE_NETLIST)

# ============================================================================
# Simulation
# ============================================================================

# The chain list is written again from the ECO netlist, whose clk chain
# holds the erasure flops.
erasure-scan-shift: $(ERASURE_LAYOUT) $(STAMPS)/erasure_sources.done
	$(MAKE) --no-print-directory scan-run SCAN_OUT=$(ERASURE_OUT)/scan SCAN_TB=$(ERASURE_TB) \
	  SCAN_RUN=$(ERASURE_OUT)/scan/final SCAN_NETLIST=$(ERASURE_HANDOFF)/final.v

erasure-xcheck: $(STAMPS)/erasure_sources.done
	$(MAKE) --no-print-directory xcheck-run XCHECK_RUN=$(ERASURE_OUT)/xcheck/rtl \
	  XCHECK_RTL="$(ERASURE_RTL)" XCHECK_TB=$(ERASURE_TB)

# ============================================================================
# Stall and branch-metric paths
# ============================================================================

ERASURE_ACCEPTANCE := runs/erasure_acceptance_paths.txt

erasure-acceptance: $(ERASURE_LAYOUT)
	$(MAKE) --no-print-directory acceptance ACCEPTANCE_DIR=$(ERASURE_OUT)/acceptance \
	  ACCEPTANCE_LAYOUT=$(ERASURE_HANDOFF) ACCEPTANCE_RECORD=$(ERASURE_ACCEPTANCE) \
	  ACCEPTANCE_GOAL=erasure-acceptance

# ============================================================================
# Views
# ============================================================================

# Release 1.1 views sit in a folder of their own under views/, with a
# manifest of their own, so that 1.0's patterns match none of them.
ERASURE_VIEWS    := $(ERASURE_OUT)/views
ERASURE_RELEASE  := 1v1

erasure-views: $(ERASURE_LAYOUT)
	$(MAKE) --no-print-directory views VIEW_DIR=$(ERASURE_VIEWS) VIEW_LAYOUT=$(ERASURE_HANDOFF) \
	  VIEW_STAMP=$(ERASURE_LAYOUT) VIEW_GOAL=erasure-views

erasure-views-update: erasure-views
	mkdir -p views/$(ERASURE_RELEASE)
	cp $(ERASURE_VIEWS)/gonzalesa_det.lef $(ERASURE_VIEWS)/MANIFEST views/$(ERASURE_RELEASE)/
	for corner in $(VIEW_CORNERS); do \
	  cp $(ERASURE_VIEWS)/gonzalesa_det_$$corner.lib views/$(ERASURE_RELEASE)/; done

# Besides the checks of release 1.0's views, every pin and Liberty pin
# must equal release 1.0's committed views. The M7 bands are those of the
# 1.0 route, which the ECO keeps.
erasure-check-views: erasure-views
	python3 scripts/check_views.py --views $(ERASURE_VIEWS) --routed-def $(RESULTS)/5_route.def \
	  --final-def $(ERASURE_HANDOFF)/final.def --tech-lef $(VIEW_TECH_LEF) --limits $(VIEW_LIMITS) \
	  --manifest views/$(ERASURE_RELEASE)/MANIFEST --reference views | tee $(ERASURE_VIEWS)/check_views.log

# ============================================================================
# Picture
# ============================================================================

# The ECO's cells and wires over the 1.0 layout. The path is spelt out,
# since pictures.mk, which sets PICTURES, is read after this file.
ERASURE_PICTURE  := $(BUILD)/pictures/erasure_eco.png
ERASURE_COMMIT   ?= $(shell cat $(ERASURE_HANDOFF)/commit 2>/dev/null || git rev-parse --short HEAD)

.PHONY: erasure-picture $(ERASURE_PICTURE)

erasure-picture: $(ERASURE_PICTURE)
	cp $(ERASURE_PICTURE) runs/
	ls -l runs/$(notdir $(ERASURE_PICTURE))

$(ERASURE_PICTURE): | $(BUILD)/pictures
	$(call draw_picture,eco,erasure_eco,--start $(HANDOFF)/final.def,$(ERASURE_HANDOFF)/final.def,$(ERASURE_COMMIT))

# ============================================================================
# Surviving mutants
# ============================================================================

# The proofs of mutant-proofs, on the patched copy, with the same mutant
# patches. A file in tests/cases/mutants/erasure/ takes the place of the 1.0
# file of the same name: the register pair of mutant 30 also compares the
# erase output and both erasure registers, and the miter of mutant 90 also
# compares every output of the top.
ERASURE_PROOFS   := $(ERASURE)/proofs
ERASURE_CASES    := tests/cases/mutants/erasure
erasure_case      = $(firstword $(wildcard $(ERASURE_CASES)/$(1)$(notdir $(2))) $(2))
ERASURE_PAIRS    := $(foreach settings,$(PAIR_PROOFS),$(call erasure_case,,$(settings)))
ERASURE_VISIBLE  := $(sort $(foreach settings,$(PAIR_VISIBLE),$(call erasure_case,visible/,$(settings))) \
                      $(wildcard $(ERASURE_CASES)/visible/*.pair))
ERASURE_MUTANTS  := $(foreach number,$(MUTANTS_PROVED),$(call erasure_case,,tests/cases/mutants/mutant_$(number).proof))

erasure_mutant_proof = $(call mutant_proof,$(1),$(2)) --rtl $(ERASURE)/rtl --design $(ERASURE_DESIGN)

# Pair proofs on the patched copy, $(CHECK_THREADS) at a time.
#   $(1) settings files, $(2) working folder, $(3) summary file
define erasure_pair_proofs
	test -n "$(1)" || { echo "FAIL  no pair proof settings found"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)
	printf '%s\n' $(1) | xargs -P $(CHECK_THREADS) -I{} sh -c \
	  'name=$$(basename {} .pair); python3 scripts/pair_proof.py {} --work $(2)/$$name --rtl $(ERASURE)/rtl \
	     --model tb/models/ICGx2_ASAP7_75t_L.sv --timeout $(PAIR_TIMEOUT_S) > $(2)/$$name.txt 2>&1' || true
	for settings in $(1); do \
	  name=$$(basename $$settings .pair); \
	  test -s $(2)/$$name.txt || echo "FAIL  $$name: the proof printed nothing" > $(2)/$$name.txt; \
	  tail -n 1 $(2)/$$name.txt; \
	done | tee $(3)
endef

.PHONY: erasure-mutant-proofs erasure-mutant-proofs-selftest erasure-pair-proofs erasure-pair-proofs-selftest

erasure-mutant-proofs: erasure-pair-proofs
	mkdir -p $(ERASURE_PROOFS)/mutants
	for settings in $(ERASURE_MUTANTS); do \
	  $(call erasure_mutant_proof,$$settings,$(ERASURE_PROOFS)/mutants/$$(basename $$settings .proof)) || true; \
	done | tee $(ERASURE_PROOFS)/mutants/summary.txt
	test "$$(grep -c '^PASS' $(ERASURE_PROOFS)/mutants/summary.txt)" -eq $(words $(ERASURE_MUTANTS)) || \
	  { echo "FAIL  $$(grep -c '^PASS' $(ERASURE_PROOFS)/mutants/summary.txt) of $(words $(ERASURE_MUTANTS)) mutant proofs of release 1.1 passed"; exit 1; }
	echo "PASS  mutants 22, 30, 90 and 95 change no output of release 1.1"

erasure-pair-proofs: $(STAMPS)/erasure_sources.done
	$(call erasure_pair_proofs,$(ERASURE_PAIRS),$(ERASURE_PROOFS)/pairs,$(ERASURE_PROOFS)/pairs/summary.txt)
	test "$$(grep -c '^PASS' $(ERASURE_PROOFS)/pairs/summary.txt)" -eq $(words $(ERASURE_PAIRS)) || \
	  { echo "FAIL  $$(grep -c '^PASS' $(ERASURE_PROOFS)/pairs/summary.txt) of $(words $(ERASURE_PAIRS)) pair proofs of release 1.1 passed"; exit 1; }
	echo "PASS  $(words $(ERASURE_PAIRS)) pair proofs of release 1.1: mutants 22 and 30 change no output"

erasure-mutant-proofs-selftest: erasure-pair-proofs-selftest
	mkdir -p $(ERASURE_PROOFS)/mutants
	if $(call erasure_mutant_proof,tests/cases/mutant_visible/side.proof,$(ERASURE_PROOFS)/mutants/visible) \
	     > $(ERASURE_PROOFS)/mutants/visible.txt; then \
	  echo "FAIL  the proof passed a mutant of release 1.1 that changes the samples"; exit 1; fi
	cat $(ERASURE_PROOFS)/mutants/visible.txt
	grep -q '^FAIL.*an output differs' $(ERASURE_PROOFS)/mutants/visible.txt
	echo "PASS  the mutant proof finds the visible mutant of release 1.1 different"

# The register pair's visible mutants keep mutant 30, and the erasure one
# must fail on the erase output's own assertion.
erasure-pair-proofs-selftest: $(STAMPS)/erasure_sources.done
	$(call erasure_pair_proofs,$(ERASURE_VISIBLE),$(ERASURE_PROOFS)/visible,$(ERASURE_PROOFS)/visible/summary.txt)
	test "$$(grep -c '^FAIL.*: counterexample, assertion at' $(ERASURE_PROOFS)/visible/summary.txt)" -eq $(words $(ERASURE_VISIBLE)) || \
	  { echo "FAIL  $$(grep -c '^FAIL.*: counterexample' $(ERASURE_PROOFS)/visible/summary.txt) of $(words $(ERASURE_VISIBLE)) visible mutants of release 1.1 were found different"; exit 1; }
	grep -q "^FAIL  erase_visible: .*assertion at regs_pair.sv:$$(grep -n 'assert (a_erase == b_erase)' $(ERASURE_CASES)/regs_pair.sv | cut -d: -f1)," \
	  $(ERASURE_PROOFS)/visible/summary.txt || \
	  { echo "FAIL  the swapped erasure mask was not found at the erase output's assertion"; exit 1; }
	echo "PASS  each of the $(words $(ERASURE_VISIBLE)) visible mutants of release 1.1 is found different by its pair harness"
