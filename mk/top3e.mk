# ----------------------------------------------------------------------------
# top3e.mk
# Pictures and reports of the three-engine top's layout
# ----------------------------------------------------------------------------

# Each target runs in the top level's make (make top3e-pictures calls
# 3e-pictures there).

top3e-pictures top3e-report top3e-bumps top3e-scan-check top3e-scan-check-selftest: derivative-sources
	$(TOP3E_MAKE) $(patsubst top3e-%,3e-%,$@)

TOP3E_REPORTS := $(OUT)/reports
TOP3E_LEFS    := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                   asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef) $(ENGINE_VIEWS)/gd_engine.lef

.PHONY: top3e-pictures top3e-report top3e-bumps top3e-scan-check top3e-scan-check-selftest \
        3e-pictures 3e-report 3e-bumps 3e-scan-check 3e-scan-check-selftest

# ============================================================================
# Pictures
# ============================================================================

# A stage's layout as PNG files, drawn by OpenROAD's viewer without a
# display: cells, placement density and estimated routing demand (RUDY).
# STAGE names the DEF of the flow's results, 3_place by default.
STAGE ?= 3_place

3e-pictures: | $(STAMPS)
	mkdir -p $(TOP3E_REPORTS)
	{ $(foreach lef,$(TOP3E_LEFS),echo 'read_lef $(lef)';) \
	  echo 'read_def $(RESULTS)/$(STAGE).def'; \
	  echo 'set die [[ord::get_db_block] getDieArea]'; \
	  echo 'set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]'; \
	  echo 'set area [list 0 0 [expr {[$$die xMax] / $$dbu}] [expr {[$$die yMax] / $$dbu}]]'; \
	  echo 'gui::set_display_controls "Nets/Power" visible false'; \
	  echo 'gui::set_display_controls "Nets/Ground" visible false'; \
	  echo 'save_image -area $$area -width 2400 $(TOP3E_REPORTS)/$(STAGE).png'; \
	  echo 'gui::set_display_controls "Heat Maps/Placement Density" visible true'; \
	  echo 'gui::set_heatmap Placement rebuild'; \
	  echo 'save_image -area $$area -width 2400 $(TOP3E_REPORTS)/$(STAGE)_density.png'; \
	  echo 'gui::set_display_controls "Heat Maps/Placement Density" visible false'; \
	  echo 'gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true'; \
	  echo 'gui::set_heatmap RUDY rebuild'; \
	  echo 'save_image -area $$area -width 2400 $(TOP3E_REPORTS)/$(STAGE)_rudy.png'; } > $(OUT)/pictures.tcl
	QT_QPA_PLATFORM=offscreen openroad -gui -exit $(OUT)/pictures.tcl > $(OUT)/pictures.log 2>&1
	ls $(TOP3E_REPORTS)/$(STAGE)*.png

# ============================================================================
# Timing and clock report
# ============================================================================

# Setup and hold at both corners, the engine clock taps and the paths that
# cross into and out of the engines, from a stage's database.
3e-report: | $(STAMPS)
	mkdir -p $(TOP3E_REPORTS)
	$(ORFS) RUN_SCRIPT=$(abspath scripts/top3e_report.tcl) RUN_LOG_NAME_STEM=top3e_report \
	  TOP3E_STAGE=$(STAGE) TOP3E_REPORT=$(abspath $(TOP3E_REPORTS))/$(STAGE).txt run
	cat $(TOP3E_REPORTS)/$(STAGE).txt

# ============================================================================
# Bumps
# ============================================================================

# Release 1.0's bump pattern on this outline: every bump must find a strap
# of its rail, which the script notes otherwise.
3e-bumps: | $(STAMPS)
	mkdir -p $(TOP3E_REPORTS)
	python3 scripts/power_sources.py $(RESULTS)/2_floorplan.def > $(TOP3E_REPORTS)/power_sources.toml
	! grep -n '^note:' $(TOP3E_REPORTS)/power_sources.toml
	grep -c '"M9"' $(TOP3E_REPORTS)/power_sources.toml

# ============================================================================
# Scan chains
# ============================================================================

# Each chain of the hand-off netlist against the plan that the stitching
# wrote: its top flops before and after the engine, the engine chain and
# its length, its clock, and no chain ending on a synchronizer's first
# stage.
TOP3E_SCAN_LIBS := $(foreach vt,LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_*)) \
                   $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
TOP3E_SCAN_PLAN := $(WORK)/reports/asap7/$(DESIGN_TOP)/$(VARIANT)/scan_plan.txt
TOP3E_SCAN_WORK := $(OUT)/scan_check

3e-scan-check:
	mkdir -p $(TOP3E_SCAN_WORK)
	python3 scripts/top3e_scan_check.py $(HANDOFF)/final.v --plan $(TOP3E_SCAN_PLAN) \
	  --engine $(ENGINE_VIEWS)/gd_engine.v --liberty $(TOP3E_SCAN_LIBS) > $(TOP3E_SCAN_WORK)/final.txt || status=$$?; \
	cat $(TOP3E_SCAN_WORK)/final.txt; exit $${status:-0}

# The stand-in passes; a chain that ends on a synchronizer's first stage,
# and a plan with one chain too long and another on the wrong clock, fail.
#   $(1) top netlist, $(2) plan
top3e_scan_case = python3 scripts/top3e_scan_check.py $(1) --plan $(2) \
                    --engine tests/cases/derivative_scan/gd_engine.v --liberty $(TOP3E_SCAN_LIBS)

3e-scan-check-selftest:
	mkdir -p $(TOP3E_SCAN_WORK)
	$(call top3e_scan_case,tests/cases/top3e_scan/gonzalesa_det.v,tests/cases/top3e_scan/scan_plan.txt) \
	  > $(TOP3E_SCAN_WORK)/good.txt
	if $(call top3e_scan_case,tests/cases/top3e_scan_bad/gonzalesa_det.v,tests/cases/top3e_scan/scan_plan.txt) \
	     > $(TOP3E_SCAN_WORK)/first_stage.txt; then echo "top3e_scan_check.py passed a chain ending on a first stage"; exit 1; fi
	grep -q "^FAIL  chain 13 ends on the synchronizer's first stage chain13_flop1" $(TOP3E_SCAN_WORK)/first_stage.txt
	if $(call top3e_scan_case,tests/cases/top3e_scan/gonzalesa_det.v,tests/cases/top3e_scan_bad/scan_plan.txt) \
	     > $(TOP3E_SCAN_WORK)/plan.txt; then echo "top3e_scan_check.py passed a chain against a wrong plan"; exit 1; fi
	grep -q '^FAIL  chain 2: length is 6, the plan says 7' $(TOP3E_SCAN_WORK)/plan.txt
	grep -q '^FAIL  chain 15 (clk) holds 3 flops on other clocks' $(TOP3E_SCAN_WORK)/plan.txt
	echo "top3e_scan_check.py passes the stand-in and fails the first stage at a chain end, the length and the clock"
