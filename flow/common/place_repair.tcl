# ============================================================================
# place_repair.tcl : setup repair after detailed placement
# ============================================================================

# Port buffers
# Every port must meet a buffer first. The scan ports are stitched after the
# port buffers are placed, so they get theirs here. Repair also removed port
# buffers where a budget leaves little time (tile run 29), so the buffers next
# to the ports are kept through all later repair.
# The clock port is left to the tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set added 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET} || [llength [$net getITerms]] == 0 ||
      [$bterm getName] in $clock_ports} {
    continue
  }
  # An output counts as buffered when a buffer drives it, an input when only
  # buffers load it. A scan chain can end on a flop whose QN also feeds an
  # inverter of the logic, and that inverter is no port buffer.
  set buffered 1
  foreach iterm [$net getITerms] {
    set is_buffer [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]
    if {[$bterm getIoType] eq "OUTPUT"} {
      if {[$iterm isOutputSignal] && !$is_buffer} {
        set buffered 0
      }
    } elseif {[$iterm isInputSignal] && !$is_buffer} {
      set buffered 0
    }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [string map {[ \\[ ] \\]} [$net getName]] \
      -buffer_name port_buffer
    incr added
  }
}
utl::info FLW 942 "Port buffers added: $added."

set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET} || [$bterm getName] in $clock_ports} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
utl::info FLW 941 "Port buffers kept: $kept."

estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
