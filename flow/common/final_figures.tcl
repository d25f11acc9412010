# ============================================================================
# final_figures.tcl : routed figures with parasitics at each corner
# ============================================================================

# The final report reads the extracted parasitics once, which has left
# fast-corner hold a few picoseconds off sign-off. Each corner reads them here.
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
source [file dirname [info script]]/stage_figures.tcl
