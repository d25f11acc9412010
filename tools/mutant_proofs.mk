# ============================================================================
# mutant_proofs.mk : equivalence proofs of surviving tile mutants
# ============================================================================

MUTANT_DIR     ?= $(BUILD)/mutant_proofs
MUTANT_PATCHES ?= $(sort $(wildcard $(ROOT)/tests/cases/mutants/*_[0-9]*.patch))
MUTANT_WALL_S  ?= 180
MUTANT_THREADS ?= 4
MUTANT_LIBS     = $(SLOW_LIBS) $(ASAP7_LIB)/fakeram7_256x32.lib $(ASAP7_LIB)/fakeregfile_128x64.lib
MUTANT_RTL      = $(patsubst $(ROOT)/%,%,$(TILE_RTL))

.PHONY: mutant-proofs

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
# Every mutant is a patch against rtl/, and its tile is proved against the
# unpatched tile. Cluster mutants sit in one tile instance, so a proof at the
# tile ports holds for the cluster as well. The memories are boxes whose pins
# count as outputs, so a mutant that only adds a read differs here.
$(MUTANT_DIR)/reference/reference.v: $(TILE_RTL)
	@rm -rf $(MUTANT_DIR)/reference && mkdir -p $(MUTANT_DIR)/reference
	@cd $(ROOT) && $(GATESYN) ref --top kmte_tile $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) \
	  -o $@ --findings $(MUTANT_DIR)/reference/reference.found $(MUTANT_RTL) \
	  > $(MUTANT_DIR)/reference/reference.log 2>&1

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# Only exit 0 of the checker is a proof. A difference, no answer within the
# budget, or a step that fails counts against the mutant, so the target fails.
mutant-proofs: $(MUTANT_DIR)/reference/reference.v
	@rm -f $(MUTANT_DIR)/verdicts.txt; status=0; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(MUTANT_DIR)/reference/reference.found; \
	  then golden_x=dont_care; else golden_x=free; fi; \
	for patch in $(MUTANT_PATCHES); do \
	  name=$$(basename $$patch .patch); work=$(MUTANT_DIR)/$$name; \
	  rm -rf $$work && mkdir -p $$work/src $$work/lec/in; \
	  start=$$(date +%s); \
	  cp -r $(ROOT)/rtl $$work/src/rtl; \
	  if ! patch -s -p1 -d $$work/src < $$patch > $$work/patch.log 2>&1; then \
	    verdict="not run, the patch does not apply"; code=5; \
	  elif ! ( cd $$work && \
	      DESIGN_NAME=kmte_tile \
	      SYNTH_SOURCES="$(addprefix $$work/src/,$(MUTANT_RTL))" \
	      SYNTH_SDC=$(ROOT)/constraints/kmte_tile.sdc \
	      SYNTH_LIB_FILES="$(MUTANT_LIBS)" \
	      SYNTH_DONT_USE="$(PLATFORM_DONT_USE) $(FLOP_DONT_USE)" \
	      SYNTH_NETLIST=$$work/lec/in/mutant.v \
	      SYNTH_STAGES=$$work/lec/in/stages \
	      SYNTH_REPORTS=$$work \
	      SYNTH_THREADS=$(MUTANT_THREADS) \
	      SYNTH_KEEP= \
	      $(GATESYN) $(TOOLS_DIR)/synth.tcl > synth.log 2>&1 ); then \
	    verdict="not run, synthesis failed"; code=5; \
	  else \
	    cp $(MUTANT_DIR)/reference/reference.v $(MUTANT_DIR)/reference/reference.v.boxes $$work/lec/in/; \
	    sed -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@THREADS@|$(MUTANT_THREADS)|' -e 's|@WALL@|$(MUTANT_WALL_S)|' \
	        -e 's|@LIBS@|$(foreach lib,$(MUTANT_LIBS),$(lib),)|' -e 's|,\]|]|' \
	        $(TOOLS_DIR)/mutant_proof.yaml > $$work/lec/job.yaml; \
	    ( cd $$work/lec && timeout $$(( $(MUTANT_WALL_S) + 120 )) $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 ); code=$$?; \
	    case $$code in \
	      0) verdict="proved equal";; \
	      1) verdict="differs";; \
	      2) verdict="no answer";; \
	      124) verdict="no answer, stopped at the wall time";; \
	      *) verdict="not run, checker exit $$code";; \
	    esac; \
	  fi; \
	  [ $$code -eq 0 ] || status=1; \
	  line="$$name: $$verdict (exit $$code, $$(( $$(date +%s) - start )) s)"; \
	  echo "$$line" | tee -a $(MUTANT_DIR)/verdicts.txt; \
	done; \
	exit $$status
