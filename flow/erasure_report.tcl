# ----------------------------------------------------------------------------
# erasure_report.tcl
# Timing report of the erasure ECO layout
# ----------------------------------------------------------------------------

# The Makefile runs this file in the flow's environment, with the ECO
# database and its SPEF in ERASURE_DB and ERASURE_SPEF. The report takes
# the form of the final stage's, so that scripts/check_route.py reads both.

utl::set_metrics_stage "erasure__{}"
source $::env(SCRIPTS_DIR)/load.tcl

# ============================================================================
# Layout and constraints
# ============================================================================

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ERASURE_DB)

# The constraints time the ports from the built clock tree's mean arrival,
# which they measure only when told the tree exists. Without it every port
# is timed from the clock root.
read_sdc $::env(RESULTS_DIR)/6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Each corner reads the SPEF for itself, as in the repair round.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ERASURE_SPEF)
}

# ============================================================================
# Report
# ============================================================================

report_metrics 8 "erasure"
