# ============================================================================
# sim.mk : four-state reset run and latency probe runs
# ============================================================================

POPPY          ?= poppy
FOUR_STATE_DIR := $(BUILD)/four_state
SIM_THREADS    ?= 4

.PHONY: reset-four-state latency

# The reset run in four states. The testbench fails on any unknown control
# output from the cycle after reset ends, which two-state simulation cannot see.
reset-four-state:
	rm -rf $(FOUR_STATE_DIR) && mkdir -p $(FOUR_STATE_DIR)
	{ echo $(ROOT)/rtl/kmte_pkg.sv; ls $(ROOT)/rtl/*.sv | grep -v '/kmte_pkg.sv$$'; \
	  ls $(ROOT)/tb/models/*.sv; echo $(ROOT)/tb/kmte_tb.sv; } > $(FOUR_STATE_DIR)/files.f
	cd $(ROOT) && status=0; \
	$(POPPY) sim -f $(FOUR_STATE_DIR)/files.f --top kmte_tb --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) +test=reset > $(FOUR_STATE_DIR)/reset.log 2>&1 || status=$$?; \
	grep -E '^(BENCH|ERROR)' $(FOUR_STATE_DIR)/reset.log | head -5; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(FOUR_STATE_DIR)/reset.log)" = "BENCH PASS" ]

# The workload and edges runs with the latency probe bound into the cluster.
# The RTL is read from a copy, so that LATENCY_PATCH can put a fault into it.
LATENCY_DIR   := $(BUILD)/latency
LATENCY_RUNS  := workload edges
LATENCY_PATCH ?=

latency:
	rm -rf $(LATENCY_DIR)/rtl $(LATENCY_DIR)/logs && mkdir -p $(LATENCY_DIR)/logs
	cp -r $(ROOT)/rtl $(LATENCY_DIR)/rtl
	$(if $(LATENCY_PATCH),patch -s -p1 -d $(LATENCY_DIR) < $(abspath $(LATENCY_PATCH)))
	{ echo $(LATENCY_DIR)/rtl/kmte_pkg.sv; ls $(LATENCY_DIR)/rtl/*.sv | grep -v '/kmte_pkg.sv$$'; \
	  ls $(ROOT)/tb/models/*.sv; echo $(ROOT)/tb/kmte_tb.sv; echo $(ROOT)/tb/kmte_latency_probe.sv; } > $(LATENCY_DIR)/files.f
	cd $(ROOT) && status=0; \
	for run in $(LATENCY_RUNS); do \
	  log=$(LATENCY_DIR)/logs/$$run.log; \
	  $(POPPY) sim -f $(LATENCY_DIR)/files.f --top kmte_tb --threads 3 --build-threads 3 +test=$$run > $$log 2>&1 || status=1; \
	  echo "run $$run"; \
	  grep -E '^(BENCH|ERROR)' $$log | head -5; \
	  grep -E '^(desc_start|bank_latency|FIGURE (desc_start|bank_latency)|LATENCY)' $$log; \
	  grep -qx 'BENCH PASS' $$log && grep -qx 'LATENCY PASS' $$log || status=1; \
	done; \
	exit $$status
