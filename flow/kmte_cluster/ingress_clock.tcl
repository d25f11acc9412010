# ============================================================================
# ingress_clock.tcl : earlier clock for the ingress port registers
# ============================================================================

# The port budgets count in_data's minimum input delay of 0 from the mean
# clock arrival, and the tree clocks the ingress port registers later than
# that, so hold repair padded nearly every bit (773 buffers in cluster run
# R1). Each leaf of these registers is replaced by a buffer of its own, fed
# one or two levels nearer the root and sized so that the registers' clock
# arrives ahead of the mean by the lead below, inside the skew limit.
set ingress_lead 40.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc scene_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2.0}]
}

proc group_arrival {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [scene_arrival $pin $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# ----------------------------------------------------------------------------
# Port registers by leaf
# ----------------------------------------------------------------------------
set leaves [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_ingress\.port_(data|last|valid)} $name]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    error "ingress_clock.tcl: $name has no clock net"
  }
  set driver [net_driver [$clock getNet]]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "ingress_clock.tcl: the clock of $name comes from no tree buffer"
  }
  dict lappend leaves [$driver getName] $clock
}
if {[dict size $leaves] == 0} {
  error "ingress_clock.tcl: no ingress port register found"
}

estimate_parasitics -placement
set mean   [mean_clock_arrival clk slow]
set target [expr {$mean - $ingress_lead}]
set sinks  [concat {*}[dict values $leaves]]
set pins   [lmap iterm $sinks {sta::db_to_sta_pin $iterm}]
utl::info FLW 970 [format "Ingress port registers: %d on %d leaves, clock %.1f ps at the slow corner against a mean of %.1f ps." \
  [llength $sinks] [dict size $leaves] [group_arrival $pins slow] $mean]

# ----------------------------------------------------------------------------
# New leaves
# ----------------------------------------------------------------------------
set index 0
set placed [dict create]
dict for {leaf_name clocks} $leaves {
  set leaf   [$block findInst $leaf_name]
  set feeds  {}
  set parent [net_driver [input_net $leaf]]
  if {$parent ne ""} {
    lappend feeds [input_net $parent]
    set grandparent [net_driver [input_net $parent]]
    if {$grandparent ne ""} {
      lappend feeds [input_net $grandparent]
    }
  }
  if {![llength $feeds]} {
    error "ingress_clock.tcl: no tree net above $leaf_name"
  }

  set x 0
  set y 0
  foreach iterm $clocks {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2 / [llength $clocks]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2 / [llength $clocks]}]
  }

  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_ingress_$index]
  set net    [odb::dbNet_create $block clknet_ingress_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $clocks {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$x / 54 * 54}] [expr {$y / 270 * 270}]
  $buffer setPlacementStatus PLACED
  set group_pins [lmap iterm $clocks {sta::db_to_sta_pin $iterm}]

  regexp {_ASAP7_75t_(\w+)$} [[$leaf getMaster] getName] -> vt
  set best ""
  set error 1e30
  foreach feed $feeds {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    foreach size {2 3 4 6f 8 12f 16f} {
      $buffer swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$vt]
      estimate_parasitics -placement
      set arrival [group_arrival $group_pins slow]
      if {abs($arrival - $target) < $error} {
        set error [expr {abs($arrival - $target)}]
        set best [list $feed [$buffer getMaster] $arrival]
      }
    }
  }
  lassign $best feed master arrival
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $feed
  $buffer swapMaster $master

  # A leaf left without loads goes
  set old_net [[$leaf findITerm Y] getNet]
  if {[llength [$old_net getITerms]] == 1} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $old_net
  }
  dict set placed [$buffer getName] [list $group_pins $vt]
  utl::info FLW 971 [format "%s: %d registers from %s onto %s (%s) off %s, %+.1f ps from the mean." \
    [$buffer getName] [llength $clocks] $leaf_name [$net getName] [$master getName] [$feed getName] \
    [expr {$arrival - $mean}]]
  incr index
}

# Later leaves load the feed nets of earlier ones, so all are sized again.
dict for {name record} $placed {
  lassign $record group_pins vt
  set buffer [$block findInst $name]
  set best   [$buffer getMaster]
  set error  1e30
  foreach size {2 3 4 6f 8 12f 16f} {
    $buffer swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$vt]
    estimate_parasitics -placement
    set arrival [group_arrival $group_pins slow]
    if {abs($arrival - $target) < $error} {
      set error [expr {abs($arrival - $target)}]
      set best [$buffer getMaster]
    }
  }
  $buffer swapMaster $best
}

estimate_parasitics -placement
utl::info FLW 972 [format "Ingress port registers: clock %.1f ps at the slow corner, %.1f ps at the fast corner against a mean of %.1f ps." \
  [group_arrival $pins slow] [group_arrival $pins fast] [mean_clock_arrival clk fast]]
