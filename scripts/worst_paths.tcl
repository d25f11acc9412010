# ============================================================================
# worst_paths.tcl : worst paths of a routed level at one corner
# ============================================================================

proc stop {text} {
  puts "PATHS-ERROR: $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set level    $::env(LEVEL)
set corner   $::env(CORNER)
set check    $::env(CHECK)
set count    $::env(PATH_COUNT)
set out_file $::env(OUT_FILE)

if {$check ni {setup hold}} {
  stop "check $check is neither setup nor hold"
}
set delay [expr {$check eq "setup" ? "max" : "min"}]

foreach file [concat $::env(LIB_FILES) $::env(DATABASE) $::env(SPEF_FILE) $::env(SDC_FILE)] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}
set channel [open $::env(SPEF_FILE)]
set head [read $channel 2000]
close $channel
if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> design] || $design ne $level} {
  stop "$::env(SPEF_FILE) is not a parasitics file of $level"
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
if {[[ord::get_db_block] getName] ne $level} {
  stop "$::env(DATABASE) holds [[ord::get_db_block] getName], not $level"
}
read_spef $::env(SPEF_FILE)

# The port budgets count from the clock at one register (at_mean_arrival),
# which needs the built tree.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} {
  stop "$::env(SDC_FILE) defines no clock"
}

# ----------------------------------------------------------------------------
# Path figures
# ----------------------------------------------------------------------------
proc picoseconds {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Instance of a pin, empty for a port of the level
proc owner {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

# The launch clock is taken at the clock pin of the start instance, on the
# edge of its arc to the start pin: rise for a flop or a tile, fall for a
# negative latch.
proc launch_clock {path_end} {
  global delay
  set start [get_property $path_end startpoint]
  if {[owner $start] eq ""} {
    return {}
  }
  set instance [get_cells -of_objects $start]
  foreach clock_pin [get_pins -quiet -of_objects $instance -filter "is_clock==1"] {
    foreach edge [get_timing_edges -from $clock_pin -to $start] {
      set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
      set clock [get_property $path_end startpoint_clock]
      set edge_time [lindex [$clock waveform] [expr {$transition eq "rise" ? 0 : 1}]]
      set arrival [get_property $clock_pin arrival_${delay}_$transition]
      return [list $clock_pin $transition [expr {$arrival - [picoseconds $edge_time]}] $arrival]
    }
  }
  return {}
}

proc largest {items number} {
  return [lrange [lsort -real -decreasing -index 0 $items] 0 [expr {$number - 1}]]
}

# Returns the figures of one path as text, and its row for the summary:
# slack, stages, start and end point.
proc describe {title path_end} {
  global check
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]

  set cells {}
  set wires {}
  set instances {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous_arrival}]
      set instance [owner $pin]
      if {$instance ne "" && $instance eq [owner $previous]} {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        lappend cells [list $step "$instance ($master) [get_property $previous lib_pin_name] to [get_property $pin lib_pin_name]"]
        if {$instance ni $instances} {
          lappend instances $instance
        }
      } else {
        set net [get_full_name [get_nets -of_objects $pin]]
        lappend wires [list $step "$net to [get_full_name $pin]"]
      }
    }
    set previous $pin
    set previous_arrival $arrival
  }
  set cell_sum [tcl::mathop::+ 0 {*}[lmap item $cells {lindex $item 0}]]
  set wire_sum [tcl::mathop::+ 0 {*}[lmap item $wires {lindex $item 0}]]
  set first_arrival [get_property [lindex [get_property $path_end points] 0] arrival]

  set text "$title\n"
  append text [format "  %-16s %s" "start point" $start] \n
  append text [format "  %-16s %s" "end point" $end] \n
  set role [expr {[$path_end is_latch_check] ? "latch check" : [$path_end check_role]}]
  append text [format "  %-16s %8.1f ps  (%s, group %s)" "slack" $slack $role [$path_end path_group_name]] \n
  append text [format "  %-16s %8d" "stages" [llength $instances]] \n
  append text [format "  %-16s %8.1f ps" "data arrival" [picoseconds [$path_end data_arrival_time]]] \n
  append text [format "  %-16s %8.1f ps" "data required" [picoseconds [$path_end data_required_time]]] \n

  set capture [expr {[picoseconds [$path_end target_clk_arrival]] - [picoseconds [$path_end target_clk_time]]}]
  set launch [launch_clock $path_end]
  if {[llength $launch]} {
    lassign $launch clock_pin transition latency clock_arrival
    append text [format "  %-16s %8.1f ps  at %s (%s)" "launch clock" $latency [get_full_name $clock_pin] $transition] \n
    append text [format "  %-16s %8.1f ps" "launch arc" [expr {$first_arrival - $clock_arrival}]] \n
  } else {
    append text [format "  %-16s %8.1f ps  at input port %s" "launch" $first_arrival $start] \n
  }
  if {[$path_end is_output_delay]} {
    append text [format "  %-16s %8.1f ps  reference of the output delay" "capture clock" $capture] \n
  } else {
    append text [format "  %-16s %8.1f ps" "capture clock" $capture] \n
  }
  if {[llength $launch] && ![$path_end is_output_delay]} {
    append text [format "  %-16s %8.1f ps  capture minus launch" "clock skew" [expr {$capture - $latency}]] \n
  }
  append text [format "  %-16s %8.1f ps  credit" "CRPR" [expr {abs([picoseconds [$path_end crpr]])}]] \n
  set margin [expr {[$path_end is_output_delay] ? "output delay" : "library $check"}]
  append text [format "  %-16s %8.1f ps" $margin [picoseconds [$path_end margin]]] \n
  append text [format "  %-16s %8.1f ps  in %d arcs" "cell delay" $cell_sum [llength $cells]] \n
  append text [format "  %-16s %8.1f ps  in %d arcs" "wire delay" $wire_sum [llength $wires]] \n
  if {[llength $cells] == 0} {
    append text [format "  %-16s %s" "largest cells" none] \n
  }
  set label "largest cells"
  foreach item [largest $cells 3] {
    append text [format "  %-16s %8.1f ps  %s" $label {*}$item] \n
    set label ""
  }
  set label "largest wires"
  foreach item [largest $wires 3] {
    append text [format "  %-16s %8.1f ps  %s" $label {*}$item] \n
    set label ""
  }
  return [list [list $slack [llength $instances] $start $end] $text]
}

proc touches_lockup {path_end} {
  foreach pin [[$path_end path] pins] {
    if {[string match scan_lockup_* [get_full_name $pin]]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
set path_ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set path_ends [lrange $path_ends 0 [expr {$count - 1}]]
if {[llength $path_ends] == 0} {
  stop "no $check path found"
}
set lockups [get_cells -quiet scan_lockup_*]

file mkdir [file dirname $out_file]
set channel [open $out_file w]
puts $channel "Worst $check paths of $level, $corner corner"
puts $channel ""
puts $channel [format "%-16s %s" "database" $::env(DATABASE)]
puts $channel [format "%-16s %s" "parasitics" $::env(SPEF_FILE)]
puts $channel [format "%-16s %s" "constraints" $::env(SDC_FILE)]
puts $channel [format "%-16s %s" "libraries" [join [lmap lib $::env(LIB_FILES) {file tail $lib}]]]
# The timer gives the slack of a borrowing latch as -0.0, printed as zero.
set worst_slack [worst_slack -$delay]
if {abs($worst_slack) < 0.05} {
  set worst_slack 0.0
}
puts $channel [format "%-16s %8.1f ps" "worst slack" $worst_slack]
puts $channel [format "%-16s %8.1f ps" "total negative" [total_negative_slack -$delay]]
puts $channel [format "%-16s %8d" "lockup latches" [llength $lockups]]
puts $channel ""

set number 0
foreach path_end $path_ends {
  incr number
  set note [expr {[touches_lockup $path_end] ? ", through a lockup latch" : ""}]
  lassign [describe "Path $number$note" $path_end] row text
  puts $channel $text
  if {$number == 1} {
    set worst $row
    with_output_to_variable worst_report {
      report_checks -path_delay $delay -to [get_property $path_end endpoint] -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1
    }
  }
}

# ----------------------------------------------------------------------------
# Worst path without a lockup latch
# ----------------------------------------------------------------------------
# A lockup latch borrows time, so a path into one shows a slack of exactly
# zero and hides the worst functional path. The latches' arcs are disabled,
# which cuts every path through them, and the checks at their own inputs,
# which stay, are passed over.
if {[llength $lockups]} {
  set_disable_timing $lockups
}
set functional {}
set path_ends [find_timing_paths -path_delay $delay -group_path_count [expr {$count + 2 * [llength $lockups]}] \
  -endpoint_path_count 1 -sort_by_slack]
foreach path_end $path_ends {
  if {![touches_lockup $path_end]} {
    lassign [describe "Worst path without a lockup latch" $path_end] functional text
    if {$functional eq $worst} {
      puts $channel "Worst path without a lockup latch: path 1\n"
    } else {
      puts $channel $text
      with_output_to_variable functional_report {
        report_checks -path_delay $delay -to [get_property $path_end endpoint] -format full_clock_expanded \
          -fields {fanout capacitance slew} -digits 1
      }
    }
    break
  }
}
if {[llength $functional] == 0} {
  stop "no $check path without a lockup latch found"
}

# ----------------------------------------------------------------------------
# Full reports
# ----------------------------------------------------------------------------
puts $channel "Worst path in full"
puts $channel $worst_report
if {$functional ne $worst} {
  puts $channel "Worst path without a lockup latch in full"
  puts $channel $functional_report
}
close $channel

set summary [open [file rootname $out_file].summary w]
puts $summary [format "%-13s %-6s %-6s %9.1f %7d %9.1f %7d  %s" $level $corner $check \
  [lindex $worst 0] [lindex $worst 1] [lindex $functional 0] [lindex $functional 1] \
  "[lindex $functional 2] to [lindex $functional 3]"]
close $summary
