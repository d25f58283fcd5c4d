# ----------------------------------------------------------------------------
# eqcheck_jobs.mk
# Equivalence jobs for capture mode
# ----------------------------------------------------------------------------

# ============================================================================
# Capture
# ============================================================================

# The job of equiv_prepare with other held inputs.
#   $(1) working folder, $(2) routed netlist, $(3) stages folder,
#   $(4) held inputs as NAME=VALUE, space separated
equiv_prepare_held = python3 $(EQUIV_PREPARE) --work $(1) --netlist $(2) --stages $(3) \
                       --libs "$(EQUIV_LIBS)" --clocks "clk pclk" --hold "$(4)" \
                       --remove-port scan_out --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S)

# The verdict line of one run.
#   $(1) log of equiv_run
equiv_verdict = grep -h 'Verdict' $(1) | sed 's/.*Verdict/Verdict/'
