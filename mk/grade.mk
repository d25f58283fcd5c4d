# ----------------------------------------------------------------------------
# grade.mk
# Release 1.2, the 1.25 GHz grade of the 1.1 detector
# ----------------------------------------------------------------------------

GRADE            := 1g25
GRADE_BUILD      := $(BUILD)/$(GRADE)
GRADE_HANDOFF    := $(BUILD)/gonzalesa_det_$(GRADE)
GRADE_CONFIG     := signoff/gonzalesa_det_$(GRADE).toml
GRADE_DESIGN     := grade/design_$(GRADE).json
GRADE_PATCHES    := eco/erasure_rtl.patch eco/erasure_tb.patch
GRADE_PERIOD_PS  := 800.0

.PHONY: grade-sources

# ============================================================================
# Sources
# ============================================================================

# The grade is built from a copy of rtl/ and tb/ with release 1.1's patches
# applied, and any patch of the grade's own after them.
GRADE_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv) $(shell find tb -type f)) $(GRADE_PATCHES)

$(eval $(call fingerprint,grade_sources,,$(GRADE_SOURCE_INPUTS),))

grade-sources: $(STAMPS)/grade_sources.done

$(STAMPS)/grade_sources.done: $(STAMPS)/grade_sources.sha
	rm -rf $(GRADE_BUILD)/rtl $(GRADE_BUILD)/tb
	mkdir -p $(GRADE_BUILD)
	cp -r rtl tb $(GRADE_BUILD)/
	for file in $(GRADE_PATCHES); do \
	  patch -s -d $(GRADE_BUILD) -p1 --no-backup-if-mismatch < $$file; done
	python3 -c 'import json, os, sys; design = json.load(open("$(GRADE_DESIGN)")); \
	  missing = [f for f in design["files"] + design["bench"]["files"] if not os.path.getsize(f)]; \
	  sys.exit(" ".join(missing) or None)'
	touch $@

# ============================================================================
# Constraints
# ============================================================================

# The grade's constraints are written from release 1.0's by
# scripts/grade_constraints.tcl, and the committed files must be what it
# writes now. The script must stop on a 1.0 file that writes the period out
# where it does not replace it.
GRADE_SDC_BAD := tests/cases/grade_constraints_bad

.PHONY: grade-constraints grade-constraints-selftest
grade-constraints:
	rm -rf $(GRADE_BUILD)/constraints
	tclsh scripts/grade_constraints.tcl $(GRADE) $(GRADE_PERIOD_PS) constraints $(GRADE_BUILD)/constraints
	for mode in func shift flow; do \
	  cmp -s $(GRADE_BUILD)/constraints/gonzalesa_det_$(GRADE)_$$mode.sdc constraints/gonzalesa_det_$(GRADE)_$$mode.sdc || \
	    { echo "FAIL  constraints/gonzalesa_det_$(GRADE)_$$mode.sdc is not what scripts/grade_constraints.tcl writes"; exit 1; }; \
	done
	echo "PASS  the grade's constraints are those written from release 1.0's at $(GRADE_PERIOD_PS) ps"

grade-constraints-selftest:
	rm -rf $(GRADE_BUILD)/constraints_bad
	if tclsh scripts/grade_constraints.tcl $(GRADE) $(GRADE_PERIOD_PS) $(GRADE_SDC_BAD) $(GRADE_BUILD)/constraints_bad \
	     > $(GRADE_BUILD)/constraints_bad.log 2>&1; then \
	  echo "FAIL  grade_constraints.tcl kept 1.0's period in a written-out bound"; exit 1; fi
	grep -q 'the period 900.9 ps still appears' $(GRADE_BUILD)/constraints_bad.log
	echo "PASS  grade_constraints.tcl stops where 1.0's period would stay"

# ============================================================================
# The grade's own build
# ============================================================================

# The whole build runs again in a make of its own, with the grade's build
# folder, settings, design description and constraints, so that every stage,
# report and own check of release 1.0 applies to the grade unchanged:
# make grade-place, grade-eco, grade-own-checks and so on.
# The grade's own checks compare its outline, macros and pins with release
# 1.0's layout, its views' pins with 1.0's views, and its SLVT share with
# the design target of 10%.
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) HANDOFF=$(GRADE_HANDOFF) \
               FLOW_CONFIG=flow/config_$(GRADE).mk DESIGN_JSON=$(GRADE_DESIGN) \
               FLOW_SDC=constraints/gonzalesa_det_$(GRADE)_flow.sdc MODE_SDC=constraints/gonzalesa_det_$(GRADE) \
               SIGNOFF_CONFIG=$(GRADE_CONFIG) SYNTH_EFFORT=high \
               PIN_REFERENCE_DEF=$(abspath $(HANDOFF))/final.def \
               OUTLINE_REFERENCE=$(HANDOFF)/final.def SLVT_TARGET=10 \
               XCHECK_TB=$(GRADE_BUILD)/tb SCAN_TB=$(GRADE_BUILD)/tb \
               ACCEPTANCE_RECORD=runs/1v2_acceptance_paths.txt \
               VIEW_LIMITS=signoff/gonzalesa_det_$(GRADE).limits.toml VIEW_RELEASE=views/1v2 VIEW_REFERENCE=views

# Release 1.0's layout comes first, since the grade takes its pins.
grade-%: grade-sources $(STAMPS)/eco.done
	$(GRADE_MAKE) $*

# ============================================================================
# Failing endpoints by unit
# ============================================================================

# Times a routed layout with the grade's functional constraints, setup at SS
# and hold and setup at FF, on the parasitics that the sign-off command
# extracted for each corner, and counts the endpoints below zero by unit.
# grade-measure-1v0 times release 1.0's layout, whose sign-off run must come
# first; grade-measure times the grade's own.
#   $(1) hand-off folder, $(2) sign-off run folder, $(3) output folder
MEASURE_THREADS ?= 4

define grade_measure
	rm -rf $(3)
	mkdir -p $(3)
	for check in SS:max FF:min FF:max; do \
	  corner=$${check%:*}; kind=$${check#*:}; \
	  test -s $(2)/parasitics/$$corner.spef || { echo "FAIL  no $$corner parasitics in $(2)"; exit 1; }; \
	  if [ $$corner = SS ]; then libs="$(call flow_setting,SLOW_LIB_FILES)"; else libs="$(call flow_setting,FAST_LIB_FILES)"; fi; \
	  MEASURE_CORNER=$$corner MEASURE_KIND=$$kind MEASURE_LIBS="$$libs" MEASURE_THREADS=$(MEASURE_THREADS) \
	  MEASURE_NETLIST=$(1)/final.v MEASURE_SPEF=$(2)/parasitics/$$corner.spef \
	  MEASURE_SDC=constraints/gonzalesa_det_$(GRADE)_func.sdc \
	  MEASURE_REPORT=$(3)/$${corner}_$$kind.txt MEASURE_PATHS=$(3)/$${corner}_$${kind}_paths.txt \
	    $(call pnr_script,scripts/grade_measure.tcl) > $(3)/$${corner}_$$kind.log 2>&1 || exit 1; \
	  grep -q '^endpoints below zero' $(3)/$${corner}_$$kind.txt || { echo "FAIL  no endpoint count in $(3)/$${corner}_$$kind.txt"; exit 1; }; \
	  head -n 4 $(3)/$${corner}_$$kind.txt; \
	done
endef

.PHONY: grade-measure-1v0 grade-measure
grade-measure-1v0:
	$(call grade_measure,$(HANDOFF),$(BUILD)/signoff/gonzalesa_det,$(GRADE_BUILD)/measure/1v0)

grade-measure:
	$(call grade_measure,$(GRADE_HANDOFF),$(BUILD)/signoff/gonzalesa_det_$(GRADE),$(GRADE_BUILD)/measure/1v2)

# ============================================================================
# Own checks of the grade's layout
# ============================================================================

# Release 1.0's own checks, run one at a time in the grade's make: floorplan
# and scan with the outline reference, SLVT by unit, bumps, clock-pin slew,
# routing reports, equivalence of the hand-off netlist to the grade's RTL,
# capture mode, scan shift, four-state start, the stall and branch-metric
# paths at 0.8 ns, and the views with every pin equal to 1.0's.
GRADE_CHECKS := own-checks check-route eqcheck equiv-capture scan-shift xcheck acceptance check-views

.PHONY: grade-checks grade-signoff
grade-checks: grade-sources $(STAMPS)/eco.done
	$(GRADE_MAKE) -j1 $(GRADE_CHECKS) FINAL_NETLIST=$(abspath $(GRADE_HANDOFF))/final.v

grade-signoff: grade-checks
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/gonzalesa_det_$(GRADE) $(SIGNOFF_ARGS)

# ============================================================================
# Continuous integration
# ============================================================================

# The grade's sources and bench, and its flow through detailed routing with
# the floorplan check on the placed layout, the routing check, and
# equivalence of the flow's last netlist to the grade's RTL. Its early
# sign-off is left out, which keeps CI near its 30 minutes, since the
# routed layout is judged. Its coverage, mutants, other own checks and
# whole sign-off run only in make signoff.
.PHONY: ci-grade ci-grade-function ci-grade-flow
ci-grade: ci-grade-function ci-grade-flow

ci-grade-function: grade-sources grade-constraints grade-constraints-selftest
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j $(CI_THREADS) --out $(CI_OUT)/grade

# After release 1.1's stage, so that the two flows do not run side by side.
# CI runs ci-grade-function alone since release 2.0's levels joined it, and
# the grade's layout is built and checked by make signoff.
ci-grade-flow: ci-erasure grade-sources
	$(GRADE_MAKE) -j1 ci-floorplan check-route eqcheck

# ============================================================================
# Pictures
# ============================================================================

# Release 1.0's pictures of the grade's layout and sign-off run, committed
# beside 1.0's under names of their own.
GRADE_PICTURES  = $(foreach name,$(PICTURE_NAMES),$(GRADE_BUILD)/pictures/$(name).png)

.PHONY: grade-pictures
grade-pictures:
	$(GRADE_MAKE) SIGNOFF_OUT=$(BUILD)/signoff/gonzalesa_det_$(GRADE) SIGNOFF_TOML=$(GRADE_CONFIG) \
	  $(GRADE_PICTURES)
	for name in $(PICTURE_NAMES); do cp $(GRADE_BUILD)/pictures/$$name.png runs/1v2_$$name.png; done
	ls -l $(foreach name,$(PICTURE_NAMES),runs/1v2_$(name).png)
