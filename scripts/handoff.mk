# ============================================================================
# handoff.mk : hand-off views of both routed levels
# ============================================================================

HANDOFF_DIR         ?= $(BUILD)/handoff
HANDOFF_TILE_DIR    ?= $(call results,kmte_tile)
HANDOFF_CLUSTER_DIR ?= $(call results,kmte_cluster)
HANDOFF_TILE_VIEWS  ?= $(TILE_VIEWS)
HANDOFF_RCX_RULES   ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

HANDOFF_VIEWS := kmte_cluster.gds kmte_tile.gds \
                 kmte_tile.lef kmte_tile_slow.lib kmte_tile_fast.lib kmte_tile_typical.lib \
                 kmte_cluster.v kmte_tile.v \
                 kmte_cluster.spef kmte_tile.spef \
                 kmte_cluster.sdc kmte_cluster.shift.sdc kmte_tile.sdc kmte_tile.shift.sdc

.PHONY: handoff

handoff: tile-final tile-abstract cluster-final
	rm -f $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS) MANIFEST.txt)
	mkdir -p $(HANDOFF_DIR)/logs

# Layout, with the tile merged into the cluster by the flow
	cp $(HANDOFF_CLUSTER_DIR)/6_final.gds $(HANDOFF_DIR)/kmte_cluster.gds
	cp $(HANDOFF_TILE_DIR)/6_final.gds $(HANDOFF_DIR)/kmte_tile.gds

# Tile abstract and timing views
	cp $(HANDOFF_TILE_VIEWS)/kmte_tile.lef $(HANDOFF_DIR)/kmte_tile.lef
	for corner in slow fast typical; do \
	  cp $(HANDOFF_TILE_VIEWS)/kmte_tile_$$corner.lib $(HANDOFF_DIR)/ || exit 1; \
	done

# Constraints by mode
	for level in kmte_cluster kmte_tile; do \
	  cp $(ROOT)/constraints/$$level.sdc $(ROOT)/constraints/$$level.shift.sdc $(HANDOFF_DIR)/ || exit 1; \
	done

# The kit's extraction rules hold a single corner, which the final report
# extracts into 6_final.spef, so that file is the hand-off SPEF. Rules with
# more corners stop the target here rather than hand off one of them.
	@corners=$$(awk '$$1 == "DensityRate" { print $$2 }' $(HANDOFF_RCX_RULES)); \
	if [ "$$corners" != 1 ]; then \
	  echo "handoff: $(HANDOFF_RCX_RULES) gives '$$corners' extraction corners, one was expected"; \
	  exit 1; \
	fi
	cp $(HANDOFF_CLUSTER_DIR)/6_final.spef $(HANDOFF_DIR)/kmte_cluster.spef
	cp $(HANDOFF_TILE_DIR)/6_final.spef $(HANDOFF_DIR)/kmte_tile.spef
	@for level in kmte_cluster kmte_tile; do \
	  head -5 $(HANDOFF_DIR)/$$level.spef | grep -q "^\*DESIGN \"$$level\"" || \
	    { echo "handoff: $$level.spef is not a parasitics file of $$level"; exit 1; }; \
	done

# Netlists. The writer of flat timing keeps the scan outputs, which the
# equivalence netlist drops, and leaves out taps, fill and decaps.
	$(call PNR_RUN,$(ROOT)/scripts/flat_timing.tcl, \
	  DATABASE=$(HANDOFF_CLUSTER_DIR)/6_final.odb NETLIST=$(HANDOFF_DIR)/kmte_cluster.v) \
	  > $(HANDOFF_DIR)/logs/kmte_cluster.v.log 2>&1 || { tail -3 $(HANDOFF_DIR)/logs/kmte_cluster.v.log; exit 1; }
	$(call PNR_RUN,$(ROOT)/scripts/flat_timing.tcl, \
	  DATABASE=$(HANDOFF_TILE_DIR)/6_final.odb NETLIST=$(HANDOFF_DIR)/kmte_tile.v) \
	  > $(HANDOFF_DIR)/logs/kmte_tile.v.log 2>&1 || { tail -3 $(HANDOFF_DIR)/logs/kmte_tile.v.log; exit 1; }

# Every view present and not empty
	@status=0; \
	for view in $(HANDOFF_VIEWS); do \
	  [ -s $(HANDOFF_DIR)/$$view ] || { echo "handoff: $$view is missing or empty"; status=1; }; \
	done; \
	exit $$status

# Manifest
	@commit=$$(git -C $(ROOT) describe --always --dirty) || exit 1; \
	cd $(HANDOFF_DIR) && { \
	  printf '%-18s %s\n' commit $$commit; \
	  printf '%-18s %s\n' "tile database" $(HANDOFF_TILE_DIR)/6_final.odb; \
	  printf '%-18s %s\n' "cluster database" $(HANDOFF_CLUSTER_DIR)/6_final.odb; \
	  echo; \
	  printf '%-24s %12s  %s\n' view bytes sha256; \
	  for view in $(HANDOFF_VIEWS); do \
	    printf '%-24s %12s  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d' ' -f1); \
	  done; \
	} > MANIFEST.next && mv MANIFEST.next MANIFEST.txt
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"
