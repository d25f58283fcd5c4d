# ----------------------------------------------------------------------------
# config_3e.mk
# Flow settings of the three-engine top level
# ----------------------------------------------------------------------------

include $(dir $(DESIGN_CONFIG))config.mk

TOP3E_TCL := $(FLOW_TCL)/top3e

# ============================================================================
# Design and libraries
# ============================================================================

# The engine's views come from its own build (ENGINE_VIEWS, set by the
# make call of this level). Each corner reads the engine's view of that
# corner beside the kit's cells and the SRAM's one view.
export ENGINE_VIEWS   ?= $(BLOCK_ROOT)/build/gd_engine/views

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(ENGINE_VIEWS)/gd_engine.lef
export ADDITIONAL_GDS  = $(ENGINE_VIEWS)/gd_engine.gds
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ENGINE_VIEWS)/gd_engine_SS.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ENGINE_VIEWS)/gd_engine_FF.lib

# ============================================================================
# Floorplan
# ============================================================================

# Outline of the plan, for both levels' cells and the twenty SRAMs at 62%
export DIE_AREA  = 0 0 335.340 167.670
export CORE_AREA = 1.080 1.080 334.260 166.590

export MACRO_PLACEMENT_TCL = $(TOP3E_TCL)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(TOP3E_TCL)/scan.tcl
export PDN_TCL             = $(TOP3E_TCL)/pdn.tcl

# Engines stand in one column, lower left corners at this x, the first
# engine in the south row.
export ENGINE_X             = 72.576

# Buffer pair of each net that crosses the engines
export CROSSING_BUFFER     ?= BUFx12f_ASAP7_75t_L

# Driver of each level-table net, and the one buffer that takes it to the
# three engines
export LEVEL_DRIVER        ?= INVx5_ASAP7_75t_L
export LEVEL_BUFFER        ?= BUFx6f_ASAP7_75t_L

# ============================================================================
# Placement
# ============================================================================

# Timing-driven placement keeps no buffers of its own. It draws their
# nets over the engines, and density then pushes each buffer out to either
# side, which left nets crossing the engines and back several times. Repair
# after placement buffers those nets where detailed placement moves each
# buffer to the nearest free row.
export GPL_KEEP_OVERFLOW = 0

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP3E_TCL)/scan.tcl
export POST_GLOBAL_PLACE_TCL         = $(TOP3E_TCL)/scan.tcl
export PRE_IO_PLACEMENT_TCL          = $(TOP3E_TCL)/pins.tcl

# Release 1.0's layout gives the order of the pins.
export PIN_ORDER_DEF ?= $(BLOCK_ROOT)/build/gonzalesa_det/final.def

# ============================================================================
# Clock tree
# ============================================================================

export PRE_CTS_TCL  = $(TOP3E_TCL)/cts.tcl
export POST_CTS_TCL = $(TOP3E_TCL)/cts.tcl

# Buffer between the root's net, which feeds the engines, and the top's
# own tree
export CTS_TRUNK_BUFFER    ?= BUFx12f_ASAP7_75t_L

# Each engine's clk pin is fed by a chain of these buffers, no further
# apart than the segment (um), and one of the taps, whose sizes set the
# arrival more finely than the number of stages does.
export ENGINE_FEED_BUFFER  ?= BUFx12f_ASAP7_75t_L
export ENGINE_FEED_SEGMENT ?= 45
export ENGINE_TAP_BUFFERS  ?= BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                              BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L

# A feed whose transition passes this at the slow corner (ps) is not
# taken: the ECO tries chains with fewer stages than the segment gives.
export ENGINE_FEED_SLEW    ?= 40

# The ECO sizes the taps again where an engine's skew, extracted after its
# feed was built anew, passes this (ps).
export ENGINE_FEED_TOLERANCE ?= 2

# Timing repair may take out the buffer that a port drives, which left
# paddr[8] on logic straight from the pin. Every port keeps its buffer.
export SKIP_BUFFER_REMOVAL = 1
