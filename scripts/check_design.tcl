# ============================================================================
# check_design.tcl : constraints, macros and supplies of a layout
# ============================================================================

read_db $::env(DATABASE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set block  [ord::get_db_block]
set faults 0

proc fault {text} {
  global faults
  incr faults
  puts "FAULT: $text"
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# Each query of the constraints is watched while they are read, name by name,
# so a name that finds no object fails here rather than as a warning in a log.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query watched_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [watched_QUERY {*}$args]
    if {[llength $args] > 0 && [string index [lindex $args end] 0] ne "-" &&
        "-of_objects" ni $args && "-filter" ni $args} {
      foreach name [lindex $args end] {
        if {[llength [watched_QUERY {*}[lrange $args 0 end-1] $name]] == 0} {
          fault "constraint query matches nothing: QUERY $name"
        }
      }
    } elseif {[llength $found] == 0} {
      fault "constraint query matches nothing: QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query $queries {
  rename $query {}
  rename watched_$query $query
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints and unclocked registers
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops
}
if {[string trim $report] ne ""} {
  puts $report
  fault "check_setup is not clean"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fault "macro $name is turned by 90 degrees ([$inst getOrient])"
  }
  lassign [$inst getLocation] x y
  set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
  if {$x % $grid || $y % $grid} {
    fault "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies} {
  fault "$open_supplies supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fault "supply grid $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$faults} {
  puts "check_design: $faults faults"
  exit 1
}
puts "check_design: clean"
