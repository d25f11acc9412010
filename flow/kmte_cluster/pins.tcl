# ============================================================================
# pins.tcl : cluster pins on the west edge of the spine
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_left   [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]

# Spine between the tile rows, from the tiles' own height
set tile_height 0.0
foreach master [[[ord::get_db] findLib kmte_tile] getMasters] {
  set tile_height [expr {[$master getHeight] / double($dbu)}]
}
set spine_bottom [expr {$die_bottom + $tile_height}]
set spine_top    [expr {[$die yMax] / double($dbu) - $tile_height}]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
place_pin -pin_name clk -layer M4 -location [list $die_left [expr {$die_bottom + 1.0}]] -force_to_die_boundary

# ----------------------------------------------------------------------------
# Network, reset, status and scan
# ----------------------------------------------------------------------------
# About 540 pins share the spine's 40 um of west edge, so they take both
# horizontal layers below the top's power.
set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] eq "clk"} continue
  lappend names [$bterm getName]
}
set_io_pin_constraint -pin_names $names -region [format "left:%.3f-%.3f" [expr {$spine_bottom + 0.5}] [expr {$spine_top - 0.5}]]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

# The placement stage runs the pin placer again, which leaves fixed pins alone.
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach pin [$bterm getBPins] {
    $pin setPlacementStatus FIRM
  }
}
