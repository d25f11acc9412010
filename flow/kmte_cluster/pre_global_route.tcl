# ============================================================================
# pre_global_route.tcl : hold margin of the repair at global routing
# ============================================================================

# With a hold margin of 0 or more, the repair at global routing also pads ends
# that meet the margin narrowly. Beside the stations, the tiles' drain outputs
# meet it by a few picoseconds, and the padding took 4,736 buffers (cluster
# run R1). Here only ends that miss are repaired. The tree's repair before
# has worked to the full margin, and the ECO round repairs to it again.
set ::env(HOLD_SLACK_MARGIN) -0.01
