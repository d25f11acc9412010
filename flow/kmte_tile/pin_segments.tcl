# ============================================================================
# pin_segments.tcl : supply pins cut at the top's M7 straps
# ============================================================================

# The drop analysis of the cluster feeds a block's current into the middle of
# each of its supply pin shapes. Left as one shape across the tile, every M6
# pin took its share at the tile's centre line and carried it sideways to the
# top's straps (8.8% at the cluster). Each pin is cut here into shapes
# centred on the top's M7 straps of its net, so the current enters where the
# vias are. The shapes still cover the whole strap.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set pitch  [expr {round($::env(KMTE_SUPPLY_PITCH) * $dbu)}]
set counts [dict create VSS 0 VDD 0]

foreach {name first} [list VSS $::env(KMTE_SUPPLY_FIRST) VDD [expr {$::env(KMTE_SUPPLY_FIRST) + $::env(KMTE_SUPPLY_STEP)}]] {
  set bterm  [$block findBTerm $name]
  set old    [lindex [$bterm getBPins] 0]
  set boxes  {}
  foreach box [$old getBoxes] {
    lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set status [$old getPlacementStatus]
  odb::dbBPin_destroy $old

  set pin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    for {set centre [expr {round($first * $dbu)}]} {$centre - $pitch / 2 < $x1} {incr centre $pitch} {
      set low  [expr {max($x0, $centre - $pitch / 2)}]
      set high [expr {min($x1, $centre + $pitch - $pitch / 2)}]
      if {$high > $low} {
        odb::dbBox_create $pin $layer $low $y0 $high $y1
        dict incr counts $name
      }
    }
  }
  $pin setPlacementStatus $status
}
utl::info FLW 913 "Supply pin shapes: [dict get $counts VDD] VDD, [dict get $counts VSS] VSS."
