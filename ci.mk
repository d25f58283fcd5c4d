# ----------------------------------------------------------------------------
# ci.mk
# Continuous integration and the project's own sign-off checks
# ----------------------------------------------------------------------------

# Included by the Makefile after its folders are set (RESULTS, NETLIST,
# THREADS). A check listed in signoff/pending may fail without failing CI.

SIGNOFF_CONFIG  := signoff/gonzalesa_det.toml
CI_OUT          := $(BUILD)/ci
CI_THREADS      ?= $(THREADS)

FLOORPLAN_DEF   := $(RESULTS)/2_floorplan.def
PLACED_DEF      := $(RESULTS)/3_place.def
ROUTED_DEF      := $(RESULTS)/5_route.def
FINAL_DEF       := $(HANDOFF)/final.def
FINAL_SPEF      := $(HANDOFF)/final.spef

# Flow targets that CI runs after routing: slack and router violations
# against signoff/pending, equivalence of the routed netlist, the scan
# shift through every chain, the stall and branch-metric path report, the
# scan report, and the tests of these checks and of the view check on bad
# inputs.
CI_AFTER_ROUTE  ?= check-route eqcheck equiv-selftest scan-shift scan-selftest \
                   acceptance acceptance-selftest risks-selftest scan-report scan-report-selftest \
                   check-views-selftest floorplan-reference-selftest

# Checks that read only the sources, longest first: lock, design, bench,
# coverage and mutants of 1.0 and of both 2.1 levels, the proofs of their
# surviving mutants and the tests of those proofs, the lock and design of
# both 2.0 levels, 2.0 against 1.1, the grade's constraints and bench, the
# four-state test, and the tests of the model and of the own checks. The
# bench, coverage, mutants and mutant proofs of 2.0, whose sources no
# longer change, run in make signoff alone.
CI_SOURCES      := ci-lp-top lp-mutant-proofs ci-function mutant-proofs ci-lp-engine \
                   lp-mutant-proofs-selftest lp-mutant-97 mutant-proofs-selftest ci-derivative-engine \
                   ci-derivative-top derivative-equiv-1v1 ci-grade-function xcheck model-tests ci-selftest

# Threads of each of the two source jobs, beside the flow's THREADS
CI_SOURCE_THREADS ?= 4

# Threads of the own checks' tools
CHECK_THREADS   ?= 4
EQUIV_THREADS   := $(CHECK_THREADS)
SIM_THREADS     := $(CHECK_THREADS)

.PHONY: ci ci-sources ci-function ci-erasure ci-selftest ci-flow ci-early ci-floorplan ci-slvt own-checks \
        route-selftest check-route eqcheck equiv-selftest scan-shift scan-selftest scan-run xcheck xcheck-selftest xcheck-run

# One job of .ci/run takes each level's flow in turn with its layout
# checks, the other runs the source checks.
ci: ci-sources ci-flow ci-early ci-floorplan ci-slvt ci-erasure ci-derivative-flow ci-lp-flow

# ============================================================================
# Sources
# ============================================================================

# The source checks run two at a time in a make of their own. It takes the
# patched copies as this make left them (-o) and never checks them again,
# since the flow's makes check the same fingerprints, and two makes that
# write one at once can fail.
ci-sources: erasure-sources grade-sources derivative-sources
	$(MAKE) --no-print-directory -j2 $(foreach copy,erasure grade derivative,-o $(STAMPS)/$(copy)_sources.done) \
	  CI_THREADS=$(CI_SOURCE_THREADS) CHECK_THREADS=$(CI_SOURCE_THREADS) DERIVATIVE_THREADS=$(CI_SOURCE_THREADS) \
	  $(CI_SOURCES)

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_OUT)/function

# The reference model's own tests. .ci/run sets PYTEST to the runner of
# its own environment.
PYTEST ?= python3 -m pytest

.PHONY: model-tests
model-tests:
	PYTHONDONTWRITEBYTECODE=1 $(PYTEST) -p no:cacheprovider tests/model

# Release 1.1: its sources and bench, then the ECO stage on the 1.0 layout
# with its routing check and equivalence. Its coverage, mutants and whole
# sign-off run only in make signoff.
ci-erasure: ci-flow erasure-sources
	signoff run $(ERASURE_CONFIG) --only lock,design,bench -j $(CI_THREADS) --out $(CI_OUT)/erasure
	$(MAKE) --no-print-directory -j1 erasure-check-route erasure-equiv

# The floorplan check must fail on a layout that misses every target.
ci-selftest:
	mkdir -p $(CI_OUT)
	if python3 scripts/check_floorplan.py --pending none \
	     --def tests/cases/floorplan_bad/gonzalesa_det.def \
	     --floorplan tests/cases/floorplan_bad/gonzalesa_det.def \
	     --config tests/cases/floorplan_bad/config.mk > $(CI_OUT)/floorplan_bad.log; then \
	  echo "check_floorplan.py passed a bad floorplan"; exit 1; fi
	test "$$(grep -c '^FAIL' $(CI_OUT)/floorplan_bad.log)" -eq 7
	echo "check_floorplan.py fails the bad floorplan on all 7 items"
	$(MAKE) --no-print-directory route-selftest xcheck-selftest slvt-selftest

# The floorplan check against a reference layout must pass the hand-off
# layout against itself, with the grade's settings read through their
# include, and fail a copy with one item edited (die, row, macro, pin) on
# that item alone. Settings whose included file is missing must fail too.
# It reads the hand-off layout without naming it as a prerequisite.
FLOORPLAN_SAME      := $(CI_OUT)/floorplan_reference
FLOORPLAN_EDITS     := die core macros pins

.PHONY: floorplan-reference-selftest slvt-selftest
floorplan-reference-selftest:
	rm -rf $(FLOORPLAN_SAME)
	mkdir -p $(FLOORPLAN_SAME)
	python3 scripts/check_floorplan.py --pending none --def $(FINAL_DEF) --floorplan $(FLOORPLAN_DEF) \
	  --config flow/config_1g25.mk --reference $(FINAL_DEF) > $(FLOORPLAN_SAME)/same.log
	grep '^INFO  floorplan/utilization' $(FLOORPLAN_SAME)/same.log
	test "$$(grep -c '^PASS  floorplan/same_' $(FLOORPLAN_SAME)/same.log)" -eq 4
	for edit in $(FLOORPLAN_EDITS); do \
	  sed -f tests/cases/floorplan_reference_bad/$$edit.sed $(FINAL_DEF) > $(FLOORPLAN_SAME)/edited.def; \
	  if cmp -s $(FLOORPLAN_SAME)/edited.def $(FINAL_DEF); then echo "$$edit.sed changed nothing"; exit 1; fi; \
	  if python3 scripts/check_floorplan.py --pending none --def $(FLOORPLAN_SAME)/edited.def \
	       --floorplan $(FLOORPLAN_DEF) --config flow/config_1g25.mk --reference $(FINAL_DEF) \
	       > $(FLOORPLAN_SAME)/$$edit.log; then \
	    echo "check_floorplan.py passed a layout with its $$edit edited"; exit 1; fi; \
	  grep "^FAIL  floorplan/same_$$edit " $(FLOORPLAN_SAME)/$$edit.log; \
	  test "$$(grep -c '^FAIL  floorplan/same_' $(FLOORPLAN_SAME)/$$edit.log)" -eq 1; \
	done
	rm -f $(FLOORPLAN_SAME)/edited.def
	cp flow/config_1g25.mk $(FLOORPLAN_SAME)/
	if python3 scripts/check_floorplan.py --pending none --def $(FINAL_DEF) --floorplan $(FLOORPLAN_DEF) \
	     --config $(FLOORPLAN_SAME)/config_1g25.mk --reference $(FINAL_DEF) \
	     > $(FLOORPLAN_SAME)/include.log; then \
	  echo "check_floorplan.py passed settings whose include is missing"; exit 1; fi
	grep '^FAIL  floorplan/read .* is missing' $(FLOORPLAN_SAME)/include.log
	echo "check_floorplan.py fails a changed die, row, macro place and pin, and a missing include"

# The SLVT check must fail a netlist over the limit, and give the same table
# by unit for the Verilog and the DEF form of the case.
slvt-selftest:
	mkdir -p $(CI_OUT)
	for form in v def; do \
	  if python3 scripts/check_slvt.py --pending none --target 10 tests/cases/slvt_bad/gonzalesa_det.$$form \
	       > $(CI_OUT)/slvt_bad_$$form.log; then \
	    echo "check_slvt.py passed a netlist over the limit"; exit 1; fi; \
	  grep -v '^#' tests/cases/slvt_bad/expected.log | diff - $(CI_OUT)/slvt_bad_$$form.log; \
	done
	echo "check_slvt.py fails the case and gives the same units from either form"

# The route check must fail on router violations and negative setup slack,
# report the hold slack that the case's pending file lists as open, and
# fail where a report is missing.
route-selftest:
	mkdir -p $(CI_OUT)
	if python3 scripts/check_route.py --reports tests/cases/route_bad/reports --logs tests/cases/route_bad/logs \
	     --pending tests/cases/route_bad/pending > $(CI_OUT)/route_bad.log; then \
	  echo "check_route.py passed bad routing reports"; exit 1; fi
	grep -q '^FAIL  route/drc' $(CI_OUT)/route_bad.log
	grep -q '^FAIL  route/setup' $(CI_OUT)/route_bad.log
	grep -q '^OPEN  route/hold' $(CI_OUT)/route_bad.log
	if python3 scripts/check_route.py --reports tests/cases/route_bad/reports --logs tests/cases/route_bad/reports \
	     --pending none > $(CI_OUT)/route_missing.log; then \
	  echo "check_route.py passed with a report missing"; exit 1; fi
	grep -q '^FAIL  route/read' $(CI_OUT)/route_missing.log
	echo "check_route.py fails router violations, negative slack and a missing report"

# ============================================================================
# Layout
# ============================================================================

# The checks after routing run one at a time, in the order listed, since
# some of them read the hand-off layout without naming it as a prerequisite.
ci-flow: route
	$(MAKE) --no-print-directory -j1 $(CI_AFTER_ROUTE)

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(CI_THREADS) --out $(CI_OUT)/early

ci-floorplan: place
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan $(FLOORPLAN_DEF) --config $(FLOW_CONFIG) \
	  $(if $(OUTLINE_REFERENCE),--reference $(OUTLINE_REFERENCE))

ci-slvt: route
	python3 scripts/check_slvt.py $(ROUTED_DEF)

# ============================================================================
# Own checks of a finished layout, beside the sign-off command
# ============================================================================

# Floorplan and scan, SLVT cells, bumps and clock-pin slew of one layout
#   $(1) DEF, $(2) SPEF, $(3) sign-off configuration, $(4) output folder
define own_checks
	python3 scripts/check_floorplan.py --def $(1) --floorplan $(FLOORPLAN_DEF) --config $(FLOW_CONFIG) \
	  $(if $(OUTLINE_REFERENCE),--reference $(OUTLINE_REFERENCE))
	python3 scripts/check_slvt.py $(1) $(if $(SLVT_TARGET),--target $(SLVT_TARGET))
	python3 scripts/power_sources.py $(1) --toml $(3) --rst $(4)/bump_map.rst
	@cmp -s $(4)/bump_map.rst doc/bump_map.rst || \
	  { echo "FAIL  bump_map  doc/bump_map.rst differs from the bump map of $(1)"; exit 1; }
	tclsh scripts/check_clock.tcl -def $(1) -spef $(2) -out $(4)/clock \
	  -mode func=$(MODE_SDC)_func.sdc -mode shift=$(MODE_SDC)_shift.sdc
endef

own-checks: eco
	$(call own_checks,$(FINAL_DEF),$(FINAL_SPEF),$(SIGNOFF_CONFIG),$(BUILD))

# ============================================================================
# Routing reports
# ============================================================================

FLOW_REPORTS    := $(WORK)/reports/asap7/$(DESIGN_TOP)/$(VARIANT)
FLOW_LOGS       := $(WORK)/logs/asap7/$(DESIGN_TOP)/$(VARIANT)
FINAL_NETLIST   := $(RESULTS)/6_final.v

check-route: final
	python3 scripts/check_route.py --reports $(FLOW_REPORTS) --logs $(FLOW_LOGS)

# ============================================================================
# Equivalence of the routed netlist and the RTL
# ============================================================================

# The checker refuses paths through symbolic links, so it works in the real
# folder behind build/, with its inputs one folder below.
EQUIV_WORK      = $(shell readlink -f $(BUILD))/equiv
EQUIV_BAD       = $(shell readlink -f $(BUILD))/equiv_bad
EQUIV_LIBS      = $(foreach vt,LVT SLVT, \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis is run again with its stages kept, and its netlist must equal
# the flow's byte for byte, or the stages would guide a proof of another
# netlist.
#   $(1) working folder, $(2) RTL files, $(3) the flow's synthesis netlist,
#   $(4) routed netlist
define equiv_check
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/synth
	SYNTH_TOP=gonzalesa_det NUM_ENGINES=$(NUM_ENGINES) SYNTH_THREADS=$(CHECK_THREADS) \
	SYNTH_FILES="$(abspath $(2))" SYNTH_SDC=$(SDC) SYNTH_NETLIST=$(1)/synth/gonzalesa_det.v \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" FLOW_HOME=$(FLOW_HOME) \
	  $(call equiv_stages,$(1)/in/stages,$(1)/synth/synth.log)
	cmp -s $(1)/synth/gonzalesa_det.v $(3) || \
	  { echo "Synthesis with stages gave another netlist than the flow's $(3)"; exit 1; }
	$(call equiv_reference,$(1)/in/ref.v,$(1)/in/findings.txt,$(1)/reference.log,$(abspath $(2)))
	$(call equiv_prepare,$(1),$(4),$(1)/in/stages)
	start=$$(date +%s); status=0; \
	( $(call equiv_run,$(1),$(1)/run.log) ) || status=$$?; \
	grep -h 'Verdict' $(1)/run.log | sed 's/.*Verdict/Verdict/' || true; \
	echo "equivalence of $(4): exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

eqcheck: final
	$(call equiv_check,$(EQUIV_WORK),$(RTL_FILES),$(NETLIST),$(FINAL_NETLIST))

# A copy with two handshake outputs exchanged must be found not equivalent
# (exit 1). It reuses the reference and stages of the last run.
equiv-selftest: eqcheck
	rm -rf $(EQUIV_BAD)
	mkdir -p $(EQUIV_BAD)/in
	cp -al $(EQUIV_WORK)/in/stages $(EQUIV_BAD)/in/stages
	cp $(EQUIV_WORK)/in/ref.v $(EQUIV_WORK)/in/ref.v.boxes $(EQUIV_BAD)/in/
	python3 scripts/rewire_netlist.py $(FINAL_NETLIST) tests/cases/equiv_bad/rewire.txt $(EQUIV_BAD)/source.v
	$(call equiv_prepare,$(EQUIV_BAD),$(EQUIV_BAD)/source.v,$(EQUIV_BAD)/in/stages)
	start=$$(date +%s); status=0; \
	( $(call equiv_run,$(EQUIV_BAD),$(EQUIV_BAD)/run.log) ) || status=$$?; \
	echo "equivalence of the rewired copy: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 1 || { echo "the rewired netlist was not found different"; exit 1; }

# ============================================================================
# Scan shift through every chain
# ============================================================================

SCAN_OUT        := $(BUILD)/scan
SCAN_KIT        := $(PLATFORM_DIR)/verilog/stdcell
SCAN_TB         := tb

# Runs the shift test on one netlist.
#   $(1) folder, $(2) netlist
define scan_shift
	mkdir -p $(1)
	python3 scripts/cell_models.py --kit $(SCAN_KIT) --suffix L --suffix SL --netlist $(2) -o $(SCAN_OUT)/cells.v
	python3 scripts/scan_chains.py $(2) --models $(SCAN_OUT)/cells.v -o $(1)/chains.txt
	printf '%s\n' $(SCAN_OUT)/cells.v $(SCAN_TB)/models/fakeram_256x64.sv $(2) $(SCAN_TB)/scan/gd_scan_tb.sv > $(1)/files.f
	status=0; \
	$(call sim_run,$(1)/files.f,gd_scan_tb,$(1)/sim.log,$(SIM_NETLIST) +chains=$(1)/chains.txt) || status=$$?; \
	grep -E '^(chain|SCAN|ERROR)|shifts at' $(1)/sim.log || true; \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(1)/sim.log
endef

scan-shift: final
	$(call scan_shift,$(SCAN_OUT)/final,$(FINAL_NETLIST))

# A copy with one scan input rewired must fail that chain alone.
scan-selftest: final
	mkdir -p $(SCAN_OUT)/broken
	python3 scripts/rewire_netlist.py $(FINAL_NETLIST) tests/cases/scan_broken/rewire.txt $(SCAN_OUT)/broken/net.v
	if $(MAKE) --no-print-directory scan-run SCAN_RUN=$(SCAN_OUT)/broken SCAN_NETLIST=$(SCAN_OUT)/broken/net.v \
	     > $(SCAN_OUT)/broken/make.log 2>&1; then \
	  echo "the scan shift passed a broken chain"; exit 1; fi
	grep -q '^SCAN FAIL: 1 of 16 chains' $(SCAN_OUT)/broken/sim.log
	grep -q '^ERROR.*chain 3: .* bits wrong' $(SCAN_OUT)/broken/sim.log
	echo "the scan shift fails chain 3 of the rewired netlist and no other"

scan-run:
	$(call scan_shift,$(SCAN_RUN),$(SCAN_NETLIST))

# ============================================================================
# Four-state simulation of the RTL
# ============================================================================

XCHECK_OUT      := $(BUILD)/xcheck
XCHECK_TB       := tb
XCHECK_MODELS   = $(XCHECK_TB)/models/fakeram_256x64.sv $(XCHECK_TB)/models/ICGx2_ASAP7_75t_L.sv
XCHECK_SEEDS    := 1 2 3

# Runs the four-state test on one copy of the RTL: once from unknown values,
# then from random ones, where the RTL's own checks must stay quiet too.
#   $(1) folder, $(2) RTL files
define xcheck_run
	mkdir -p $(1)
	printf '%s\n' $(2) $(XCHECK_MODELS) $(XCHECK_TB)/xcheck/gd_xcheck_tb.sv > $(1)/files.f
	status=0; \
	$(call sim_run,$(1)/files.f,gd_xcheck_tb,$(1)/unknown.log,) || status=$$?; \
	grep -E '^(ERROR|XCHECK)|cycles,' $(1)/unknown.log | head -20 || true; \
	test $$status -eq 0 && grep -q '^XCHECK PASS' $(1)/unknown.log
	for seed in $(XCHECK_SEEDS); do \
	  status=0; \
	  $(call sim_run,$(1)/files.f,gd_xcheck_tb,$(1)/random$$seed.log,$(call sim_random_start,$$seed)) || status=$$?; \
	  echo "random start $$seed: $$(grep -c '^ERROR' $(1)/random$$seed.log) errors, $$(grep '^XCHECK' $(1)/random$$seed.log)"; \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' $(1)/random$$seed.log || exit 1; \
	done
endef

xcheck:
	$(call xcheck_run,$(XCHECK_OUT)/rtl,$(RTL_FILES))

# A copy of the RTL whose skid buffer occupancy has no reset must leave a
# control output unknown.
xcheck-selftest:
	rm -rf $(XCHECK_OUT)/unreset
	mkdir -p $(XCHECK_OUT)/unreset
	cp -r rtl $(XCHECK_OUT)/unreset/rtl
	patch -s -d $(XCHECK_OUT)/unreset -p1 --no-backup-if-mismatch < tests/cases/xcheck_unreset/unreset.patch
	if $(MAKE) --no-print-directory xcheck-run XCHECK_RUN=$(XCHECK_OUT)/unreset \
	     XCHECK_RTL="$(addprefix $(XCHECK_OUT)/unreset/,$(RTL_FILES))" > $(XCHECK_OUT)/unreset/make.log 2>&1; then \
	  echo "the four-state test passed an unreset control flop"; exit 1; fi
	grep -q '^ERROR.* is x at ' $(XCHECK_OUT)/unreset/unknown.log
	grep -h 'unknown control outputs' $(XCHECK_OUT)/unreset/unknown.log
	echo "the four-state test finds the unreset control flop"

xcheck-run:
	$(call xcheck_run,$(XCHECK_RUN),$(XCHECK_RTL))

# ============================================================================
# Whole sign-off
# ============================================================================

# Release 1.0's stall and branch-metric report, rewritten from its layout
# once the repair round has run, as 1.1's and 1.2's are
.PHONY: acceptance-1v0
acceptance-1v0: eco
	$(MAKE) --no-print-directory acceptance

# From a clean checkout this builds the 1.0 layout and its repair round,
# the 1.1 erasure ECO on it, the 1.25 GHz grade's layout and both levels of
# releases 2.0 and 2.1, the project's own checks of all of them, and then runs the
# sign-off command on each configuration. Every run is made even if an
# earlier one fails.
SIGNOFF_THREADS ?= 6
SIGNOFF_ARGS    ?=

.PHONY: signoff
signoff: own-checks check-route eqcheck equiv-capture mutant-proofs scan-shift xcheck views acceptance-1v0 \
         erasure-checks grade-checks derivative-layouts
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/gonzalesa_det $(SIGNOFF_ARGS) || status=1; \
	signoff run $(ERASURE_CONFIG) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/gonzalesa_det_erasure $(SIGNOFF_ARGS) || status=1; \
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/gonzalesa_det_$(GRADE) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory derivative-signoff || status=1; \
	$(MAKE) --no-print-directory lp-signoff || status=1; \
	exit $$status
