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

# ============================================================================
# Equivalence of the routed netlist and the RTL
# ============================================================================

EQUIV_STAGES_SCRIPT := tools/eqcheck_stages.tcl
EQUIV_PREPARE       := tools/eqcheck_prepare.py
EQUIV_BUDGET_S      ?= 3600

# Reruns synthesis with its inner stages kept, in the environment that the
# synthesis rule sets.
#   $(1) stages folder, $(2) log
equiv_stages = EQCHECK_STAGES=$(1) $(SYNTH_TOOL) $(EQUIV_STAGES_SCRIPT) > $(2) 2>&1

# The RTL as a flat word-level reference, without the scan outputs.
#   $(1) reference, $(2) findings, $(3) log, $(4) RTL files
equiv_reference = $(SYNTH_TOOL) ref --top gonzalesa_det -G NUM_ENGINES=$(NUM_ENGINES) \
                    $(addprefix --lib ,$(EQUIV_LIBS)) --ignore-assertions \
                    --remove-port scan_out --findings $(2) -o $(1) $(4) > $(3) 2>&1

# Writes the job and the netlist copy into the working folder.
#   $(1) working folder, $(2) routed netlist, $(3) stages folder
equiv_prepare = python3 $(EQUIV_PREPARE) --work $(1) --netlist $(2) --stages $(3) \
                  --libs "$(EQUIV_LIBS)" --clocks "clk pclk" --hold "scan_en=0 test_mode=0" \
                  --remove-port scan_out --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S)

# Runs the job from inside the working folder, which must be a real path.
#   $(1) working folder, $(2) log
equiv_run = cd $(1) && $(EQUIV_TOOL) --config job.yaml > $(2) 2>&1

# ============================================================================
# Simulation runs of the own checks
# ============================================================================

# Compiles and runs one testbench in four states. The build takes threads
# of its own unless SIM_BUILD_THREADS caps them.
#   $(1) file list, $(2) top, $(3) log, $(4) more options and plusargs
SIM_BUILD_THREADS ?=
sim_run = $(SIM_TOOL) sim -f $(1) --top $(2) --threads $(SIM_THREADS) --seed 1$(if $(SIM_BUILD_THREADS), \
            --build-threads $(SIM_BUILD_THREADS)) $(4) > $(3) 2>&1

# Options of a netlist run with the kit's cell models: no delays or checks.
SIM_NETLIST    := -nospecify

# Options of a run whose design starts from random two-state values.
#   $(1) seed
sim_random_start = --two-state=random:$(1) --two-state-module gonzalesa_det

# ============================================================================
# Further equivalence jobs
# ============================================================================

include tools/eqcheck_jobs.mk
include tools/derivative_jobs.mk
