# ============================================================================
# scan_stitch.tcl : cluster chains through top flops and tiles
# ============================================================================

set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Frees a pin that the RTL ties off, and removes the tie cell once unused
proc untie {term} {
  set net [$term getNet]
  if {$net eq "NULL"} return
  $term disconnect
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# A lockup latch beside a tile pin: open while the clock is low, so the tile's
# later clock cannot take the bit that the earlier side is still holding.
proc lockup {name input pin} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] $name]
  [$latch findITerm D] connect $input
  [$latch findITerm CLK] connect [[$block findBTerm clk] getNet]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  set box [$pin getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED
  return $output
}

# ----------------------------------------------------------------------------
# Top flops, one share for each tile
# ----------------------------------------------------------------------------
# Each tile column takes a quarter of the flops from west to east, and its
# south and north tiles split that quarter by height. Tile t is in column
# t % 4, the south row holding tiles 0 to 3.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[center $inst] $inst]
  }
}
set flops   [lsort -integer -index 0 $flops]
set quarter [expr {([llength $flops] + 3) / 4}]
for {set column 0} {$column < 4} {incr column} {
  set part [lrange $flops [expr {$column * $quarter}] [expr {($column + 1) * $quarter - 1}]]
  set part [lsort -integer -index 1 $part]
  set half [expr {([llength $part] + 1) / 2}]
  set share($column) [lrange $part 0 [expr {$half - 1}]]
  set share([expr {$column + 4}]) [lrange $part $half end]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# A chain enters its tile first and then runs west through its share of top
# flops, so that it leaves the cluster from a flop near the scan_out pins.
for {set chain 0} {$chain < 8} {incr chain} {
  set tile [$block findInst u_tile_$chain]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$chain]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }

  # Into the tile, through both of its chains, and out
  set entry [$tile findITerm "scan_in\[0\]"]
  untie $entry
  $entry connect [lockup scan_lockup_in_$chain $previous $entry]

  set middle [$tile findITerm "scan_in\[1\]"]
  untie $middle
  $middle connect [net_of [$tile findITerm "scan_out\[0\]"] scan_tile_${chain}_0]

  set leave    [$tile findITerm "scan_out\[1\]"]
  set previous [lockup scan_lockup_out_$chain [net_of $leave scan_tile_${chain}_1] $leave]

  # Top flops from east to west
  foreach flop [lsort -integer -decreasing -index 0 $share($chain)] {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "scan_[$inst getId]_QN"]
  }

  # The last flop also drives logic, so the port gets a buffer of its own,
  # beside the port. Repair may buffer the way from the flop, not this cell.
  set port [$block findBTerm "scan_out\[$chain\]"]
  untie $port
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  set output [odb::dbNet_create $block scan_out_$chain]
  [$buffer findITerm Y] connect $output
  $port connect $output
  set pin_box [$port getBBox]
  $buffer setLocation [[$block getCoreArea] xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1

  utl::info FLW 903 "Scan chain $chain: both chains of [$tile getName], then [llength $share($chain)] top flops."
}

# The latches come after the grid, so they join the supplies here.
global_connect
