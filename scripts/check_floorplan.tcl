# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed level
# ============================================================================

read_db $::env(DATABASE)
set level  $::env(LEVEL)
set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set faults 0

proc fault {text} {
  global faults
  incr faults
  puts "FAULT: $text"
}

proc microns {value} {
  format %.2f [expr {$value / $::dbu}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The top has no utilization target, since its tiles fill most of the die.
set targets [dict create \
  kmte_tile    {utilization 54   tolerance 6 pin_edge north clock_at north_middle chains 2 top_layer M6 supply_layer M6 channel 4.0 max_channel 0} \
  kmte_cluster {utilization none tolerance 0 pin_edge west  clock_at south_west   chains 8 top_layer M7 supply_layer M9 channel 4.0 max_channel 12}]
dict with targets $level {}

# Flow settings of the level, as the flow reads them
set settings [read [open $::env(FLOW_CONFIG)]]
regexp -line {^export\s+MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> max_layer
regexp -line {^export\s+MACRO_ROWS_HALO_X\s*=\s*(\S+)} $settings -> halo_x
regexp -line {^export\s+MACRO_ROWS_HALO_Y\s*=\s*(\S+)} $settings -> halo_y

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set percent [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%% (target %s%%)" $percent $utilization]
if {$utilization ne "none" && abs($percent - $utilization) > $tolerance} {
  fault [format "utilization %.1f%% is more than %d points from %d%%" $percent $tolerance $utilization]
}

# ----------------------------------------------------------------------------
# Macros: halos and pin sides
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Rows inside a halo
set halo_dx [expr {round($halo_x * $dbu)}]
set halo_dy [expr {round($halo_y * $dbu)}]
foreach row [$block getRows] {
  set span [$row getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$span xMax] > [$box xMin] - $halo_dx && [$span xMin] < [$box xMax] + $halo_dx &&
        [$span yMax] > [$box yMin] - $halo_dy && [$span yMin] < [$box yMax] + $halo_dy} {
      fault "row [$row getName] enters the halo of [$macro getName]"
    }
  }
}

# The side that holds a macro's signal pins, and the free channel in front of it
proc pin_side {macro} {
  set box [$macro getBBox]
  set dx 0.0
  set dy 0.0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set dx [expr {$dx + ([$pin xMin] + [$pin xMax]) / 2.0 - ([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {$dy + ([$pin yMin] + [$pin yMax]) / 2.0 - ([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {abs($dx) * [$box dy] >= abs($dy) * [$box dx]} {
    return [expr {$dx < 0 ? "west" : "east"}]
  }
  return [expr {$dy < 0 ? "south" : "north"}]
}

proc free_reach {macro side macros} {
  set core [[ord::get_db_block] getCoreArea]
  set box  [$macro getBBox]
  switch $side {
    east  { set reach [expr {[$core xMax] - [$box xMax]}] }
    west  { set reach [expr {[$box xMin] - [$core xMin]}] }
    north { set reach [expr {[$core yMax] - [$box yMax]}] }
    south { set reach [expr {[$box yMin] - [$core yMin]}] }
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set obox [$other getBBox]
    if {$side in {east west}} {
      if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
    } else {
      if {[$obox xMax] <= [$box xMin] || [$obox xMin] >= [$box xMax]} continue
    }
    switch $side {
      east  { if {[$obox xMin] >= [$box xMax]} { set reach [expr {min($reach, [$obox xMin] - [$box xMax])}] } }
      west  { if {[$obox xMax] <= [$box xMin]} { set reach [expr {min($reach, [$box xMin] - [$obox xMax])}] } }
      north { if {[$obox yMin] >= [$box yMax]} { set reach [expr {min($reach, [$obox yMin] - [$box yMax])}] } }
      south { if {[$obox yMax] <= [$box yMin]} { set reach [expr {min($reach, [$box yMin] - [$obox yMax])}] } }
    }
  }
  return $reach
}

foreach macro $macros {
  set side  [pin_side $macro]
  set reach [free_reach $macro $side $macros]
  puts "macro [$macro getName]: [$macro getOrient], pins face $side, [microns $reach] um free"
  if {$reach < $channel * $dbu} {
    fault "pins of [$macro getName] face $side with only [microns $reach] um to the next obstacle"
  }
}

# Channels between macros side by side, where the level bounds them
if {$max_channel > 0} {
  foreach macro $macros {
    set reach [free_reach $macro east $macros]
    set box [$macro getBBox]
    set core [$block getCoreArea]
    if {[$box xMax] + $reach < [$core xMax] && $reach > $max_channel * $dbu} {
      fault "channel east of [$macro getName] is [microns $reach] um wide, over $max_channel um"
    }
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set die [$block getDieArea]
proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

# Spine between the south row (R0) and the north row (MX) of blocks
if {$level eq "kmte_cluster"} {
  set spine_bottom [$die yMin]
  set spine_top    [$die yMax]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getOrient] eq "R0"} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    }
  }
  puts "spine from [microns $spine_bottom] to [microns $spine_top] um"
}

set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set name [$bterm getName]
  incr pin_count
  if {$name eq "clk"} {
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    switch $clock_at {
      north_middle {
        set off [expr {abs($x - ([$die xMin] + [$die xMax]) / 2.0)}]
        set good [expr {[edge_of $box] eq "north" && $off < 0.05 * [$die dx]}]
      }
      south_west {
        set good [expr {hypot($x - [$die xMin], $y - [$die yMin]) < 0.05 * [$die dx]}]
      }
    }
    if {!$good} {
      fault "clk at ([microns $x], [microns $y]) is not at the $clock_at of the die"
    }
  } elseif {[edge_of $box] ne $pin_edge} {
    fault "pin $name lies on the [edge_of $box] edge, not the $pin_edge edge"
  } elseif {[info exists spine_bottom] && ([$box yMin] < $spine_bottom || [$box yMax] > $spine_top)} {
    fault "pin $name lies outside the spine's height"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getRoutingLevel]
      if {$layer > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
        fault "pin $name is on [[$shape getTechLayer] getName], above $top_layer"
      }
    }
  }
}
puts "pins: $pin_count signal pins checked"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
if {![info exists max_layer] || $max_layer ne $top_layer} {
  fault "the flow routes signals up to [expr {[info exists max_layer] ? $max_layer : {an unset layer}}], not $top_layer"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      dict set layers [[$wire getTechLayer] getName] 1
    }
  }
  set pins {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        dict set pins [[$shape getTechLayer] getName] 1
      }
    }
  }
  puts "supply [$net getName]: layers [lsort [dict keys $layers]], pins on [lsort [dict keys $pins]]"
  if {[dict keys $pins] ne [list $supply_layer]} {
    fault "supply pins of [$net getName] are on [dict keys $pins], not $supply_layer"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is followed from its scan_in port through SI and QN pins to the
# scan_out port of the same index, across the buffers that repair puts in.
proc through_buffers {net} {
  set nets [list $net]
  set index 0
  while {$index < [llength $nets]} {
    set current [lindex $nets $index]
    incr index
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq "kmte_tile" && [regexp {^scan_in\[(\d)\]$} [[$iterm getMTerm] getName] -> bit]} {
        set out [[$inst findITerm "scan_out\[$bit\]"] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
        continue
      }
      if {![regexp {^(BUF|INV|HB|DLL)} [$master getName]] || [[$iterm getMTerm] getName] eq "CLK"} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $nets
}

set chained [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  set last  ""
  while {1} {
    set next ""
    foreach reached [through_buffers $net] {
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq ""} break
    if {[dict exists $chained [$next getName]]} {
      fault "chain $chain runs into [$next getName] a second time"
      break
    }
    dict set chained [$next getName] $chain
    incr count
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  set ends {}
  foreach reached [through_buffers $net] {
    lappend ends {*}[lmap bterm [$reached getBTerms] { $bterm getName }]
  }
  if {"scan_out\[$chain\]" ni $ends} {
    fault "chain $chain does not end at scan_out\[$chain\]"
  }
  if {$last eq "" || ![string match SDFH* [[$last getMaster] getName]]} {
    fault "chain $chain does not end on a scan flop"
  }
  puts "chain $chain: $count flops"
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    fault "scan flop [$inst getName] is on no chain"
  }
}

# Scan enable tree
set enable_nets [through_buffers [[$block findBTerm scan_en] getNet]]
set enabled 0
set widest 0
foreach net $enable_nets {
  set widest [expr {max($widest, [llength [$net getITerms]])}]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr enabled
    }
  }
}
puts "scan_en: [llength $enable_nets] nets, widest $widest pins, $enabled scan enables"
if {$enabled != [dict size $chained]} {
  fault "scan_en reaches $enabled scan flops of [dict size $chained]"
}
if {$widest > 128} {
  fault "scan_en has a net of $widest pins, so it has no buffer tree"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$faults} {
  puts "check_floorplan: $faults faults"
  exit 1
}
puts "check_floorplan: all targets met"
