# ============================================================================
# hold_classes.tcl : hold buffers of the top by the path served
# ============================================================================

proc stop {text} {
  puts "HOLD-ERROR: $text"
  exit 1
}

foreach name {DATABASE} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
if {![file readable $::env(DATABASE)]} {
  stop "missing input $::env(DATABASE)"
}

proc is_hold_name {name} {
  return [string match hold* $name]
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

# ----------------------------------------------------------------------------
# Names of one stage database
# ----------------------------------------------------------------------------
# Only one database can be read in a session, so each stage database is read
# in a session of its own that lists its hold buffers. The last line holds the
# count, so a list that was cut short is found.
if {[info exists ::env(NAMES_FILE)]} {
  read_db $::env(DATABASE)
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_hold_name [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  file mkdir [file dirname $::env(NAMES_FILE)]
  set channel [open $::env(NAMES_FILE) w]
  puts $channel "database $::env(DATABASE)"
  foreach name [lsort $names] {
    puts $channel $name
  }
  puts $channel "count [llength $names]"
  close $channel
  puts "[llength $names] hold buffers in $::env(DATABASE)"
  exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {LIB_FILES SPEF_FILE SDC_FILE STAGE_NAMES OUT_FILE CORNER} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set out_file    $::env(OUT_FILE)
set corner      $::env(CORNER)
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 20}]

foreach file [concat $::env(LIB_FILES) $::env(SPEF_FILE) $::env(SDC_FILE)] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

# Stages in flow order, each as STAGE=FILE
set stages {}
foreach item $::env(STAGE_NAMES) {
  if {![regexp {^([^=]+)=(.+)$} $item -> stage file]} {
    stop "stage entry $item is not STAGE=FILE"
  }
  if {![file readable $file]} {
    stop "missing name list $file of stage $stage"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {![regexp {^database (.+)$} [lindex $lines 0] -> stage_database(${stage})] ||
      ![regexp {^count (\d+)$} [lindex $lines end] -> listed] ||
      $listed != [llength $lines] - 2} {
    stop "name list $file of stage $stage is incomplete"
  }
  set members($stage) [dict create]
  foreach name [lrange $lines 1 end-1] {
    dict set members($stage) $name 1
  }
  lappend stages $stage
}
if {[llength $stages] == 0} {
  stop "no stage name list given"
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[$block getName] ne "kmte_cluster"} {
  stop "$::env(DATABASE) holds [$block getName], not kmte_cluster"
}

set channel [open $::env(SPEF_FILE)]
set head [read $channel 2000]
close $channel
if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> design] || $design ne "kmte_cluster"} {
  stop "$::env(SPEF_FILE) is not a parasitics file of kmte_cluster"
}
read_spef $::env(SPEF_FILE)

# The tile budgets count from the clock at one register (at_mean_arrival),
# which needs the built tree.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Netlist walk
# ----------------------------------------------------------------------------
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

proc input_iterm {inst} {
  return [lindex [signal_iterms $inst INPUT] 0]
}

proc output_net {inst} {
  set iterm [lindex [signal_iterms $inst OUTPUT] 0]
  if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [$iterm getNet]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc sequential_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    return flop
  }
  if {[regexp {^(DLL|DHL)} $master]} {
    return [expr {[string match scan_lockup_* [$inst getName]] ? "lockup" : "latch"}]
  }
  return ""
}

# Kind of a driving terminal: an input port, a tile output, a register
# output or a gate. Returns {kind name instance}.
proc driver_kind {terminal} {
  lassign $terminal type object
  if {$type eq "port"} {
    return [list port [$object getName] ""]
  }
  set inst [$object getInst]
  set pin [[$object getMTerm] getName]
  set name "[plain [$inst getName]]/$pin"
  if {[[$inst getMaster] isBlock]} {
    return [list [expr {[string match scan_out* $pin] ? "tile_scan_out" : "tile_out"}] $name $inst]
  }
  set kind [sequential_kind $inst]
  if {$kind ne ""} {
    return [list $kind $name $inst]
  }
  return [list gate $name $inst]
}

# Kind of a load terminal, as for drivers
proc load_kind {terminal} {
  lassign $terminal type object
  if {$type eq "port"} {
    return [list port_out [$object getName] ""]
  }
  set inst [$object getInst]
  set pin [[$object getMTerm] getName]
  set name "[plain [$inst getName]]/$pin"
  if {[[$inst getMaster] isBlock]} {
    return [list [expr {[string match scan_in* $pin] ? "scan_in" : "tile_in"}] $name $inst]
  }
  set kind [sequential_kind $inst]
  if {$kind eq "flop"} {
    switch -- $pin {
      D       {return [list d $name $inst]}
      SI      {return [list scan_in $name $inst]}
      SE      {return [list scan_enable $name $inst]}
      default {return [list async $name $inst]}
    }
  }
  if {$kind eq "lockup" && $pin eq "D"} {
    return [list scan_in $name $inst]
  }
  if {$kind ne ""} {
    return [list d $name $inst]
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [list gate_enable $name $inst]
  }
  return [list gate $name $inst]
}

# Driver of a net, through buffers, as {port BTERM} or {pin ITERM}
proc trace_up {net} {
  for {set depth 0} {$depth < 256} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![is_buffer [$inst getMaster]]} {
      return [list pin $driver]
    }
    set net [[input_iterm $inst] getNet]
  }
  return {}
}

# Loads of a net, through buffers
proc trace_down {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer [$inst getMaster]]} {
        set next [output_net $inst]
        if {$next ne ""} {
          lappend pending $next
        }
      } else {
        lappend loads [list pin $iterm]
      }
    }
  }
  return $loads
}

# Kind of a timing path's start or end point, for a chain that meets a gate
proc point_kind {pin role} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} {
    set port [$::block findBTerm [get_full_name $pin]]
    if {$port eq "" || $port eq "NULL"} {
      stop "no terminal found for path point [get_full_name $pin]"
    }
    return [expr {$role eq "start" ? [driver_kind [list port $port]] : [load_kind [list port $port]]}]
  }
  if {$role eq "start"} {
    set db_inst [$iterm getInst]
    set kind [sequential_kind $db_inst]
    if {$kind ne ""} {
      return [list $kind "[plain [$db_inst getName]]/[[$iterm getMTerm] getName]" $db_inst]
    }
    return [driver_kind [list pin $iterm]]
  }
  return [load_kind [list pin $iterm]]
}

# Delay of the hold buffers on a path, cells only, so that the slack less
# this delay tells roughly what the path had without them.
proc hold_delay {path_end} {
  set sum 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set inst [get_cells -quiet -of_objects $pin]
      if {[llength $inst] && [is_hold_name [get_full_name $inst]] &&
          [get_full_name [get_cells -quiet -of_objects $previous]] eq [get_full_name $inst]} {
        set sum [expr {$sum + $arrival - $previous_arrival}]
      }
    }
    set previous $pin
    set previous_arrival $arrival
  }
  return $sum
}

proc clock_pin {inst} {
  set name [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]
  return [$inst findITerm $name]
}

proc unit_of {name} {
  return [lindex [split $name .] 0]
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
set classes {scan_link in_data other_input tile_to_station station_to_tile register other}
array set class_title {
  scan_link       "scan link"
  in_data         "in_data into ingress"
  other_input     "other input port"
  tile_to_station "tile pin to station"
  station_to_tile "station to tile pin"
  register        "register to register"
  other           "other"
}

proc class_of {start loads} {
  set start_kind [lindex $start 0]
  set load_kinds [lsort -unique [lmap load $loads {lindex $load 0}]]
  if {$start_kind in {flop lockup latch tile_scan_out} && $load_kinds eq "scan_in"} {
    return scan_link
  }
  if {$start_kind eq "port"} {
    return [expr {[string match in_data* [lindex $start 1]] ? "in_data" : "other_input"}]
  }
  if {$start_kind eq "tile_out"} {
    return tile_to_station
  }
  if {"tile_in" in $load_kinds} {
    return station_to_tile
  }
  if {$start_kind in {flop lockup latch} && $load_kinds eq "d"} {
    return register
  }
  return other
}

set hold_insts {}
set unclassed {}
foreach inst [$block getInsts] {
  if {[is_hold_name [$inst getName]]} {
    if {[is_buffer [$inst getMaster]]} {
      lappend hold_insts $inst
    } else {
      lappend unclassed "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
}
set hold_count [expr {[llength $hold_insts] + [llength $unclassed]}]
if {$hold_count == 0} {
  stop "$::env(DATABASE) holds no hold buffer"
}
if {[info exists ::env(HOLD_EXPECTED)] && $::env(HOLD_EXPECTED) ne "" && $::env(HOLD_EXPECTED) != $hold_count} {
  stop "$::env(DATABASE) holds $hold_count hold buffers, $::env(HOLD_EXPECTED) expected"
}

set records {}
foreach class $classes {
  set count($class) 0
}
foreach inst $hold_insts {
  set name [$inst getName]
  set in_pin [sta::db_to_sta_pin [input_iterm $inst]]

  # Stage that added the buffer
  set first ""
  set gap 0
  foreach stage $stages {
    if {[dict exists $members($stage) $name]} {
      if {$first eq ""} {
        set first $stage
      }
    } elseif {$first ne ""} {
      set gap 1
    }
  }

  set driver [trace_up [[input_iterm $inst] getNet]]
  set start [expr {[llength $driver] ? [driver_kind $driver] : [list none "" ""]}]
  set loads {}
  foreach load [trace_down [output_net $inst]] {
    lappend loads [load_kind $load]
  }

  # A chain that meets a gate at either end is taken through to the start or
  # end point of the worst hold path through the buffer.
  set by_path 0
  set path_ends [find_timing_paths -path_delay min -through $in_pin -group_path_count 1]
  set bare ""
  set crpr ""
  if {[llength $path_ends]} {
    set path_end [lindex $path_ends 0]
    set bare [expr {[get_property $path_end slack] - [hold_delay $path_end]}]
    set crpr [expr {abs([sta::time_sta_ui [$path_end crpr]])}]
  }
  if {[lindex $start 0] in {gate none} || [lsearch -index 0 $loads gate] >= 0} {
    if {[llength $path_ends]} {
      set by_path 1
      set path_end [lindex $path_ends 0]
      if {[lindex $start 0] in {gate none}} {
        set start [point_kind [get_property $path_end startpoint] start]
      }
      if {[lsearch -index 0 $loads gate] >= 0} {
        set loads [lsearch -all -inline -not -index 0 $loads gate]
        lappend loads [point_kind [get_property $path_end endpoint] end]
      }
    } else {
      set start [list untimed [lindex $start 1] ""]
    }
  }

  set class [class_of $start $loads]
  incr count($class)
  set slack [get_property $in_pin slack_min]
  lappend records [dict create name $name master [[$inst getMaster] getName] stage $first gap $gap \
    class $class start $start loads $loads by_path $by_path slack $slack bare $bare crpr $crpr]
}

# ----------------------------------------------------------------------------
# Checks of the sums
# ----------------------------------------------------------------------------
set faults {}
set classed [tcl::mathop::+ {*}[lmap class $classes {set count($class)}]]
if {$classed != $hold_count} {
  lappend faults "classes hold $classed of $hold_count hold buffers"
  foreach item $unclassed {
    lappend faults "not a buffer: $item"
  }
}
set last_stage [lindex $stages end]
set database_names [lsort [lmap inst $hold_insts {$inst getName}]]
if {$database_names ne [lsort [dict keys $members($last_stage)]]} {
  lappend faults "the hold buffers of stage $last_stage ($stage_database($last_stage)) are not those of $::env(DATABASE)"
}
set no_stage [lmap record $records {expr {[dict get $record stage] eq "" ? [dict get $record name] : [continue]}}]
if {[llength $no_stage]} {
  lappend faults "[llength $no_stage] hold buffers are in no stage database, for example [lindex $no_stage 0]"
}

# ----------------------------------------------------------------------------
# Scan links and clock leaves
# ----------------------------------------------------------------------------
# A link is one register output and one scan input that it reaches, however
# many buffers lie between. The tree difference is capture minus launch at
# the early arrivals of both clock pins. The check skew is the late capture
# arrival minus the early launch arrival, less the reconvergence credit,
# which is what the hold check of the link sees.
proc element_kind {inst} {
  return [expr {[[$inst getMaster] isBlock] ? "tile" : [sequential_kind $inst]}]
}

set links [dict create]
set link_pins [dict create]
foreach record $records {
  if {[dict get $record class] ne "scan_link"} {
    continue
  }
  set launch [lindex [dict get $record start] 2]
  foreach load [dict get $record loads] {
    set capture [lindex $load 2]
    set key "[lindex [dict get $record start] 1] [lindex $load 1]"
    dict lappend links $key [dict get $record name]
    if {[dict exists $link_pins $key]} {
      continue
    }
    dict set link_pins $key [list [clock_pin $launch] [clock_pin $capture] [dict get $record crpr] \
      "[element_kind $launch] to [element_kind $capture]"]
  }
}

set groups {}
dict for {key pins} $link_pins {
  lassign $pins launch_pin capture_pin crpr pair
  if {$launch_pin eq "NULL" || $capture_pin eq "NULL" || [$launch_pin getNet] eq "NULL" || [$capture_pin getNet] eq "NULL"} {
    lappend faults "scan link $key has a register without a clock pin net"
    continue
  }
  set leaf [expr {[$launch_pin getNet] eq [$capture_pin getNet] ? "same leaf" : "other leaf"}]
  set launch_arrival [get_property [sta::db_to_sta_pin $launch_pin] arrival_min_rise]
  set capture_early [get_property [sta::db_to_sta_pin $capture_pin] arrival_min_rise]
  set capture_late [get_property [sta::db_to_sta_pin $capture_pin] arrival_max_rise]
  foreach group [list $leaf "$leaf, $pair"] {
    if {$group ni $groups} {
      lappend groups $group
      set link_count($group) 0
      set link_buffers($group) 0
      set tree_differences($group) {}
      set check_skews($group) {}
    }
    incr link_count($group)
    incr link_buffers($group) [llength [dict get $links $key]]
    lappend tree_differences($group) [expr {$capture_early - $launch_arrival}]
    if {$crpr ne ""} {
      lappend check_skews($group) [expr {$capture_late - $launch_arrival - $crpr}]
    }
  }
}

proc spread {values} {
  if {[llength $values] == 0} {
    return [format "%8s %8s %8s" - - -]
  }
  set values [lsort -real $values]
  set middle [lindex $values [expr {[llength $values] / 2}]]
  return [format "%8.1f %8.1f %8.1f" [lindex $values 0] $middle [lindex $values end]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
file mkdir [file dirname $out_file]
set channel [open $out_file w]
puts $channel "Hold buffers of kmte_cluster by the path they serve, $corner corner"
puts $channel ""
puts $channel [format "%-16s %s" "database" $::env(DATABASE)]
puts $channel [format "%-16s %s" "parasitics" $::env(SPEF_FILE)]
puts $channel [format "%-16s %s" "constraints" $::env(SDC_FILE)]
puts $channel [format "%-16s %s" "libraries" [join [lmap lib $::env(LIB_FILES) {file tail $lib}]]]
foreach stage $stages {
  puts $channel [format "%-16s %s" "stage $stage" $stage_database($stage)]
}
puts $channel [format "%-16s %8d" "hold buffers" $hold_count]
puts $channel ""

# Classes by stage
puts $channel "Classes by the stage that added them"
set header [format "%-22s" class]
foreach stage $stages {
  append header [format " %12s" $stage]
}
append header [format " %12s %8s" none total]
puts $channel $header
foreach class [concat $classes total] {
  set row [format "%-22s" [expr {$class eq "total" ? "total" : $class_title($class)}]]
  foreach stage [concat $stages {{}}] {
    set number 0
    foreach record $records {
      if {[dict get $record stage] eq $stage && ($class eq "total" || [dict get $record class] eq $class)} {
        incr number
      }
    }
    append row [format " %12d" $number]
  }
  set total [expr {$class eq "total" ? $classed : $count($class)}]
  append row [format " %8d" $total]
  puts $channel $row
}
set gaps 0
foreach record $records {
  incr gaps [dict get $record gap]
}
puts $channel [format "%-22s %d" "missing from a later stage" $gaps]
puts $channel ""

# Details of each class
puts $channel "Starts, ends and slack of each class (slack at the buffer input, ps)"
foreach class $classes {
  set members_of_class [lmap record $records {expr {[dict get $record class] eq $class ? $record : [continue]}}]
  if {[llength $members_of_class] == 0} {
    continue
  }
  set slacks [lmap record $members_of_class {dict get $record slack}]
  set by_path [llength [lmap record $members_of_class {expr {[dict get $record by_path] ? 1 : [continue]}}]]
  puts $channel [format "%s: %d buffers, %d taken to a path end through a gate" $class_title($class) [llength $members_of_class] $by_path]
  puts $channel [format "  %-28s %s" "slack min, median, max" [spread $slacks]]
  set bares [lmap record $members_of_class {expr {[dict get $record bare] eq "" ? [continue] : [dict get $record bare]}}]
  set below_zero [llength [lmap value $bares {expr {$value < 0 ? 1 : [continue]}}]]
  set below_margin [llength [lmap value $bares {expr {$value >= 0 && $value < $hold_margin ? 1 : [continue]}}]]
  puts $channel [format "  %-28s %s" "without hold cells" [spread $bares]]
  puts $channel [format "  %-28s %d below 0, %d from 0 to %g, %d above, %d untimed" "  paths without hold cells" \
    $below_zero $below_margin $hold_margin [expr {[llength $bares] - $below_zero - $below_margin}] \
    [expr {[llength $members_of_class] - [llength $bares]}]]

  set starts [dict create]
  set ends [dict create]
  set start_units [dict create]
  set end_units [dict create]
  set masters [dict create]
  foreach record $members_of_class {
    set start [dict get $record start]
    set start_name [lindex $start 1]
    if {[lindex $start 0] eq "port"} {
      regsub {\[\d+\]$} $start_name {[*]} start_name
      dict incr start_units "port $start_name"
    } elseif {[lindex $start 0] in {tile_out tile_scan_out}} {
      regsub {^u_tile_\d+/} $start_name {u_tile_*/} start_name
      regsub {\[\d+\]$} $start_name {[*]} start_name
      dict incr start_units $start_name
    } else {
      dict incr start_units [unit_of $start_name]
    }
    dict incr starts [lindex $start 0]
    dict incr masters [regsub {_ASAP7.*} [dict get $record master] {}]
    foreach kind [lsort -unique [lmap load [dict get $record loads] {lindex $load 0}]] {
      dict incr ends $kind
    }
    foreach load [dict get $record loads] {
      set load_name [lindex $load 1]
      if {[lindex $load 0] in {tile_in scan_in} && [string match u_tile_* $load_name]} {
        regsub {^u_tile_\d+/} $load_name {u_tile_*/} load_name
        regsub {\[\d+\]$} $load_name {[*]} load_name
        dict incr end_units $load_name
      } elseif {[lindex $load 0] eq "port_out"} {
        dict incr end_units "port [regsub {\[\d+\]$} $load_name {[*]}]"
      } else {
        dict incr end_units "[unit_of $load_name] ([lindex $load 0])"
      }
    }
  }
  foreach {label items} [list "start kinds" $starts "end kinds" $ends "start units" $start_units \
                              "end units" $end_units "masters" $masters] {
    set items [lsort -integer -decreasing -stride 2 -index 1 $items]
    set text [join [lmap {key value} [lrange $items 0 15] {format "%s %d" $key $value}] ", "]
    if {[llength $items] > 32} {
      append text ", and [expr {[llength $items] / 2 - 16}] more"
    }
    puts $channel [format "  %-28s %s" $label $text]
  }
  puts $channel ""
}

# Scan links
puts $channel "Scan links by clock leaf net at the two clock pins (ps)"
puts $channel [format "%-30s %7s %8s  %-26s  %s" "" links buffers "tree min, median, max" "check skew min, median, max"]
foreach group [lsort $groups] {
  puts $channel [format "%-30s %7d %8d  %s  %s" $group $link_count($group) $link_buffers($group) \
    [spread $tree_differences($group)] [spread $check_skews($group)]]
}
puts $channel ""

# Example paths
puts $channel "Worst and median hold path through a buffer of each class"
foreach class $classes {
  set members_of_class [lsort -real -index 1 [lmap record $records {
    expr {[dict get $record class] eq $class ? [list [dict get $record name] [dict get $record slack]] : [continue]}}]]
  if {[llength $members_of_class] == 0} {
    continue
  }
  set picks [lsort -unique [list 0 [expr {[llength $members_of_class] / 2}]]]
  foreach pick $picks {
    set name [lindex $members_of_class $pick 0]
    puts $channel "$class_title($class): $name, slack [format %.1f [lindex $members_of_class $pick 1]] ps"
    with_output_to_variable text {
      report_checks -path_delay min -through [get_pins -of_objects [get_cells $name] -filter "direction==input"] \
        -format full_clock_expanded -fields {fanout} -digits 1
    }
    puts $channel $text
  }
}
close $channel

# Every buffer, one a line
set channel [open [file rootname $out_file].tsv w]
puts $channel [join {name master stage class start_kind start loads slack bare_slack} \t]
foreach record $records {
  set start [dict get $record start]
  set loads [join [lmap load [dict get $record loads] {format "%s:%s" [lindex $load 0] [lindex $load 1]}] " "]
  puts $channel [join [list [dict get $record name] [dict get $record master] [dict get $record stage] \
    [dict get $record class] [lindex $start 0] [lindex $start 1] $loads [format %.1f [dict get $record slack]] \
    [expr {[dict get $record bare] eq "" ? "-" : [format %.1f [dict get $record bare]]}]] \t]
}
close $channel

if {[llength $faults]} {
  foreach fault $faults {
    puts "HOLD-ERROR: $fault"
  }
  exit 1
}
puts "hold_classes: $hold_count hold buffers in [llength $classes] classes, $out_file"
