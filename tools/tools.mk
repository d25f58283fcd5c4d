# ----------------------------------------------------------------------------
# tools.mk
# Tool commands and options of the build
# ----------------------------------------------------------------------------

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_TOOL     := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl

# Runs tools/synth.tcl, which takes its settings from the environment.
#   $(1) log
synthesize = $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1) 2>&1

# ============================================================================
# Place and route
# ============================================================================

PNR_TOOL       := /usr/local/bin/laypnr

# Runs one Tcl script in a batch session.
#   $(1) script
pnr_script     = $(PNR_TOOL) -exit $(1)

# ============================================================================
# Simulation and equivalence
# ============================================================================

SIM_TOOL       := poppy
EQUIV_TOOL     := eqcheck

# The tools' own version lines, for the run records
tool_versions  = { $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version; } 2>&1
