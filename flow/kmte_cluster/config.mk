# ============================================================================
# config.mk : flow settings for the cluster top
# ============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
COMMON_DIR  := $(PROJECT_DIR)/flow/common
include $(COMMON_DIR)/geometry.mk
TILE_VIEWS  ?= $(PROJECT_DIR)/build/kmte_tile/abstract

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME     = kmte_cluster
export DESIGN_NICKNAME = kmte_cluster
export VERILOG_FILES   = $(PROJECT_DIR)/rtl/kmte_cluster.sv
export SDC_FILE        = $(PROJECT_DIR)/constraints/kmte_cluster.sdc
# From the tree on, the flow also holds the top to the tiles' port budgets.
export KMTE_SDC        = $(PROJECT_DIR)/constraints/kmte_cluster.flow.sdc

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export ADDITIONAL_LEFS = $(TILE_VIEWS)/kmte_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/kmte_tile_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/kmte_tile_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/kmte_tile_fast.lib
# The tile's own GDS is merged in, so the cluster's GDS holds every shape
# but the memories, which have an abstract view only.
export ADDITIONAL_GDS  = $(PROJECT_DIR)/build/kmte_tile/orfs/results/asap7/kmte_tile/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Two rows of four tiles (128.52 um) around a spine of 39.96 um, with 10.37 um
# west of the tiles, 10.15 um channels and 1.08 um east (doc/spec.rst 6.2).
# Tile origins sit on a 0.432 um grid in x and 2.16 um in y, so the tiles'
# pins and rows land on the top's tracks and rows in both orientations. The
# core stops 1.08 um short of the west and east die edges, so the rails end
# inside and only M9 is a pin.
export DIE_AREA            = 0 0 555.984 297.0
export CORE_AREA           = 1.08 0 554.904 297.0
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/spine_stacks.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/scan_swap.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The top's cells fill about a quarter of the spine and channels. At a target
# density of 0.55 the placer packed them into the spine between the first
# three tile columns, where global routing overflowed on every horizontal
# layer (run M), and left the east spine empty. At 0.26 they reach further
# east than at 0.32, and the first global route overflowed by 146 tracks
# against 214 (cluster runs F4 and F1). The column groups and the port group
# are held to their places by regions during global placement.
export PLACE_DENSITY                = 0.26
export GPL_TIMING_DRIVEN            = 1
export GPL_ROUTABILITY_DRIVEN       = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/column_groups.tcl
export POST_GLOBAL_PLACE_TCL        = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL        = $(COMMON_DIR)/place_repair.tcl
export SCAN_CHAINS                  = 8
export TNS_END_PERCENT              = 100

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The tiles stay on the tree as sinks. Their views carry the routed tile's own
# insertion delay, so the tree reaches each tile pin that much earlier than
# the spine's registers.
# SLVT buffers take about 50 ps off the way to the far tiles.
CLOCK_BUFFERS := $(foreach size,16f 12f 8 6f 4f 3 2,BUFx$(size)_ASAP7_75t_SL)
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_ARGS    = -repair_clock_nets -buf_list {$(CLOCK_BUFFERS)} -root_buf BUFx16f_ASAP7_75t_SL

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_DIR)/post_cts.tcl
# The tiles' scan_en gets a net of its own and the tiles' shift budget, and
# the chains are ordered by clock leaf.
export SCAN_EN_TCL            = $(FLOW_DIR)/scan_en.tcl
# Hold is repaired to the ECO round's 10 ps. At 20 ps, 7,036 of release 1.0's
# hold buffers padded scan links that met hold already (runs/hold_buffers.rst).
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/stage_figures.tcl
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/final_figures.tcl
