# ============================================================================
# synth.tcl : gatesyn synthesis script for one level
# ============================================================================

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first file sets the units, so the slow-corner cells come ahead of the macros.
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Each constant output gets its own tie cell, so the scan stitch can free it.
set_tie_cells -per_port

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their RTL names and are neither joined nor inverted, so the
# scan swap and the equivalence check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set top $::env(DESIGN_NAME)
# Modules named in SYNTH_KEEP stay modules of their own, so their instances keep
# their names in the netlist and the layout.
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, also one that the logic holds open.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $::env(SYNTH_STAGES)

set reports $::env(SYNTH_REPORTS)
report_results
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
write_netlist $::env(SYNTH_NETLIST)
