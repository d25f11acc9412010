# ============================================================================
# flat_timing.tcl : cluster timed flat through its routed tiles
# ============================================================================

proc stop {text} {
  puts "FLAT-ERROR: $text"
  exit 1
}

proc require_files {args} {
  foreach file $args {
    if {![file readable $file]} {
      stop "missing input $file"
    }
  }
}

proc require_spef {file design} {
  set channel [open $file]
  set head [read $channel 2000]
  close $channel
  if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> found] || $found ne $design} {
    stop "$file is not a parasitics file of $design"
  }
}

# ----------------------------------------------------------------------------
# Netlist of one level
# ----------------------------------------------------------------------------
# The scan outputs stay in this netlist. Cells without a signal pin (taps,
# fill and decaps) have no timing view and leave it.
if {[info exists ::env(NETLIST)]} {
  require_files $::env(DATABASE)
  read_db $::env(DATABASE)
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}
      }]
      if {[llength $signals] == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(NETLIST)
  exit
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set out_dir        $::env(OUT_DIR)
set corner         $::env(CORNER)
set tile_spef      $::env(TILE_SPEF)
set top_spef       $::env(TOP_SPEF)
set instances      {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}
set memory_masters {fakeram7_256x32 fakeregfile_128x64}
file mkdir $out_dir

require_files {*}$::env(LIB_FILES) $::env(TILE_NETLIST) $::env(CLUSTER_NETLIST) \
  $tile_spef $::env(SDC_FILE)
require_spef $tile_spef kmte_tile
if {$top_spef ne "none"} {
  require_files $top_spef
  require_spef $top_spef kmte_cluster
}
if {[info exists ::env(TILE_SDC)]} {
  require_files $::env(TILE_SDC)
}

set figures [open $out_dir/figures.csv w]
puts $figures "name,value"
puts $figures "corner,$corner"
puts $figures "mode,$::env(MODE)"
puts $figures "tile_netlist,$::env(TILE_NETLIST)"
puts $figures "cluster_netlist,$::env(CLUSTER_NETLIST)"
puts $figures "tile_spef,$tile_spef"
puts $figures "top_spef,$top_spef"
puts $figures "sdc,$::env(SDC_FILE)"

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(CLUSTER_NETLIST)

# Without this flag at_mean_arrival leaves out the reference register, and
# every port budget would count from the ideal clock edge.
set clock_tree_built 1

# ----------------------------------------------------------------------------
# Tile on its own constraints
# ----------------------------------------------------------------------------
# The port budgets of the tile constraints count from the clock at one tile
# register (at_mean_arrival). Each port is timed here at the first cell behind
# it, so that the flat figures below can be set against the same pins and the
# same register.
set tile_ports {}
if {[info exists ::env(TILE_SDC)]} {
  if {![link_design -no_black_boxes kmte_tile]} {
    stop "kmte_tile does not link from the libraries read"
  }
  read_spef $tile_spef
  read_sdc $::env(TILE_SDC)
  set_propagated_clock [all_clocks]
  if {[info commands at_mean_arrival] eq ""} {
    stop "the tile constraints do not load at_mean_arrival"
  }
  set outside [at_mean_arrival clk]
  if {[lsearch $outside -reference_pin] < 0} {
    stop "the tile constraints have no reference register ($outside)"
  }
  set reference     [lindex $outside [lsearch $outside -reference_pin]+1]
  set tile_ref_name [get_full_name $reference]
  set tile_ref_late  [get_property $reference arrival_max_rise]
  set tile_ref_early [get_property $reference arrival_min_rise]
  puts $figures "tile_reference,$tile_ref_name"
  puts $figures "tile_setup_wns,[worst_slack -max]"
  puts $figures "tile_hold_wns,[worst_slack -min]"
  write_sdc $out_dir/tile_constraints.sdc

  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} {
      continue
    }
    set direction [get_property $port direction]
    set pins [get_pins -of_objects [get_nets -of_objects $port]]
    if {[llength $pins] == 0} {
      lappend tile_ports [list $name $direction - - -]
    }
    foreach pin $pins {
      if {$direction eq "input" && [get_property $pin direction] eq "input"} {
        lappend tile_ports [list $name $direction [get_full_name $pin] \
                              [get_property $pin arrival_max] [get_property $pin arrival_min]]
      } elseif {$direction eq "output" && [get_property $pin direction] eq "output"} {
        lappend tile_ports [list $name $direction [get_full_name $pin] \
                              [get_property $pin required_max] [get_property $pin required_min]]
      }
    }
  }
  if {[llength $tile_ports] == 0} {
    stop "kmte_tile has no ports"
  }
}

# ----------------------------------------------------------------------------
# Flat cluster
# ----------------------------------------------------------------------------
if {![link_design -no_black_boxes kmte_cluster]} {
  stop "kmte_cluster does not link from the tile netlist and the libraries read"
}
set tile_cells [llength [get_cells u_tile_0/*]]
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "kmte_tile"} {
    stop "$instance is not an instance of kmte_tile"
  }
  set cells [llength [get_cells $instance/*]]
  if {$cells == 0 || $cells != $tile_cells} {
    stop "$instance holds $cells cells, u_tile_0 holds $tile_cells"
  }
}
puts $figures "cells,[llength [get_cells -hier *]]"
puts $figures "tile_cells,$tile_cells"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {$top_spef ne "none"} {
  read_spef $top_spef
}
foreach instance $instances {
  read_spef -path $instance $tile_spef
}

# Drivers without parasitics are counted per file. A driver whose net has no
# load (an unused carry output) has nothing to time and is left out.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set report [open $out_dir/annotation.rpt w]
puts $report $annotation
close $report
set section ""
foreach owner [concat top $instances] {
  set missing($owner) 0
  set partial($owner) 0
}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found \d+ unannotated} $name]} {
    set section missing
  } elseif {[regexp {^Found \d+ partially unannotated} $name]} {
    set section partial
  } elseif {$name ne ""} {
    if {$section eq ""} {
      stop "unexpected line in the annotation report: $line"
    }

    # A driving pin is one of its own net's pins, a driving port is not.
    set driver [get_pins -quiet $name]
    set others -1
    if {[llength $driver] == 0} {
      set driver [get_ports -quiet $name]
      set others 0
    }
    if {[llength $driver] != 1} {
      stop "annotation report names no single pin or port: $line"
    }
    incr others [llength [get_pins -quiet -of_objects [get_nets -of_objects $driver]]]
    if {$others <= 0} {
      continue
    }
    set owner top
    regexp {^(u_tile_\d)/} $name -> owner
    incr ${section}($owner)
  }
}
if {$section eq ""} {
  stop "the annotation report has no counts"
}
foreach owner [concat top $instances] {
  puts $figures "unannotated_$owner,$missing($owner)"
  puts $figures "partially_annotated_$owner,$partial($owner)"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc $::env(SDC_FILE)

# The cluster constraints hold no memory, so the 10% derate that the tile
# constraints give the typical-only memory views is set here again.
set memory_cells [lmap memory $memory_masters { string cat */ $memory }]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late  -cell_delay 1.10 $memory_cells

set_propagated_clock [all_clocks]
write_sdc $out_dir/cluster_constraints.sdc

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
foreach {side delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  puts $figures "${side}_wns,[worst_slack -$delay]"
  puts $figures "${side}_tns,[total_negative_slack -$delay]"
  puts $figures "${side}_path,[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  puts $figures "${side}_path_slack,[get_property $path slack]"
}

set paths $out_dir/paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $paths
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $paths

# ----------------------------------------------------------------------------
# Clock arrival at every flop and memory
# ----------------------------------------------------------------------------
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] [list $pin flop]
}
foreach master $memory_masters {
  foreach memory [get_cells -quiet -hier * -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $memory -filter is_clock] {
      dict set sinks [get_full_name $pin] [list $pin memory]
    }
  }
}
set memory_pins [llength [lsearch -all -index 1 [dict values $sinks] memory]]
if {$memory_pins == 0} {
  stop "no memory clock pin found"
}
puts $figures "clock_sinks,[dict size $sinks]"
puts $figures "memory_clock_pins,$memory_pins"

set table [open $out_dir/sinks.csv w]
puts $table "pin,owner,kind,late,early"
dict for {name sink} $sinks {
  lassign $sink pin kind
  set owner top
  regexp {^(u_tile_\d)/} $name -> owner
  puts $table "$name,$owner,$kind,[get_property $pin arrival_max_rise],[get_property $pin arrival_min_rise]"
}
close $table

set clocks $out_dir/clocks.rpt
report_clock_latency -digits 1 > $clocks
report_clock_skew -setup -digits 1 >> $clocks
report_clock_skew -hold -digits 1 >> $clocks

# ----------------------------------------------------------------------------
# Tile ports in the flat cluster
# ----------------------------------------------------------------------------
# Each figure is taken at the same pin as on the tile's own constraints, and
# against the same register, now in each instance.
if {[llength $tile_ports]} {
  set table [open $out_dir/ports.csv w]
  puts $table "instance,port,direction,pin,tile_value,tile_min,tile_ref_late,tile_ref_early,flat_value,flat_min,flat_ref_late,flat_ref_early"
  foreach instance $instances {
    set reference [get_pins -quiet $instance/$tile_ref_name]
    if {[llength $reference] != 1} {
      stop "no pin $instance/$tile_ref_name"
    }
    set flat_ref_late  [get_property $reference arrival_max_rise]
    set flat_ref_early [get_property $reference arrival_min_rise]
    foreach entry $tile_ports {
      lassign $entry port direction name tile_value tile_min
      set flat_value -
      set flat_min -
      if {$name ne "-"} {
        set pin [get_pins -quiet $instance/$name]
        if {[llength $pin] != 1} {
          stop "no pin $instance/$name"
        }
        if {$direction eq "input"} {
          set flat_value [get_property $pin arrival_max]
          set flat_min   [get_property $pin arrival_min]
        } else {
          set flat_value [get_property $pin required_max]
          set flat_min   [get_property $pin required_min]
        }
      }
      puts $table [join [list $instance $port $direction $name $tile_value $tile_min $tile_ref_late $tile_ref_early \
                            $flat_value $flat_min $flat_ref_late $flat_ref_early] ,]
    }
  }
  close $table
}

puts $figures "complete,1"
close $figures
