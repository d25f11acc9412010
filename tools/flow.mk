# ============================================================================
# flow.mk : tool paths and tool commands of the flow
# ============================================================================

GATESYN   ?= gatesyn
LAYPNR    ?= $(shell command -v laypnr)
EQCHECK   ?= eqcheck
POPPY     ?= poppy
FLOW_HOME ?= /opt/orfs/flow
TOOLS_DIR := $(ROOT)/tools

# ----------------------------------------------------------------------------
# Libraries and cells
# ----------------------------------------------------------------------------
ASAP7_LIB   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_GROUPS  := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz
corner_libs  = $(foreach group,$(LIB_GROUPS),$(ASAP7_LIB)/asap7sc7p5t_$(subst %,$(1)_$(2)_nldm,$(group)))

# All thresholds of one corner: SS for slow, FF for fast, TT for typical
SLOW_LIBS    := $(call corner_libs,LVT,SS) $(call corner_libs,RVT,SS) $(call corner_libs,SLVT,SS)
FAST_LIBS    := $(call corner_libs,LVT,FF) $(call corner_libs,RVT,FF) $(call corner_libs,SLVT,FF)
TYPICAL_LIBS := $(call corner_libs,LVT,TT) $(call corner_libs,RVT,TT) $(call corner_libs,SLVT,TT)

# Flops and clock gates come from the first threshold. Flops without a scan
# twin are barred, so every flop maps to DFFHQN, which the floorplan swaps to
# SDFH.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
FLOP_DONT_USE     := DFFHQx4* DFFL* DHL* DLL* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
PNR_DONT_USE      := $(PLATFORM_DONT_USE) DFFHQx4*

# ----------------------------------------------------------------------------
# Stage guards
# ----------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes. The guard then
# removes the stage's database, and the flow's own date rules redo the rest.
define content_guard
	@mkdir -p $(dir $(1))
	@sum=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ "$$sum" != "$$(cat $(1) 2>/dev/null)" ]; then \
	  echo "changed inputs of $(notdir $(1)): redoing from there"; \
	  rm -f $(3); echo "$$sum" > $(1); \
	fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The sources are copied first and synthesis reads the copies, so the netlist
# and the equivalence reference always come from one set of files, however the
# sources change meanwhile. Synthesis reruns only when the copies' content does.
# $(1) level, $(2) sources, $(3) macro Liberty files, $(4) further barred cells;
# SYNTH_KEEP_<level> names the modules that stay modules of their own.
SYNTH_THREADS ?= 4
SYNTH_KEEP_kmte_cluster := kmte_station

define synthesize
	@rm -rf $(BUILD)/$(1)/synth/next && mkdir -p $(BUILD)/$(1)/synth/next
	@cp $(2) $(BUILD)/$(1)/synth/next/
	@cd $(BUILD)/$(1)/synth && \
	sum=$$({ cat $(addprefix next/,$(notdir $(2))) $(ROOT)/constraints/$(1).sdc $(TOOLS_DIR)/synth.tcl $(3); echo "$(SYNTH_KEEP_$(1))"; } | sha256sum | cut -d' ' -f1); \
	if [ "$$sum" = "$$(cat inputs.sha 2>/dev/null)" ] && [ -f $(1).v ]; then \
	  echo "$(1): netlist is up to date"; rm -rf next; \
	else \
	  rm -rf src && mv next src && \
	  for file in $(notdir $(2)); do echo $(BUILD)/$(1)/synth/src/$$file; done > sources.f && \
	  DESIGN_NAME=$(1) \
	  SYNTH_SOURCES="$$(cat sources.f)" \
	  SYNTH_SDC=$(ROOT)/constraints/$(1).sdc \
	  SYNTH_LIB_FILES="$(SLOW_LIBS) $(3)" \
	  SYNTH_DONT_USE="$(PLATFORM_DONT_USE) $(FLOP_DONT_USE) $(4)" \
	  SYNTH_NETLIST=$(BUILD)/$(1)/synth/$(1).v \
	  SYNTH_STAGES=$(BUILD)/$(1)/synth/stages \
	  SYNTH_REPORTS=$(BUILD)/$(1)/synth \
	  SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_KEEP="$(SYNTH_KEEP_$(1))" \
	  $(GATESYN) $(TOOLS_DIR)/synth.tcl > synth.log 2>&1 || { tail -20 synth.log; exit 1; }; \
	  grep -E '^(cells|registers|area)|FLOW-040' synth.log; \
	  echo "$$sum" > inputs.sha; \
	fi
	@mkdir -p $(call results,$(1))
	@if ! cmp -s $(BUILD)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v || \
	    ! cmp -s $(ROOT)/constraints/$(1).sdc $(call results,$(1))/1_2_yosys.sdc; then \
	  cp $(BUILD)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v; \
	  cp $(ROOT)/constraints/$(1).sdc $(call results,$(1))/1_2_yosys.sdc; \
	  rm -f $(call results,$(1))/1_synth.odb; \
	fi
endef

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

# The netlist and the level's own floorplan scripts are passed with -o, so the
# flow never judges them by date. The content guards above stand in for that.
# The stages run one at a time, even under make -j, because the flow's rules
# leave some files undeclared (2_1_floorplan.sdc).
# $(1) level, $(2) threads, $(3) flow targets
define orfs
	$(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
	  WORK_HOME=$(BUILD)/$(1)/orfs \
	  OPENROAD_EXE=$(LAYPNR) \
	  NUM_CORES=$(2) \
	  DONT_USE_CELLS="$(PNR_DONT_USE)" \
	  $(PNR_SETTINGS_$(1)) \
	  -o $(call results,$(1))/1_2_yosys.v \
	  -o $(call results,$(1))/1_2_yosys.sdc \
	  $(foreach script,pins macros pdn,-o $(ROOT)/flow/$(1)/$(script).tcl) \
	  $(3)
endef

# Settings of laypnr's own for the cluster. Its repair also buffers nets into
# and over hardened blocks against coupling, which no limit of the sign-off
# asks for (6,203 buffers at global routing in release 1.0). The tile is
# built without the setting.
PNR_SETTINGS_kmte_cluster := POST_TAPCELL_TCL=$(TOOLS_DIR)/cluster_router.tcl

# A layout session of our own: $(1) script, then NAME=VALUE settings
PNR_RUN = env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(2) $(LAYPNR) -exit $(1)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The reference is read from the copies that synthesis read, so a source that
# changes in the meantime cannot show up as a difference. Where the reference
# leaves a value to x, the netlist may hold any value there (golden_x).
# $(1) level, $(2) netlist from the layout, $(3) Liberty files
EQUIVALENCE_THREADS ?= 4

define equivalence
	rm -rf $(BUILD)/$(1)/lec && mkdir -p $(BUILD)/$(1)/lec/in
	$(GATESYN) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) --remove-port scan_out \
	  -o $(BUILD)/$(1)/lec/in/reference.v --findings $(BUILD)/$(1)/lec/in/reference.found \
	  $$(cat $(BUILD)/$(1)/synth/sources.f) \
	  > $(BUILD)/$(1)/lec/reference.log 2>&1
	cp $(2) $(BUILD)/$(1)/lec/in/layout.v
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/lec/in/stages
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(BUILD)/$(1)/lec/in/reference.found; \
	  then golden_x=dont_care; else golden_x=free; fi; \
	sed -e 's|@LEVEL@|$(1)|g' -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' -e 's|@LIBS@|$(foreach lib,$(3),$(lib),)|' -e 's|,\]|]|' \
	  $(TOOLS_DIR)/eqcheck.yaml > $(BUILD)/$(1)/lec/job.yaml
	cd $(BUILD)/$(1)/lec && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status
endef
