# ============================================================================
# eco.tcl : timing ECO round on the routed database
# ============================================================================

# The router's filled database is read, so that a second round starts from
# the same place as the first.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Extracted parasitics, one annotation a corner
# ----------------------------------------------------------------------------
# With several corners, a SPEF read once lands on the first corner only, which
# leaves the fast corner's hold on estimates.
proc annotate {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
}

proc violations {} {
  set found [dict create setup [worst_slack -max] hold [worst_slack -min]]
  dict set found slew  [sta::max_slew_violation_count]
  dict set found cap   [sta::max_capacitance_violation_count]
  return $found
}

proc report_state {stage found} {
  utl::info FLW 931 [format "ECO %s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations." \
    $stage [dict get $found setup] [dict get $found hold] \
    [dict get $found slew] [dict get $found cap]]
}

annotate $::env(RESULTS_DIR)/5_4_eco_before.spef
set before [violations]
report_state before $before
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/5_4_eco_before.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/5_4_eco_before.rpt

# Hold is repaired to 10 ps, since the flow's hold and sign-off's have
# differed by a few picoseconds.
set hold_margin 10
set needed [expr {[dict get $before setup] < 0 || [dict get $before hold] < $hold_margin ||
                  [dict get $before slew] > 0 || [dict get $before cap] > 0}]

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------
# Unchanged cells are locked, so that only new and resized cells move. Every
# net whose pins changed loses its wires and is routed again.
if {$needed} {
  set block [ord::get_db_block]
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
  }
  set names_before [dict create]
  foreach inst [$block getInsts] {
    dict set names_before [$inst getName] [[$inst getMaster] getName]
  }

  # Each repair runs only where its own target is missed. Hold repair also
  # pads ends that meet its margin narrowly, against coupling that no limit
  # of the sign-off asks for (1,046 buffers at +12.2 ps in release 1.0).
  global_route -start_incremental
  if {[dict get $before slew] > 0 || [dict get $before cap] > 0} {
    repair_design
  }
  if {[dict get $before setup] < 0} {
    repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
  }
  if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }

  foreach inst $locked {
    if {[dict exists $names_before [$inst getName]] &&
        [dict get $names_before [$inst getName]] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $names_before $name] && [dict get $names_before $name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  utl::info FLW 932 "ECO: wires of $touched nets removed for routing."
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 0
  filler_placement $::env(FILL_CELLS)
  global_connect

  annotate $::env(RESULTS_DIR)/5_4_eco_after.spef
  set after [violations]
  report_state after $after
  report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/5_4_eco_after.rpt
  report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/5_4_eco_after.rpt
} else {
  utl::info FLW 933 "ECO: no violation, the routed database is kept."
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
utl::info FLW 934 "ECO stage complete."
