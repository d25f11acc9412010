# ============================================================================
# cluster_router.tcl : laypnr settings kept in the cluster database
# ============================================================================

# No buffers against coupling on nets into or over the tiles. The setting is
# kept in the database, so every later stage and the ECO round inherit it.
set_signoff_parts -noise_cures 0
