# ============================================================================
# Makefile : Kanab-MTE tile and cluster build
# ============================================================================

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build

include $(ROOT)/tools/flow.mk
include $(ROOT)/tools/mutant_proofs.mk
include $(ROOT)/verify.mk
include $(ROOT)/scripts/scan.mk
include $(ROOT)/scripts/targets.mk
include $(ROOT)/scripts/flat.mk
include $(ROOT)/scripts/review.mk
include $(ROOT)/scripts/handoff.mk

.PHONY: all synth floorplan place abstract ci-flow check-floorplan \
        tile-synth tile-floorplan tile-place-inputs tile-global-place tile-place tile-abstract \
        tile-def tile-cts tile-grt tile-route tile-final \
        cluster-synth cluster-floorplan cluster-place cluster-cts cluster-grt cluster-route \
        cluster-final cluster-def bump-sources early early-kmte_tile early-kmte_cluster \
        pictures clean

all: place

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
TILE_UNITS := kmte_pkg kmte_clock_gate kmte_sram_sp kmte_sram_tp \
              kmte_desc_port kmte_seq kmte_addr_gen kmte_birrd kmte_birrd_switch \
              kmte_load kmte_sbuf kmte_wbuf kmte_obank kmte_drain \
              kmte_stream_xbar kmte_stat_xbar kmte_nest kmte_pe kmte_tile
TOP_UNITS  := kmte_pkg kmte_clock_gate kmte_reset_sync \
              kmte_ingress kmte_cfg_decode kmte_issue kmte_load_dist \
              kmte_station kmte_egress kmte_status kmte_cluster

TILE_RTL    ?= $(foreach unit,$(TILE_UNITS),$(ROOT)/rtl/$(unit).sv)
CLUSTER_RTL ?= $(foreach unit,$(TOP_UNITS),$(ROOT)/rtl/$(unit).sv)

TILE_MACRO_LIBS := $(ASAP7_LIB)/fakeram7_256x32.lib $(ASAP7_LIB)/fakeregfile_128x64.lib
PNR_THREADS     := 8

# ----------------------------------------------------------------------------
# Timing ECO round of a level
# ----------------------------------------------------------------------------
# $(1) level
define eco
	$(call content_guard,$(BUILD)/$(1)/stamps/eco,$(COMMON_FLOW)/eco.tcl,$(call results,$(1))/5_4_eco.odb)
	@results=$(call results,$(1)); log=$(BUILD)/$(1)/orfs/logs/asap7/$(1)/base/5_4_eco.log; \
	if [ ! -f $$results/5_4_eco.odb ] || [ $$results/5_3_fillcell.odb -nt $$results/5_4_eco.odb ]; then \
	  rm -f $$results/5_4_eco.odb; \
	  $(call orfs,$(1),$(PNR_THREADS),run RUN_SCRIPT=$(COMMON_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco) > /dev/null; \
	  grep -E 'FLW-093|ERROR' $$log; \
	  grep -q 'ECO stage complete' $$log && [ -f $$results/5_4_eco.odb ] || { echo "ECO round of $(1) failed, see $$log"; exit 1; }; \
	  cp $$results/5_4_eco.odb $$results/5_route.odb; \
	  cp $$results/5_4_eco.sdc $$results/5_route.sdc; \
	fi
endef

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
TILE_RESULTS := $(call results,kmte_tile)
TILE_FLOW    := $(ROOT)/flow/kmte_tile
COMMON_FLOW  := $(ROOT)/flow/common

tile-synth:
	$(call synthesize,kmte_tile,$(TILE_RTL),$(TILE_MACRO_LIBS),)

tile-floorplan: tile-synth
	$(call content_guard,$(BUILD)/kmte_tile/stamps/floorplan, \
	  $(TILE_FLOW)/config.mk $(TILE_FLOW)/pins.tcl $(TILE_FLOW)/macros.tcl \
	  $(TILE_FLOW)/pdn.tcl $(TILE_FLOW)/pin_segments.tcl $(COMMON_FLOW)/scan_swap.tcl \
	  $(COMMON_FLOW)/geometry.mk, \
	  $(TILE_RESULTS)/2_1_floorplan.odb)
	$(call orfs,kmte_tile,$(PNR_THREADS),floorplan)

tile-place-inputs: tile-floorplan
	$(call content_guard,$(BUILD)/kmte_tile/stamps/place, \
	  $(COMMON_FLOW)/scan_stitch.tcl $(COMMON_FLOW)/place_repair.tcl, \
	  $(TILE_RESULTS)/3_1_place_gp_skip_io.odb)

# Global placement alone, the last stage that ci-flow checks
tile-global-place: tile-place-inputs
	$(call orfs,kmte_tile,$(PNR_THREADS),$(TILE_RESULTS)/3_3_place_gp.odb)

tile-place: tile-global-place
	$(call orfs,kmte_tile,$(PNR_THREADS),place)

tile-cts: tile-place
	$(call content_guard,$(BUILD)/kmte_tile/stamps/cts, \
	  $(COMMON_FLOW)/pre_cts.tcl $(COMMON_FLOW)/post_cts.tcl, \
	  $(TILE_RESULTS)/4_1_cts.odb)
	$(call orfs,kmte_tile,$(PNR_THREADS),cts)

# Global routing alone, to judge congestion and timing before detailed routing
tile-grt: tile-cts
	$(call content_guard,$(BUILD)/kmte_tile/stamps/grt, \
	  $(COMMON_FLOW)/stage_figures.tcl, \
	  $(TILE_RESULTS)/5_1_grt.odb)
	$(call orfs,kmte_tile,$(PNR_THREADS),grt)

tile-route: tile-grt
	$(call orfs,kmte_tile,$(PNR_THREADS),route)

# Timing ECO on the routed database. The round reads the router's filled
# database and writes the flow's routed one, so a new route always gets a new
# round, and a round with nothing to fix passes the database through.
tile-eco: tile-route
	$(call eco,kmte_tile)

# Fill, final report and GDS
tile-final: tile-eco
	$(call content_guard,$(BUILD)/kmte_tile/stamps/final, \
	  $(COMMON_FLOW)/final_figures.tcl $(COMMON_FLOW)/stage_figures.tcl, \
	  $(BUILD)/kmte_tile/orfs/logs/asap7/kmte_tile/base/6_report.log)
	$(call orfs,kmte_tile,$(PNR_THREADS),finish)

# Placed tile as DEF, for the open tools and the sign-off command
tile-def: tile-place
	$(call PNR_RUN,$(ROOT)/scripts/write_def.tcl, \
	  DATABASE=$(TILE_RESULTS)/3_place.odb DEF_FILE=$(BUILD)/kmte_tile/placed.def)

# Views of the tile, one layout session per corner. The cluster is built
# against the routed tile, with its extracted wires and its tree. The checks
# of make test stop at placement, and use the placed tile's views instead.
TILE_VIEWS      := $(BUILD)/kmte_tile/abstract
TILE_VIEW_STAGE ?= $(if $(filter test early early-%,$(MAKECMDGOALS)),place,final)
TILE_VIEW_DB    := $(TILE_RESULTS)/$(if $(filter place,$(TILE_VIEW_STAGE)),3_place,6_final).odb
TILE_VIEW_SPEF  := $(if $(filter place,$(TILE_VIEW_STAGE)),,$(TILE_RESULTS)/6_final.spef)

tile-abstract: tile-$(TILE_VIEW_STAGE)
	$(call content_guard,$(BUILD)/kmte_tile/stamps/abstract, \
	  $(TILE_VIEW_DB) $(TILE_VIEW_SPEF) $(ROOT)/constraints/kmte_tile.sdc $(COMMON_FLOW)/abstract.tcl, \
	  $(TILE_VIEWS)/kmte_tile_typical.lib)
	@if [ ! -f $(TILE_VIEWS)/kmte_tile_typical.lib ]; then \
	  mkdir -p $(TILE_VIEWS); \
	  grep -v set_driving_cell $(ROOT)/constraints/kmte_tile.sdc > $(TILE_VIEWS)/kmte_tile.abstract.sdc; \
	  for corner in slow fast typical; do \
	    case $$corner in \
	      slow) libs="$(SLOW_LIBS)";; \
	      fast) libs="$(FAST_LIBS)";; \
	      typical) libs="$(TYPICAL_LIBS)";; \
	    esac; \
	    $(call PNR_RUN,$(COMMON_FLOW)/abstract.tcl, \
	      DATABASE=$(TILE_VIEW_DB) SPEF_FILE=$(TILE_VIEW_SPEF) SDC_FILE=$(TILE_VIEWS)/kmte_tile.abstract.sdc \
	      CORNER_NAME=$$corner LIB_FILES="$$libs $(TILE_MACRO_LIBS)" ABSTRACT_DIR=$(TILE_VIEWS)) \
	      > $(TILE_VIEWS)/abstract_$$corner.log 2>&1 || exit 1; \
	  done; \
	fi

# ----------------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------------
# The tiles are hard blocks here, read as the views that tile-abstract writes.
CLUSTER_RESULTS := $(call results,kmte_cluster)
CLUSTER_FLOW    := $(ROOT)/flow/kmte_cluster

cluster-synth: tile-abstract
	$(call synthesize,kmte_cluster,$(CLUSTER_RTL),$(TILE_VIEWS)/kmte_tile_slow.lib,)

cluster-floorplan: cluster-synth
	$(call content_guard,$(BUILD)/kmte_cluster/stamps/floorplan, \
	  $(CLUSTER_FLOW)/config.mk $(CLUSTER_FLOW)/pins.tcl $(CLUSTER_FLOW)/macros.tcl \
	  $(CLUSTER_FLOW)/pdn.tcl $(CLUSTER_FLOW)/spine_stacks.tcl $(COMMON_FLOW)/scan_swap.tcl \
	  $(TILE_VIEWS)/kmte_tile.lef $(COMMON_FLOW)/geometry.mk, \
	  $(CLUSTER_RESULTS)/2_1_floorplan.odb)
	$(call orfs,kmte_cluster,$(PNR_THREADS),floorplan)

cluster-place: cluster-floorplan
	$(call content_guard,$(BUILD)/kmte_cluster/stamps/place, \
	  $(CLUSTER_FLOW)/column_groups.tcl $(CLUSTER_FLOW)/post_global_place.tcl \
	  $(CLUSTER_FLOW)/scan_stitch.tcl $(COMMON_FLOW)/place_repair.tcl, \
	  $(CLUSTER_RESULTS)/3_1_place_gp_skip_io.odb)
	$(call orfs,kmte_cluster,$(PNR_THREADS),place)

cluster-cts: cluster-place
	$(call content_guard,$(BUILD)/kmte_cluster/stamps/cts, \
	  $(CLUSTER_FLOW)/pre_cts.tcl $(COMMON_FLOW)/post_cts.tcl $(CLUSTER_FLOW)/scan_en.tcl $(CLUSTER_FLOW)/scan_leaves.tcl \
	  $(ROOT)/constraints/kmte_cluster.flow.sdc $(ROOT)/constraints/kmte_tile.sdc \
	  $(ROOT)/constraints/kmte_tile.shift.sdc $(ROOT)/constraints/kmte_cluster.shift.sdc, \
	  $(CLUSTER_RESULTS)/4_1_cts.odb)
	$(call orfs,kmte_cluster,$(PNR_THREADS),cts)

cluster-grt: cluster-cts
	$(call content_guard,$(BUILD)/kmte_cluster/stamps/grt, \
	  $(CLUSTER_FLOW)/pre_global_route.tcl $(COMMON_FLOW)/stage_figures.tcl, \
	  $(CLUSTER_RESULTS)/5_1_grt.odb)
	$(call orfs,kmte_cluster,$(PNR_THREADS),grt)

cluster-route: cluster-grt
	$(call orfs,kmte_cluster,$(PNR_THREADS),route)

cluster-eco: cluster-route
	$(call eco,kmte_cluster)

cluster-final: cluster-eco
	$(call content_guard,$(BUILD)/kmte_cluster/stamps/final, \
	  $(CLUSTER_FLOW)/final_rc.tcl $(COMMON_FLOW)/final_figures.tcl $(COMMON_FLOW)/stage_figures.tcl, \
	  $(BUILD)/kmte_cluster/orfs/logs/asap7/kmte_cluster/base/6_report.log)
	$(call orfs,kmte_cluster,$(PNR_THREADS),finish)

# Feed points of the assumed bump array, for the sign-off drop analysis. The
# output is committed, and is written again whenever the top grid changes.
bump-sources: cluster-floorplan
	$(call PNR_RUN,$(ROOT)/scripts/bump_sources.tcl, \
	  DATABASE=$(CLUSTER_RESULTS)/2_floorplan.odb SOURCES_FILE=$(ROOT)/signoff/kmte_cluster.bumps.toml)

cluster-def: cluster-place
	$(call PNR_RUN,$(ROOT)/scripts/write_def.tcl, \
	  DATABASE=$(CLUSTER_RESULTS)/3_place.odb DEF_FILE=$(BUILD)/kmte_cluster/placed.def)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The tile through global placement, its constraints, macros and supplies,
# the equivalence of its last netlist, and its floorplan targets.
ci-flow: tile-global-place
	$(call PNR_RUN,$(ROOT)/scripts/check_design.tcl, \
	  DATABASE=$(TILE_RESULTS)/3_3_place_gp.odb SDC_FILE=$(ROOT)/constraints/kmte_tile.sdc \
	  LIB_FILES="$(SLOW_LIBS) $(TILE_MACRO_LIBS)")
	$(call PNR_RUN,$(ROOT)/scripts/write_netlist.tcl, \
	  DATABASE=$(TILE_RESULTS)/3_3_place_gp.odb NETLIST=$(BUILD)/kmte_tile/placed.v)
	$(call equivalence,kmte_tile,$(BUILD)/kmte_tile/placed.v, \
	  $(SLOW_LIBS) $(TILE_MACRO_LIBS))
	$(call PNR_RUN,$(ROOT)/scripts/check_floorplan.tcl, \
	  DATABASE=$(TILE_RESULTS)/3_3_place_gp.odb LEVEL=kmte_tile FLOW_CONFIG=$(TILE_FLOW)/config.mk)

# Floorplan and scan targets of a placed level (LEVEL, DATABASE to override)
LEVEL ?= kmte_tile

check-floorplan:
	$(call PNR_RUN,$(ROOT)/scripts/check_floorplan.tcl, \
	  DATABASE=$(if $(DATABASE),$(DATABASE),$(call results,$(LEVEL))/3_place.odb) \
	  LEVEL=$(LEVEL) FLOW_CONFIG=$(ROOT)/flow/$(LEVEL)/config.mk)

# ----------------------------------------------------------------------------
# Aggregates
# ----------------------------------------------------------------------------
synth: tile-synth cluster-synth
floorplan: tile-floorplan cluster-floorplan
place: tile-place cluster-place
abstract: tile-abstract

# ----------------------------------------------------------------------------
# Verification and sign-off
# ----------------------------------------------------------------------------
SIGNOFF ?= signoff

# Constraints and taps of both placed levels, each into a folder of its own.
# A level is judged as soon as its DEF is written, and keeps its status in a
# file, so that both levels are judged before the target fails.
EARLY_LEVELS := kmte_tile kmte_cluster

early: $(addprefix early-,$(EARLY_LEVELS))
	@failed=""; \
	for level in $(EARLY_LEVELS); do \
	  [ "$$(cat $(BUILD)/$$level/early.status)" = 0 ] || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "early failed:$$failed"; exit 1; fi

early-kmte_tile: tile-def
early-kmte_cluster: cluster-def

$(addprefix early-,$(EARLY_LEVELS)): early-%:
	@rm -f $(BUILD)/$*/early.status
	@cd $(ROOT) && status=0; \
	$(SIGNOFF) run signoff/$*.toml -j $(PNR_THREADS) --out $(BUILD)/$*/early \
	  --early $(BUILD)/$*/placed.def || status=1; \
	echo $$status > $(BUILD)/$*/early.status

# Both levels to GDS, the command at each level, tile first, and the project's
# own scripts. Every step runs before the target fails, and the summary names
# each failure.
.PHONY: signoff own-checks

# SIGNOFF_FLAGS passes --release or --record to both runs.
SIGNOFF_FLAGS ?=

signoff: tile-final tile-abstract cluster-final
	@cd $(ROOT) && failed=""; \
	for level in kmte_tile kmte_cluster; do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(PNR_THREADS) $(SIGNOFF_FLAGS) || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory -k own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

own-checks: scan-shift reset-four-state flat-timing targets latency

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
KLAYOUT       ?= klayout
ASAP7_LEF     := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS  := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PICTURES      := $(ROOT)/doc/pictures

pictures: tile-final cluster-final
	@mkdir -p $(PICTURES)
	env LEF_FILES="$(PICTURE_LEFS) $(ASAP7_LEF)/fakeram7_256x32.lef $(ASAP7_LEF)/fakeregfile_128x64.lef" \
	  DEF_FILE=$(TILE_RESULTS)/6_final.def IMAGE_WIDTH=600 \
	  IMAGE_FILE=$(PICTURES)/kmte_tile.png $(KLAYOUT) -zz -r $(ROOT)/scripts/layout_picture.py
	env LEF_FILES="$(PICTURE_LEFS) $(TILE_VIEWS)/kmte_tile.lef" \
	  DEF_FILE=$(CLUSTER_RESULTS)/6_final.def IMAGE_WIDTH=800 \
	  IMAGE_FILE=$(PICTURES)/kmte_cluster.png $(KLAYOUT) -zz -r $(ROOT)/scripts/layout_picture.py

clean:
	rm -rf $(BUILD)/kmte_tile $(BUILD)/kmte_cluster
