# ============================================================================
# pre_cts.tcl : clock wire values of the cluster tree
# ============================================================================

# The platform prices clock wires at 51 ohm/um, well above the M5 that the
# trunks take, so the tree would be built for a latency it never has.
set_wire_rc -clock -layer M5
