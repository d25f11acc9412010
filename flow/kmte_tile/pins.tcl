# ============================================================================
# pins.tcl : tile pins on the north edge, by port group
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set die_left  [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top   [expr {[$die yMax] / double($dbu)}]
set middle    [expr {($die_left + $die_right) / 2.0}]

# Ports of a group, least significant bit first
proc group_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        regexp {\[(\d+)\]$} $name -> index
        lappend bits [list [expr {[info exists index] ? $index : 0}] $name]
        unset -nocomplain index
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
place_pin -pin_name clk -layer M5 -location [list $middle $die_top] -force_to_die_boundary

# ----------------------------------------------------------------------------
# Signal groups, west to east
# ----------------------------------------------------------------------------
# The descriptor and load groups go west of the clock and the drain, status
# and scan groups east of it. Each group gets a stretch of the edge in
# proportion to its pin count.
set west_groups [list \
  [group_ports {rst_n}] \
  [group_ports {desc_valid desc_data* desc_ready*}] \
  [group_ports {ld_valid ld_first ld_data* ld_ready}]]
set east_groups [list \
  [group_ports {dr_valid dr_last dr_data* dr_ready}] \
  [group_ports {sts_idle sts_error}] \
  [group_ports {scan_en scan_mode scan_in* scan_out*}]]

set edge_margin 3.0
set clock_gap   2.0

proc constrain_groups {groups begin end} {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set pitch [expr {($end - $begin) / double($total)}]
  set start $begin
  foreach group $groups {
    set stop [expr {$start + $pitch * [llength $group]}]
    set_io_pin_constraint -pin_names $group -region [format "top:%.3f-%.3f" $start $stop] -group -order
    set start $stop
  }
}

constrain_groups $west_groups [expr {$die_left + $edge_margin}] [expr {$middle - $clock_gap}]
constrain_groups $east_groups [expr {$middle + $clock_gap}] [expr {$die_right - $edge_margin}]

place_pins -hor_layers M4 -ver_layers M5

# The placement stage runs the pin placer again, which leaves fixed pins alone.
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach pin [$bterm getBPins] {
    $pin setPlacementStatus FIRM
  }
}
