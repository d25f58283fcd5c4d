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
FINAL_DEF       := $(BUILD)/gonzalesa_det/final.def
FINAL_SPEF      := $(RESULTS)/6_final.spef

# Flow targets that CI runs after routing: slack and router violations
# against signoff/pending, and equivalence of the routed netlist.
CI_AFTER_ROUTE  ?=

.PHONY: ci ci-function ci-selftest ci-flow ci-early ci-floorplan ci-slvt own-checks

ci: ci-function ci-selftest ci-flow ci-early ci-floorplan ci-slvt

# ============================================================================
# Sources
# ============================================================================

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(CI_THREADS) --out $(CI_OUT)/function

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

# ============================================================================
# Layout
# ============================================================================

ci-flow: route $(CI_AFTER_ROUTE)

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(CI_THREADS) --out $(CI_OUT)/early

ci-floorplan: place
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan $(FLOORPLAN_DEF) --config flow/config.mk

ci-slvt: route
	python3 scripts/check_slvt.py $(ROUTED_DEF)

# ============================================================================
# Own checks of a finished layout, beside the sign-off command
# ============================================================================

own-checks: final
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --floorplan $(FLOORPLAN_DEF) --config flow/config.mk
	python3 scripts/check_slvt.py $(FINAL_DEF)
	python3 scripts/power_sources.py $(FINAL_DEF) --toml $(SIGNOFF_CONFIG)
	tclsh scripts/check_clock.tcl -def $(FINAL_DEF) -spef $(FINAL_SPEF) -out $(BUILD)/clock \
	  -mode func=constraints/gonzalesa_det_func.sdc -mode shift=constraints/gonzalesa_det_shift.sdc
