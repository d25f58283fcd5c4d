# ----------------------------------------------------------------------------
# derivative_layout.mk
# Floorplan, scan, SLVT and clock checks of both 2.0 levels
# ----------------------------------------------------------------------------

# Read after derivative.mk, whose folders these rules use. They build no
# layout: each reads the files that the level's make left, and fails where
# one is missing. By default they judge the hand-off layouts; the placed
# ones are judged with, for instance,
#   make derivative-floorplan-engine ENGINE_LAYOUT_DEF=$(ENGINE_RESULTS)/3_place.def
LAYOUT_CHECKS         = $(DERIVATIVE_BUILD)/layout_checks
LAYOUT_BAD           := tests/cases/derivative_layout_bad

ENGINE_RESULTS        = $(DERIVATIVE_BUILD)/engine/flow/results/asap7/gd_engine/base
TOP3E_RESULTS         = $(DERIVATIVE_BUILD)/top/flow/results/asap7/gonzalesa_det/engines3

ENGINE_LAYOUT_DEF    ?= $(ENGINE_HANDOFF)/final.def
ENGINE_FLOORPLAN_DEF ?= $(ENGINE_RESULTS)/2_floorplan.def
ENGINE_NETLIST       ?= $(ENGINE_HANDOFF)/final.v
ENGINE_SPEF          ?= $(ENGINE_HANDOFF)/final.spef
TOP3E_LAYOUT_DEF     ?= $(TOP3E_HANDOFF)/final.def
TOP3E_FLOORPLAN_DEF  ?= $(TOP3E_RESULTS)/2_floorplan.def
TOP3E_NETLIST        ?= $(TOP3E_HANDOFF)/final.v
TOP3E_SPEF           ?= $(TOP3E_HANDOFF)/final.spef
ENGINE_FLOW_CONFIG   ?= flow/config_engine.mk
FLOORPLAN_TOP3E_OPTIONS ?=

.PHONY: derivative-layout-checks derivative-layout-selftests \
        derivative-floorplan-engine derivative-floorplan-engine-selftest \
        derivative-floorplan-top derivative-floorplan-top-selftest \
        derivative-slvt derivative-slvt-selftest derivative-clock derivative-clock-selftest derivative-bumps \
        derivative-bumps-selftest

derivative-layout-checks: derivative-floorplan-engine derivative-floorplan-top derivative-slvt derivative-clock \
                          derivative-bumps

derivative-layout-selftests: derivative-floorplan-engine-selftest derivative-floorplan-top-selftest \
                             derivative-slvt-selftest derivative-clock-selftest derivative-bumps-selftest

# ============================================================================
# Bumps
# ============================================================================

# The top's sign-off feeds each rail at the bumps that its configuration
# lists, which must be those of the final layout's M9 straps, and the bump
# map of the integration guide must be this layout's.
derivative-bumps:
	mkdir -p $(LAYOUT_CHECKS)
	python3 scripts/power_sources.py $(TOP3E_LAYOUT_DEF) --toml $(TOP3E_CONFIG) --pending none \
	  --rst $(LAYOUT_CHECKS)/bump_map_3e.rst
	cmp -s $(LAYOUT_CHECKS)/bump_map_3e.rst doc/bump_map_3e.rst || \
	  { echo "FAIL  bump_map  doc/bump_map_3e.rst differs from the bump map of $(TOP3E_LAYOUT_DEF)"; exit 1; }

# The check must fail on a configuration with one feed point moved.
derivative-bumps-selftest:
	mkdir -p $(LAYOUT_CHECKS)/bumps_bad
	sed '0,/\["M9", \([0-9.]*\), \([0-9]*\)\.835\]/s//["M9", \1, \2.000]/' $(TOP3E_CONFIG) \
	  > $(LAYOUT_CHECKS)/bumps_bad/moved.toml
	! cmp -s $(LAYOUT_CHECKS)/bumps_bad/moved.toml $(TOP3E_CONFIG)
	! python3 scripts/power_sources.py $(TOP3E_LAYOUT_DEF) --toml $(LAYOUT_CHECKS)/bumps_bad/moved.toml \
	    --pending none > $(LAYOUT_CHECKS)/bumps_bad/moved.log
	grep -q 'does not hold the' $(LAYOUT_CHECKS)/bumps_bad/moved.log
	echo "power_sources.py fails a configuration with a feed point moved"

# ============================================================================
# Floorplan and scan
# ============================================================================

# The engine is judged against its own settings, which also give the top's
# die and the engine's x there. The top is judged against its settings, the
# engine's views and floorplan, and release 1.0's pins. The engine's layout
# gives the length of its chains to the top's.
FLOORPLAN_ENGINE = python3 scripts/check_floorplan_levels.py --level engine
FLOORPLAN_TOP3E  = python3 scripts/check_floorplan_levels.py --level top \
                     --engine-lef $(ENGINE_VIEWS)/gd_engine.lef --engine-config $(ENGINE_FLOW_CONFIG) \
                     --engine-floorplan $(ENGINE_FLOORPLAN_DEF) --reference $(HANDOFF)/final.def \
                     $(FLOORPLAN_TOP3E_OPTIONS)

derivative-floorplan-engine:
	mkdir -p $(LAYOUT_CHECKS)
	$(FLOORPLAN_ENGINE) --def $(ENGINE_LAYOUT_DEF) --floorplan $(ENGINE_FLOORPLAN_DEF) \
	  --config $(ENGINE_FLOW_CONFIG) | tee $(LAYOUT_CHECKS)/floorplan_engine.log

derivative-floorplan-top:
	mkdir -p $(LAYOUT_CHECKS)
	$(FLOORPLAN_TOP3E) --def $(TOP3E_LAYOUT_DEF) --floorplan $(TOP3E_FLOORPLAN_DEF) --config flow/config_3e.mk \
	  --engine-def $(ENGINE_LAYOUT_DEF) | tee $(LAYOUT_CHECKS)/floorplan_top.log

# Each edited copy of the level's layout, floorplan or settings listed in
# the cases must fail the item named, with the finding given, and that
# item's line must differ from the one of the unedited layout.
#   $(1) level, $(2) key prefix, $(3) check, $(4) DEF, $(5) floorplan DEF,
#   $(6) settings
define floorplan_selftest
	rm -rf $(LAYOUT_CHECKS)/$(1)_bad
	mkdir -p $(LAYOUT_CHECKS)/$(1)_bad
	$(3) --pending none --def $(4) --floorplan $(5) --config $(6) > $(LAYOUT_CHECKS)/$(1)_bad/unedited.log || true
	grep -v '^#' $(LAYOUT_BAD)/cases.txt | while read -r edit level file item finding; do \
	  [ "$$level" = $(1) ] || continue; \
	  def=$(4); floorplan=$(5); config=$(6); \
	  case $$file in def) source=$$def ;; floorplan) source=$$floorplan ;; *) source=$$config ;; esac; \
	  edited=$(LAYOUT_CHECKS)/$(1)_bad/$${edit%.*}.$${source##*.}; \
	  case $$edit in \
	    *.awk) awk -f $(LAYOUT_BAD)/$$edit $$source $$source > $$edited ;; \
	    *) sed -f $(LAYOUT_BAD)/$$edit $$source > $$edited ;; \
	  esac; \
	  if cmp -s $$edited $$source; then echo "FAIL  $$edit changed nothing in $$source"; exit 1; fi; \
	  case $$file in def) def=$$edited ;; floorplan) floorplan=$$edited ;; *) config=$$edited ;; esac; \
	  log=$(LAYOUT_CHECKS)/$(1)_bad/$${edit%.*}.log; \
	  if $(3) --pending none --def $$def --floorplan $$floorplan --config $$config > $$log; then \
	    echo "FAIL  the floorplan check passed the copy edited by $$edit"; exit 1; fi; \
	  line=$$(grep -F "FAIL  $(2)/$$item  " $$log) || \
	    { echo "FAIL  $$edit does not fail $(2)/$$item"; cat $$log; exit 1; }; \
	  case "$$line" in *"$$finding"*) ;; *) echo "FAIL  $$edit: no '$$finding' in: $$line"; exit 1 ;; esac; \
	  if grep -qxF "$$line" $(LAYOUT_CHECKS)/$(1)_bad/unedited.log; then \
	    echo "FAIL  $$edit leaves $(2)/$$item as the unedited layout has it"; exit 1; fi; \
	  echo "PASS  $$edit fails $(2)/$$item: $$finding"; \
	  rm -f $$edited; \
	done
endef

derivative-floorplan-engine-selftest:
	$(call floorplan_selftest,engine,gd_engine/floorplan,$(FLOORPLAN_ENGINE),$(ENGINE_LAYOUT_DEF),$(ENGINE_FLOORPLAN_DEF),flow/config_engine.mk)

derivative-floorplan-top-selftest:
	$(call floorplan_selftest,top,gonzalesa_det_3e/floorplan,$(FLOORPLAN_TOP3E),$(TOP3E_LAYOUT_DEF),$(TOP3E_FLOORPLAN_DEF),flow/config_3e.mk)

# ============================================================================
# SLVT share
# ============================================================================

# Each level alone, the engines left out of the top's count as its SRAMs
# are, and the whole block, whose three engines each count the engine's
# netlist.
#   $(1) engine netlist, $(2) top netlist, $(3) pending file
define slvt_levels
	status=0; \
	python3 scripts/check_slvt.py $(1) --top gd_engine --key gd_engine/slvt --pending $(3) || status=1; \
	python3 scripts/check_slvt.py $(2) --macro gd_engine --key gonzalesa_det_3e/slvt --pending $(3) || status=1; \
	python3 scripts/check_slvt.py $(2) --block gd_engine=$(1) --key gonzalesa_det_3e/slvt_all_levels \
	  --pending $(3) || status=1; \
	exit $$status
endef

derivative-slvt:
	mkdir -p $(LAYOUT_CHECKS)
	( $(call slvt_levels,$(ENGINE_NETLIST),$(TOP3E_NETLIST),signoff/pending) ) | tee $(LAYOUT_CHECKS)/slvt.log

# An engine netlist with every LVT cell made SLVT must fail the engine and
# the whole block, and such a top netlist must fail the top. The whole
# block must count the top's cells and three times the engine's.
SLVT_BAD = $(LAYOUT_CHECKS)/slvt_bad
slvt_cells = $$(sed -n 's|^[A-Z]*  $(1)  .* SLVT of \([0-9]*\) cells.*|\1|p' $(2))

derivative-slvt-selftest:
	rm -rf $(SLVT_BAD)
	mkdir -p $(SLVT_BAD)
	sed -f $(LAYOUT_BAD)/slvt_all.sed $(ENGINE_NETLIST) > $(SLVT_BAD)/gd_engine.v
	sed -f $(LAYOUT_BAD)/slvt_all.sed $(TOP3E_NETLIST) > $(SLVT_BAD)/gonzalesa_det.v
	if ( $(call slvt_levels,$(SLVT_BAD)/gd_engine.v,$(TOP3E_NETLIST),none) ) > $(SLVT_BAD)/engine.log; then \
	  echo "FAIL  the SLVT check passed an engine of SLVT cells"; exit 1; fi
	grep '^FAIL  gd_engine/slvt ' $(SLVT_BAD)/engine.log
	grep '^PASS  gonzalesa_det_3e/slvt ' $(SLVT_BAD)/engine.log
	grep '^FAIL  gonzalesa_det_3e/slvt_all_levels ' $(SLVT_BAD)/engine.log
	if ( $(call slvt_levels,$(ENGINE_NETLIST),$(SLVT_BAD)/gonzalesa_det.v,none) ) > $(SLVT_BAD)/top.log; then \
	  echo "FAIL  the SLVT check passed a top of SLVT cells"; exit 1; fi
	grep '^PASS  gd_engine/slvt ' $(SLVT_BAD)/top.log
	grep '^FAIL  gonzalesa_det_3e/slvt ' $(SLVT_BAD)/top.log
	engine=$(call slvt_cells,gd_engine/slvt,$(SLVT_BAD)/top.log); \
	top=$(call slvt_cells,gonzalesa_det_3e/slvt,$(SLVT_BAD)/top.log); \
	block=$(call slvt_cells,gonzalesa_det_3e/slvt_all_levels,$(SLVT_BAD)/top.log); \
	test -n "$$engine" -a -n "$$top" && test "$$block" = $$((top + 3 * engine)) || \
	  { echo "FAIL  the whole block counts $$block cells, not $$top plus three times $$engine"; exit 1; }
	rm -f $(SLVT_BAD)/*.v
	echo "PASS  the SLVT check fails either level of SLVT cells and the whole block with SLVT engines"

# ============================================================================
# Clock-pin slew
# ============================================================================

# Every corner and mode of each level. The engine's reset is no budgeted
# port, and the top reads the engine's Liberty of each corner.
CLOCK_ENGINE = tclsh scripts/check_clock.tcl -def $(ENGINE_LAYOUT_DEF) -spef $(ENGINE_SPEF) \
                 -skip "clk rst scan_en" -key gd_engine/clock
CLOCK_TOP3E  = tclsh scripts/check_clock.tcl -def $(TOP3E_LAYOUT_DEF) -spef $(TOP3E_SPEF) \
                 -block $(ENGINE_VIEWS)/gd_engine -key gonzalesa_det_3e/clock

derivative-clock:
	mkdir -p $(LAYOUT_CHECKS)
	status=0; \
	$(CLOCK_ENGINE) -out $(LAYOUT_CHECKS)/clock_engine \
	  -mode func=constraints/gd_engine_func.sdc -mode shift=constraints/gd_engine_shift.sdc || status=1; \
	$(CLOCK_TOP3E) -out $(LAYOUT_CHECKS)/clock_top \
	  -mode func=constraints/gonzalesa_det_3e_func.sdc -mode shift=constraints/gonzalesa_det_3e_shift.sdc || status=1; \
	exit $$status

# Each level's functional constraints with the clock-tree slew limit cut to
# 20 ps must fail that limit at SS, and the top must fail where a view of
# the engine is missing.
CLOCK_BAD = $(LAYOUT_CHECKS)/clock_bad

derivative-clock-selftest:
	rm -rf $(CLOCK_BAD)
	mkdir -p $(CLOCK_BAD)
	for sdc in gd_engine_func gonzalesa_det_3e_func; do \
	  sed -f $(LAYOUT_BAD)/clock_limit.sed constraints/$$sdc.sdc > $(CLOCK_BAD)/$$sdc.sdc; \
	  if cmp -s $(CLOCK_BAD)/$$sdc.sdc constraints/$$sdc.sdc; then echo "FAIL  clock_limit.sed changed nothing"; exit 1; fi; \
	done
	if $(CLOCK_ENGINE) -pending none -out $(CLOCK_BAD)/engine -corners SS \
	     -mode func=$(CLOCK_BAD)/gd_engine_func.sdc > $(CLOCK_BAD)/engine.log; then \
	  echo "FAIL  the clock check passed the engine at a 20 ps limit"; exit 1; fi
	grep '^FAIL  gd_engine/clock/slew/func/SS/clk .*limit 20.0 ps, [1-9][0-9]* of' $(CLOCK_BAD)/engine.log
	if $(CLOCK_TOP3E) -pending none -out $(CLOCK_BAD)/top -corners SS \
	     -mode func=$(CLOCK_BAD)/gonzalesa_det_3e_func.sdc > $(CLOCK_BAD)/top.log; then \
	  echo "FAIL  the clock check passed the top at a 20 ps limit"; exit 1; fi
	grep '^FAIL  gonzalesa_det_3e/clock/slew/func/SS/clk .*limit 20.0 ps, [1-9][0-9]* of' $(CLOCK_BAD)/top.log
	if tclsh scripts/check_clock.tcl -def $(TOP3E_LAYOUT_DEF) -spef $(TOP3E_SPEF) -block $(CLOCK_BAD)/gd_engine \
	     -key gonzalesa_det_3e/clock -pending none -out $(CLOCK_BAD)/views \
	     -mode func=constraints/gonzalesa_det_3e_func.sdc > $(CLOCK_BAD)/views.log; then \
	  echo "FAIL  the clock check passed a top without the engine's views"; exit 1; fi
	grep '^FAIL  gonzalesa_det_3e/clock/read  no view' $(CLOCK_BAD)/views.log
	echo "PASS  the clock check fails a 20 ps limit at both levels and a missing view of the engine"
