# ============================================================================
# kmte_cluster.flow.sdc : cluster constraints for layout, with tile budgets
# ============================================================================

source [file join [file dirname [info script]] kmte_cluster.sdc]

# ----------------------------------------------------------------------------
# Tile port budgets
# ----------------------------------------------------------------------------
# The tiles are closed alone against the port budgets of their functional
# constraints, so the top must keep its own share of each tile path within
# the same budget. Each tile pin becomes the end or start of a path of its
# own, timed without clock latency and with 30 ps left for the skew between
# the top's registers and the tile's reference register. The tile's own
# check at an input pin is taken off, since the budget replaces it.
set budget_guard_max 30
set budget_guard_min 10

# The scan data pass the top's lockup latches, which open half a period
# after the edge that the budgets count from, and a path from or to a latch
# counts from its opening edge. Only the paths from the tiles' scan outputs
# into the latches take a budget.
#
# A scan input takes no budget. Its path starts at a latch that borrows, and
# the borrowed time is measured on the latch's own propagated clock, so a
# limit that ignores clock latency charges the skew between that latch and
# the reference register to the path (76 ps at tile 7 of release 1.0, whose
# latch clock came that much ahead of the reference). The tile's own
# check at the pin, from its routed view, stays and times these paths as
# sign-off does.
set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]

set channel [open [file join [file dirname [info script]] kmte_tile.sdc]]
set budget_lines [split [read $channel] \n]
close $channel

set budget_groups 0
foreach line $budget_lines {
  if {![regexp {^(input|output)_budget\s+(-?\d+)\s+(-?\d+)\s+\{([^\}]*)\}} $line -> direction max min ports]} {
    continue
  }
  incr budget_groups
  foreach port $ports {
    if {$port in {scan_en scan_mode}} {
      continue
    }
    set pins [get_pins u_tile_*/$port]
    set limit [expr {$max - $budget_guard_max}]
    if {[string match scan_in* $port]} {
      continue
    } elseif {[string match scan_out* $port]} {
      # A tile output that feeds the same tile's next chain directly keeps
      # its own check, since a budget would cut that path at the pin.
      set latched {}
      foreach pin $pins {
        if {[llength [get_pins -quiet [get_fanout -from $pin -endpoints_only -flat] -filter "full_name =~ u_tile_*"]] == 0} {
          lappend latched $pin
        }
      }
      # The latch holds at the rising edge that the budgets count from, so
      # the -min side is the same as at every other tile output.
      if {[llength $latched]} {
        set_max_delay -ignore_clock_latency [expr {$limit - $half_period}] -from $latched
        set_min_delay -ignore_clock_latency [expr {$min + $budget_guard_min}] -from $latched
      }
    } elseif {$direction eq "input"} {
      foreach pin [get_pins u_tile_0/$port] {
        set_disable_timing -from clk -to [string range [get_full_name $pin] 9 end] [get_cells u_tile_*]
      }
      set_max_delay -ignore_clock_latency $limit -to $pins
      set_min_delay -ignore_clock_latency [expr {$min + $budget_guard_min}] -to $pins
    } else {
      set_max_delay -ignore_clock_latency $limit -from $pins
      set_min_delay -ignore_clock_latency [expr {$min + $budget_guard_min}] -from $pins
    }
  }
}
if {$budget_groups == 0} {
  error "kmte_cluster.flow.sdc: no port budget found in kmte_tile.sdc"
}
