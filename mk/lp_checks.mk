# ----------------------------------------------------------------------------
# lp_checks.mk
# Own checks of release 2.1 against release 2.0
# ----------------------------------------------------------------------------

# Read after derivative.mk and lp.mk, whose folders these rules use. The
# rules are explicit, so they win over lp.mk's lp-engine-% and lp-top-%.
LP_CHECKS        := $(BUILD)/lp_checks
LP_CHECK_THREADS ?= 2

.PHONY: lp-checks lp-checks-selftest lp-test-list lp-test-list-selftest \
        lp-engine-lef lp-top-lef lp-lef-selftest

lp-checks: lp-test-list lp-engine-lef lp-top-lef

lp-checks-selftest: lp-test-list-selftest lp-lef-selftest

# ============================================================================
# Test list
# ============================================================================

# Both 2.1 levels run the locked bench as 2.0's do, with the bench's sources
# taken from 2.1's folder.
LP_TEST_LIST_MOVE := build/3e build/lp
LP_TEST_LIST_BAD  := tests/cases/lp_test_list_bad

lp-test-list:
	mkdir -p $(LP_CHECKS)
	python3 scripts/lp_test_list.py --move $(LP_TEST_LIST_MOVE) \
	  --level gd_engine_lp derivative/design_engine.json derivative/design_engine_lp.json \
	  --level gonzalesa_det_3e_lp derivative/design_3e.json derivative/design_3e_lp.json \
	  | tee $(LP_CHECKS)/test_list.log

# The bad case is the engine's bench without +test=lownoise.
lp-test-list-selftest:
	rm -rf $(LP_CHECKS)/selftest/test_list
	mkdir -p $(LP_CHECKS)/selftest/test_list

	if python3 scripts/lp_test_list.py --move $(LP_TEST_LIST_MOVE) \
	     --level gd_engine_lp derivative/design_engine.json $(LP_TEST_LIST_BAD)/design_engine_lp.json \
	     > $(LP_CHECKS)/selftest/test_list/short.log; then \
	  echo "lp_test_list.py passed a test list without +test=lownoise"; exit 1; fi
	grep -q '^FAIL  gd_engine_lp/plusargs ' $(LP_CHECKS)/selftest/test_list/short.log
	grep -q "^      plusargs '+test=lownoise' is in the reference and not here" $(LP_CHECKS)/selftest/test_list/short.log
	grep -q '^PASS  gd_engine_lp/files ' $(LP_CHECKS)/selftest/test_list/short.log

	if python3 scripts/lp_test_list.py --move $(LP_TEST_LIST_MOVE) \
	     --level gd_engine_lp derivative/design_engine.json $(LP_TEST_LIST_BAD)/missing.json \
	     > $(LP_CHECKS)/selftest/test_list/missing.log; then \
	  echo "lp_test_list.py passed without a design description"; exit 1; fi
	grep -q '^FAIL  gd_engine_lp/read ' $(LP_CHECKS)/selftest/test_list/missing.log
	echo "lp_test_list.py fails a shortened test list and a missing design description"

# ============================================================================
# Engine and top LEF
# ============================================================================

# 2.1's engine LEF as lp-engine-views writes it, against 2.0's
LP_ENGINE_LEF_2V0 = $(ENGINE_VIEWS)/gd_engine.lef
LP_ENGINE_LEF     = $(ENGINE_LP_VIEWS)/gd_engine.lef
LP_TOP_LEF_2V0    = views/2v0/gonzalesa_det.lef
LP_LEF_BAD        = tests/cases/lef_compare_bad

lp-engine-lef:
	mkdir -p $(LP_CHECKS)
	python3 scripts/lef_compare.py --name gd_engine_lp/lef --reference $(LP_ENGINE_LEF_2V0) \
	  --lef $(LP_ENGINE_LEF) | tee $(LP_CHECKS)/engine_lef.log

# The top's LEF is written from its routed layout by the layout step of the
# view script and the obstruction script, with the settings of make views.
# A layout that is missing, or a LEF that can't be written, fails the check.
#   $(1) hand-off folder, $(2) output folder, $(3) name in the report
lp_top_lef = rm -rf $(2) && mkdir -p $(2) && \
             if [ ! -s $(1)/final.odb ]; then echo "FAIL  $(3)/read  $(1)/final.odb is missing"; exit 1; fi && \
             if ! VIEW_STEP=layout VIEW_CORNERS= VIEW_OUT=$(abspath $(2)) VIEW_THREADS=$(LP_CHECK_THREADS) \
                    VIEW_DB=$(abspath $(1))/final.odb $(call pnr_script,scripts/write_views.tcl) \
                    > $(2)/layout.log 2>&1 || \
                ! python3 scripts/view_lef.py --abstract $(2)/gonzalesa_det_abstract.lef \
                    --layers $(2)/gonzalesa_det_layers.txt --out $(2)/gonzalesa_det.lef >> $(2)/layout.log 2>&1; then \
               echo "FAIL  $(3)/read  no LEF written from $(1), see $(2)/layout.log"; exit 1; fi

lp-top-lef:
	mkdir -p $(LP_CHECKS)
	{ $(call lp_top_lef,$(TOP3E_LP_HANDOFF),$(LP_CHECKS)/top_lef,gonzalesa_det_3e_lp/lef) && \
	  python3 scripts/lef_compare.py --name gonzalesa_det_3e_lp/lef --reference $(LP_TOP_LEF_2V0) \
	    --lef $(LP_CHECKS)/top_lef/gonzalesa_det.lef; } | tee $(LP_CHECKS)/top_lef.log

# Each edit of 2.0's LEFs must fail its item alone, and a missing LEF or
# layout must fail. The top's LEF written from 2.0's own routed top must
# equal the committed one.
LP_LEF_SELFTEST = $(LP_CHECKS)/selftest/lef

lp-lef-selftest:
	rm -rf $(LP_LEF_SELFTEST)
	mkdir -p $(LP_LEF_SELFTEST)

# Engine
	python3 scripts/lef_compare.py --name gd_engine/lef --reference $(LP_ENGINE_LEF_2V0) \
	  --lef $(LP_ENGINE_LEF_2V0) > $(LP_LEF_SELFTEST)/engine_same.log \
	  || { echo "lef_compare.py failed 2.0's engine LEF against itself"; exit 1; }
	for edit in engine_clk_moved outline_obstruction unread; do \
	  sed -f $(LP_LEF_BAD)/$$edit.sed $(LP_ENGINE_LEF_2V0) > $(LP_LEF_SELFTEST)/$$edit.lef; \
	  if cmp -s $(LP_ENGINE_LEF_2V0) $(LP_LEF_SELFTEST)/$$edit.lef; then \
	    echo "$$edit.sed left the engine LEF as it was"; exit 1; fi; \
	  if python3 scripts/lef_compare.py --name gd_engine/lef --reference $(LP_ENGINE_LEF_2V0) \
	       --lef $(LP_LEF_SELFTEST)/$$edit.lef > $(LP_LEF_SELFTEST)/$$edit.log; then \
	    echo "lef_compare.py passed $$edit.lef"; exit 1; fi; \
	done
	grep -q '^FAIL  gd_engine/lef/pins  2 problems, pins clk$$' $(LP_LEF_SELFTEST)/engine_clk_moved.log
	grep -q '^PASS  gd_engine/lef/outline ' $(LP_LEF_SELFTEST)/engine_clk_moved.log
	grep -q '^PASS  gd_engine/lef/obstructions ' $(LP_LEF_SELFTEST)/engine_clk_moved.log
	grep -q '^FAIL  gd_engine/lef/outline ' $(LP_LEF_SELFTEST)/outline_obstruction.log
	grep -q '^FAIL  gd_engine/lef/obstructions  1 problems' $(LP_LEF_SELFTEST)/outline_obstruction.log
	grep -q '^PASS  gd_engine/lef/pins ' $(LP_LEF_SELFTEST)/outline_obstruction.log
	grep -q '^FAIL  gd_engine/lef/read  .*unread line: PROPERTY' $(LP_LEF_SELFTEST)/unread.log
	if python3 scripts/lef_compare.py --name gd_engine/lef --reference $(LP_ENGINE_LEF_2V0) \
	     --lef $(LP_LEF_SELFTEST)/missing/gd_engine.lef > $(LP_LEF_SELFTEST)/engine_missing.log; then \
	  echo "lef_compare.py passed a missing LEF"; exit 1; fi
	grep -q '^FAIL  gd_engine/lef/read  .* is missing$$' $(LP_LEF_SELFTEST)/engine_missing.log

# Top
	( $(call lp_top_lef,$(TOP3E_HANDOFF),$(LP_LEF_SELFTEST)/top_2v0,gonzalesa_det_3e/lef) && \
	  python3 scripts/lef_compare.py --name gonzalesa_det_3e/lef --reference $(LP_TOP_LEF_2V0) \
	    --lef $(LP_LEF_SELFTEST)/top_2v0/gonzalesa_det.lef ) > $(LP_LEF_SELFTEST)/top_same.log \
	  || { echo "the LEF written from 2.0's routed top differs from $(LP_TOP_LEF_2V0)"; exit 1; }
	sed -f $(LP_LEF_BAD)/top_clk_moved.sed $(LP_LEF_SELFTEST)/top_2v0/gonzalesa_det.lef \
	  > $(LP_LEF_SELFTEST)/top_clk_moved.lef
	if python3 scripts/lef_compare.py --name gonzalesa_det_3e/lef --reference $(LP_TOP_LEF_2V0) \
	     --lef $(LP_LEF_SELFTEST)/top_clk_moved.lef > $(LP_LEF_SELFTEST)/top_clk_moved.log; then \
	  echo "lef_compare.py passed top_clk_moved.lef"; exit 1; fi
	grep -q '^FAIL  gonzalesa_det_3e/lef/pins  2 problems, pins clk$$' $(LP_LEF_SELFTEST)/top_clk_moved.log
	if ( $(call lp_top_lef,$(LP_LEF_SELFTEST)/no_layout,$(LP_LEF_SELFTEST)/top_missing,gonzalesa_det_3e/lef) ) \
	     > $(LP_LEF_SELFTEST)/top_missing.log; then \
	  echo "the top's LEF was written without a layout"; exit 1; fi
	grep -q '^FAIL  gonzalesa_det_3e/lef/read  .*final.odb is missing$$' $(LP_LEF_SELFTEST)/top_missing.log
	mkdir -p $(LP_LEF_SELFTEST)/bad_layout
	echo "not a database" > $(LP_LEF_SELFTEST)/bad_layout/final.odb
	if ( $(call lp_top_lef,$(LP_LEF_SELFTEST)/bad_layout,$(LP_LEF_SELFTEST)/top_bad,gonzalesa_det_3e/lef) ) \
	     > $(LP_LEF_SELFTEST)/top_bad.log; then \
	  echo "the top's LEF was written from a file that is no layout"; exit 1; fi
	grep -q '^FAIL  gonzalesa_det_3e/lef/read  no LEF written from ' $(LP_LEF_SELFTEST)/top_bad.log
	echo "lef_compare.py fails a moved pin in either LEF, an outline, an obstruction, an unread line,"
	echo "a missing LEF and a missing or unreadable layout"
