# ----------------------------------------------------------------------------
# config_engine_lp.mk
# Flow settings of the low-power engine level
# ----------------------------------------------------------------------------

include $(dir $(DESIGN_CONFIG))config_engine.mk

LP_TCL := $(FLOW_TCL)/lp

# ============================================================================
# Power recovery
# ============================================================================

# Before global routing, cells on paths with slack are downsized until the
# slow corner keeps the recovery floor, 5% of the period.
export PRE_GLOBAL_ROUTE_TCL  = $(LP_TCL)/recovery.tcl
export RECOVERY_SLACK_FLOOR  = 45
