# ----------------------------------------------------------------------------
# power_levels.mk
# Power reports of releases 2.0 and 2.1 by unit and kind
# ----------------------------------------------------------------------------

LEVELS_POWER_OUT    ?= $(BUILD)/power_levels
LEVELS_POWER_BAD    := tests/cases/power_levels_bad
LEVELS_POWER_SCRIPT := python3 scripts/power_levels.py

# Release 2.0: the engine of run R20 and the top of run R22
POWER_2V0_ENGINE_RUN     ?= $(BUILD)/signoff/gd_engine
POWER_2V0_TOP_RUN        ?= $(BUILD)/signoff/gonzalesa_det_3e
POWER_2V0_ENGINE_HANDOFF ?= $(BUILD)/gd_engine
POWER_2V0_TOP_HANDOFF    ?= $(BUILD)/gonzalesa_det_3e
POWER_2V0_ENGINE_CONFIG  ?= signoff/gd_engine.toml
POWER_2V0_TOP_CONFIG     ?= signoff/gonzalesa_det_3e.toml
POWER_2V0_REPORT         ?= runs/2v0_power_report.txt
POWER_2V0_COMMIT         ?= $(call levels_power_commit,$(POWER_2V0_TOP_HANDOFF))

# Release 2.1, whose configurations carry the power goals
POWER_2V1_ENGINE_RUN     ?= $(BUILD)/signoff/gd_engine_lp
POWER_2V1_TOP_RUN        ?= $(BUILD)/signoff/gonzalesa_det_3e_lp
POWER_2V1_ENGINE_HANDOFF ?= $(BUILD)/gd_engine_lp
POWER_2V1_TOP_HANDOFF    ?= $(BUILD)/gonzalesa_det_3e_lp
POWER_2V1_ENGINE_CONFIG  ?= signoff/gd_engine_lp.toml
POWER_2V1_TOP_CONFIG     ?= signoff/gonzalesa_det_3e_lp.toml
POWER_2V1_REPORT         ?= runs/2v1_power_report.txt
POWER_2V1_COMMIT         ?= $(call levels_power_commit,$(POWER_2V1_TOP_HANDOFF))

# The commit of a hand-off, else the one checked out
levels_power_commit = $$(cat $(1)/commit 2>/dev/null || git rev-parse --short HEAD)

# The self-test's small netlist needs only these of the typical corner.
LEVELS_POWER_CASE_LIBS := $(filter %_INVBUF_LVT_TT_nldm_220122.lib.gz %_SEQ_LVT_TT_nldm_220123.lib \
                            %_SIMPLE_LVT_TT_nldm_211120.lib.gz,$(ANALYSIS_LIBS))

.PHONY: derivative-power-report derivative-power-report-selftest lp-power-report lp-power-report-selftest

# One level's sums from its sign-off run. The top reads the engine's
# typical Liberty view for its three copies.
#   $(1) target, $(2) engine or top, $(3) run, $(4) configuration,
#   $(5) hand-off folder, $(6) summary, $(7) engine hand-off folder (top only)
define level_power
	@$(call require_files,$(1),$(addprefix $(3)/,report.json power/instances.tsv layout/final.v) $(4) \
	   $(5)/final.def $(if $(7),$(7)/views/gd_engine_TT.lib) $(ANALYSIS_LIBS))
	$(LEVELS_POWER_SCRIPT) analyse --level $(2) --run $(3) --report $(3)/report.json \
	  --instances $(3)/power/instances.tsv --netlist $(3)/layout/final.v --config $(4) \
	  --layout-def $(5)/final.def --liberty $(ANALYSIS_LIBS) \
	  $(if $(7),$(7)/views/gd_engine_TT.lib --block gd_engine) -o $(6)
endef

# ============================================================================
# Release 2.0 and the goals of 2.1
# ============================================================================

derivative-power-report:
	rm -rf $(LEVELS_POWER_OUT)/2v0
	mkdir -p $(LEVELS_POWER_OUT)/2v0
	$(call level_power,$@,engine,$(POWER_2V0_ENGINE_RUN),$(POWER_2V0_ENGINE_CONFIG),$(POWER_2V0_ENGINE_HANDOFF),$(LEVELS_POWER_OUT)/2v0/engine.json,)
	$(call level_power,$@,top,$(POWER_2V0_TOP_RUN),$(POWER_2V0_TOP_CONFIG),$(POWER_2V0_TOP_HANDOFF),$(LEVELS_POWER_OUT)/2v0/top.json,$(POWER_2V0_ENGINE_HANDOFF))
	$(LEVELS_POWER_SCRIPT) derivative --engine $(LEVELS_POWER_OUT)/2v0/engine.json --top $(LEVELS_POWER_OUT)/2v0/top.json \
	  --engine-goals $(POWER_2V1_ENGINE_CONFIG) --top-goals $(POWER_2V1_TOP_CONFIG) \
	  --commit $(POWER_2V0_COMMIT) -o $(LEVELS_POWER_OUT)/2v0_power_report.txt
	cp $(LEVELS_POWER_OUT)/2v0_power_report.txt $(POWER_2V0_REPORT)

# Cases that must fail, each with its own message: a power table that
# misses an instance, holds one twice, has a row of no instance or an
# unparsed line; sums off power_mw; no power check; power at another
# corner; a missing netlist; a 2.1 goal above the derived figure or none.
# The first case is the sound one that the others spoil.
LEVELS_POWER_SELFTEST := $(LEVELS_POWER_OUT)/selftest

levels_power_case = $(LEVELS_POWER_SCRIPT) analyse --level engine --run case \
                      --report $(LEVELS_POWER_BAD)/$(or $(2),report.json) \
                      --instances $(LEVELS_POWER_BAD)/$(or $(3),instances.tsv) \
                      --netlist $(LEVELS_POWER_BAD)/$(or $(4),net.v) --config $(LEVELS_POWER_BAD)/config.toml \
                      --layout-def $(LEVELS_POWER_BAD)/final.def --liberty $(LEVELS_POWER_CASE_LIBS) \
                      -o $(LEVELS_POWER_SELFTEST)/$(1).json > $(LEVELS_POWER_SELFTEST)/$(1).log

# Fails unless the case fails with the message given.
#   $(1) case, $(2) message pattern, $(3) report, $(4) table, $(5) netlist
define levels_power_bad
	if $(call levels_power_case,$(1),$(3),$(4),$(5)); then \
	  echo "power_levels.py passed the case $(1)"; exit 1; fi
	grep -q '$(2)' $(LEVELS_POWER_SELFTEST)/$(1).log || { cat $(LEVELS_POWER_SELFTEST)/$(1).log; exit 1; }
endef

derivative-power-report-selftest: derivative-power-report
	rm -rf $(LEVELS_POWER_SELFTEST)
	mkdir -p $(LEVELS_POWER_SELFTEST)
	$(call levels_power_case,sound)
	$(call levels_power_bad,missing_row,^FAIL  power_levels/analyse .*: 1 instances of the netlist have no row,,missing_row.tsv,)
	$(call levels_power_bad,duplicate,^FAIL  power_levels/analyse: .*_4_ has a second row,,duplicate.tsv,)
	$(call levels_power_bad,stray_row,^FAIL  power_levels/analyse .*: 1 rows of the power table are neither,,stray_row.tsv,)
	$(call levels_power_bad,unparsed,^FAIL  power_levels/analyse: .*unparsed line,,unparsed.tsv,)
	$(call levels_power_bad,sum,^FAIL  power_levels/analyse .*power_mw is 0.1730 mW,report_sum.json,,)
	$(call levels_power_bad,no_power,^FAIL  power_levels/analyse: .*no power check,report_no_power.json,,)
	$(call levels_power_bad,corner,^FAIL  power_levels/analyse .*mode func. corner SS,report_corner.json,,)
	$(call levels_power_bad,missing,^FAIL  power_levels/analyse: .*No such file,,,absent.v)
	if $(LEVELS_POWER_SCRIPT) derivative --engine $(LEVELS_POWER_OUT)/2v0/engine.json --top $(LEVELS_POWER_OUT)/2v0/top.json \
	     --engine-goals $(LEVELS_POWER_BAD)/goal_high.toml --top-goals $(LEVELS_POWER_BAD)/goal_none.toml \
	     --commit case -o $(LEVELS_POWER_SELFTEST)/goals.txt > $(LEVELS_POWER_SELFTEST)/goals.log; then \
	  echo "power_levels.py passed a goal above the derived figure"; exit 1; fi
	grep -q '^FAIL  power_levels/derivative: .*goal_high.toml allows the engine 24.10 mW, above the derived 24.09 mW' \
	  $(LEVELS_POWER_SELFTEST)/goals.log
	grep -q '^FAIL  power_levels/derivative: .*goal_none.toml has no power_mw goal' $(LEVELS_POWER_SELFTEST)/goals.log
	grep -q '^POWER LEVELS FAIL' $(LEVELS_POWER_SELFTEST)/goals.txt
	echo "power_levels.py fails the short, doubled, stray and unparsed tables, the sum, the missing check," \
	     "the corner, the missing netlist and both goals"

# ============================================================================
# Release 2.1 beside 2.0
# ============================================================================

# Fails where the block's standard-cell power is less than 10% below 2.0's.
lp-power-report:
	rm -rf $(LEVELS_POWER_OUT)/2v1
	mkdir -p $(LEVELS_POWER_OUT)/2v1
	$(call level_power,$@,engine,$(POWER_2V1_ENGINE_RUN),$(POWER_2V1_ENGINE_CONFIG),$(POWER_2V1_ENGINE_HANDOFF),$(LEVELS_POWER_OUT)/2v1/engine.json,)
	$(call level_power,$@,top,$(POWER_2V1_TOP_RUN),$(POWER_2V1_TOP_CONFIG),$(POWER_2V1_TOP_HANDOFF),$(LEVELS_POWER_OUT)/2v1/top.json,$(POWER_2V1_ENGINE_HANDOFF))
	$(call level_power,$@,engine,$(POWER_2V0_ENGINE_RUN),$(POWER_2V0_ENGINE_CONFIG),$(POWER_2V0_ENGINE_HANDOFF),$(LEVELS_POWER_OUT)/2v1/base_engine.json,)
	$(call level_power,$@,top,$(POWER_2V0_TOP_RUN),$(POWER_2V0_TOP_CONFIG),$(POWER_2V0_TOP_HANDOFF),$(LEVELS_POWER_OUT)/2v1/base_top.json,$(POWER_2V0_ENGINE_HANDOFF))
	$(LEVELS_POWER_SCRIPT) lowpower --base-engine $(LEVELS_POWER_OUT)/2v1/base_engine.json \
	  --base-top $(LEVELS_POWER_OUT)/2v1/base_top.json --engine $(LEVELS_POWER_OUT)/2v1/engine.json \
	  --top $(LEVELS_POWER_OUT)/2v1/top.json --commit $(POWER_2V1_COMMIT) \
	  -o $(LEVELS_POWER_OUT)/2v1_power_report.txt
	cp $(LEVELS_POWER_OUT)/2v1_power_report.txt $(POWER_2V1_REPORT)

# Release 2.0 stands in for 2.1, with 2.0's configurations, so the rule
# must report no saving and fail.
LEVELS_POWER_STANDIN := $(LEVELS_POWER_OUT)/selftest_lp

lp-power-report-selftest:
	rm -rf $(LEVELS_POWER_STANDIN)
	mkdir -p $(LEVELS_POWER_STANDIN)
	if $(MAKE) --no-print-directory lp-power-report LEVELS_POWER_OUT=$(LEVELS_POWER_STANDIN) \
	     POWER_2V1_ENGINE_RUN=$(POWER_2V0_ENGINE_RUN) POWER_2V1_TOP_RUN=$(POWER_2V0_TOP_RUN) \
	     POWER_2V1_ENGINE_HANDOFF=$(POWER_2V0_ENGINE_HANDOFF) POWER_2V1_TOP_HANDOFF=$(POWER_2V0_TOP_HANDOFF) \
	     POWER_2V1_ENGINE_CONFIG=$(POWER_2V0_ENGINE_CONFIG) POWER_2V1_TOP_CONFIG=$(POWER_2V0_TOP_CONFIG) \
	     POWER_2V1_REPORT=$(LEVELS_POWER_STANDIN)/copied.txt > $(LEVELS_POWER_STANDIN)/make.log 2>&1; then \
	  echo "lp-power-report passed 2.0 standing in for 2.1"; exit 1; fi
	grep -q '^FAIL  block standard-cell power at least 10% below 2.0.s: 0.0% (0.000 mW of' \
	  $(LEVELS_POWER_STANDIN)/2v1_power_report.txt
	grep -q '^POWER LEVELS FAIL' $(LEVELS_POWER_STANDIN)/2v1_power_report.txt
	test ! -e $(LEVELS_POWER_STANDIN)/copied.txt
	echo "lp-power-report fails 2.0 standing in for 2.1 with a saving of 0.0%"
