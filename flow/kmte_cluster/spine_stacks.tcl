# ============================================================================
# spine_stacks.tcl : every other rail stack under the spine's straps
# ============================================================================

# The M2 to M7 stacks at every rail close M4 and M6 tracks in each strap
# column, which every east-west wire of the spine crosses. Each rail keeps a
# stack at every second strap, staggered from strap to strap. The landing pads
# on M3 to M6 go with their cuts, so that no pad is left floating.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tile_height 0
foreach master [[[ord::get_db] findLib kmte_tile] getMasters] {
  set tile_height [$master getHeight]
}
set spine_bottom $tile_height
set spine_top    [expr {[[$block getDieArea] yMax] - $tile_height}]
set row_height   [[[lindex [$block getRows] 0] getSite] getHeight]
set strap_pitch  [expr {round($::env(KMTE_SUPPLY_PITCH) * $dbu)}]

# Rows cut short by the tiles' halo keep all their stacks.
set die_width [[$block getDieArea] dx]
set full_rows {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M2" || [$box getDX] < $die_width / 2} continue
      lappend full_rows [expr {(([$box yMin] + [$box yMax]) / 2) / $row_height}]
    }
  }
}

# Every bus of the spine leaves the port group across column group 0, where
# global routing ran short of M4 and M6 tracks (cluster runs R2 and R4). There
# each rail keeps a stack at every third strap only. With none, the drop rose
# to 4.7% (cluster run R9).
set sparse_west [expr {round(($::env(KMTE_TILE_WEST) + 50.0) * $dbu)}]
set sparse_east [expr {round(($::env(KMTE_TILE_WEST) + 125.0) * $dbu)}]

set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getBottomLayer] getName] ni {M2 M3 M4 M5 M6}} continue
      } elseif {[[$box getTechLayer] getName] ni {M3 M4 M5 M6} || [$box getDY] > $row_height} {
        continue
      }
      set row   [expr {(([$box yMin] + [$box yMax]) / 2) / $row_height}]
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      set strap  [expr {$middle / $strap_pitch}]
      set sparse [expr {$middle > $sparse_west && $middle < $sparse_east}]
      set keep   [expr {($row / 2 + $strap) % ($sparse ? 3 : 2) == 0}]
      if {$keep || $row ni $full_rows} continue
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
utl::info FLW 920 "Spine rail stacks: $removed cuts and pads removed."
