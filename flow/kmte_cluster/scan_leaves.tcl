# ============================================================================
# scan_leaves.tcl : top flops of each chain ordered by clock leaf
# ============================================================================

# The chains are stitched after global placement, before the tree exists,
# so nearly every link joined flops on two different leaves (5,683 of 5,694
# in release 1.0), and hold repair padded those links against the skew
# between the leaves. Once the tree is built, the top flops of each chain are
# ordered again: leaf by leaf from east to west, and nearest first within a
# leaf, so that most links join flops of one leaf. The tile and lockup latch
# ends of each chain stay as they are.
set block [ord::get_db_block]

# Scan inputs and the scan_out port behind a net, through buffers and pairs
# of inverters, clock inverters among them, that placement repair put on a
# link. Each is given with the pin or port where its way leaves the net, and
# the count of inversions.
proc scan_ends {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list si $iterm $iterm $inverted]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set next [output_net $inst]
      if {$next eq "NULL"} continue
      foreach end [scan_ends $next [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]] {
        lappend found [list [lindex $end 0] [lindex $end 1] $iterm [lindex $end 3]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      lappend found [list port $bterm $bterm $inverted]
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_net {inst} {
  set iterm [$inst findITerm CLK]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc chain_length {head flops} {
  lassign [$head getLocation] x y
  set length 0
  foreach flop $flops {
    lassign [$flop getLocation] next_x next_y
    set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  return $length
}

set relinked 0
set shared_before 0
set shared_after 0
set length_before 0
set length_after 0
for {set chain 0} {$chain < 8} {incr chain} {
  set latch [$block findInst scan_lockup_out_$chain]
  set port  [$block findBTerm "scan_out\[$chain\]"]
  if {$latch eq "NULL" || $port eq "NULL"} {
    error "scan_leaves.tcl: chain $chain has no lockup latch or scan_out port"
  }

  # Flops of the chain, in their present order
  set head [output_net $latch]
  set net  $head
  set flops {}
  while {1} {
    set ends [scan_ends $net]
    if {[llength $ends] != 1} {
      error "scan_leaves.tcl: chain $chain has [llength $ends] scan ends behind [$net getName]"
    }
    lassign [lindex $ends 0] kind pin hop inverted
    if {$inverted} {
      error "scan_leaves.tcl: chain $chain inverts behind [$net getName]"
    }
    if {$kind eq "port"} {
      if {[$pin getName] ne "scan_out\[$chain\]"} {
        error "scan_leaves.tcl: chain $chain ends at [$pin getName]"
      }
      break
    }
    set flop [$pin getInst]
    lappend flops $flop
    set net [output_net $flop]
    if {[llength $flops] > 10000} {
      error "scan_leaves.tcl: chain $chain does not end"
    }
  }
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[clock_net [lindex $flops $index]] eq [clock_net [lindex $flops $index-1]]} {
      incr shared_before
    }
  }

  # Leaves from east to west by their flops' mean x. Within a leaf each next
  # flop is the nearest to the last one, from the end of the leaf before. The
  # last flop stays last, because the way from it to the port can share
  # buffers with functional loads.
  set last_flop [lindex $flops end]
  set by_leaf [dict create]
  foreach flop [lrange $flops 0 end-1] {
    dict lappend by_leaf [[clock_net $flop] getName] $flop
  }
  set groups {}
  dict for {leaf members} $by_leaf {
    set sum 0
    foreach flop $members {
      set sum [expr {$sum + [lindex [$flop getLocation] 0]}]
    }
    lappend groups [list [expr {$sum / double([llength $members])}] $members]
  }
  lassign [$latch getLocation] at_x at_y
  set order {}
  foreach group [lsort -real -decreasing -index 0 $groups] {
    set left [lindex $group 1]
    while {[llength $left]} {
      set best 0
      set best_distance 1e30
      set index 0
      foreach flop $left {
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      set flop [lindex $left $best]
      lappend order $flop
      lassign [$flop getLocation] at_x at_y
      set left [lreplace $left $best $best]
    }
  }

  lappend order $last_flop
  set length_before [expr {$length_before + [chain_length $latch $flops]}]
  set length_after  [expr {$length_after + [chain_length $latch $order]}]

  # Links again
  set previous $head
  foreach flop $order {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [output_net $flop]
    incr relinked
  }
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[clock_net [lindex $order $index]] eq [clock_net [lindex $order $index-1]]} {
      incr shared_after
    }
  }
}
# Buffers and inverters that fed only an old link
set removed 1
set buffers 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set net [output_net $inst]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      incr buffers
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
utl::info FLW 960 [format "Scan chains by clock leaf: %d flops linked again, links on one leaf %d before and %d after, links %.0f um before and %.0f um after, %d buffers of old links removed." \
  $relinked $shared_before $shared_after [expr {$length_before / double($dbu)}] [expr {$length_after / double($dbu)}] $buffers]
estimate_parasitics -placement
