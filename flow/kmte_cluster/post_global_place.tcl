# ============================================================================
# post_global_place.tcl : release the column regions, stitch scan chains
# ============================================================================

# The regions of column_groups.tcl steer global placement only. Kept through
# legalisation, they also bar the repair, clock and hold buffers that join no
# group from the spine, which then land in the channels at the die's edge.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "post_global_place: regions released"

# ----------------------------------------------------------------------------
# Port buffers beside their ports
# ----------------------------------------------------------------------------
# The port buffers came into the port group's region before the pins were
# placed, and global placement left some in the first channel, up to 250 um
# from their pins, where the shift mode's 10 fF output load broke the slew
# limit (cluster run C2). Each goes back beside its pin, and legalisation
# spreads them from there.
set core_west [[$block getCoreArea] xMin]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(input|output)\d+$} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] == 0} {
      continue
    }
    set pin [[lindex [$net getBTerms] 0] getBBox]
    $inst setLocation [expr {max($core_west, [$pin xMin])}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    incr moved
    break
  }
}
puts "post_global_place: $moved port buffers beside their pins"

source [file join [file dirname [info script]] scan_stitch.tcl]
