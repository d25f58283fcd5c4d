# ----------------------------------------------------------------------------
# analysis.mk
# Scan and power reports of the routed layout
# ----------------------------------------------------------------------------

ANALYSIS_OUT     := $(BUILD)/analysis
ANALYSIS_THREADS ?= 2
SIGNOFF_OUT      ?= $(BUILD)/signoff/gonzalesa_det

analysis_commit = $$(cat $(HANDOFF)/commit 2>/dev/null || git rev-parse --short HEAD)

# Typical-corner Liberty, the corner of the sign-off power check
ANALYSIS_LIBS    := $(foreach vt,LVT SLVT, \
                      $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
                      $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                      $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
                      $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
                      $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

.PHONY: scan-report scan-report-selftest power-report power-report-selftest

# Fails unless every file given exists and is not empty.
#   $(1) target, $(2) files
define require_files
	for file in $(2); do test -s $$file || { echo "FAIL  $(1): no $$file"; exit 1; }; done
endef

# ============================================================================
# Scan report
# ============================================================================

scan-report:
	@$(call require_files,scan-report,$(HANDOFF)/final.v $(ANALYSIS_LIBS))
	mkdir -p $(ANALYSIS_OUT)
	python3 scripts/scan_report.py $(HANDOFF)/final.v --liberty $(ANALYSIS_LIBS) \
	  --layout "layout of commit $(analysis_commit)" -o $(ANALYSIS_OUT)/scan_report.txt
	cp $(ANALYSIS_OUT)/scan_report.txt runs/scan_report.txt

# A chain fed from the wrong port, an unchained flop and a missing netlist
# must each fail.
scan-report-selftest:
	mkdir -p $(ANALYSIS_OUT)/selftest
	if python3 scripts/scan_report.py tests/cases/scan_report_bad/net.v --liberty $(ANALYSIS_LIBS) \
	     --layout case -o $(ANALYSIS_OUT)/selftest/scan_report.txt > $(ANALYSIS_OUT)/selftest/scan_bad.log; then \
	  echo "scan_report.py passed a broken chain"; exit 1; fi
	grep -q '^FAIL  scan/chain 3 is fed by scan_in\[4\]' $(ANALYSIS_OUT)/selftest/scan_bad.log
	grep -q '^FAIL  scan/u_core.orphan_q.* is on no chain' $(ANALYSIS_OUT)/selftest/scan_bad.log
	if python3 scripts/scan_report.py tests/cases/scan_report_bad/missing.v --liberty $(ANALYSIS_LIBS) \
	     --layout case -o $(ANALYSIS_OUT)/selftest/scan_missing.txt > $(ANALYSIS_OUT)/selftest/scan_missing.log; then \
	  echo "scan_report.py passed a missing netlist"; exit 1; fi
	grep -q '^FAIL  scan/read' $(ANALYSIS_OUT)/selftest/scan_missing.log
	echo "scan_report.py fails the misfed chain, the unchained flop and the missing netlist"

# ============================================================================
# Power report
# ============================================================================

POWER_WORK   := $(ANALYSIS_OUT)/power
POWER_CORNER ?= TT
POWER_INPUTS  = $(addprefix $(SIGNOFF_OUT)/,layout/final.v activity/activity.tcl power/instances.tsv \
                  parasitics/$(POWER_CORNER).spef report.json)

# The sign-off run's instance power gives the units. The place-and-route
# tool's report_power then computes the workload again, and the stalled and
# idle cases from the activity that the prepare step writes.
power-report:
	@$(call require_files,power-report,$(POWER_INPUTS) $(HANDOFF)/final.def $(ANALYSIS_LIBS))
	rm -rf $(POWER_WORK)
	mkdir -p $(POWER_WORK)
	python3 scripts/power_report.py prepare --netlist $(SIGNOFF_OUT)/layout/final.v --liberty $(ANALYSIS_LIBS) \
	  --activity $(SIGNOFF_OUT)/activity/activity.tcl --work $(POWER_WORK)
	POWER_LIBERTY="$(ANALYSIS_LIBS)" POWER_NETLIST=$(SIGNOFF_OUT)/layout/final.v \
	POWER_SDC=$(MODE_SDC)_func.sdc POWER_SPEF=$(SIGNOFF_OUT)/parasitics/$(POWER_CORNER).spef \
	POWER_WORK=$(POWER_WORK) POWER_THREADS=$(ANALYSIS_THREADS) \
	  $(call pnr_script,scripts/power_cases.tcl) > $(POWER_WORK)/cases.log 2>&1 || \
	  { tail -20 $(POWER_WORK)/cases.log; exit 1; }
	grep -q '^POWER CASES DONE' $(POWER_WORK)/cases.log
	python3 scripts/power_report.py write --work $(POWER_WORK) --instances $(SIGNOFF_OUT)/power/instances.tsv \
	  --signoff-report $(SIGNOFF_OUT)/report.json --limits signoff/gonzalesa_det.limits.toml \
	  --run $(SIGNOFF_OUT) --handoff-def $(HANDOFF)/final.def --commit $(analysis_commit) \
	  -o $(ANALYSIS_OUT)/power_report.txt
	cp $(ANALYSIS_OUT)/power_report.txt runs/power_report.txt

# An unparsed activity line, a power table that misses instances and a
# sign-off report without its power check must each fail. The last two reuse
# the analysis of the power report.
POWER_BAD := tests/cases/power_report_bad

power-report-selftest: power-report
	mkdir -p $(ANALYSIS_OUT)/selftest/power
	if python3 scripts/power_report.py prepare --netlist $(POWER_BAD)/net.v --liberty $(ANALYSIS_LIBS) \
	     --activity $(POWER_BAD)/activity.tcl --work $(ANALYSIS_OUT)/selftest/power \
	     > $(ANALYSIS_OUT)/selftest/power_activity.log; then \
	  echo "power_report.py passed an unparsed activity line"; exit 1; fi
	grep -q '^FAIL  power/prepare: .*unparsed line' $(ANALYSIS_OUT)/selftest/power_activity.log
	if python3 scripts/power_report.py write --work $(POWER_WORK) --instances $(POWER_BAD)/instances.tsv \
	     --signoff-report $(SIGNOFF_OUT)/report.json --limits signoff/gonzalesa_det.limits.toml \
	     --run case --handoff-def $(HANDOFF)/final.def --commit case \
	     -o $(ANALYSIS_OUT)/selftest/power_table.txt > $(ANALYSIS_OUT)/selftest/power_table.log; then \
	  echo "power_report.py passed a power table without most instances"; exit 1; fi
	grep -q '^FAIL  power/the power table and the netlist differ' $(ANALYSIS_OUT)/selftest/power_table.log
	if python3 scripts/power_report.py write --work $(POWER_WORK) --instances $(SIGNOFF_OUT)/power/instances.tsv \
	     --signoff-report $(POWER_BAD)/report.json --limits signoff/gonzalesa_det.limits.toml \
	     --run case --handoff-def $(HANDOFF)/final.def --commit case \
	     -o $(ANALYSIS_OUT)/selftest/power_section.txt > $(ANALYSIS_OUT)/selftest/power_section.log; then \
	  echo "power_report.py passed a sign-off report without its power check"; exit 1; fi
	grep -q '^FAIL  power/write' $(ANALYSIS_OUT)/selftest/power_section.log
	echo "power_report.py fails the unparsed activity, the short power table and the missing power check"
