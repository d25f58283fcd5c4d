# ----------------------------------------------------------------------------
# config_engine.mk
# Flow settings of the detector engine level
# ----------------------------------------------------------------------------

BLOCK_ROOT  := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_TCL    := $(BLOCK_ROOT)/flow
ENGINE_TCL  := $(FLOW_TCL)/engine

# ============================================================================
# Design and libraries
# ============================================================================

export DESIGN_NAME     = gd_engine
export DESIGN_NICKNAME = gd_engine
export PLATFORM        = asap7

# The constraints are read again after the clock tree, when SDC_FILE is no
# longer set.
export BLOCK_SDC      ?= $(SDC_FILE)

export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The same list as the block's, which synthesis also reads
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* \
                                 DFFHQx4* DFFLQx4* DFFASRHQN*

# ============================================================================
# Floorplan
# ============================================================================

# The outline is fixed by the top, which places the engine three times at
# x = 72.576 um. The core keeps four sites and one row clear of each edge.
export DIE_AREA              = 0 0 207.360 53.460
export CORE_AREA             = 0.216 0.270 207.144 53.190
export ENGINE_TOP_X          = 72.576
export TOP_DIE_AREA          = 0 0 335.340 167.670
export TOP_CORE_AREA         = 1.080 1.080 334.260 166.590

export PRE_FLOORPLAN_TCL     = $(ENGINE_TCL)/floorplan.tcl
export MACRO_PLACEMENT_TCL   = $(ENGINE_TCL)/floorplan.tcl
export POST_FLOORPLAN_TCL    = $(ENGINE_TCL)/scan.tcl
export PDN_TCL               = $(ENGINE_TCL)/pdn.tcl
export POST_PDN_TCL          = $(ENGINE_TCL)/pdn.tcl

# Pins reach this far into the block. The strip that they cover along each
# pin edge holds no other engine metal from M3 to M7 (on M7 in the west
# only up to the first pair), so the top can reach them along their tracks
# and land vias on them from above and below.
export ENGINE_PIN_LENGTH     = 0.360

export MACRO_ROWS_HALO_X     = 1.0
export MACRO_ROWS_HALO_Y     = 1.0

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY                 = 0.68
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ENGINE_TCL)/scan.tcl
export POST_GLOBAL_PLACE_TCL         = $(ENGINE_TCL)/scan.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export SCAN_CHAINS                   = 4

# ============================================================================
# Clock tree
# ============================================================================

export PRE_CTS_TCL            = $(FLOW_TCL)/cts.tcl
export POST_CTS_TCL           = $(FLOW_TCL)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLOCK_LAYERS       = M4 M5
export CTS_SRAM_GATE          = ICGx8DC_ASAP7_75t_L

# As in the block: skew bounded, sink slew under the 60 ps clock-pin limit
# and no tree wire longer than 60 um between its cells.
export CTS_ARGS               = -repair_clock_nets -max_skew 40 -max_sink_slew 55 -distance_between_buffers 60 \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Timing repair may take out the buffer that a pin drives, which left two
# cyc inputs driving logic straight from the pin. Every input and output
# keeps its buffer.
export SKIP_BUFFER_REMOVAL    = 1

# Flat timing reads hold inside the engine 4 to 6 ps worse than the engine
# alone, which 10 ps cover on top of the flow's own error. The routed engine
# ends up to 2 ps short of the margin at the fast corner, so it is 12.
export HOLD_SLACK_MARGIN      = 12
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
