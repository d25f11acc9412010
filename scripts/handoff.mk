# ============================================================================
# handoff.mk : hand-off views of both routed levels
# ============================================================================

HANDOFF_DIR         ?= $(BUILD)/handoff
HANDOFF_TILE_DIR    ?= $(call results,kmte_tile)
HANDOFF_CLUSTER_DIR ?= $(call results,kmte_cluster)
HANDOFF_TILE_VIEWS  ?= $(TILE_VIEWS)
HANDOFF_RCX_RULES   ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Constraints with the reference register resolved
# ----------------------------------------------------------------------------
# One timing session of each level, mode and corner, named like
# kmte_tile.func.slow, reads the project's constraints on the routed netlist
# and SPEF. Its reference register is written into the hand-off file, which a
# second session then reads alone. Run with make -j 4, one thread a session.
STA   ?= sta
TCLSH ?= tclsh

HANDOFF_CORNERS  := slow fast typical
HANDOFF_SESSIONS := $(foreach level,kmte_tile kmte_cluster, \
                      $(foreach mode,func shift, \
                        $(foreach corner,$(HANDOFF_CORNERS),$(level).$(mode).$(corner))))
HANDOFF_SDC_LOGS := $(HANDOFF_DIR)/logs/sdc

handoff_level   = $(word 1,$(subst ., ,$(1)))
handoff_mode    = $(word 2,$(subst ., ,$(1)))
handoff_corner  = $(word 3,$(subst ., ,$(1)))
handoff_source  = $(ROOT)/constraints/$(call handoff_level,$(1))$(if $(filter shift,$(call handoff_mode,$(1))),.shift).sdc
handoff_sdc     = $(call handoff_level,$(1))$(if $(filter shift,$(call handoff_mode,$(1))),.shift).$(call handoff_corner,$(1)).sdc
handoff_results = $(if $(filter kmte_tile,$(call handoff_level,$(1))),$(HANDOFF_TILE_DIR),$(HANDOFF_CLUSTER_DIR))

handoff_cell_libs_slow    = $(SLOW_LIBS)
handoff_cell_libs_fast    = $(FAST_LIBS)
handoff_cell_libs_typical = $(TYPICAL_LIBS)
handoff_libs = $(handoff_cell_libs_$(call handoff_corner,$(1))) \
               $(if $(filter kmte_tile,$(call handoff_level,$(1))),$(TILE_MACRO_LIBS), \
                 $(HANDOFF_TILE_VIEWS)/kmte_tile_$(call handoff_corner,$(1)).lib)

# $(1) session, $(2) project or resolved, $(3) constraint file
define handoff_session
env LEVEL=$(call handoff_level,$(1)) CORNER=$(call handoff_corner,$(1)) CONSTRAINTS=$(2) \
	  LIB_FILES="$(call handoff_libs,$(1))" NETLIST=$(HANDOFF_DIR)/$(call handoff_level,$(1)).v \
	  SPEF_FILE=$(call handoff_results,$(1))/6_final.spef SDC_FILE=$(3) \
	  PROJECT_FIGURES=$(HANDOFF_SDC_LOGS)/$(1).project.csv OUT_PREFIX=$(HANDOFF_SDC_LOGS)/$(1).$(2) \
	  $(STA) -no_splash -threads 1 -exit $(ROOT)/scripts/handoff_timing.tcl \
	  > $(HANDOFF_SDC_LOGS)/$(1).$(2).log 2>&1
endef

HANDOFF_VIEWS := kmte_cluster.gds kmte_tile.gds \
                 kmte_tile.lef kmte_tile_slow.lib kmte_tile_fast.lib kmte_tile_typical.lib \
                 kmte_cluster.v kmte_tile.v \
                 kmte_cluster.spef kmte_tile.spef \
                 $(foreach session,$(HANDOFF_SESSIONS),$(call handoff_sdc,$(session)))

.PHONY: handoff handoff-sdc handoff-sdc-check \
        $(addprefix handoff-sdc-,$(HANDOFF_SESSIONS)) $(addprefix handoff-sdc-check-,$(HANDOFF_SESSIONS))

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

# Constraints by mode and corner, timed against the project's own
	$(MAKE) --no-print-directory handoff-sdc
	$(MAKE) --no-print-directory handoff-sdc-check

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

# ----------------------------------------------------------------------------
# Resolved constraints and their check
# ----------------------------------------------------------------------------
handoff-sdc: $(addprefix handoff-sdc-,$(HANDOFF_SESSIONS))

$(addprefix handoff-sdc-,$(HANDOFF_SESSIONS)): handoff-sdc-%:
	@mkdir -p $(HANDOFF_SDC_LOGS)
	@rm -f $(HANDOFF_DIR)/$(call handoff_sdc,$*) $(HANDOFF_SDC_LOGS)/$*.project.*
	@$(call handoff_session,$*,project,$(call handoff_source,$*)) || \
	  { grep -E 'HANDOFF-ERROR|^Error' $(HANDOFF_SDC_LOGS)/$*.project.log || tail -3 $(HANDOFF_SDC_LOGS)/$*.project.log; exit 1; }
	@env SDC_FILE=$(call handoff_source,$*) FIGURES_FILE=$(HANDOFF_SDC_LOGS)/$*.project.csv \
	  DATABASE=$(call handoff_results,$*)/6_final.odb SPEF_FILE=$(call handoff_results,$*)/6_final.spef \
	  CORNER=$(call handoff_corner,$*) OUT_FILE=$(HANDOFF_DIR)/$(call handoff_sdc,$*) \
	  $(TCLSH) $(ROOT)/scripts/handoff_sdc.tcl

# Each resolved file is timed at its own corner and must give the project's
# reference register, worst setup and hold, their endpoints and the number
# of unconstrained endpoints. A session that stops leaves no figures, which
# the summary counts as a failure, so the other sessions still run. The check
# takes the files as they stand, so it runs after handoff-sdc, never in the
# same make command.
$(addprefix handoff-sdc-check-,$(HANDOFF_SESSIONS)): handoff-sdc-check-%:
	@mkdir -p $(HANDOFF_SDC_LOGS)
	@rm -f $(HANDOFF_SDC_LOGS)/$*.resolved.*
	@$(call handoff_session,$*,resolved,$(HANDOFF_DIR)/$(call handoff_sdc,$*)) || \
	  grep -E 'HANDOFF-ERROR|^Error' $(HANDOFF_SDC_LOGS)/$*.resolved.log || tail -3 $(HANDOFF_SDC_LOGS)/$*.resolved.log

handoff-sdc-check: $(addprefix handoff-sdc-check-,$(HANDOFF_SESSIONS))
	@status=0; \
	field() { awk -F, -v name=compare_$$1 -v column=$$2 '$$1 == name { print $$column }' $$figures 2>/dev/null; }; \
	printf '%-26s %-8s %9s %9s %9s %9s %5s %5s\n' session verdict setup resolved hold resolved unc resolved; \
	for pair in $(foreach session,$(HANDOFF_SESSIONS),$(session):$(call handoff_sdc,$(session))); do \
	  session=$${pair%%:*}; sdc=$(HANDOFF_DIR)/$${pair#*:}; \
	  figures=$(HANDOFF_SDC_LOGS)/$$session.resolved.csv; \
	  verdict=same; \
	  if [ ! -s $$sdc ]; then verdict=missing; \
	  elif grep -n -E '/opt/signoff|at_mean_arrival|mean_clock_arrival' $$sdc; then verdict=library; \
	  elif ! grep -qx 'complete,1' $$figures 2>/dev/null; then verdict=stopped; \
	  elif ! grep -qx 'differences,0' $$figures; then verdict=differs; grep ',differs$$' $$figures; \
	  fi; \
	  [ $$verdict = same ] || status=1; \
	  printf '%-26s %-8s %9s %9s %9s %9s %5s %5s\n' $$session $$verdict \
	    "$$(field setup_wns 2)" "$$(field setup_wns 3)" "$$(field hold_wns 2)" "$$(field hold_wns 3)" \
	    "$$(field unconstrained_endpoints 2)" "$$(field unconstrained_endpoints 3)"; \
	done; \
	exit $$status
