# ----------------------------------------------------------------------------
# config_1g25.mk
# Flow settings of the 1.25 GHz grade
# ----------------------------------------------------------------------------

include $(dir $(DESIGN_CONFIG))config.mk

# ============================================================================
# Floorplan
# ============================================================================

# The outline is release 1.0's, given rather than derived from this netlist,
# so that macro places, pins, M7 bands and bumps stay those of 1.0.
export DIE_AREA  = 0 0 295.920 147.960
export CORE_AREA = 1.080 1.080 294.840 146.880

# ============================================================================
# Placement
# ============================================================================

# Every signal pin at release 1.0's place and shape (flow/pins.tcl). The
# build passes the reference layout; this is the default hand-off folder.
export PIN_REFERENCE_DEF ?= $(BLOCK_ROOT)/build/gonzalesa_det/final.def
