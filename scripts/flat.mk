# ============================================================================
# flat.mk : flat timing of the cluster through its routed tiles
# ============================================================================

FLAT_DIR               := $(BUILD)/flat
FLAT_TILE_DB           ?= $(call results,kmte_tile)/6_final.odb
FLAT_TILE_SPEF         ?= $(call results,kmte_tile)/6_final.spef
FLAT_CLUSTER_DB        ?= $(call results,kmte_cluster)/6_final.odb
FLAT_TOP_SPEF          ?= $(call results,kmte_cluster)/6_final.spef
FLAT_INSERTION_LIMIT   ?= 595
FLAT_SKEW_LIMIT        ?= 100
FLAT_UNANNOTATED_LIMIT ?= 10
PYTHON                 ?= python3

# Sessions are named by corner and mode, one corner to a session, so that no
# session mixes the clock latencies of two corners.
FLAT_SESSIONS := ss_func ss_shift ff_func ff_shift

flat_corner = $(if $(filter ss_%,$(1)),slow,fast)
flat_libs   = $(if $(filter ss_%,$(1)),$(SLOW_LIBS),$(FAST_LIBS)) $(TILE_MACRO_LIBS)
flat_mode   = $(lastword $(subst _, ,$(1)))
flat_sdc    = $(ROOT)/constraints/$(2)$(if $(filter shift,$(call flat_mode,$(1))),.shift).sdc

.PHONY: flat-timing flat-netlists $(addprefix flat-,$(FLAT_SESSIONS))

# Run with make -j 4: each session takes one thread and about 2 GB.
flat-timing: $(addprefix flat-,$(FLAT_SESSIONS))
	$(PYTHON) $(ROOT)/scripts/flat_table.py --build $(FLAT_DIR) \
	  --insertion-limit $(FLAT_INSERTION_LIMIT) --skew-limit $(FLAT_SKEW_LIMIT) \
	  --unannotated-limit $(FLAT_UNANNOTATED_LIMIT)

flat-netlists:
	rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)/netlist
	printf 'tile_database    %s\ncluster_database %s\n' $(FLAT_TILE_DB) $(FLAT_CLUSTER_DB) > $(FLAT_DIR)/netlist/databases.txt
	$(call PNR_RUN,$(ROOT)/scripts/flat_timing.tcl, \
	  DATABASE=$(FLAT_TILE_DB) NETLIST=$(FLAT_DIR)/netlist/kmte_tile.v) \
	  > $(FLAT_DIR)/netlist/kmte_tile.log 2>&1 || { tail -3 $(FLAT_DIR)/netlist/kmte_tile.log; exit 1; }
	$(call PNR_RUN,$(ROOT)/scripts/flat_timing.tcl, \
	  DATABASE=$(FLAT_CLUSTER_DB) NETLIST=$(FLAT_DIR)/netlist/kmte_cluster.v) \
	  > $(FLAT_DIR)/netlist/kmte_cluster.log 2>&1 || { tail -3 $(FLAT_DIR)/netlist/kmte_cluster.log; exit 1; }

# A session that stops leaves no figures, which the table then reports as an
# error, so the other sessions still run to the end.
$(addprefix flat-,$(FLAT_SESSIONS)): flat-%: flat-netlists
	$(call PNR_RUN,$(ROOT)/scripts/flat_timing.tcl, \
	  OUT_DIR=$(FLAT_DIR)/$* CORNER=$(call flat_corner,$*) MODE=$(call flat_mode,$*) \
	  LIB_FILES="$(call flat_libs,$*)" \
	  TILE_NETLIST=$(FLAT_DIR)/netlist/kmte_tile.v CLUSTER_NETLIST=$(FLAT_DIR)/netlist/kmte_cluster.v \
	  TILE_SPEF=$(FLAT_TILE_SPEF) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  SDC_FILE=$(call flat_sdc,$*,kmte_cluster) \
	  TILE_SDC=$(call flat_sdc,$*,kmte_tile)) \
	  > $(FLAT_DIR)/$*.log 2>&1 || grep -E 'FLAT-ERROR|^Error' $(FLAT_DIR)/$*.log || tail -3 $(FLAT_DIR)/$*.log
