# ----------------------------------------------------------------------------
# config.mk
# Flow settings that route signals above M7
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
export SCAN_CHAINS       = 16
