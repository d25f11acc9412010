# ============================================================================
# post_cts.tcl : memories onto the tree, constraints again, repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Input and output terminals of a buffer or inverter
proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

# A driver is on the free tree when no clock gate stands between it and the port.
proc on_free_tree {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[lindex [signal_iterms $inst INPUT] 0] getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst $driver
  }
  return 0
}

# ----------------------------------------------------------------------------
# Leaf drivers of the register tree
# ----------------------------------------------------------------------------
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} {
    continue
  }
  set outputs [signal_iterms $inst OUTPUT]
  if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
    continue
  }
  set net [[lindex $outputs 0] getNet]
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set drives_flops 1
      break
    }
  }
  if {$drives_flops && [on_free_tree $inst]} {
    lappend leaves $inst
  }
}

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------
# The port budgets name a reference register once the tree exists, so the
# constraints are read again before repair.
set ::clock_tree_built 1
source $::env(KMTE_SDC)

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# The functional constraints hold scan_en at 0, so placement gave its port no
# buffer and no repair saw its hold to the scan flops, which sign-off checks
# in the shift mode. It is freed for the rest of the flow and buffered here.
# Its setup counts only at the 10 ns shift clock, and the functional port
# budget would rebuild its whole tree for nothing. A level that has its own
# limits for it names them in SCAN_EN_TCL; elsewhere its setup is left out.
unset_case_analysis [get_ports scan_en]
set port_buffer [sta::sta_to_db_inst [insert_buffer -net [get_nets -of_objects [get_ports scan_en]] \
  -buffer_cell BUFx2_ASAP7_75t_R -buffer_name input_scan_en -net_name scan_en_buffered]]
estimate_parasitics -placement
if {[info exists ::env(SCAN_EN_TCL)]} {
  source $::env(SCAN_EN_TCL)
} else {
  set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Scan mode
# ----------------------------------------------------------------------------
# Both modes hold scan_mode by case analysis, so no repair saw the slew of
# its net, which sign-off checks. At the top it runs from one port buffer to
# the reset synchronizer and eight tile pins. It is freed for the rest of the
# flow so that repair sizes that net, and its paths, which are static in both
# modes, are left out.
unset_case_analysis [get_ports scan_mode]
set_false_path -from [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Memories onto the register tree
# ----------------------------------------------------------------------------
# Each memory gets a copy of its nearest free leaf driver, fed from the same
# net. Its size is chosen so that the memory's clock arrives at the flops'
# mean latency at the slow corner, since one memory pin loads a leaf as much as
# fifty flops do.
proc slow_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2.0}]
}

# The cluster's tiles stay on the tree, since it balances them by their own
# insertion delay. Only a level whose memories came off in pre_cts.tcl has any.
if {![info exists ::memory_clock_pins]} {
  set ::memory_clock_pins {}
}
set target [mean_clock_arrival clk slow]
set index 0
dict for {name pins} $::memory_clock_pins {
  set memory [$block findInst $name]
  set x 0
  set y 0
  foreach pin $pins {
    set box [[$memory findITerm $pin] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
  }

  set nearest ""
  set best 1e30
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }

  set feed   [[lindex [signal_iterms $nearest INPUT] 0] getNet]
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_memory_$index]
  set net    [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [lindex [signal_iterms $buffer INPUT] 0] connect $feed
  [lindex [signal_iterms $buffer OUTPUT] 0] connect $net
  foreach pin $pins {
    [$memory findITerm $pin] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement

  regexp {_ASAP7_75t_(\w+)$} [[$nearest getMaster] getName] -> vt
  set sink [get_pins $name/[lindex $pins 0]]
  set chosen ""
  set error 1e30
  foreach size {2 3 4 5 6f 8 10 12 12f 16f 24} {
    $buffer swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$vt]
    set arrival [slow_arrival $sink]
    if {abs($arrival - $target) < $error} {
      set error [expr {abs($arrival - $target)}]
      set chosen [$buffer getMaster]
    }
  }
  $buffer swapMaster $chosen
  utl::info FLW 912 [format "%s: %s on %s (%s), %.1f um from %s, %+.1f ps from the mean of %.1f ps." \
    $name [join $pins {, }] [$net getName] [$chosen getName] [expr {$best / double($dbu)}] \
    [$nearest getName] [expr {[slow_arrival $sink] - $target}] $target]
  incr index
}
detailed_placement
estimate_parasitics -placement

report_clock_latency -digits 1
report_clock_skew -digits 1

# ----------------------------------------------------------------------------
# Setup and hold repair, both corners
# ----------------------------------------------------------------------------
# The platform bars every xp cell, the hold buffers among them. They are freed
# for hold repair, which would otherwise pad the memories' 50 ps of hold and
# the short scan links with chains of plain buffers.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing_helper
detailed_placement
estimate_parasitics -placement

source [file dirname [info script]]/stage_figures.tcl
