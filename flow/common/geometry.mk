# ============================================================================
# geometry.mk : tile outline, tile pitch and supply strap pitch
# ============================================================================
# Both levels read these, since the tile's supply pin shapes must sit under
# the cluster's M7 straps. The derivation is in doc/spec.rst 6.1 and 6.2.

# Tile: a 124.2 um square core (2300 sites by 460 rows) inside a 2.16 um
# margin, for 54% utilization of 8,347 um2 of cells and memories.
export KMTE_TILE_SIZE  = 128.52
export KMTE_TILE_CORE  = 2.16 2.16 126.36 126.36

# Cluster: tiles every 138.672 um (a 10.152 um channel, on the 0.432 um grid),
# the first 10.368 um from the west die edge.
export KMTE_TILE_PITCH = 138.672
export KMTE_TILE_WEST  = 10.368

# M7 straps: one VSS and one VDD strap a thirteenth of the tile pitch
# (10.667 um, 1 nm short of it, so the error is 3 nm at the fourth column).
# The tile's first VSS strap is 5.0 um from its west edge, VDD 1.024 um east
# of each VSS strap.
export KMTE_SUPPLY_PITCH = 10.667
export KMTE_SUPPLY_FIRST = 5.0
export KMTE_SUPPLY_STEP  = 1.024
