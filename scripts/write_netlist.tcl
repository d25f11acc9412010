# ============================================================================
# write_netlist.tcl : layout netlist for the equivalence check
# ============================================================================

read_db $::env(DATABASE)

# The scan outputs carry the stitched chains, which the RTL ties low, so they
# come off this copy as they come off the reference.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
