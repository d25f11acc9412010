# ============================================================================
# review.mk : worst paths and hold buffers of the levels
# ============================================================================

PATHS_DIR          ?= $(BUILD)/paths
PATHS_TILE_DB      ?= $(call results,kmte_tile)/6_final.odb
PATHS_TILE_SPEF    ?= $(call results,kmte_tile)/6_final.spef
PATHS_CLUSTER_DB   ?= $(call results,kmte_cluster)/6_final.odb
PATHS_CLUSTER_SPEF ?= $(call results,kmte_cluster)/6_final.spef
PATHS_TILE_VIEWS   ?= $(BUILD)/kmte_tile/abstract
PATHS_COUNT        ?= 5

# Setup at the slow corner and hold at the fast corner, functional mode. Each
# session reads the Liberty of one corner only, so that no view mixes corners.
PATHS_SESSIONS := kmte_tile_slow_setup kmte_tile_fast_hold kmte_cluster_slow_setup kmte_cluster_fast_hold

paths_word   = $(word $(2),$(subst _, ,$(1)))
paths_level  = $(call paths_word,$(1),1)_$(call paths_word,$(1),2)
paths_corner = $(call paths_word,$(1),3)
paths_check  = $(call paths_word,$(1),4)
paths_libs   = $(if $(filter slow,$(call paths_corner,$(1))),$(SLOW_LIBS),$(FAST_LIBS)) \
               $(if $(filter kmte_tile,$(call paths_level,$(1))),$(TILE_MACRO_LIBS), \
                 $(PATHS_TILE_VIEWS)/kmte_tile_$(call paths_corner,$(1)).lib)
paths_db     = $(if $(filter kmte_tile,$(call paths_level,$(1))),$(PATHS_TILE_DB),$(PATHS_CLUSTER_DB))
paths_spef   = $(if $(filter kmte_tile,$(call paths_level,$(1))),$(PATHS_TILE_SPEF),$(PATHS_CLUSTER_SPEF))

# Spine path groups of the cluster, setup at the slow corner, on the placed
# and on the routed database
SPINE_GROUPS   ?= $(ROOT)/scripts/spine_groups.tcl
SPINE_PLACE_DB ?= $(call results,kmte_cluster)/3_place.odb
SPINE_STAGES   := place final
SPINE_HEADER   := printf '%-6s %-15s %8s %8s %8s %7s  %-14s %s\n' stage group slack arrival used station estimate \
                    "worst path"

spine_db   = $(if $(filter place,$(1)),$(SPINE_PLACE_DB),$(PATHS_CLUSTER_DB))
spine_spef = $(if $(filter place,$(1)),,$(PATHS_CLUSTER_SPEF))

.PHONY: paths $(addprefix paths-,$(PATHS_SESSIONS)) $(addprefix paths-spine-,$(SPINE_STAGES))

paths: $(addprefix paths-,$(PATHS_SESSIONS)) $(addprefix paths-spine-,$(SPINE_STAGES))
	@{ printf '%-13s %-6s %-6s %9s %7s %9s %7s  %s\n' level corner check worst stages "no lockup" stages \
	    "worst path without a lockup latch"; \
	  cat $(foreach session,$(PATHS_SESSIONS),$(PATHS_DIR)/$(session).summary); \
	  echo; $(SPINE_HEADER); \
	  cat $(foreach stage,$(SPINE_STAGES),$(PATHS_DIR)/spine_$(stage).summary); } > $(PATHS_DIR)/summary.txt
	@cat $(PATHS_DIR)/summary.txt

$(addprefix paths-,$(PATHS_SESSIONS)): paths-%:
	@mkdir -p $(PATHS_DIR) && rm -f $(PATHS_DIR)/$*.txt $(PATHS_DIR)/$*.summary
	@$(call PNR_RUN,$(ROOT)/scripts/worst_paths.tcl, \
	  LEVEL=$(call paths_level,$*) CORNER=$(call paths_corner,$*) CHECK=$(call paths_check,$*) \
	  LIB_FILES="$(strip $(call paths_libs,$*))" DATABASE=$(call paths_db,$*) SPEF_FILE=$(call paths_spef,$*) \
	  SDC_FILE=$(ROOT)/constraints/$(call paths_level,$*).sdc PATH_COUNT=$(PATHS_COUNT) \
	  OUT_FILE=$(PATHS_DIR)/$*.txt) \
	  > $(PATHS_DIR)/$*.log 2>&1 || { grep -E 'PATHS-ERROR|^Error' $(PATHS_DIR)/$*.log || tail -3 $(PATHS_DIR)/$*.log; exit 1; }
	@echo "$*: $(PATHS_DIR)/$*.txt"

$(addprefix paths-spine-,$(SPINE_STAGES)): paths-spine-%:
	@mkdir -p $(PATHS_DIR) && rm -f $(PATHS_DIR)/spine_$*.txt $(PATHS_DIR)/spine_$*.summary
	@$(call PNR_RUN,$(ROOT)/scripts/spine_paths.tcl, \
	  STAGE=$* LIB_FILES="$(strip $(SLOW_LIBS) $(PATHS_TILE_VIEWS)/kmte_tile_slow.lib)" \
	  DATABASE=$(call spine_db,$*) SPEF_FILE=$(call spine_spef,$*) \
	  SDC_FILE=$(ROOT)/constraints/kmte_cluster.sdc GROUPS_FILE=$(SPINE_GROUPS) \
	  OUT_FILE=$(PATHS_DIR)/spine_$*.txt) \
	  > $(PATHS_DIR)/spine_$*.log 2>&1 || { grep -E 'PATHS-ERROR|^Error' $(PATHS_DIR)/spine_$*.log || tail -3 $(PATHS_DIR)/spine_$*.log; exit 1; }
	@$(SPINE_HEADER); cat $(PATHS_DIR)/spine_$*.summary
	@echo "spine-$*: $(PATHS_DIR)/spine_$*.txt"

# ----------------------------------------------------------------------------
# Hold buffers of the cluster
# ----------------------------------------------------------------------------
# HOLD_RESULTS may point at another build's results folder, and HOLD_EXPECTED
# at the count of hold buffers that the database must hold.
HOLD_DIR        ?= $(BUILD)/hold
HOLD_RESULTS    ?= $(call results,kmte_cluster)
HOLD_DB         ?= $(HOLD_RESULTS)/6_final.odb
HOLD_SPEF       ?= $(HOLD_RESULTS)/6_final.spef
HOLD_TILE_VIEWS ?= $(PATHS_TILE_VIEWS)
HOLD_EXPECTED   ?=
HOLD_STAGES     := 4_1_cts 5_1_grt 5_3_fillcell 5_4_eco 6_final
HOLD_CORNERS    := fast slow

hold_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS)) $(HOLD_TILE_VIEWS)/kmte_tile_$(1).lib

.PHONY: hold-classes $(addprefix hold-names-,$(HOLD_STAGES)) $(addprefix hold-classes-,$(HOLD_CORNERS))

hold-classes: $(addprefix hold-classes-,$(HOLD_CORNERS))

$(addprefix hold-names-,$(HOLD_STAGES)): hold-names-%:
	@mkdir -p $(HOLD_DIR) && rm -f $(HOLD_DIR)/$*.names
	@$(call PNR_RUN,$(ROOT)/scripts/hold_classes.tcl, \
	  DATABASE=$(HOLD_RESULTS)/$*.odb NAMES_FILE=$(HOLD_DIR)/$*.names) \
	  > $(HOLD_DIR)/$*.names.log 2>&1 || { grep -E 'HOLD-ERROR|^Error' $(HOLD_DIR)/$*.names.log || tail -3 $(HOLD_DIR)/$*.names.log; exit 1; }

$(addprefix hold-classes-,$(HOLD_CORNERS)): hold-classes-%: $(addprefix hold-names-,$(HOLD_STAGES))
	@rm -f $(HOLD_DIR)/$*.txt $(HOLD_DIR)/$*.tsv
	@$(call PNR_RUN,$(ROOT)/scripts/hold_classes.tcl, \
	  CORNER=$* LIB_FILES="$(strip $(call hold_libs,$*))" DATABASE=$(HOLD_DB) SPEF_FILE=$(HOLD_SPEF) \
	  SDC_FILE=$(ROOT)/constraints/kmte_cluster.flow.sdc HOLD_EXPECTED=$(HOLD_EXPECTED) \
	  STAGE_NAMES="$(foreach stage,$(HOLD_STAGES),$(stage)=$(HOLD_DIR)/$(stage).names)" \
	  OUT_FILE=$(HOLD_DIR)/$*.txt) \
	  > $(HOLD_DIR)/$*.log 2>&1 || { grep -E 'HOLD-ERROR|^Error' $(HOLD_DIR)/$*.log || tail -3 $(HOLD_DIR)/$*.log; exit 1; }
	@sed -n '/^Classes by/,/^$$/p' $(HOLD_DIR)/$*.txt
	@echo "hold-classes-$*: $(HOLD_DIR)/$*.txt"
