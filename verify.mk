# ============================================================================
# verify.mk : model, testbench and sign-off targets
# ============================================================================

SIGNOFF ?= signoff
PYTHON  ?= python3

include $(ROOT)/tools/sim.mk

.PHONY: test model-check cases-check function-tile function-cluster

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
model-check:
	$(PYTHON) $(ROOT)/model/test_model.py

# The committed cases must be exactly what the generator writes today. The
# fault patches beside them are written by hand.
cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) $(ROOT)/model/gen_cases.py --out $(BUILD)/cases
	diff -r -x faults $(ROOT)/tests/cases $(BUILD)/cases

# ----------------------------------------------------------------------------
# Testbench, mutants and lock, through the sign-off command
# ----------------------------------------------------------------------------
function-tile:
	$(SIGNOFF) run signoff/kmte_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/kmte_tile.function

function-cluster:
	$(SIGNOFF) run signoff/kmte_cluster.toml --only lock,design,bench,coverage,mutants --out build/signoff/kmte_cluster.function

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
test: model-check cases-check reset-four-state function-tile function-cluster ci-flow early
