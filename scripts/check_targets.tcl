# ============================================================================
# check_targets.tcl : layout and flow targets of one level
# ============================================================================

set faults 0
set listed 0

# A miss of a target whose key stands in the project's open items (the first
# word of a row of PENDING_FILE) is printed as PENDING and does not fail the
# level. A key that no miss uses is a fault, so a row cannot outlive its miss.
set pending_keys {}
if {[info exists ::env(PENDING_FILE)] && $::env(PENDING_FILE) ne ""} {
  if {[catch {open $::env(PENDING_FILE)} channel]} {
    puts "FAULT: cannot read $::env(PENDING_FILE)"
    incr faults
  } else {
    foreach line [split [read $channel] \n] {
      if {[regexp {^(\S+)\s} $line -> key]} {
        lappend pending_keys $key
      }
    }
    close $channel
  }
}
set used_keys {}

proc fault {text {key ""}} {
  global faults listed pending_keys used_keys
  if {$key ne "" && $key in $pending_keys} {
    incr listed
    lappend used_keys $key
    puts "PENDING $key: $text"
    return
  }
  incr faults
  puts "FAULT: $text"
}

proc figure {name value} {
  puts "FIGURE $name $value"
}

proc verdict {} {
  global faults listed
  if {$listed} {
    puts "check_targets: $listed misses listed as open items"
  }
  if {$faults} {
    puts "check_targets: $faults faults"
    exit 1
  }
  puts "check_targets: all targets met"
  exit 0
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# A limit can be tightened from the environment to see the check fail, and a
# looser value is ignored.
proc limit {name value} {
  if {[info exists ::env($name)]} {
    return [expr {min($value, double($::env($name)))}]
  }
  return $value
}

set level              $::env(LEVEL)
set utilization_target 54.0
set utilization_points [limit UTILIZATION_POINTS 1.0]
set channel_limit      [limit CHANNEL_LIMIT 12.0]
set slvt_limit         [limit SLVT_LIMIT 28.0]
set station_share      90.0
set overflow_limit     0
set added_buffer_limit [limit ADDED_BUFFER_LIMIT 4000]
set boundary_net_limit [limit BOUNDARY_NET_LIMIT 800]

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
if {![file readable $::env(DATABASE)]} {
  fault "cannot read $::env(DATABASE)"
  verdict
}
if {[catch {read_db $::env(DATABASE)} message]} {
  fault "reading $::env(DATABASE) failed: $message"
  verdict
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  fault "$::env(DATABASE) does not hold the level $level"
  verdict
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "database $::env(DATABASE)"

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
# Fill and decap cells are CORE_SPACER in the kit's LEF, taps CORE_WELLTAP.
# Names are matched as well, so a LEF that calls them CORE cannot slip them
# into the counts.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
                    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set physical_names  {FILLER* DECAP* TAPCELL*}

set macro_area    0.0
set logic_area    0.0
set physical_area 0.0
set logic_cells   0
set slvt_cells    0
set standard      {}
set physical      [dict create]
set macros        {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set is_physical [expr {[$master getType] in $physical_types}]
  foreach pattern $physical_names {
    if {[string match $pattern $name]} {
      set is_physical 1
    }
  }
  if {$is_physical} {
    set physical_area [expr {$physical_area + $area}]
    dict incr physical [regsub {x?[0-9p]*_ASAP7_75t_.*$} $name {}]
    continue
  }
  set logic_area [expr {$logic_area + $area}]
  incr logic_cells
  lappend standard $inst
  if {[string match *_SL $name]} {
    incr slvt_cells
  }
}

puts [format "macros %d, %.1f um2" [llength $macros] [expr {$macro_area / $dbu / $dbu}]]
puts [format "standard cells %d, %.1f um2" $logic_cells [expr {$logic_area / $dbu / $dbu}]]
puts [format "physical-only cells %s, %.1f um2" [join [lmap {kind count} $physical {format "%s %d" $kind $count}] ", "] \
        [expr {$physical_area / $dbu / $dbu}]]
if {$logic_cells == 0} {
  fault "no standard cells found"
  verdict
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# The judged figure counts standard cells and macros without fill, taps and
# decaps, because the final database is filled up to the full rows.
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set judged    [expr {100.0 * ($logic_area + $macro_area) / $core_area}]
set placed    [expr {100.0 * ($logic_area + $macro_area + $physical_area) / $core_area}]

puts [format "core %.2f x %.2f um" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]
puts "utilization judged on standard cells and macros, without fill, taps and decaps"
figure utilization_pct [format %.1f $judged]
figure utilization_with_physical_pct [format %.1f $placed]

if {$level eq "kmte_tile"} {
  if {abs($judged - $utilization_target) > $utilization_points} {
    fault [format "utilization %.1f%% is more than %s points from %s%%" $judged $utilization_points $utilization_target]
  }
} else {
  puts "utilization: no target at this level"
}

# ----------------------------------------------------------------------------
# Channels around the tiles
# ----------------------------------------------------------------------------
# Every tile is followed outward from each edge to the next tile that overlaps
# it across the gap, or else to the core edge. The gap between the south row
# and the flipped north row is the spine, which holds the top logic and is no
# channel, so it is reported apart.
proc reach {box side others core} {
  switch $side {
    west  { set free [expr {[$box xMin] - [$core xMin]}] }
    east  { set free [expr {[$core xMax] - [$box xMax]}] }
    south { set free [expr {[$box yMin] - [$core yMin]}] }
    north { set free [expr {[$core yMax] - [$box yMax]}] }
  }
  set neighbour ""
  foreach other $others {
    set obox [$other getBBox]
    if {$side in {west east}} {
      if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
    } else {
      if {[$obox xMax] <= [$box xMin] || [$obox xMin] >= [$box xMax]} continue
    }
    switch $side {
      west  { set gap [expr {[$box xMin] - [$obox xMax]}] }
      east  { set gap [expr {[$obox xMin] - [$box xMax]}] }
      south { set gap [expr {[$box yMin] - [$obox yMax]}] }
      north { set gap [expr {[$obox yMin] - [$box yMax]}] }
    }
    if {$gap >= 0 && $gap < $free} {
      set free $gap
      set neighbour $other
    }
  }
  return [list $free $neighbour]
}

set tiles [lmap inst $macros { if {[[$inst getMaster] getName] ne "kmte_tile"} continue; set inst }]

if {$level eq "kmte_cluster"} {
  if {[llength $tiles] != 8} {
    fault "[llength $tiles] kmte_tile instances placed, 8 expected"
    verdict
  }
  set widest     0
  set spine      ""
  set column_gap ""
  set reported [dict create]
  foreach tile [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tiles] {
    set box [$tile getBBox]
    foreach side {west east south north} {
      lassign [reach $box $side $tiles $core] free neighbour
      if {$neighbour ne "" && $side in {south north}} {
        set spine [expr {$spine eq "" ? $free : min($spine, $free)}]
        continue
      }
      if {$neighbour eq ""} {
        set between "core edge"
        set key [list [$tile getName] $side]
      } else {
        set between [$neighbour getName]
        set key [lsort [list [$tile getName] $between]]
        set column_gap [expr {$column_gap eq "" ? $free : min($column_gap, $free)}]
      }
      if {[dict exists $reported $key]} continue
      dict set reported $key 1
      puts [format "channel %-5s of %-9s to %-9s %6.2f um" $side [$tile getName] $between [expr {$free / $dbu}]]
      set widest [expr {max($widest, $free)}]
      if {$free > $channel_limit * $dbu} {
        fault [format "channel %s of %s to %s is %.2f um wide, over %s um" \
                 $side [$tile getName] $between [expr {$free / $dbu}] $channel_limit]
      }
    }
  }
  figure channel_max_um [format %.2f [expr {$widest / $dbu}]]
  if {$spine eq ""} {
    fault "no spine found between the tile rows"
  } else {
    figure spine_um [format %.2f [expr {$spine / $dbu}]]
  }
}

# ----------------------------------------------------------------------------
# Stations under their columns
# ----------------------------------------------------------------------------
# Cells are found by the name prefix of their instance, with '/' or '.' after
# it. Synthesis keeps the station as a module, so all its cells carry the
# prefix and '/'. Builds from a flattened netlist keep it, joined by '.', on
# registers and clock gates only, and their figures leave out the logic.
proc unit_cells {cells prefix} {
  set found {}
  foreach inst $cells {
    set name [string map {\\ ""} [$inst getName]]
    if {[string first $prefix. $name] == 0 || [string first $prefix/ $name] == 0} {
      lappend found $inst
    }
  }
  return $found
}

proc centroid {cells} {
  set x 0.0
  set y 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

if {$level eq "kmte_cluster"} {
  if {$column_gap eq ""} {
    fault "no channel found between tile columns"
    set column_gap 0
  }
  set margin [expr {$column_gap / 2.0}]
  puts [format "stations judged on the tile spans widened by %.2f um a side" [expr {$margin / $dbu}]]

  for {set index 0} {$index < 8} {incr index} {
    set station "g_station\[$index\].u_station"
    set cells [unit_cells $standard $station]
    set tile [$block findInst u_tile_$index]
    if {$tile eq "NULL"} {
      fault "u_tile_$index not found"
      continue
    }
    if {[llength $cells] == 0} {
      fault "no cell of $station found"
      continue
    }
    set box [$tile getBBox]
    set left  [$box xMin]
    set right [$box xMax]
    lassign [centroid $cells] x y
    set within 0
    foreach inst $cells {
      set cell [$inst getBBox]
      set centre [expr {([$cell xMin] + [$cell xMax]) / 2.0}]
      if {$centre >= $left - $margin && $centre <= $right + $margin} {
        incr within
      }
    }
    set share [expr {100.0 * $within / [llength $cells]}]
    puts [format "%s: %d cells, centroid (%.2f, %.2f) um, u_tile_%d from x = %.2f to %.2f um" \
            $station [llength $cells] [expr {$x / $dbu}] [expr {$y / $dbu}] $index \
            [expr {$left / $dbu}] [expr {$right / $dbu}]]
    figure station_${index}_cells [llength $cells]
    figure station_${index}_x_um [format %.2f [expr {$x / $dbu}]]
    figure station_${index}_y_um [format %.2f [expr {$y / $dbu}]]
    figure station_${index}_in_column_pct [format %.1f $share]
    if {$x < $left || $x > $right} {
      fault [format "%s centroid at x = %.2f um is outside u_tile_%d (%.2f to %.2f um)" \
               $station [expr {$x / $dbu}] $index [expr {$left / $dbu}] [expr {$right / $dbu}]] \
        stations_under_columns
    }
    if {$share < $station_share} {
      fault [format "%s has %.1f%% of its %d cells in its column, under %s%%" \
               $station $share [llength $cells] $station_share] stations_under_columns
    }
  }

  foreach unit {u_issue u_egress u_load_dist u_ingress} {
    set cells [unit_cells $standard $unit]
    figure ${unit}_cells [llength $cells]
    if {[llength $cells] == 0} continue
    lassign [centroid $cells] x y
    figure ${unit}_x_um [format %.2f [expr {$x / $dbu}]]
    figure ${unit}_y_um [format %.2f [expr {$y / $dbu}]]
  }
}

# ----------------------------------------------------------------------------
# Nets across the column-group boundaries
# ----------------------------------------------------------------------------
# A boundary is the centre line of the channel between two tile columns, and
# a net crosses it when a wire segment of the net runs across the line inside
# the spine. Vias and north-south segments that only straddle the line do not
# count. Boundary 0|1 is reported only, because the port group's region
# reaches 16 um into column 1 and its own nets cross that line.
if {$level eq "kmte_cluster"} {
  set boxes {}
  for {set index 0} {$index < 8} {incr index} {
    set tile [$block findInst u_tile_$index]
    if {$tile ne "NULL"} {
      lappend boxes [$tile getBBox]
    }
  }
  if {[llength $boxes] == 8} {
    set spine_bottom [tcl::mathfunc::max {*}[lmap box [lrange $boxes 0 3] {$box yMax}]]
    set spine_top    [tcl::mathfunc::min {*}[lmap box [lrange $boxes 4 7] {$box yMin}]]
  }
  if {[llength $boxes] != 8 || $spine_top <= $spine_bottom} {
    fault "no spine found between u_tile_0 to u_tile_3 and u_tile_4 to u_tile_7, so no boundary is counted"
  } else {
    set lines {}
    for {set column 0} {$column < 3} {incr column} {
      set west [expr {max([[lindex $boxes $column] xMax], [[lindex $boxes [expr {$column + 4}]] xMax])}]
      set east [expr {min([[lindex $boxes [expr {$column + 1}]] xMin], [[lindex $boxes [expr {$column + 5}]] xMin])}]
      lappend lines [expr {($west + $east) / 2.0}]
    }

    set crossing [dict create 0 0 1 0 2 0]
    set routed   0
    set shapes   [odb::dbWireShapeItr]
    set shape    [odb::dbShape]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      incr routed
      set crossed [dict create]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        if {[$shape yMax] <= $spine_bottom || [$shape yMin] >= $spine_top} continue
        if {[$shape xMax] - [$shape xMin] <= [$shape yMax] - [$shape yMin]} continue
        for {set column 0} {$column < 3} {incr column} {
          set line [lindex $lines $column]
          if {[$shape xMin] < $line && [$shape xMax] > $line} {
            dict set crossed $column 1
          }
        }
      }
      foreach column [dict keys $crossed] {
        dict incr crossing $column
      }
    }

    if {$routed == 0} {
      fault "no signal net of $::env(DATABASE) has routed wire"
    } else {
      puts [format "boundaries counted on %d routed nets in the spine from y = %.2f to %.2f um" \
              $routed [expr {$spine_bottom / $dbu}] [expr {$spine_top / $dbu}]]
      dict for {column count} $crossing {
        set next [expr {$column + 1}]
        set x    [expr {[lindex $lines $column] / $dbu}]
        puts [format "boundary %d|%d at x = %.2f um: %d nets" $column $next $x $count]
        figure boundary_${column}_${next}_nets $count
        if {$column == 0} continue
        if {$count > $boundary_net_limit} {
          fault [format "%d nets cross the boundary of columns %d and %d at x = %.2f um, over %.0f" \
                   $count $column $next $x $boundary_net_limit] boundary_nets
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# Standard cells are every instance that is neither a macro nor a
# physical-only cell. Tie cells and clock tree buffers count.
set share [expr {100.0 * $slvt_cells / $logic_cells}]
puts [format "SLVT cells %d of %d standard cells" $slvt_cells $logic_cells]
figure slvt_pct [format %.2f $share]
if {$share > $slvt_limit} {
  fault [format "SLVT share %.2f%% is over %s%%" $share $slvt_limit]
}

# ----------------------------------------------------------------------------
# Flow settings of the cluster
# ----------------------------------------------------------------------------
# The logs and the placed database come with the cluster only. A missing
# setting is left empty, so that its check fails on it.
if {$level eq "kmte_cluster"} {
  foreach name {PLACED_DATABASE ROUTE_LOG ROUTE_OVERFLOW ECO_LOG} {
    if {![info exists ::env($name)]} {
      set ::env($name) ""
    }
  }
}

# ----------------------------------------------------------------------------
# Global routing overflow
# ----------------------------------------------------------------------------
# The make target reads the router's log and passes the first and the last
# overflow of the stage, in tracks.
if {$level eq "kmte_cluster"} {
  if {![regexp {^([0-9]+) ([0-9]+)$} $::env(ROUTE_OVERFLOW) -> first last]} {
    fault "no overflow read from the global routing log '$::env(ROUTE_LOG)'"
  } else {
    figure route_overflow_first_tracks $first
    figure route_overflow_tracks $last
    if {$last > $overflow_limit} {
      fault "global routing ends with $last tracks of overflow, over $overflow_limit" global_route_overflow
    }
  }
}

# ----------------------------------------------------------------------------
# Slack before the ECO round
# ----------------------------------------------------------------------------
if {$level eq "kmte_cluster"} {
  set before ""
  if {[catch {open $::env(ECO_LOG)} channel]} {
    fault "cannot read the ECO log '$::env(ECO_LOG)'"
  } else {
    foreach line [split [read $channel] \n] {
      if {[regexp {FLW-0931\] ECO before: setup WNS (\S+) ps, hold WNS (\S+) ps} $line -> setup hold]} {
        set before [list $setup $hold]
      }
    }
    close $channel
    if {$before eq "" || ![string is double -strict $setup] || ![string is double -strict $hold]} {
      fault "no slack before the ECO round in $::env(ECO_LOG)"
    } else {
      figure eco_before_setup_wns_ps $setup
      figure eco_before_hold_wns_ps $hold
      if {$setup < 0} {
        fault "setup WNS before the ECO round is $setup ps"
      }
      if {$hold < 0} {
        fault "hold WNS before the ECO round is $hold ps"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Buffers added after placement
# ----------------------------------------------------------------------------
# Buffers and hold cells of the final database that the placed database does
# not hold, without the clock tree. Inverters are listed but not counted. The
# placed database replaces the final one here, so this section comes last.
if {$level eq "kmte_cluster"} {
  set added     [dict create]
  set inverters [dict create]
  foreach inst $standard {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf* $name] || [string match clkload* $name]} continue
    if {![string match BUF* $master] && ![string match HB* $master] && ![string match INV* $master]} continue
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    if {$on_clock} continue
    if {[string match INV* $master]} {
      dict set inverters $name 1
    } else {
      dict set added $name 1
    }
  }
  figure standard_cells $logic_cells

  ord::clear
  if {[catch {read_db $::env(PLACED_DATABASE)} message]} {
    fault "reading the placed database '$::env(PLACED_DATABASE)' failed: $message"
    verdict
  }
  set placed_block [ord::get_db_block]
  if {$placed_block eq "NULL" || [$placed_block getName] ne $level} {
    fault "$::env(PLACED_DATABASE) does not hold the level $level"
    verdict
  }
  puts "placed database $::env(PLACED_DATABASE)"
  foreach inst [$placed_block getInsts] {
    dict unset added [$inst getName]
    dict unset inverters [$inst getName]
  }

  set groups [dict create hold 0 load_slew 0 rebuffer 0 other 0]
  set others [dict create]
  foreach name [dict keys $added] {
    set group other
    foreach prefix {hold load_slew rebuffer} {
      if {[string match $prefix* $name]} {
        set group $prefix
      }
    }
    dict incr groups $group
    if {$group eq "other"} {
      dict incr others [regsub {_?[0-9]+$} $name {}]
    }
  }
  puts "other added buffers: [join [lmap {stem count} $others {format "%s %d" $stem $count}] {, }]"
  puts "added inverters, not counted: [dict size $inverters]"
  set total [dict size $added]
  figure added_buffers $total
  dict for {group count} $groups {
    figure added_buffers_$group $count
  }
  if {$total > $added_buffer_limit} {
    fault [format "%d buffers added after placement, over %.0f" $total $added_buffer_limit]
  }
}

# ----------------------------------------------------------------------------
# Open items that are met
# ----------------------------------------------------------------------------
if {$level eq "kmte_cluster"} {
  foreach key {stations_under_columns boundary_nets global_route_overflow} {
    if {$key in $pending_keys && $key ni $used_keys} {
      fault "$key stands in $::env(PENDING_FILE) but its target is met"
    }
  }
}

verdict
