# ============================================================================
# scan.mk : scan shift flush of both routed levels
# ============================================================================

PYTHON     ?= python3
SCAN_DIR   := $(BUILD)/scan_shift
SCAN_FAULT ?=

.PHONY: scan-shift

# The netlist writer drops the scan outputs for the equivalence check, so the
# nets behind them are written beside each netlist and put back for the shift.
# SCAN_FAULT names a sed script that is applied to a copy of the tile netlist.
scan-shift: tile-final cluster-final
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(call PNR_RUN,$(ROOT)/scripts/write_netlist.tcl, \
	  DATABASE=$(call results,kmte_tile)/6_final.odb NETLIST=$(SCAN_DIR)/kmte_tile.v)
	$(call PNR_RUN,$(ROOT)/scripts/scan_ports.tcl, \
	  DATABASE=$(call results,kmte_tile)/6_final.odb PORT_FILE=$(SCAN_DIR)/kmte_tile.ports)
	$(call PNR_RUN,$(ROOT)/scripts/write_netlist.tcl, \
	  DATABASE=$(call results,kmte_cluster)/6_final.odb NETLIST=$(SCAN_DIR)/kmte_cluster.v)
	$(call PNR_RUN,$(ROOT)/scripts/scan_ports.tcl, \
	  DATABASE=$(call results,kmte_cluster)/6_final.odb PORT_FILE=$(SCAN_DIR)/kmte_cluster.ports)
	$(PYTHON) $(ROOT)/scripts/scan_shift.py --build $(SCAN_DIR) --flow-home $(FLOW_HOME) --threads 4 \
	  $(if $(SCAN_FAULT),--fault $(abspath $(SCAN_FAULT)))
