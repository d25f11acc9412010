# ============================================================================
# scan_stitch.tcl : stitch scan chains by placed location
# ============================================================================

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Net on a pin, made when the pin has none
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Scan flops, west to east, one share for each chain
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[center $inst] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set share [expr {([llength $flops] + $chain_count - 1) / $chain_count}]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Each share is cut into an even number of columns that the chain runs down
# and up in turn, so it starts and ends at the north edge with the scan pins.
set columns 8
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
  set per_column [expr {([llength $members] + $columns - 1) / $columns}]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $members [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    if {$column % 2 == 0} {
      set part [lsort -integer -decreasing -index 1 $part]
    } else {
      set part [lsort -integer -index 1 $part]
    }
    lappend ordered {*}[lmap flop $part { lindex $flop 2 }]
  }

  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN]]
  }

  # The tie cell that holds scan_out low in the RTL goes.
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous

  utl::info FLW 902 "Scan chain $chain: [llength $ordered] flops from [$scan_in getName] to [$scan_out getName]."
}
