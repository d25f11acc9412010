# ============================================================================
# pre_cts.tcl : memory clock pins off the tree, clock wire values
# ============================================================================

# The platform prices clock wires at 51 ohm/um, well above the M5 that the
# trunks take, so the tree would be built for a latency it never has.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------
# Left on the root net, the memories get a tree of their own that is balanced
# to their internal delay and clocks them far from the flops. They are taken
# off here and hung on the register tree after it is built.
set block      [ord::get_db_block]
set clock_net  [[$block findBTerm clk] getNet]
set ::memory_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend ::memory_clock_pins [$inst getName] [[$iterm getMTerm] getName]
    $iterm disconnect
  }
}
utl::info FLW 911 "Memory clock pins off the tree: [dict size $::memory_clock_pins] memories."
