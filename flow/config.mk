# ----------------------------------------------------------------------------
# config.mk
# Flow settings of the block, by stage
# ----------------------------------------------------------------------------

BLOCK_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_TCL   := $(BLOCK_ROOT)/flow

# ============================================================================
# Design and libraries
# ============================================================================

export DESIGN_NAME     = gonzalesa_det
export DESIGN_NICKNAME = gonzalesa_det
export PLATFORM        = asap7

# The root Makefile gives the netlist and the constraints on the command line
# (SYNTH_NETLIST_FILES, SDC_FILE). The constraints are read again after the
# clock tree, when SDC_FILE is no longer set, so they also go by BLOCK_SDC.
export BLOCK_SDC      ?= $(SDC_FILE)

export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Flops without a scan twin stay out of repair as well as synthesis. The
# platform assigns this list after this file is read, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* \
                                 DFFHQx4* DFFLQx4* DFFASRHQN*

export RESET_PORTS     = rst_n presetn

# ============================================================================
# Floorplan
# ============================================================================

export FLOORPLAN_UTILIZATION = 0.62
export FLOORPLAN_ASPECT      = 2.0
export PRE_FLOORPLAN_TCL     = $(FLOW_TCL)/floorplan.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_TCL)/floorplan.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_TCL)/scan.tcl
export PDN_TCL               = $(FLOW_TCL)/pdn.tcl

export MACRO_ROWS_HALO_X     = 1.0
export MACRO_ROWS_HALO_Y     = 1.0

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_TCL)/scan.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_TCL)/scan.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_TCL)/pins.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export SCAN_CHAINS                   = 16

# ============================================================================
# Clock tree
# ============================================================================

export PRE_CTS_TCL            = $(FLOW_TCL)/cts.tcl
export POST_CTS_TCL           = $(FLOW_TCL)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLOCK_LAYERS       = M4 M5
export CTS_SRAM_GATE          = ICGx8DC_ASAP7_75t_L

# Skew is bounded so that registers at the ports stay near the mean arrival,
# and the sink slew stays under the 60 ps clock-pin limit. A trunk wire of
# about 140 um from one buffer to two others came out at 65 ps once routed,
# so no wire of the tree runs further than 60 um between its cells.
export CTS_ARGS               = -repair_clock_nets -max_skew 40 -max_sink_slew 55 -distance_between_buffers 60 \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export MIN_CLK_ROUTING_LAYER  = M4

# ============================================================================
# Finishing
# ============================================================================

export GDS_ALLOW_EMPTY        = fakeram.*
