# ----------------------------------------------------------------------------
# config_engine_lp.mk
# Flow settings of the low-power engine level
# ----------------------------------------------------------------------------

include $(dir $(DESIGN_CONFIG))config_engine.mk

LP_TCL := $(FLOW_TCL)/lp

# ============================================================================
# Clock tree
# ============================================================================

# Leaf buffers step down in size after the tree is built (flow/lp/cts.tcl)
# while the slew at their clock pins stays within this, at SS in ps.
export POST_CTS_TCL   = $(LP_TCL)/cts.tcl
export CTS_LEAF_SLEW  = 50

# ============================================================================
# Power recovery
# ============================================================================

# On the routed layout (flow/lp/recovery.tcl), cells on paths with slack
# are downsized while the slow corner keeps the floor, 5% of the period,
# and while every path keeps the band above the worst slack. The flow's
# extraction read the engine up to 5 ps better than sign-off.
export RECOVERY_SLACK_FLOOR      = 45
export RECOVERY_EXTRACTION_GUARD = 5
export RECOVERY_BAND             = 20

# Inputs whose loads lie farther than this from their pin (um) get a buffer
# at the pin in the same step, so that the top drives a short wire.
export ENGINE_PIN_BUFFER_REACH   = 10
export ENGINE_PIN_BUFFER         = BUFx4_ASAP7_75t_L
