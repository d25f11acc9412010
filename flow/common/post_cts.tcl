# ============================================================================
# post_cts.tcl : constraints again with the tree, then repair
# ============================================================================

# The port budgets name a reference register once the tree exists, so the
# constraints are read again before repair.
set ::clock_tree_built 1
source $::env(KMTE_SDC)
estimate_parasitics -placement
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
