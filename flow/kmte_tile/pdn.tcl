# ============================================================================
# pdn.tcl : tile power grid, M1 to M6
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# The M6 straps are the tile's supply pins, which the top's M7 straps reach
# from above.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

# ----------------------------------------------------------------------------
# Memory grid
# ----------------------------------------------------------------------------
# The memories carry their supplies on M4 bars across their full width. The
# tile's M5 straps pass over them at 2.16 um, so every memory of 8.36 um gets
# three or four straps of each net, joined down to the bars here. At 5.4 um
# (one strap of a net over a memory) the bars' own resistance gave 8.3 mV of
# drop at the output-bank memories, against the tile's 3.5 mV share.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram7_256x32 fakeregfile_128x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid memories -layers {M4 M5}
