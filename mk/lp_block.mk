# ----------------------------------------------------------------------------
# lp_block.mk
# Release 2.0's block checks on release 2.1
# ----------------------------------------------------------------------------

# Read after derivative.mk and lp.mk, whose folders and level makes these
# rules use. Each check runs release 2.0's rule on 2.1's files and writes
# to a folder of its own under build/lp/checks. The equivalence checker
# refuses paths through symbolic links, so the working folders of the
# proofs and simulations are the real ones behind build/.
LP_BLOCK_THREADS ?= 4
LP_BLOCK         := $(LP_BUILD)/checks
LP_BLOCK_REAL     = $(shell readlink -m $(LP_BLOCK))
LP_DESIGN        := derivative/design_3e_lp.json

# Thread counts, working folder and bench copy of every make that these
# rules start
LP_BLOCK_LIMITS   = DERIVATIVE_THREADS=$(LP_BLOCK_THREADS) CHECK_THREADS=$(LP_BLOCK_THREADS) \
                    SIM_BUILD_THREADS=$(LP_BLOCK_THREADS) DERIVATIVE_CHECKS=$(LP_BLOCK_REAL) \
                    DERIVATIVE_TB=$(LP_BUILD)/tb
LP_BLOCK_MAKE     = $(MAKE) --no-print-directory $(LP_BLOCK_LIMITS)

# Checks that read the layouts alone, the flat ones that read both levels'
# sign-off runs, and the tests of either on bad inputs
LP_LAYOUT_CHECKS   := lp-equiv-engine lp-capture-engine lp-equiv-top lp-capture-top \
                      lp-scan-check lp-scan-shift lp-xcheck lp-layout-checks
LP_FLAT_CHECKS     := lp-flat-timing lp-acceptance lp-drop-sum
LP_BLOCK_SELFTESTS := lp-equiv-engine-selftest lp-capture-engine-selftest lp-equiv-top-selftest \
                      lp-capture-top-selftest lp-scan-check-selftest lp-scan-shift-selftest \
                      lp-flat-timing-selftest lp-acceptance-selftest lp-layout-utilization-selftest

.PHONY: lp-equiv-engine lp-capture-engine lp-equiv-top lp-capture-top \
        lp-equiv-engine-selftest lp-capture-engine-selftest lp-equiv-top-selftest lp-capture-top-selftest \
        lp-scan-check lp-scan-check-selftest lp-scan-shift lp-scan-shift-selftest lp-xcheck lp-layout-checks \
        lp-flat-timing lp-flat-timing-selftest lp-acceptance lp-acceptance-selftest lp-drop-sum \
        lp-layout-utilization-selftest

# ============================================================================
# Netlist of each level against its RTL
# ============================================================================

# Release 2.0's proofs, in each 2.1 level's make. The 2.1 top keeps 2.0's
# synthesis netlist, which was synthesized against 2.0's engine views, so
# the rerun that must rebuild it byte for byte reads those views.
LP_TOP_SYNTH_VIEWS ?= $(ENGINE_VIEWS)
LP_ENGINE_PROVED   ?= $(ENGINE_LP_HANDOFF)/final.v
LP_TOP_PROVED      ?= $(TOP3E_LP_HANDOFF)/final.v

LP_ENGINE_LEVEL = $(ENGINE_LP_MAKE) $(LP_BLOCK_LIMITS) LEVEL_NETLIST=$(abspath $(LP_ENGINE_PROVED)) LEVEL_CLOCKS=clk
LP_TOP_LEVEL    = $(TOP3E_LP_MAKE) $(LP_BLOCK_LIMITS) LEVEL_NETLIST=$(abspath $(LP_TOP_PROVED)) \
                    LEVEL_SYNTH=$(abspath $(TOP3E_LP_HANDOFF))/synth.v LEVEL_CLOCKS="clk pclk" \
                    LEVEL_TIES=gd_engine/scan_in SYNTH_BLOCKS=gd_engine \
                    SYNTH_BLOCK_LIBS=$(abspath $(LP_TOP_SYNTH_VIEWS))/gd_engine_SS.lib \
                    SYNTH_BLOCK_LEFS=$(abspath $(LP_TOP_SYNTH_VIEWS))/gd_engine.lef
LP_ENGINE_PROOFS = $(LP_BLOCK_REAL)/engine
LP_TOP_PROOFS    = $(LP_BLOCK_REAL)/top

lp-equiv-engine: lp-sources
	$(LP_ENGINE_LEVEL) derivative-level-proof LEVEL_WORK=$(LP_ENGINE_PROOFS)/function LEVEL_HOLD=scan_en=0
	echo "PASS  $(LP_ENGINE_PROVED) equals the 2.1 engine's RTL with scan_en 0"

lp-capture-engine: lp-sources
	$(LP_ENGINE_LEVEL) derivative-level-proof LEVEL_WORK=$(LP_ENGINE_PROOFS)/capture LEVEL_HOLD=scan_en=0
	echo "PASS  capture mode (scan_en 0) of $(LP_ENGINE_PROVED) equals the 2.1 engine's RTL"

lp-equiv-top: lp-sources
	$(LP_TOP_LEVEL) derivative-level-proof LEVEL_WORK=$(LP_TOP_PROOFS)/function LEVEL_HOLD="$(TOP3E_FUNCTION)"
	echo "PASS  $(LP_TOP_PROVED) equals the 2.1 top's RTL with scan_en 0 and test_mode 0"

lp-capture-top: lp-sources
	$(LP_TOP_LEVEL) derivative-level-proof LEVEL_WORK=$(LP_TOP_PROOFS)/capture LEVEL_HOLD="$(TOP3E_CAPTURE)"
	echo "PASS  capture mode (test_mode 1, scan_en 0) of $(LP_TOP_PROVED) equals the 2.1 top's RTL"

# Release 2.0's bad cases on 2.1's netlists, with the reference and stages
# of the proofs above: two LLR outputs exchanged, the engine's resets fed
# from scan_en, the top's resets exchanged, and the reset bypass that only
# capture mode sees
lp-equiv-engine-selftest: lp-equiv-engine
	$(LP_ENGINE_LEVEL) derivative-level-rewired LEVEL_FROM=$(LP_ENGINE_PROOFS)/function \
	  LEVEL_WORK=$(LP_ENGINE_PROOFS)/function_bad LEVEL_REWIRE=tests/cases/derivative_engine_bad/outputs.txt \
	  LEVEL_HOLD=scan_en=0 LEVEL_EXPECT=1
	echo "PASS  the 2.1 engine proof finds the exchanged LLR outputs different"

lp-capture-engine-selftest: lp-capture-engine
	$(LP_ENGINE_LEVEL) derivative-level-rewired LEVEL_FROM=$(LP_ENGINE_PROOFS)/capture \
	  LEVEL_WORK=$(LP_ENGINE_PROOFS)/capture_bad LEVEL_REWIRE=tests/cases/derivative_engine_bad/resets.txt \
	  LEVEL_HOLD=scan_en=0 LEVEL_EXPECT=1
	echo "PASS  the 2.1 engine's capture proof finds the resets fed from scan_en"

lp-equiv-top-selftest: lp-equiv-top
	$(LP_TOP_LEVEL) derivative-level-rewired LEVEL_FROM=$(LP_TOP_PROOFS)/function \
	  LEVEL_WORK=$(LP_TOP_PROOFS)/function_bad LEVEL_REWIRE=tests/cases/derivative_top_bad/resets.txt \
	  LEVEL_HOLD="$(TOP3E_FUNCTION)" LEVEL_EXPECT=1
	echo "PASS  the 2.1 top's proof finds the exchanged resets different"

lp-capture-top-selftest: lp-capture-top
	$(LP_TOP_LEVEL) derivative-level-rewired LEVEL_FROM=$(LP_TOP_PROOFS)/capture \
	  LEVEL_WORK=$(LP_TOP_PROOFS)/bypass_function LEVEL_REWIRE=tests/cases/capture_bypass/rewire.txt \
	  LEVEL_HOLD="$(TOP3E_FUNCTION)" LEVEL_EXPECT=0
	$(LP_TOP_LEVEL) derivative-level-rewired LEVEL_FROM=$(LP_TOP_PROOFS)/capture \
	  LEVEL_WORK=$(LP_TOP_PROOFS)/bypass_capture LEVEL_REWIRE=tests/cases/capture_bypass/rewire.txt \
	  LEVEL_HOLD="$(TOP3E_CAPTURE)" LEVEL_EXPECT=1
	echo "PASS  the 2.1 top's capture proof fails the rewired reset bypass, which the functional proof passes"

# ============================================================================
# Scan chains
# ============================================================================

# The 2.1 top keeps 2.0's chains around restitched engines. Its plan is the
# one that the top's stitching wrote, with each engine chain's length from
# the log of the 2.1 engine's stitching.
LP_SCAN_TOP_PLAN   ?= $(DERIVATIVE_BUILD)/top/flow/reports/asap7/gonzalesa_det/engines3/scan_plan.txt
LP_SCAN_ENGINE_LOG ?= $(LP_BUILD)/engine/flow/logs/asap7/gd_engine/base/3_1_place_gp_skip_io.log
LP_SCAN_2V0_LOG    := $(DERIVATIVE_BUILD)/engine/flow/logs/asap7/gd_engine/base/3_1_place_gp_skip_io.log
LP_SCAN_CHECK      := $(LP_BLOCK)/scan_check

lp-scan-check: lp-sources
	mkdir -p $(LP_SCAN_CHECK)
	python3 scripts/top3e_scan_plan.py --plan $(LP_SCAN_TOP_PLAN) --engine-log $(LP_SCAN_ENGINE_LOG) \
	  -o $(LP_SCAN_CHECK)/scan_plan.txt
	$(TOP3E_LP_MAKE) 3e-scan-check TOP3E_SCAN_PLAN=$(LP_SCAN_CHECK)/scan_plan.txt TOP3E_SCAN_WORK=$(LP_SCAN_CHECK)

# The plan built from 2.0's own engine log must be 2.0's plan, and a log
# without the length of engine chain 2 must fail. The 2.1 top must fail
# 2.0's plan on chains 0 to 11, whose engine chains are shorter.
lp-scan-check-selftest: lp-sources
	rm -rf $(LP_SCAN_CHECK)/selftest
	mkdir -p $(LP_SCAN_CHECK)/selftest

	python3 scripts/top3e_scan_plan.py --plan $(LP_SCAN_TOP_PLAN) --engine-log $(LP_SCAN_2V0_LOG) \
	  -o $(LP_SCAN_CHECK)/selftest/scan_plan_2v0.txt
	diff <(grep -v '^#' $(LP_SCAN_TOP_PLAN)) <(grep -v '^#' $(LP_SCAN_CHECK)/selftest/scan_plan_2v0.txt)

	grep -v '^Scan: chain 2 has' $(LP_SCAN_ENGINE_LOG) > $(LP_SCAN_CHECK)/selftest/no_chain2.log
	if python3 scripts/top3e_scan_plan.py --plan $(LP_SCAN_TOP_PLAN) --engine-log $(LP_SCAN_CHECK)/selftest/no_chain2.log \
	     -o $(LP_SCAN_CHECK)/selftest/scan_plan_no_chain2.txt > $(LP_SCAN_CHECK)/selftest/no_chain2.txt; then \
	  echo "top3e_scan_plan.py passed a log without engine chain 2"; exit 1; fi
	grep -q '^FAIL  scan plan: .* gives no length for engine chain 2$$' $(LP_SCAN_CHECK)/selftest/no_chain2.txt

	if $(TOP3E_LP_MAKE) 3e-scan-check TOP3E_SCAN_PLAN=$(LP_SCAN_TOP_PLAN) TOP3E_SCAN_WORK=$(LP_SCAN_CHECK)/selftest \
	     > $(LP_SCAN_CHECK)/selftest/plan_2v0.log 2>&1; then \
	  echo "the 2.1 top passed 2.0's scan plan"; exit 1; fi
	for chain in 0 1 2 3 4 5 6 7 8 9 10 11; do \
	  grep -q "^FAIL  chain $$chain: engine_flops is [0-9]*, the plan says [0-9]*$$" $(LP_SCAN_CHECK)/selftest/final.txt; done
	! grep -q '^FAIL  chain 1[2-5]' $(LP_SCAN_CHECK)/selftest/final.txt
	echo "top3e_scan_plan.py rebuilds 2.0's plan and fails a log without chain 2; 2.0's plan fails chains 0 to 11 of 2.1"

# Shift through every chain of the 2.1 block, and 2.0's broken engine
# chain, which must fail chains 1, 5 and 9 alone
lp-scan-shift: lp-sources
	$(LP_BLOCK_MAKE) derivative-scan-shift SCAN_TOP_NETLIST=$(TOP3E_LP_HANDOFF)/final.v \
	  SCAN_ENGINE_NETLIST=$(ENGINE_LP_HANDOFF)/final.v

lp-scan-shift-selftest: lp-sources
	$(LP_BLOCK_MAKE) derivative-scan-selftest SCAN_TOP_NETLIST=$(TOP3E_LP_HANDOFF)/final.v \
	  SCAN_ENGINE_NETLIST=$(ENGINE_LP_HANDOFF)/final.v

# ============================================================================
# Four-state start of the 2.1 RTL
# ============================================================================

lp-xcheck: lp-sources
	$(LP_BLOCK_MAKE) derivative-xcheck DERIVATIVE_DESIGN=$(LP_DESIGN)

# ============================================================================
# Floorplan, SLVT, clock pins and bumps
# ============================================================================

# The engine against its own settings and floorplan, the top against 2.0's
# floorplan, which its ECO stage keeps, and against the 2.1 engine's
# views and layout
LP_LAYOUT_CHECKS_DIR := $(LP_BLOCK)/layout
LP_ENGINE_FLOORPLAN  ?= $(LP_BUILD)/engine/flow/results/asap7/gd_engine/base/2_floorplan.def

# The top keeps 2.0's outline around the smaller engines, so its starting
# utilization may only fall: at most 2.0's target of 62% and its tolerance.
LP_TOP_UTILIZATION := 63

lp-layout-checks:
	$(MAKE) --no-print-directory -k derivative-layout-checks LAYOUT_CHECKS=$(LP_LAYOUT_CHECKS_DIR) \
	  ENGINE_HANDOFF=$(ENGINE_LP_HANDOFF) TOP3E_HANDOFF=$(TOP3E_LP_HANDOFF) \
	  ENGINE_FLOORPLAN_DEF=$(LP_ENGINE_FLOORPLAN) ENGINE_FLOW_CONFIG=flow/config_engine_lp.mk \
	  TOP3E_CONFIG=$(TOP3E_LP_CONFIG) FLOORPLAN_TOP3E_OPTIONS="--utilization-at-most $(LP_TOP_UTILIZATION)"

# A limit under the top's utilization must fail the item.
lp-layout-utilization-selftest:
	mkdir -p $(LP_LAYOUT_CHECKS_DIR)
	if $(MAKE) --no-print-directory derivative-floorplan-top LAYOUT_CHECKS=$(LP_LAYOUT_CHECKS_DIR)/utilization_bad \
	     ENGINE_HANDOFF=$(ENGINE_LP_HANDOFF) TOP3E_HANDOFF=$(TOP3E_LP_HANDOFF) \
	     ENGINE_FLOORPLAN_DEF=$(LP_ENGINE_FLOORPLAN) ENGINE_FLOW_CONFIG=flow/config_engine_lp.mk \
	     FLOORPLAN_TOP3E_OPTIONS="--utilization-at-most 50" > $(LP_LAYOUT_CHECKS_DIR)/utilization_bad.log 2>&1; then \
	  echo "FAIL  the top's floorplan check passed a utilization limit of 50%"; exit 1; fi
	grep -q '^FAIL  .*utilization .*at most 50 in an earlier' $(LP_LAYOUT_CHECKS_DIR)/utilization_bad.log
	echo "PASS  the top's floorplan check fails a utilization over its limit"

# ============================================================================
# Flat timing, stall and branch-metric paths, drop sum
# ============================================================================

# Both 2.1 levels' sign-off runs, timed flat by 2.0's rules. The flat
# timing runs on 2.0's own runs first, for the engine's insertion delay at
# each corner, which 2.1's copies must not exceed.
LP_FLAT                 ?= $(LP_BLOCK)/flat
LP_TOP_RUN              ?= $(BUILD)/signoff/gonzalesa_det_3e_lp
LP_ENGINE_RUN           ?= $(BUILD)/signoff/gd_engine_lp
LP_REFERENCE_TOP_RUN    ?= $(BUILD)/signoff/gonzalesa_det_3e
LP_REFERENCE_ENGINE_RUN ?= $(BUILD)/signoff/gd_engine
LP_ACCEPTANCE_RECORD    ?= runs/2v1_acceptance_paths.txt
LP_FLAT_REFERENCE        = $(LP_FLAT)/2v0
LP_FLAT_PERIOD          := $(shell python3 -c 'import json; print([c["period_ns"] for c in json.load(open("$(LP_DESIGN)"))["clocks"] if c["port"] == "clk"][0])' 2>/dev/null)
LP_INSERTION             = FLAT_INSERTION_OUT=$(LP_FLAT) FLAT_INSERTION_REFERENCE=$(LP_FLAT_REFERENCE)

LP_FLAT_MAKE = $(MAKE) --no-print-directory FLAT_DIR=$(LP_FLAT) FLAT_TOP_RUN=$(LP_TOP_RUN) \
                 FLAT_ENGINE_RUN=$(LP_ENGINE_RUN) FLAT_PERIOD_func=$(LP_FLAT_PERIOD) \
                 FLAT_LAYOUT=$(TOP3E_LP_HANDOFF) FLAT_ACCEPTANCE=$(LP_ACCEPTANCE_RECORD)

# The reference's own verdicts are left to 2.0's checks: a reference
# that is missing fails the insertion item of every corner.
lp-flat-timing:
	rm -rf $(LP_FLAT_REFERENCE)
	mkdir -p $(LP_FLAT_REFERENCE)
	$(MAKE) --no-print-directory derivative-flat-timing FLAT_DIR=$(LP_FLAT_REFERENCE) \
	  FLAT_TOP_RUN=$(LP_REFERENCE_TOP_RUN) FLAT_ENGINE_RUN=$(LP_REFERENCE_ENGINE_RUN) \
	  FLAT_SETTINGS=FLAT_INSERTION_OUT=$(LP_FLAT_REFERENCE) > $(LP_FLAT_REFERENCE)/make.log 2>&1 || true
	$(LP_FLAT_MAKE) derivative-flat-timing FLAT_SETTINGS="$(LP_INSERTION)"

# The insertion item at SS must fail where each copy's reference is 0.01 ps
# under its figure of the last lp-flat-timing, pass where it equals it, and
# fail without a reference.
LP_FLAT_SELFTEST = $(LP_FLAT)/selftest
LP_INSERTION_SELFTEST = $(LP_FLAT_SELFTEST)/insertion

lp-flat-timing-selftest: FLAT_TOP_RUN     = $(LP_TOP_RUN)
lp-flat-timing-selftest: FLAT_ENGINE_RUN  = $(LP_ENGINE_RUN)
lp-flat-timing-selftest: FLAT_PERIOD_func = $(LP_FLAT_PERIOD)
lp-flat-timing-selftest:
	test -s $(LP_FLAT)/insertion_SS.txt || { echo "FAIL  no $(LP_FLAT)/insertion_SS.txt of make lp-flat-timing"; exit 1; }
	rm -rf $(LP_INSERTION_SELFTEST)
	mkdir -p $(LP_INSERTION_SELFTEST)/under $(LP_INSERTION_SELFTEST)/equal

	awk '/^#/ { print; next } { printf "%s %.2f\n", $$1, $$2 - 0.01 }' $(LP_FLAT)/insertion_SS.txt \
	  > $(LP_INSERTION_SELFTEST)/under/insertion_SS.txt
	status=0; \
	$(call flat_timing,func,SS,$(LP_INSERTION_SELFTEST)/under.txt,FLAT_INSERTION_REFERENCE=$(LP_INSERTION_SELFTEST)/under); \
	test $$status -ne 0
	grep -q '^FAIL  func SS  insertion: .* ps, reference .* ps (least margin of 3 copies)$$' $(LP_INSERTION_SELFTEST)/under.txt

	cp $(LP_FLAT)/insertion_SS.txt $(LP_INSERTION_SELFTEST)/equal/
	status=0; \
	$(call flat_timing,func,SS,$(LP_INSERTION_SELFTEST)/equal.txt,FLAT_INSERTION_REFERENCE=$(LP_INSERTION_SELFTEST)/equal); \
	grep -q '^PASS  func SS  insertion: .* ps, reference .* ps (least margin of 3 copies)$$' $(LP_INSERTION_SELFTEST)/equal.txt

	status=0; \
	$(call flat_timing,func,SS,$(LP_INSERTION_SELFTEST)/missing.txt,FLAT_INSERTION_REFERENCE=$(LP_INSERTION_SELFTEST)/missing); \
	test $$status -ne 0
	grep -q '^FAIL  func SS  insertion: no reference, .*missing/insertion_SS.txt is missing$$' $(LP_INSERTION_SELFTEST)/missing.txt
	echo "flat_timing.tcl fails an insertion delay 0.01 ps over its reference and a missing reference"

# The report shows each lane stage as a group of its own. The record is
# written to runs/ as 2.0's is.
lp-acceptance:
	$(LP_FLAT_MAKE) derivative-acceptance FLAT_ACCEPTANCE_SETTINGS=ACCEPTANCE_LANE_STAGES=1

# A multicycle over the quarter-square stage must fail that stage alone.
LP_ACCEPTANCE_BAD := tests/cases/lp_acceptance_bad

lp-acceptance-selftest: FLAT_TOP_RUN     = $(LP_TOP_RUN)
lp-acceptance-selftest: FLAT_ENGINE_RUN  = $(LP_ENGINE_RUN)
lp-acceptance-selftest: FLAT_PERIOD_func = $(LP_FLAT_PERIOD)
lp-acceptance-selftest:
	mkdir -p $(LP_FLAT_SELFTEST)
	status=0; \
	$(call derivative_acceptance,SS,$(LP_FLAT_SELFTEST)/square_stage.txt, \
	  ACCEPTANCE_LANE_STAGES=1 ACCEPTANCE_SDC="$(FLAT_SDC)_func.sdc $(LP_ACCEPTANCE_BAD)/square_stage.sdc"); \
	test $$status -ne 0
	grep -q '^FAIL  SS  lanes.square setup: exceptions change [1-9][0-9]* endpoints' $(LP_FLAT_SELFTEST)/square_stage.txt
	grep -q '^PASS  SS  lanes.distance setup: exceptions change 0 endpoints$$' $(LP_FLAT_SELFTEST)/square_stage.txt
	grep -q '^PASS  SS  lanes.metric setup: exceptions change 0 endpoints$$' $(LP_FLAT_SELFTEST)/square_stage.txt
	grep -q '^PASS  SS  lanes.metric setup: [1-9][0-9]* endpoints$$' $(LP_FLAT_SELFTEST)/square_stage.txt
	echo "acceptance_paths.tcl fails a multicycle over the quarter-square stage in that stage alone"

lp-drop-sum:
	$(LP_FLAT_MAKE) derivative-drop-sum
