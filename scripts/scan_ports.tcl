# ============================================================================
# scan_ports.tcl : nets behind the scan outputs of a layout
# ============================================================================

read_db $::env(DATABASE)

# The netlist for equivalence drops the scan outputs, so their nets are
# written here for the shift simulation to put the ports back.
set ports [open $::env(PORT_FILE) w]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    puts $ports "[$bterm getName] -"
  } else {
    puts $ports "[$bterm getName] [$net getName]"
  }
}
close $ports
