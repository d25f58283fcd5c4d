# ----------------------------------------------------------------------------
# pictures.mk
# Placement, routing and IR-drop pictures of the layout
# ----------------------------------------------------------------------------

SIGNOFF_OUT    ?= build/signoff/gonzalesa_det
SIGNOFF_TOML   ?= signoff/gonzalesa_det.toml
PICTURE_COMMIT ?= $(shell cat $(HANDOFF)/commit 2>/dev/null || git rev-parse --short HEAD)
PICTURES       := $(BUILD)/pictures
PICTURE_NAMES  := layout_placement layout_routing_m5_m6 ir_drop
PICTURE_FILES  := $(foreach name,$(PICTURE_NAMES),$(PICTURES)/$(name).png)
PICTURE_LEFS   := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef \
                    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)

# Draws one picture as an MVG page and renders it.
#   $(1) picture kind, $(2) file name, $(3) further options,
#   $(4) DEF and $(5) commit, by default those of the hand-off
define draw_picture
	python3 scripts/layout_pictures.py $(1) --def $(or $(4),$(HANDOFF)/final.def) --lef $(PICTURE_LEFS) \
	  --commit $(or $(5),$(PICTURE_COMMIT)) --out $(PICTURES)/$(2) $(3)
	magick mvg:$(PICTURES)/$(2).mvg -set comment 'Drawn by scripts/layout_pictures.py' \
	  -define png:exclude-chunks=date,time PNG24:$(PICTURES)/$(2).tmp.png
	mv $(PICTURES)/$(2).tmp.png $(PICTURES)/$(2).png
endef

# ============================================================================
# Pictures
# ============================================================================

# The pictures are always redrawn, since the layout they show is not made
# from here.
.PHONY: pictures pictures-selftest $(PICTURE_FILES)

pictures: $(PICTURE_FILES)
	cp $(PICTURE_FILES) runs/
	ls -l $(addprefix runs/,$(notdir $(PICTURE_FILES)))

$(PICTURES)/layout_placement.png: | $(PICTURES)
	$(call draw_picture,placement,layout_placement)

# Routing tiles are one power-strap pitch (20 rows) square, so that every
# tile holds the same share of strap tracks.
$(PICTURES)/layout_routing_m5_m6.png: | $(PICTURES)
	$(call draw_picture,routing,layout_routing_m5_m6,--tile 5.4)

$(PICTURES)/ir_drop.png: | $(PICTURES)
	$(call draw_picture,ir,ir_drop,--signoff $(SIGNOFF_OUT) --toml $(SIGNOFF_TOML))

$(PICTURES):
	mkdir -p $@

# ============================================================================
# Self-test
# ============================================================================

# A sign-off folder with an unreadable voltage file, and one that is missing,
# must both stop the IR-drop picture.
pictures-selftest: | $(PICTURES)
	for folder in tests/cases/pictures_bad_ir $(PICTURES)/no_such_run; do \
	  if python3 scripts/layout_pictures.py ir --def tests/cases/pictures_bad_ir/layout/final.def \
	       --lef $(PICTURE_LEFS) --commit none --signoff $$folder --toml $(SIGNOFF_TOML) \
	       --out $(PICTURES)/selftest | sed 's/^/  expected: /'; then \
	    echo "FAIL  pictures-selftest  $$folder was drawn"; exit 1; \
	  fi; \
	done
	echo "PASS  pictures-selftest"
