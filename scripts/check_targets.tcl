# ============================================================================
# check_targets.tcl : utilization, channel and SLVT targets of a level
# ============================================================================

set faults 0

proc fault {text} {
  global faults
  incr faults
  puts "FAULT: $text"
}

proc figure {name value} {
  puts "FIGURE $name $value"
}

proc verdict {} {
  global faults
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
  set widest  0
  set spine   ""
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

verdict
