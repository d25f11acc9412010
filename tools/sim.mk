# ============================================================================
# sim.mk : four-state simulation of the testbench's reset run
# ============================================================================

POPPY          ?= poppy
FOUR_STATE_DIR := $(BUILD)/four_state

.PHONY: reset-four-state

# The reset run in four states. The testbench fails on any unknown control
# output from the cycle after reset ends, which two-state simulation cannot see.
reset-four-state:
	rm -rf $(FOUR_STATE_DIR) && mkdir -p $(FOUR_STATE_DIR)
	{ echo $(ROOT)/rtl/kmte_pkg.sv; ls $(ROOT)/rtl/*.sv | grep -v '/kmte_pkg.sv$$'; \
	  ls $(ROOT)/tb/models/*.sv; echo $(ROOT)/tb/kmte_tb.sv; } > $(FOUR_STATE_DIR)/files.f
	cd $(ROOT) && status=0; \
	$(POPPY) sim -f $(FOUR_STATE_DIR)/files.f --top kmte_tb +test=reset > $(FOUR_STATE_DIR)/reset.log 2>&1 || status=$$?; \
	grep -E '^(BENCH|ERROR)' $(FOUR_STATE_DIR)/reset.log | head -5; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(FOUR_STATE_DIR)/reset.log)" = "BENCH PASS" ]
