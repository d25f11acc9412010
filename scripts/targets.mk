# ============================================================================
# targets.mk : utilization, channel and SLVT targets of both levels
# ============================================================================

TARGETS_DIR              := $(BUILD)/targets
TARGETS_TILE_DATABASE    ?= $(call results,kmte_tile)/6_final.odb
TARGETS_CLUSTER_DATABASE ?= $(call results,kmte_cluster)/6_final.odb

.PHONY: targets

# Both levels are judged before the target fails, each into a log of its own.
# A limit can be tightened for a fault run (UTILIZATION_POINTS, CHANNEL_LIMIT,
# SLVT_LIMIT).
targets:
	@mkdir -p $(TARGETS_DIR)
	@status=0; \
	for level in kmte_tile kmte_cluster; do \
	  case $$level in \
	    kmte_tile)    database=$(TARGETS_TILE_DATABASE);; \
	    kmte_cluster) database=$(TARGETS_CLUSTER_DATABASE);; \
	  esac; \
	  log=$(TARGETS_DIR)/$$level.log; \
	  echo "level $$level"; \
	  $(call PNR_RUN,$(ROOT)/scripts/check_targets.tcl,LEVEL=$$level DATABASE=$$database) > $$log 2>&1 || status=1; \
	  grep -E '^(database|FIGURE|FAULT|check_targets)' $$log; \
	  grep -qx 'check_targets: all targets met' $$log || status=1; \
	done; \
	exit $$status
