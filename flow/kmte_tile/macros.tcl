# ============================================================================
# macros.tcl : tile macro placement along the data flow
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Macros of one buffer, by instance name
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set streaming  [find_macros *sbuf*]
set stationary [find_macros *wbuf*]
set output     [find_macros *obank*]
if {[llength $streaming] != 2 || [llength $stationary] != 2 || [llength $output] != 4} {
  error "macros.tcl: expected 2 streaming, 2 stationary and 4 output banks, found\
         [llength $streaming], [llength $stationary] and [llength $output]"
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# The kit's memories have every signal pin on their west edge (M4), so R0
# faces the pins west and MY faces them east.

# The lowest pin of a memory (rd_out[0]) lies 48 nm above its bottom edge, too
# close to the obstruction of a memory stacked right under it for the router.
# The banks of a stack are therefore parted by the two row halos of 0.54 um,
# which leaves no row between them.
set stack_gap 1.08

# ----------------------------------------------------------------------------
# Streaming banks, west edge, pins east to the column heads
# ----------------------------------------------------------------------------
set y $core_bottom
foreach name $streaming {
  lassign [macro_size $name] width height
  place_macro -macro_name $name -location [list $core_left $y] -orientation MY
  set y [expr {$y + $height + $stack_gap}]
}

# ----------------------------------------------------------------------------
# Stationary banks, east edge, pins west to the stationary crossbar
# ----------------------------------------------------------------------------
set y $core_bottom
foreach name $stationary {
  lassign [macro_size $name] width height
  place_macro -macro_name $name -location [list [expr {$core_right - $width}] $y] -orientation R0
  set y [expr {$y + $height + $stack_gap}]
}

# ----------------------------------------------------------------------------
# Output banks, south edge, two facing pairs
# ----------------------------------------------------------------------------
# The free width between the stacks is split into five channels: the pin
# channels of the two stacks, the channel inside each pair, which carries the
# pins of both banks, and a narrower one between the backs of the pairs.
lassign [macro_size [lindex $streaming 0]] stack_width
lassign [macro_size [lindex $output 0]] bank_width
set row_left  [expr {$core_left + $stack_width}]
set row_right [expr {$core_right - $stack_width}]
set free      [expr {$row_right - $row_left - 4 * $bank_width}]
set back_gap  [expr {$free * 0.12}]
set pin_gap   [expr {($free - $back_gap) / 4.0}]

# The banks' pins are reached on M4 from the side, and the vias up from those
# wires land next to the pin edge. With an M5 strap pair about 1 um from the
# edge they did not fit (684 router markers at the pins of two banks, tile run
# 28). Each pin edge is therefore set at the phase to the M5 straps
# (pdn.tcl: 2.16 um pitch, 0.3 um offset) that routed clean in run 27:
# straps 0.59 um outside a west-facing edge, 0.11 um outside an east-facing one.
proc strap_phase_edge {edge phase} {
  set origin [expr {$::core_left + 0.3 + $phase}]
  return [expr {$origin + round(($edge - $origin) / 2.16) * 2.16}]
}

set x [expr {$row_left + $pin_gap}]
foreach name $output orientation {MY R0 MY R0} gap [list $pin_gap $back_gap $pin_gap $pin_gap] {
  if {$orientation eq "MY"} {
    set placed [expr {[strap_phase_edge [expr {$x + $bank_width}] 2.05] - $bank_width}]
  } else {
    set placed [strap_phase_edge $x 0.59]
  }
  place_macro -macro_name $name -location [list [format %.3f $placed] $core_bottom] -orientation $orientation
  set x [expr {$x + $bank_width + $gap}]
}

foreach name [concat $streaming $stationary $output] {
  [$block findInst $name] setPlacementStatus FIRM
}
