# ============================================================================
# macros.tcl : eight tiles in two rows around the spine
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set pitch $::env(KMTE_TILE_PITCH)
set west  $::env(KMTE_TILE_WEST)

# Tile t sits in column t % 4 from the west. Tiles 0 to 3 form the south row,
# unflipped, and tiles 4 to 7 the north row, flipped about the horizontal axis
# (MX), so both rows present their pin edge to the spine.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kmte_tile"} {
    lappend tiles [$inst getName]
  }
}
if {[llength $tiles] != 8} {
  error "macros.tcl: expected 8 tiles, found [llength $tiles]"
}

foreach name [lsort -dictionary $tiles] {
  regexp {(\d+)$} $name -> index
  set master [[$block findInst $name] getMaster]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {$west + ($index % 4) * $pitch}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x 0] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x [expr {$die_top - $height}]] -orientation MX
  }
  [$block findInst $name] setPlacementStatus FIRM
}
