# ============================================================================
# pdn.tcl : cluster power grid, M1 to M9
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
# Rails feed the spine and channel cells. M7 straps run north over tiles and
# spine alike, and M8 and M9 carry power only, as a mesh to the bumps. At
# 12.5 um the M8 and M9 straps keep the drop near 1.5% at the tiles' 4.9
# W/mm2, where 25 um gave 3.6% in a model of one bump's cell.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M7 pitch is a thirteenth of the tile pitch, so every tile meets its
# straps at the same places, where its supply pin shapes are centred. The
# offset counts from the core's west edge to the first VSS strap's centre,
# one pitch west of the first tile's first VSS pin shape.
set core_west [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set m7_offset [expr {$::env(KMTE_TILE_WEST) + $::env(KMTE_SUPPLY_FIRST) - $::env(KMTE_SUPPLY_PITCH) - $core_west}]
if {$m7_offset < 0} {
  error "pdn.tcl: the first M7 strap would lie west of the core ($m7_offset um)"
}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {$::env(KMTE_SUPPLY_STEP) - 0.544}] \
  -pitch $::env(KMTE_SUPPLY_PITCH) -offset [format %.3f $m7_offset]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
# The default V6 arrays of the rail stacks break the cut spacing (V6.S.1-2-3).
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# The deck's cut spacing on V8 needs a wider pitch than the default array.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# Each tile brings its supplies on M6 straps, which the top's M7 straps cross.
# The default V6 arrays break the cut spacing, so they get a wider pitch.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells kmte_tile -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
