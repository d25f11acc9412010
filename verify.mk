# ============================================================================
# verify.mk : model, testbench and sign-off targets
# ============================================================================

SIGNOFF ?= signoff
PYTHON  ?= python3

include $(ROOT)/tools/sim.mk

.PHONY: test model-check cases-check function-tile function-cluster review-probes route-choices

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
model-check:
	$(PYTHON) $(ROOT)/model/test_model.py

# The committed cases must be exactly what the generator writes today. The
# fault, probe and mutant patches beside them are written by hand.
cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) $(ROOT)/model/gen_cases.py --out $(BUILD)/cases
	diff -r -x faults -x probes -x mutants $(ROOT)/tests/cases $(BUILD)/cases

# ----------------------------------------------------------------------------
# Testbench, mutants and lock, through the sign-off command
# ----------------------------------------------------------------------------
function-tile:
	$(SIGNOFF) run signoff/kmte_tile.toml -j $(PNR_THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/kmte_tile.function

function-cluster:
	$(SIGNOFF) run signoff/kmte_cluster.toml -j $(PNR_THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/kmte_cluster.function

# ----------------------------------------------------------------------------
# Review probes
# ----------------------------------------------------------------------------
# Each patch in tests/cases/probes takes one review fix out of a copy of the
# RTL, and the bench runs that cover the finding must fail on that copy.
PROBE_THREADS ?= 4

review-probes:
	PROBE_DIR=$(BUILD)/probes PROBE_THREADS=$(PROBE_THREADS) $(ROOT)/scripts/review_probes.sh

# ----------------------------------------------------------------------------
# Switch choices of the reduction network
# ----------------------------------------------------------------------------
# Every event of four columns and every pass of it, routed by a transcription
# of route_pass in rtl/kmte_seq.sv: each group's sum must reach its bank lane,
# and choices 2 and 3 must never be taken. ROUTE_FLAGS="--mutate 0 1" moves
# the change of cluster mutant 1 into choice 0, where the check must fail.
ROUTE_FLAGS ?=

route-choices:
	$(PYTHON) $(ROOT)/scripts/route_choices.py $(ROUTE_FLAGS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The checks run as TEST_JOBS jobs of TEST_THREADS threads each. make starts them in this order, so the sign-off runs of both levels
# start together, and the flow follows in the job that the tile's run frees,
# since the cluster's run is the longer one. The tile's placed views stand in
# for the routed ones.
TEST_CHECKS  := model-check cases-check reset-four-state function-tile function-cluster ci-flow early
TEST_JOBS    ?= 2
TEST_THREADS ?= 7

test:
	$(MAKE) --no-print-directory -j $(TEST_JOBS) --output-sync=target $(TEST_CHECKS) \
	  TILE_VIEW_STAGE=place PNR_THREADS=$(TEST_THREADS) SYNTH_THREADS=$(TEST_THREADS) \
	  EQUIVALENCE_THREADS=$(TEST_THREADS) SIM_THREADS=$(TEST_THREADS)
