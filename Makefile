# ----------------------------------------------------------------------------
# Makefile
# Block build from RTL to hand-off views
# ----------------------------------------------------------------------------

NUM_ENGINES ?= 2
DESIGN_TOP  ?= gonzalesa_det
THREADS     ?= 8
FLOW_SDC    ?= constraints/gonzalesa_det_flow.sdc
FLOW_CONFIG ?= flow/config.mk
DESIGN_JSON ?= design.json
MODE_SDC    ?= constraints/gonzalesa_det

# Synthesis effort, the tool's default where empty. Every synthesis run of
# the build, the equivalence checks' included, reads it from the environment.
SYNTH_EFFORT ?=
export SYNTH_EFFORT

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

# ============================================================================
# Folders and files
# ============================================================================

BUILD    := build
VARIANT  := engines$(NUM_ENGINES)
WORK     := $(abspath $(BUILD)/flow)
OUT      := $(WORK)/$(VARIANT)
STAMPS   := $(OUT)/stamps
SYNTH    := $(OUT)/synth
VIEWS    := $(OUT)/views
RESULTS  := $(WORK)/results/asap7/$(DESIGN_TOP)/$(VARIANT)
NETLIST  := $(SYNTH)/$(DESIGN_TOP).v
SDC      := $(abspath $(FLOW_SDC))
HANDOFF  := $(BUILD)/gonzalesa_det

HANDOFF_FILES := $(addprefix $(HANDOFF)/,synth.v final.odb final.def final.v final.spef final.gds)

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# The file list of the design description, else every file in rtl/
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

# Cells barred from synthesis: those barred in the flow, and the scan flops,
# which replace plain flops after the floorplan.
DONT_USE_CELLS := $(shell sed -n '/^override export DONT_USE_CELLS/,/[^\\]$$/p' flow/config.mk \
                    | sed 's/.*=//; s/\\//')
SYNTH_DONT_USE := $(strip $(DONT_USE_CELLS)) SDF*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
         WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) \
         OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(THREADS) \
         SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(SDC) BLOCK_SDC=$(SDC)

# Writes a stage's database as DEF too, for tools that can't read it.
#   $(1) stage name, such as 3_place
define write_def
	printf 'read_db %s\nwrite_def %s\n' $(RESULTS)/$(1).odb $(RESULTS)/$(1).def > $(OUT)/write_def.tcl
	$(call pnr_script,$(OUT)/write_def.tcl) > $(OUT)/write_def.log 2>&1
endef

# ============================================================================
# Stage fingerprints
# ============================================================================

# A stage is redone when the content of its inputs changes, not their dates.
# Its fingerprint hashes the upstream fingerprint, its input files and its
# settings, and the file is rewritten only when that hash changes.
#   $(1) stage, $(2) upstream stage, $(3) input files, $(4) settings
define fingerprint
$(STAMPS)/$(1).sha: $(if $(2),$(STAMPS)/$(2).sha) FORCE | $(STAMPS)
	@{ $(if $(2),cat $(STAMPS)/$(2).sha;) sha256sum $(3); echo '$(4)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# A level that holds hardened blocks reads their views (SYNTH_BLOCKS,
# SYNTH_BLOCK_LIBS, SYNTH_BLOCK_LEFS), and a level with scripts of its own
# names them in FLOW_SCRIPTS.
SYNTH_BLOCKS     ?=
SYNTH_BLOCK_LIBS ?=
SYNTH_BLOCK_LEFS ?=
FLOW_SCRIPTS     ?=
export SYNTH_BLOCKS SYNTH_BLOCK_LIBS SYNTH_BLOCK_LEFS

# A level whose clock tree or ECO reads a block's views names those files
# in FLOW_VIEW_INPUTS, and one with an ECO of its own gives it in ECO_SCRIPT.
FLOW_VIEW_INPUTS ?=
ECO_SCRIPT       ?= flow/eco.tcl

SYNTH_INPUTS     := $(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk $(SYNTH_BLOCK_LIBS) $(SYNTH_BLOCK_LEFS)
# A speed grade's settings file includes release 1.0's, so both count.
FLOW_CONFIGS     := $(sort flow/config.mk $(FLOW_CONFIG))

FLOORPLAN_INPUTS := flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl flow/m7_reserve.tcl $(FLOW_CONFIGS) $(FLOW_SCRIPTS)
PLACE_INPUTS     := flow/pins.tcl flow/scan.tcl $(FLOW_CONFIGS) $(PIN_REFERENCE_DEF) $(FLOW_SCRIPTS)
CTS_INPUTS       := flow/cts.tcl $(FLOW_CONFIGS) $(SDC) $(FLOW_SCRIPTS) $(FLOW_VIEW_INPUTS)
ROUTE_INPUTS     := $(FLOW_CONFIGS) $(FLOW_SCRIPTS)
FINAL_INPUTS     := $(FLOW_CONFIGS) $(FLOW_SCRIPTS)
ECO_INPUTS       := $(ECO_SCRIPT) scripts/gds_fixed_stamps.py $(FLOW_CONFIGS) $(SDC) $(if $(filter-out flow/eco.tcl,$(ECO_SCRIPT)),$(FLOW_SCRIPTS) $(FLOW_VIEW_INPUTS))

$(eval $(call fingerprint,synth,,$(SYNTH_INPUTS),$(NUM_ENGINES) $(SYNTH_DONT_USE)$(if $(SYNTH_EFFORT), effort $(SYNTH_EFFORT))$(if $(SYNTH_BLOCKS), blocks $(SYNTH_BLOCKS))))
$(eval $(call fingerprint,floorplan,synth,$(FLOORPLAN_INPUTS),))
$(eval $(call fingerprint,place,floorplan,$(PLACE_INPUTS),))
$(eval $(call fingerprint,cts,place,$(CTS_INPUTS),))
$(eval $(call fingerprint,route,cts,$(ROUTE_INPUTS),))
$(eval $(call fingerprint,final,route,$(FINAL_INPUTS),))
$(eval $(call fingerprint,eco,final,$(ECO_INPUTS),))

# ============================================================================
# Stages
# ============================================================================

.PHONY: all synth synth-units floorplan place cts route final gds eco picture clean FORCE

all: final

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done $(HANDOFF_FILES)
gds: $(STAMPS)/gds.done
eco: $(STAMPS)/eco.done

$(STAMPS)/synth.done: $(STAMPS)/synth.sha
	@test -f $(SDC) || { echo "Missing constraints $(FLOW_SDC)"; exit 1; }
	mkdir -p $(SYNTH)
	rm -f $(RESULTS)/1_*
	SYNTH_TOP=$(DESIGN_TOP) NUM_ENGINES=$(NUM_ENGINES) SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$(abspath $(RTL_FILES))" SYNTH_SDC=$(SDC) SYNTH_NETLIST=$(NETLIST) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" FLOW_HOME=$(FLOW_HOME) \
	  $(call synthesize,$(SYNTH)/synth.log)
	$(ORFS) do-yosys do-1_synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sha | $(STAMPS)/synth.done
	$(ORFS) do-floorplan
	$(call write_def,2_floorplan)
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.sha | $(STAMPS)/floorplan.done
	$(ORFS) do-place
	$(call write_def,3_place)
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.sha | $(STAMPS)/place.done
	$(ORFS) do-cts
	$(call write_def,4_cts)
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.sha | $(STAMPS)/cts.done
	$(ORFS) do-route
	$(call write_def,5_route)
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.sha | $(STAMPS)/route.done
	$(ORFS) do-finish
	touch $@

$(STAMPS)/gds.done: $(STAMPS)/final.done
	$(ORFS) do-gds
	touch $@

# ============================================================================
# Hand-off files
# ============================================================================

# The sign-off configuration reads the layout from $(HANDOFF). The flow's
# final stage writes it there, and the ECO stage replaces the layout files
# with its own.
$(HANDOFF)/synth.v: $(STAMPS)/synth.done | $(HANDOFF)
	cp $(RESULTS)/1_2_yosys.v $@

$(HANDOFF)/final.gds: $(STAMPS)/gds.done | $(HANDOFF)
	cp $(RESULTS)/6_final.gds $@

$(HANDOFF)/final.%: $(STAMPS)/final.done | $(HANDOFF)
	cp $(RESULTS)/6_final.$* $@

$(HANDOFF):
	mkdir -p $@

# ============================================================================
# ECO
# ============================================================================

# One round of repair on the routed database (flow/eco.tcl). Its layout is
# written beside the flow's results, because the GDS merge finds the
# libraries relative to the DEF, and then replaces the hand-off files.
ECO_FILES := 7_eco.odb 7_eco.def 7_eco.v 7_eco.spef

# A setting of the flow, as its own Makefile derives it
#   $(1) variable name
flow_setting = $$($(ORFS) print-$(1) | sed -n 's/^$(1): *//p')

# The GDS writer stamps the date into the library and every structure.
# Those stamps are zeroed, so that a rebuild of the same layout gives the
# same GDS and the views manifest can keep its hash.
$(STAMPS)/eco.done: $(STAMPS)/eco.sha $(HANDOFF_FILES)
	rm -f $(addprefix $(RESULTS)/,$(ECO_FILES) 7_eco.gds)
	$(ORFS) RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=7_eco run
	for file in $(ECO_FILES); do test -s $(RESULTS)/$$file; done
	GDS_ALLOW_EMPTY="$(call flow_setting,GDS_ALLOW_EMPTY)" klayout -zz -rd design_name=$(DESIGN_TOP) \
	  -rd in_def=$(RESULTS)/7_eco.def \
	  -rd in_files="$(call flow_setting,GDSOAS_FILES)" \
	  -rd seal_file="" -rd out_file=$(RESULTS)/7_eco.gds \
	  -rd tech_file=$(call flow_setting,OBJECTS_DIR)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(OUT)/eco_gds.log 2>&1
	python3 scripts/gds_fixed_stamps.py $(RESULTS)/7_eco.gds $(RESULTS)/7_eco.gds >> $(OUT)/eco_gds.log
	for kind in odb def v spef gds; do cp $(RESULTS)/7_eco.$$kind $(HANDOFF)/final.$$kind; done
	touch $@

# Cell count by unit, from a build that keeps the units apart. The flow
# uses the flat netlist of the synth stage, not this one.
UNITS := gd_engine gd_sample_buffer gd_reliability_store gd_output_unit \
         gd_input_writer gd_sequencer gd_core_regs gd_apb_slave

synth-units: | $(STAMPS)
	mkdir -p $(SYNTH)/units
	SYNTH_TOP=gonzalesa_det NUM_ENGINES=$(NUM_ENGINES) SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$(abspath $(RTL_FILES))" SYNTH_SDC=$(SDC) SYNTH_NETLIST=$(SYNTH)/units/gonzalesa_det.v \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_UNITS="$(UNITS)" FLOW_HOME=$(FLOW_HOME) \
	  $(call synthesize,$(SYNTH)/units/synth.log)

# ============================================================================
# Pictures
# ============================================================================

# The placed layout as PNG files, drawn by OpenROAD's viewer without a
# display: cells, placement density and estimated routing demand (RUDY).
picture: $(STAMPS)/place.done
	{ echo 'read_lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef'; \
	  echo 'read_lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef'; \
	  echo 'read_lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef'; \
	  echo 'read_lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef'; \
	  echo 'read_def $(RESULTS)/3_place.def'; \
	  echo 'set die [[ord::get_db_block] getDieArea]'; \
	  echo 'set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]'; \
	  echo 'set area [list 0 0 [expr {[$$die xMax] / $$dbu}] [expr {[$$die yMax] / $$dbu}]]'; \
	  echo 'gui::set_display_controls "Nets/Power" visible false'; \
	  echo 'gui::set_display_controls "Nets/Ground" visible false'; \
	  echo 'save_image -area $$area -width 2400 $(WORK)/$(VARIANT)_place.png'; \
	  echo 'gui::set_display_controls "Heat Maps/Placement Density" visible true'; \
	  echo 'gui::set_heatmap Placement rebuild'; \
	  echo 'save_image -area $$area -width 2400 $(WORK)/$(VARIANT)_place_density.png'; \
	  echo 'gui::set_display_controls "Heat Maps/Placement Density" visible false'; \
	  echo 'gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true'; \
	  echo 'gui::set_heatmap RUDY rebuild'; \
	  echo 'save_image -area $$area -width 2400 $(WORK)/$(VARIANT)_place_rudy.png'; } > $(OUT)/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -gui -exit $(OUT)/picture.tcl > $(OUT)/picture.log 2>&1

# ============================================================================
# Folders
# ============================================================================

# build/ is normally a link to a cache folder; it is made a plain folder
# where it is missing.
$(STAMPS):
	@if [ -L $(BUILD) ] && [ ! -e $(BUILD) ]; then mkdir -p "$$(readlink $(BUILD))"; fi
	@if [ ! -e $(BUILD) ]; then mkdir -p $(BUILD); fi
	mkdir -p $@

clean:
	rm -rf $(BUILD)/flow

# ============================================================================
# Continuous integration
# ============================================================================

-include ci.mk

# ============================================================================
# Reports, views and pictures
# ============================================================================

-include $(sort $(wildcard mk/*.mk))
