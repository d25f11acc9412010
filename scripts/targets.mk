# ============================================================================
# targets.mk : layout and flow targets of both levels
# ============================================================================

TARGETS_DIR              ?= $(BUILD)/targets
TARGETS_TILE_DATABASE    ?= $(call results,kmte_tile)/6_final.odb
TARGETS_CLUSTER_DATABASE ?= $(call results,kmte_cluster)/6_final.odb

# The cluster's placed database and stage logs are taken from the same build
# as its final database, unless they are given.
TARGETS_CLUSTER_RESULTS  = $(patsubst %/,%,$(dir $(TARGETS_CLUSTER_DATABASE)))
TARGETS_CLUSTER_LOGS     = $(subst /results/,/logs/,$(TARGETS_CLUSTER_RESULTS))
TARGETS_PLACED_DATABASE ?= $(TARGETS_CLUSTER_RESULTS)/3_place.odb
TARGETS_ROUTE_LOG       ?= $(TARGETS_CLUSTER_LOGS)/5_1_grt.log
TARGETS_ECO_LOG         ?= $(TARGETS_CLUSTER_LOGS)/5_4_eco.log

# Misses of targets listed as open items are printed, and do not fail.
TARGETS_PENDING         ?= $(ROOT)/signoff/pending

.PHONY: targets

# Both levels are judged before the target fails, each into a log of its own.
# A limit can be tightened for a fault run (UTILIZATION_POINTS, CHANNEL_LIMIT,
# SLVT_LIMIT, ADDED_BUFFER_LIMIT, BOUNDARY_NET_LIMIT).
targets:
	@mkdir -p $(TARGETS_DIR)
	@status=0; \
	for level in kmte_tile kmte_cluster; do \
	  log=$(TARGETS_DIR)/$$level.log; \
	  : > $$log; \
	  echo "level $$level"; \
	  if [ $$level = kmte_tile ]; then \
	    $(call PNR_RUN,$(ROOT)/scripts/check_targets.tcl,LEVEL=$$level DATABASE=$(TARGETS_TILE_DATABASE)) >> $$log 2>&1 || status=1; \
	  else \
	    overflow=$$(awk -f $(TOOLS_DIR)/grt_overflow.awk $(TARGETS_ROUTE_LOG) 2>> $$log); \
	    $(call PNR_RUN,$(ROOT)/scripts/check_targets.tcl,LEVEL=$$level DATABASE=$(TARGETS_CLUSTER_DATABASE) \
	      PLACED_DATABASE=$(TARGETS_PLACED_DATABASE) ROUTE_LOG=$(TARGETS_ROUTE_LOG) \
	      ROUTE_OVERFLOW="$$overflow" ECO_LOG=$(TARGETS_ECO_LOG) PENDING_FILE=$(TARGETS_PENDING)) >> $$log 2>&1 || status=1; \
	  fi; \
	  grep -E '^(database|placed database|FIGURE|FAULT|PENDING|check_targets|grt_overflow)' $$log; \
	  grep -qx 'check_targets: all targets met' $$log || status=1; \
	done; \
	exit $$status
