# ============================================================================
# station_regions.tcl : stations under their tiles, egress beside them
# ============================================================================

# Station t serves tile t alone, through about 400 wires to the tile's pin
# edge, so its cells are held to the third of the spine along that tile. The
# egress unit is held to the middle third under the second column, beside
# the ingress unit under the first. Left free, it sat in the channel between
# the second and third columns, where its gather and output buses met and
# global routing overflowed.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set station_share [expr {1.0 / 3}]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kmte_tile"} {
    lappend tiles $inst
  }
}
set spine_bottom 0
set spine_top    [[$block getDieArea] yMax]
foreach tile $tiles {
  set box [$tile getBBox]
  if {[$box yMin] == 0} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {int(($spine_top - $spine_bottom) * $station_share / $row_height) * $row_height}]

# Cells of a unit, by the path that synthesis keeps in their names
proc unit_cells {pattern} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName] -> index]} {
      dict lappend found $index $inst
    }
  }
  return $found
}

proc fence {name box cells} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign $box x_low y_low x_high y_high
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "%s: %d cells in x %.3f to %.3f um, y %.3f to %.3f um" $name [llength $cells] \
    [expr {$x_low / double($dbu)}] [expr {$x_high / double($dbu)}] \
    [expr {$y_low / double($dbu)}] [expr {$y_high / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Stations
# ----------------------------------------------------------------------------
set stations [unit_cells {^g_station\\?\[(\d+)\\?\]\.u_station\.}]
if {[dict size $stations] != [llength $tiles]} {
  error "station_regions.tcl: [dict size $stations] stations found for [llength $tiles] tiles"
}

foreach tile $tiles {
  regexp {(\d+)$} [$tile getName] -> index
  set box [$tile getBBox]
  if {$index == 1} {
    set second_column_west [$box xMin]
    set second_column_east [$box xMax]
  }
  if {[$box yMin] == 0} {
    set low  $spine_bottom
    set high [expr {$spine_bottom + $band}]
  } else {
    set low  [expr {$spine_top - $band}]
    set high $spine_top
  }
  fence station_$index [list [$box xMin] $low [$box xMax] $high] [dict get $stations $index]
}

# ----------------------------------------------------------------------------
# Egress
# ----------------------------------------------------------------------------
set egress [unit_cells {^(u_egress)\.}]
if {![dict exists $egress u_egress]} {
  error "station_regions.tcl: no cell of u_egress found"
}
fence egress [list $second_column_west [expr {$spine_bottom + $band}] $second_column_east [expr {$spine_top - $band}]] \
  [dict get $egress u_egress]
