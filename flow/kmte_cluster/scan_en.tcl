# ============================================================================
# scan_en.tcl : scan enable of the tiles, held to their budget
# ============================================================================
# Sourced by post_cts.tcl once scan_en is freed and its port buffered, with
# the port buffer in port_buffer.
#
# The tiles are closed on a shift budget for scan_en (kmte_tile.shift.sdc)
# that leaves the top a share of its own after the cluster's shift input
# delay. On one net with every scan flop of the top, the tile pins sat at the
# far end of the repair buffers' chains, up to 1.4 ns from the port at the
# slow corner (cluster run W), beyond that share. The tile pins therefore get
# a net and a buffer of their own behind the port buffer, and the flow holds
# the way to them to the share less the guard of kmte_cluster.flow.sdc.

set block [ord::get_db_block]
set here  [file dirname [file normalize [info script]]]
set constraints [file join $here .. .. constraints]

# ----------------------------------------------------------------------------
# The top's share of the way to the tile pins, shift mode
# ----------------------------------------------------------------------------
proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
if {![regexp -line {^input_budget\s+(\d+)\s+(-?\d+)\s+\{scan_en\}} \
        [read_text [file join $constraints kmte_tile.shift.sdc]] -> tile_max tile_min]} {
  error "scan_en.tcl: no scan_en budget in kmte_tile.shift.sdc"
}
set shift_text [read_text [file join $constraints kmte_cluster.shift.sdc]]
if {![regexp -line {^set period (\d+)} $shift_text -> shift_period] ||
    ![regexp -line {^set port_budget \[expr \{([0-9.]+) \* \$period\}\]} $shift_text -> shift_share]} {
  error "scan_en.tcl: no period or port budget in kmte_cluster.shift.sdc"
}
set cluster_input [expr {$shift_share * $shift_period}]
set share_max [expr {$tile_max - $cluster_input - $budget_guard_max}]
set share_min [expr {$tile_min + $budget_guard_min}]
utl::info FLW 950 [format "scan_en: tile budget %d ps, cluster input delay %.0f ps, top share %.0f ps (guard %d ps), at least %d ps." \
  $tile_max $cluster_input $share_max $budget_guard_max $share_min]

# ----------------------------------------------------------------------------
# A net of their own for the tile pins
# ----------------------------------------------------------------------------
set feed [[lindex [signal_iterms $port_buffer OUTPUT] 0] getNet]
set tile_pins {}
set old_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [set iterm [$inst findITerm scan_en]] ne "NULL"} {
    lappend tile_pins $iterm
    if {[set net [$iterm getNet]] ne "NULL" && $net ni $old_nets} {
      lappend old_nets $net
    }
  }
}
if {![llength $tile_pins]} {
  error "scan_en.tcl: no block with a scan_en pin"
}
set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_en_tile_driver]
set net    [odb::dbNet_create $block scan_en_tiles]
[lindex [signal_iterms $driver INPUT] 0] connect $feed
[lindex [signal_iterms $driver OUTPUT] 0] connect $net
foreach iterm $tile_pins {
  $iterm disconnect
  $iterm connect $net
}
lassign [$port_buffer getLocation] x y
$driver setLocation $x $y
$driver setPlacementStatus PLACED

# Buffers that fed only tile pins now drive nothing.
set removed 0
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $source eq "" || $source eq $port_buffer || ![regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
    continue
  }
  set input [[lindex [signal_iterms $source INPUT] 0] getNet]
  odb::dbInst_destroy $source
  odb::dbNet_destroy $net
  incr removed
  lappend old_nets $input
}
utl::info FLW 951 "scan_en: [llength $tile_pins] tile pins moved to scan_en_tiles, $removed buffers left without loads removed."
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# The port's input delay counts from the reference register's clock, which
# -ignore_clock_latency keeps, so the limits start from the port's arrival.
# Every other scan_en path keeps the functional hold check. Its setup counts
# only at the shift clock, and gets three quarters of what the shift period
# leaves after the cluster's input delay; the rest is kept for the clock tree
# and the flops' setup.
set pins    [get_pins -of_objects [get_nets scan_en_tiles] -filter "direction == input"]
set arrival [get_property [get_pins [$port_buffer getName]/A] arrival_max]
set early   [get_property [get_pins [$port_buffer getName]/A] arrival_min]
set rest    [expr {0.75 * ($shift_period - $cluster_input)}]
set_max_delay -ignore_clock_latency [expr {$arrival + $rest}] -from [get_ports scan_en]
set_max_delay -ignore_clock_latency [expr {$arrival + $share_max}] -from [get_ports scan_en] -to $pins
set_min_delay -ignore_clock_latency [expr {$early + $share_min}] -from [get_ports scan_en] -to $pins
utl::info FLW 952 [format "scan_en: port arrival %.1f / %.1f ps, limits %.1f ps to the tiles, %.1f ps elsewhere." \
  $early $arrival [expr {$arrival + $share_max}] [expr {$arrival + $rest}]]

# ----------------------------------------------------------------------------
# Chains by clock leaf
# ----------------------------------------------------------------------------
# The tree exists from here on, so the top flops of each chain are ordered by
# the leaf that clocks them before hold repair runs.
source [file join $here scan_leaves.tcl]
