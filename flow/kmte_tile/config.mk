# ============================================================================
# config.mk : flow settings for the tile partition
# ============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
COMMON_DIR  := $(PROJECT_DIR)/flow/common
include $(COMMON_DIR)/geometry.mk

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME     = kmte_tile
export DESIGN_NICKNAME = kmte_tile
export VERILOG_FILES   = $(PROJECT_DIR)/rtl/kmte_tile.sv
export SDC_FILE        = $(PROJECT_DIR)/constraints/kmte_tile.sdc
export KMTE_SDC        = $(SDC_FILE)

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES            = fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Run 27 placed 5,819 um2 of cells beside 2,528 um2 of memories. At 54%
# utilization that needs 15,457 um2 of core: 124.2 um square (2300 sites by
# 460 rows, 54.1%), on a 2.16 um margin that keeps the core corner on both the
# row and the M4 track grid (doc/spec.rst 6.1).
export DIE_AREA            = 0 0 $(KMTE_TILE_SIZE) $(KMTE_TILE_SIZE)
export CORE_AREA           = $(KMTE_TILE_CORE)
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pin_segments.tcl

# Supply pin shapes are centred on the cluster's M7 straps (geometry.mk).
export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/scan_swap.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(COMMON_DIR)/place_repair.tcl
export SCAN_CHAINS            = 2
export TNS_END_PERCENT        = 100

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The tile keeps 40 ps of the cluster's 100 ps skew budget. The tree is built
# of SLVT buffers, since the tile's own latency adds to the top's and both must
# fit the 595 ps insertion limit.
CLOCK_BUFFERS := $(foreach size,16f 12f 8 6f 4f 3 2,BUFx$(size)_ASAP7_75t_SL)
export PRE_CTS_TCL = $(COMMON_DIR)/pre_cts.tcl
export CTS_ARGS    = -sink_clustering_enable -repair_clock_nets -max_skew 40 \
                     -buf_list {$(CLOCK_BUFFERS)} -root_buf BUFx16f_ASAP7_75t_SL

# Port budgets count from the built tree, so setup repair waits for the
# constraints to be read again with the tree in place.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/stage_figures.tcl
export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/final_figures.tcl
