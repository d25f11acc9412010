# ============================================================================
# column_groups.tcl : the spine's column groups and port group (doc/spec.rst 6.4)
# ============================================================================

# Column group c holds the stations of tile c (south row) and tile c + 4
# (north row). Synthesis keeps each station as a module, so its cells carry
# the path g_station[N].u_station. Every other logic cell belongs to the port
# group at the west end, beside the network pins. The regions steer global
# placement only (post_global_place.tcl).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Group spans from each tile's west edge, in um
set group_west 16.0
set group_east 84.0
# Column 0 shares its span with the port group. Its stations take a band
# along each tile row's pin edge, east of the tiles' pins, and the port group
# the middle band. With the bands further west, the ingress split across the
# span and global routing overflowed at its east end (runs/spine_release_1_2.rst).
set group0_west 48.0
set group0_east 108.0
set group0_band 10.0

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kmte_tile"} {
    regexp {(\d+)$} [$inst getName] -> index
    dict set tiles $index $inst
  }
}
if {[dict size $tiles] != 8} {
  error "column_groups.tcl: expected 8 tiles, found [dict size $tiles]"
}
set spine_bottom [[[dict get $tiles 0] getBBox] yMax]
set spine_top    [[[dict get $tiles 4] getBBox] yMin]
set core         [$block getCoreArea]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc snap {value {step 0}} {
  if {$step == 0} {
    set step $::site_width
  }
  return [expr {int($value / $step) * $step}]
}

proc fence {name boxes cells} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  set area 0.0
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    odb::dbBox_create $region $x_low $y_low $x_high $y_high
    set area [expr {$area + ($x_high - $x_low) * ($y_high - $y_low) / double($dbu) / $dbu}]
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set cell_area 0.0
  foreach inst $cells {
    $group addInst $inst
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  puts [format "column_groups: %s holds %d cells (%.0f um2) in %.0f um2 (%.1f%%)" \
        $name [llength $cells] $cell_area $area [expr {100.0 * $cell_area / $area}]]
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    puts [format "column_groups:   x %.3f to %.3f um, y %.3f to %.3f um" \
          [expr {$x_low / double($dbu)}] [expr {$x_high / double($dbu)}] \
          [expr {$y_low / double($dbu)}] [expr {$y_high / double($dbu)}]]
  }
}

# Stations by their path, every other logic cell to the port group
set units [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_station\[(\d)\]\.u_station/} $name -> index]} {
    dict lappend units station_$index $inst
  } else {
    dict lappend units port $inst
  }
}
foreach unit {station_0 station_1 station_2 station_3 station_4 station_5 station_6 station_7 port} {
  if {![dict exists $units $unit]} {
    error "column_groups.tcl: no cell of $unit found"
  }
}

# ----------------------------------------------------------------------------
# Column groups
# ----------------------------------------------------------------------------
for {set column 1} {$column < 4} {incr column} {
  set west [[[dict get $tiles $column] getBBox] xMin]
  set low  [snap [expr {$west + [um $group_west]}]]
  set high [snap [expr {$west + [um $group_east]}]]
  dict set spans $column [list $low $high]
  fence column_group_$column [list [list $low $spine_bottom $high $spine_top]] \
    [concat [dict get $units station_$column] [dict get $units station_[expr {$column + 4}]]]
}

set west       [[[dict get $tiles 0] getBBox] xMin]
set low        [snap [expr {$west + [um $group0_west]}]]
set high       [snap [expr {$west + [um $group0_east]}]]
set band       [snap [um $group0_band] $::row_height]
set band_south [expr {$spine_bottom + $band}]
set band_north [expr {$spine_top - $band}]
dict set spans 0 [list $low $high]
fence column_group_0_south [list [list $low $spine_bottom $high $band_south]] [dict get $units station_0]
fence column_group_0_north [list [list $low $band_north $high $spine_top]] [dict get $units station_4]

# ----------------------------------------------------------------------------
# Port group
# ----------------------------------------------------------------------------
fence port_group [list \
  [list [$core xMin] $spine_bottom $low $spine_top] \
  [list $low $band_south $high $band_north] \
  [list $high $spine_bottom [lindex [dict get $spans 1] 0] $spine_top]] \
  [dict get $units port]
