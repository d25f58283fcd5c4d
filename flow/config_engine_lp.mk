# ----------------------------------------------------------------------------
# config_engine_lp.mk
# Flow settings of the low-power engine level
# ----------------------------------------------------------------------------

include $(dir $(DESIGN_CONFIG))config_engine.mk

LP_TCL := $(FLOW_TCL)/lp

# ============================================================================
# Clock tree and power recovery
# ============================================================================

# After the tree and its repair, cells on paths with slack are downsized
# until the slow corner keeps the recovery floor, 5% of the period.
export POST_CTS_TCL        = $(LP_TCL)/cts.tcl
export RECOVERY_SLACK_FLOOR = 45
