# ============================================================================
# final_rc.tcl : resistance of the power-only layers
# ============================================================================

# The platform leaves M8 and M9 without resistance, and the drop analysis of
# the final report stops on a grid that uses them. These are the values of the
# platform's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
