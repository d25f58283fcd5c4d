# ----------------------------------------------------------------------------
# derivative_jobs.mk
# Equivalence jobs of the engine and three-engine levels
# ----------------------------------------------------------------------------

# ============================================================================
# RTL against RTL
# ============================================================================

GATES_DUMP_SCRIPT := tools/gates_dump.tcl

# A flat word-level reference of any top.
#   $(1) reference, $(2) findings, $(3) log, $(4) RTL files, $(5) top,
#   $(6) engine count (empty: the default), $(7) more options
design_reference = $(SYNTH_TOOL) ref --top $(5) $(if $(6),-G NUM_ENGINES=$(6)) $(7) \
                     $(addprefix --lib ,$(EQUIV_LIBS)) --ignore-assertions --findings $(2) -o $(1) $(4) > $(3) 2>&1

# The checker reads word-level cells in the reference alone, so the other
# RTL is written as generic gates, cut to bits but not optimised.
# The file's name must end in .gates.v, or another form is written.
#   $(1) gate file, $(2) log, $(3) top, $(4) engine count (empty: the
#   default), $(5) RTL files
gates_dump = SYNTH_TOP=$(3) NUM_ENGINES=$(4) SYNTH_THREADS=$(CHECK_THREADS) SYNTH_FILES="$(5)" \
               GATES_DUMP=$(1) FLOW_HOME=$(FLOW_HOME) $(SYNTH_TOOL) $(GATES_DUMP_SCRIPT) > $(2) 2>&1

# Register by register from the first clock, with every input free and the
# scan outputs compared. The golden is the reference, or gates in its place.
#   $(1) working folder, $(2) gate file, $(3) golden gate file (optional)
rtl_pair_prepare = python3 $(EQUIV_PREPARE) --work $(1) --netlist $(2) $(if $(3),--golden $(3)) \
                     --libs "$(EQUIV_LIBS)" --clocks "clk pclk" --mode strict --fine-cells both \
                     --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S)

# ============================================================================
# Netlist of one level against its RTL
# ============================================================================

# A level's reference, with its hardened blocks as black boxes and without
# the scan outputs.
#   $(1) reference, $(2) findings, $(3) log, $(4) RTL files, $(5) top,
#   $(6) engine count (empty: the default), $(7) black boxes
level_reference = $(call design_reference,$(1),$(2),$(3),$(4),$(5),$(6),$(addprefix --blackbox ,$(7)) --remove-port scan_out)

# Hardened blocks are compared at their pins. A block input that its own
# proof shows unread in these modes is tied low in both designs.
#   $(1) working folder, $(2) netlist, $(3) stages folder, $(4) top,
#   $(5) clocks, $(6) held inputs as NAME=VALUE, $(7) tied inputs as
#   MODULE/PIN
level_prepare = python3 $(EQUIV_PREPARE) --work $(1) --netlist $(2) --stages $(3) --top $(4) \
                  --libs "$(EQUIV_LIBS)" --clocks "$(5)" --hold "$(6)" --remove-port scan_out \
                  $(addprefix --tie-box-input ,$(7)) --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S)
