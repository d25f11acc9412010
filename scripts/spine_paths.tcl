# ============================================================================
# spine_paths.tcl : worst setup path of each spine path group
# ============================================================================

proc stop {text} {
  puts "PATHS-ERROR: $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set stage    $::env(STAGE)
set out_file $::env(OUT_FILE)

if {$stage ni {place final}} {
  stop "stage $stage is neither place nor final"
}
set inputs [concat $::env(LIB_FILES) $::env(DATABASE) $::env(SDC_FILE) $::env(GROUPS_FILE)]
if {$stage eq "final"} {
  lappend inputs $::env(SPEF_FILE)
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

source $::env(GROUPS_FILE)
if {![info exists spine_groups] || [dict size $spine_groups] == 0} {
  stop "$::env(GROUPS_FILE) defines no path group"
}
dict for {name group} $spine_groups {
  foreach key {from to estimate} {
    if {![dict exists $group $key] || [llength [dict get $group $key]] == 0} {
      stop "group $name has no $key in $::env(GROUPS_FILE)"
    }
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[$block getName] ne "kmte_cluster"} {
  stop "$::env(DATABASE) holds [$block getName], not kmte_cluster"
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The placed stage is timed as the flow times placement: ideal clocks and
# wires estimated from the placement. The final stage reads the extracted
# parasitics and the built tree.
if {$stage eq "place"} {
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced} {
    stop "$::env(DATABASE) holds $unplaced unplaced instances"
  }
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
} else {
  set channel [open $::env(SPEF_FILE)]
  set head [read $channel 2000]
  close $channel
  if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> design] || $design ne "kmte_cluster"} {
    stop "$::env(SPEF_FILE) is not a parasitics file of kmte_cluster"
  }
  read_spef $::env(SPEF_FILE)

  # The port budgets count from the clock at one register
  # (at_mean_arrival), which needs the built tree.
  set clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set parasitics $::env(SPEF_FILE)
}
if {[llength [get_clocks -quiet clk]] == 0} {
  stop "$::env(SDC_FILE) defines no clock clk"
}
set period [get_property [get_clocks clk] period]

# ----------------------------------------------------------------------------
# Worst path of each group
# ----------------------------------------------------------------------------
# The used share is the period less the slack. It holds the setup time,
# uncertainty and clock skew besides the data path, as the estimate does.
set rows {}
set reports {}
dict for {name group} $spine_groups {
  foreach side {from to} {
    set $side {}
    foreach pattern [dict get $group $side] {
      set pins [get_pins -quiet $pattern]
      if {[llength $pins] == 0} {
        stop "$name: $side pattern $pattern matches no pin"
      }
      lappend $side {*}$pins
    }
  }

  set path_ends [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $path_ends] == 0} {
    stop "$name: no constrained setup path from its start pins to its end pins"
  }
  set path_end [lindex $path_ends 0]
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack] || abs($slack) >= 1e6} {
    stop "$name: slack $slack is not the figure of a timed path"
  }
  set start   [get_full_name [get_property $path_end startpoint]]
  set end     [get_full_name [get_property $path_end endpoint]]
  set arrival [sta::time_sta_ui [$path_end data_arrival_time]]

  # Station at the far end, the start for the chain and the end otherwise
  set station -
  if {![regexp {^g_station\[(\d+)\]} $end -> station]} {
    regexp {^g_station\[(\d+)\]} $start -> station
  }

  lappend rows [format "%-6s %-15s %8.1f %8.1f %8.1f %7s  %-14s %s to %s" $stage $name $slack $arrival \
    [expr {$period - $slack}] $station [dict get $group estimate] $start $end]
  with_output_to_variable report {
    report_checks -path_delay max -from $from -to $to -format full_clock_expanded \
      -fields {fanout capacitance slew} -digits 1
  }
  if {![regexp {slack \((MET|VIOLATED)\)} $report]} {
    stop "$name: the full report of its worst path holds no slack"
  }
  lappend reports "$name ([llength $from] start pins, [llength $to] end pins)" $report
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set header [format "%-6s %-15s %8s %8s %8s %7s  %-14s %s" stage group slack arrival used station estimate \
  "worst path"]

file mkdir [file dirname $out_file]
set channel [open $out_file w]
puts $channel "Spine path groups of kmte_cluster, setup at the slow corner, $stage stage"
puts $channel ""
puts $channel [format "%-16s %s" "database" $::env(DATABASE)]
puts $channel [format "%-16s %s" "parasitics" $parasitics]
puts $channel [format "%-16s %s" "constraints" $::env(SDC_FILE)]
puts $channel [format "%-16s %s" "groups" $::env(GROUPS_FILE)]
puts $channel [format "%-16s %s" "libraries" [join [lmap lib $::env(LIB_FILES) {file tail $lib}]]]
puts $channel [format "%-16s %8.1f ps" "period" $period]
puts $channel ""
puts $channel $header
puts $channel [join $rows \n]
puts $channel ""
foreach {title report} $reports {
  puts $channel "Worst path of the $title"
  puts $channel $report
}
close $channel

set summary [open [file rootname $out_file].summary w]
puts $summary [join $rows \n]
close $summary
