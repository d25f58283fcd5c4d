# ----------------------------------------------------------------------------
# derivative_pictures.mk
# Pictures of both 2.0 levels and the top's drop
# ----------------------------------------------------------------------------

# Read after derivative.mk and derivative_layout.mk, whose folders these
# rules use, and before pictures.mk, whose draw_picture they call with the
# picture folder set for their own targets. As in 1.0, every picture is
# redrawn from the layouts and the sign-off run that are there, and none of
# them is built from here.
DERIVATIVE_PICTURES      := $(DERIVATIVE_BUILD)/pictures
DERIVATIVE_PICTURE_NAMES := 2v0_engine_placement 2v0_top_layout 2v0_top_ir_drop
DERIVATIVE_PICTURE_FILES := $(foreach name,$(DERIVATIVE_PICTURE_NAMES),$(DERIVATIVE_PICTURES)/$(name).png)
TOP3E_SIGNOFF_OUT        := $(BUILD)/signoff/gonzalesa_det_3e
ENGINE_PICTURE_COMMIT    ?= $(shell cat $(ENGINE_HANDOFF)/commit 2>/dev/null || git rev-parse --short HEAD)
TOP3E_PICTURE_COMMIT     ?= $(shell cat $(TOP3E_HANDOFF)/commit 2>/dev/null || git rev-parse --short HEAD)

.PHONY: derivative-pictures derivative-pictures-selftest $(DERIVATIVE_PICTURE_FILES)

# ============================================================================
# Pictures
# ============================================================================

derivative-pictures: $(DERIVATIVE_PICTURE_FILES)
	cp $(DERIVATIVE_PICTURE_FILES) runs/
	ls -l $(addprefix runs/,$(notdir $(DERIVATIVE_PICTURE_FILES)))

$(DERIVATIVE_PICTURE_FILES): PICTURES = $(DERIVATIVE_PICTURES)

# The engine's units by instance name, and its M7 bands where its abstract
# leaves M7 open, as the top sees them.
$(DERIVATIVE_PICTURES)/2v0_engine_placement.png: | $(DERIVATIVE_PICTURES)
	$(call draw_picture,engine,2v0_engine_placement,--abstract $(ENGINE_VIEWS)/gd_engine.lef,$(ENGINE_HANDOFF)/final.def,$(ENGINE_PICTURE_COMMIT))

# The routed DEF no longer holds the top's M7 band blockages, so they are
# read from its floorplan.
$(DERIVATIVE_PICTURES)/2v0_top_layout.png: | $(DERIVATIVE_PICTURES)
	$(call draw_picture,top3e,2v0_top_layout,--lef $(ENGINE_VIEWS)/gd_engine.lef --bands $(TOP3E_FLOORPLAN_DEF),$(TOP3E_HANDOFF)/final.def,$(TOP3E_PICTURE_COMMIT))

$(DERIVATIVE_PICTURES)/2v0_top_ir_drop.png: | $(DERIVATIVE_PICTURES)
	$(call draw_picture,ir,2v0_top_ir_drop,--lef $(ENGINE_VIEWS)/gd_engine.lef --signoff $(TOP3E_SIGNOFF_OUT) --toml $(TOP3E_CONFIG),$(TOP3E_HANDOFF)/final.def,$(TOP3E_PICTURE_COMMIT))

$(DERIVATIVE_PICTURES):
	mkdir -p $@

# ============================================================================
# Self-test
# ============================================================================

# Each copy of a layout, abstract or floorplan edited by a case must stop
# its picture with the finding given. The drop picture reads the top's
# sign-off run with its layout replaced by the edited copy.
PICTURES_BAD_2V0 := tests/cases/pictures_bad_2v0
PICTURES_SELFTEST = $(DERIVATIVE_PICTURES)/selftest

#   $(1) case, $(2) file to edit
define picture_case_copy
	sed -f $(PICTURES_BAD_2V0)/$(1).sed $(2) > $(PICTURES_SELFTEST)/$(1).$(lastword $(subst ., ,$(2)))
	if cmp -s $(PICTURES_SELFTEST)/$(1).$(lastword $(subst ., ,$(2))) $(2); then \
	  echo "FAIL  derivative-pictures-selftest  $(1).sed changed nothing in $(2)"; exit 1; fi
endef

#   $(1) case, $(2) picture and options, $(3) finding
define picture_case_fails
	if python3 scripts/layout_pictures.py $(2) --lef $(PICTURE_LEFS) --commit none --out $(PICTURES_SELFTEST)/$(1) \
	     > $(PICTURES_SELFTEST)/$(1).log; then \
	  echo "FAIL  derivative-pictures-selftest  the copy edited by $(1).sed was drawn"; exit 1; fi
	grep -F '$(3)' $(PICTURES_SELFTEST)/$(1).log | sed 's/^/  expected: /' || \
	  { echo "FAIL  derivative-pictures-selftest  $(1).sed: no '$(3)' in:"; cat $(PICTURES_SELFTEST)/$(1).log; exit 1; }
endef

PICTURE_CASE_ENGINE_NO_LLR       = engine --def $(PICTURES_SELFTEST)/engine_no_llr.def \
                                    --abstract $(ENGINE_VIEWS)/gd_engine.lef
PICTURE_CASE_ENGINE_BANDS_CLOSED = engine --def $(ENGINE_HANDOFF)/final.def \
                                    --abstract $(PICTURES_SELFTEST)/engine_bands_closed.lef
PICTURE_CASE_TOP_NO_BANDS        = top3e --def $(TOP3E_HANDOFF)/final.def --lef $(ENGINE_VIEWS)/gd_engine.lef \
                                    --bands $(PICTURES_SELFTEST)/top_no_bands.def
PICTURE_CASE_TOP_NO_VDD_PIN      = ir --def $(TOP3E_HANDOFF)/final.def --lef $(ENGINE_VIEWS)/gd_engine.lef \
                                    --signoff $(PICTURES_SELFTEST)/signoff --toml $(PICTURES_SELFTEST)/no_vdd_sources.toml

derivative-pictures-selftest:
	rm -rf $(PICTURES_SELFTEST)
	mkdir -p $(PICTURES_SELFTEST)/signoff/layout
	$(call picture_case_copy,engine_no_llr,$(ENGINE_HANDOFF)/final.def)
	$(call picture_case_fails,engine_no_llr,$(PICTURE_CASE_ENGINE_NO_LLR),no cell is named as the unit of LLR unit)
	$(call picture_case_copy,engine_bands_closed,$(ENGINE_VIEWS)/gd_engine.lef)
	$(call picture_case_fails,engine_bands_closed,$(PICTURE_CASE_ENGINE_BANDS_CLOSED),no M7 column of 1 um or more is open)
	$(call picture_case_copy,top_no_bands,$(TOP3E_FLOORPLAN_DEF))
	$(call picture_case_fails,top_no_bands,$(PICTURE_CASE_TOP_NO_BANDS),no M7 blockage runs)
	$(call picture_case_copy,top_no_vdd_pin,$(TOP3E_SIGNOFF_OUT)/layout/final.def)
	mv $(PICTURES_SELFTEST)/top_no_vdd_pin.def $(PICTURES_SELFTEST)/signoff/layout/final.def
	sed '/^sources\.VDD = \[/,/^\]/d' $(TOP3E_CONFIG) > $(PICTURES_SELFTEST)/no_vdd_sources.toml
	! cmp -s $(PICTURES_SELFTEST)/no_vdd_sources.toml $(TOP3E_CONFIG)
	ln -s $(abspath $(TOP3E_SIGNOFF_OUT))/report.json $(abspath $(TOP3E_SIGNOFF_OUT))/ir $(PICTURES_SELFTEST)/signoff/
	$(call picture_case_fails,top_no_vdd_pin,$(PICTURE_CASE_TOP_NO_VDD_PIN),VDD has no pin)
	rm -f $(PICTURES_SELFTEST)/*.def $(PICTURES_SELFTEST)/*.lef $(PICTURES_SELFTEST)/*.toml \
	  $(PICTURES_SELFTEST)/signoff/layout/final.def
	echo "PASS  derivative-pictures-selftest"
