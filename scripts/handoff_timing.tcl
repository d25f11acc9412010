# ============================================================================
# handoff_timing.tcl : one routed level timed on one constraint file
# ============================================================================

proc stop {text} {
  puts "HANDOFF-ERROR: $text"
  exit 1
}

proc require_files {args} {
  foreach file $args {
    if {![file readable $file]} {
      stop "missing input $file"
    }
  }
}

proc read_figures {file} {
  set figures [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^([a-z_]+),(.*)$} $line -> name value]} {
      dict set figures $name $value
    }
  }
  close $channel
  return $figures
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set level       $::env(LEVEL)
set kind        $::env(CONSTRAINTS)
set sdc_file    $::env(SDC_FILE)
set spef_file   $::env(SPEF_FILE)
set out_prefix  $::env(OUT_PREFIX)

if {$kind ni {project resolved}} {
  stop "CONSTRAINTS is $kind, not project or resolved"
}
require_files {*}$::env(LIB_FILES) $::env(NETLIST) $spef_file $sdc_file
if {$kind eq "resolved"} {
  require_files $::env(PROJECT_FIGURES)
  set project [read_figures $::env(PROJECT_FIGURES)]
  if {![dict exists $project complete]} {
    stop "$::env(PROJECT_FIGURES) is incomplete"
  }
}

set channel [open $spef_file]
set head [read $channel 2000]
close $channel
if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> design] || $design ne $level} {
  stop "$spef_file is not a parasitics file of $level"
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
if {![link_design $level]} {
  stop "$level does not link from the libraries read"
}
read_spef $spef_file

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The project's constraints pick their reference register only once the tree
# is said to be built. A resolved file must stand alone, so it gets no flag.
if {$kind eq "project"} {
  set clock_tree_built 1
}

# Every warning or error while the file is read counts as a rejected line.
set messages ""
set failed [catch {with_output_to_variable messages [list read_sdc $sdc_file]} result]
puts $messages
set rejected [regexp -all -line {^(Warning|Error)} "$messages\n$result"]
if {$failed || $rejected || [string trim $result] ne ""} {
  stop "$rejected lines of $sdc_file rejected: [string trim $result]"
}

set library [expr {[llength [info commands ::at_mean_arrival]] || [namespace exists ::clock_arrival]}]
if {$kind eq "project" && !$library} {
  stop "$sdc_file loads no at_mean_arrival"
}
if {$kind eq "resolved" && $library} {
  stop "$sdc_file still loads the sign-off SDC library"
}

# Reference registers as read, from the constraints written back. The
# writer leaves out derates on library cells, which only the slack covers.
write_sdc -no_timestamp $out_prefix.as_read.sdc
set channel [open $out_prefix.as_read.sdc]
set as_read [read $channel]
close $channel
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $as_read]]
set references [lmap reference $references { regsub {^-reference_pin \[get_pins \{(.*)\}\]$} $reference {\1} }]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
with_output_to_variable report {
  check_setup -unconstrained_endpoints
}
set report [string trim $report]
if {$report eq ""} {
  set unconstrained 0
} elseif {![regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $report -> unconstrained]} {
  stop "unparsed check_setup report: $report"
}

set figures [dict create]
dict set figures level $level
dict set figures corner $::env(CORNER)
dict set figures sdc $sdc_file
dict set figures reference_pins [llength $references]
dict set figures reference_pin [expr {[llength $references] ? [join $references " "] : "none"}]
set propagated 0
foreach clock [all_clocks] {
  incr propagated [get_property $clock is_propagated]
}
dict set figures propagated $propagated
dict set figures setup_wns [format %.3f [worst_slack -max]]
dict set figures hold_wns [format %.3f [worst_slack -min]]
dict set figures unconstrained_endpoints $unconstrained

report_checks -path_delay max -group_path_count 5 -format end -digits 3 > $out_prefix.paths.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $out_prefix.paths.rpt

# ----------------------------------------------------------------------------
# Comparison with the project's constraints
# ----------------------------------------------------------------------------
set compared {reference_pin propagated setup_wns hold_wns unconstrained_endpoints}
set differences 0
if {$kind eq "resolved"} {
  foreach name $compared {
    if {![dict exists $project $name]} {
      stop "$::env(PROJECT_FIGURES) has no $name"
    }
    set verdict same
    if {[dict get $project $name] ne [dict get $figures $name]} {
      set verdict differs
      incr differences
    }
    dict set figures compare_$name "[dict get $project $name],[dict get $figures $name],$verdict"
  }

  set project_file [file rootname $::env(PROJECT_FIGURES)].as_read.sdc
  require_files $project_file
  set channel [open $project_file]
  set project_as_read [read $channel]
  close $channel
  set verdict same
  if {$project_as_read ne $as_read} {
    set verdict differs
    incr differences
  }
  dict set figures compare_as_read "[zlib crc32 $project_as_read],[zlib crc32 $as_read],$verdict"
  dict set figures differences $differences
}

set channel [open $out_prefix.csv w]
puts $channel "name,value"
dict for {name value} $figures {
  puts $channel "$name,$value"
}
puts $channel "complete,1"
close $channel
