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

source [file join [file dirname [info script]] scan_stitch.tcl]
