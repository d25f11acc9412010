# ============================================================================
# abstract.tcl : block views of a placed level, one corner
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
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(ABSTRACT_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
