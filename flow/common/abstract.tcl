# ============================================================================
# abstract.tcl : block views of a level, one corner
# ============================================================================

# One corner a session, so that every view keeps its own clock-to-output.
set corner $::env(CORNER_NAME)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set design [[ord::get_db_block] getName]

# The constraints have no driving cells here, because the clock port's driver
# would otherwise be counted into every arc of the view.
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed level brings its extracted wires and its built tree. The tree's
# latency then goes into every arc and into the clock pin's insertion delay.
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(ABSTRACT_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
