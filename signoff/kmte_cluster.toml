# ============================================================================
# kmte_cluster.toml : sign-off configuration of the cluster top
# ============================================================================

include = ["signoff/kmte_cluster.limits.toml", "signoff/kmte_cluster.bumps.toml"]
design  = "design.json"

[files]
synth = "build/kmte_cluster/orfs/results/asap7/kmte_cluster/base/1_2_yosys.v"
def   = "build/kmte_cluster/orfs/results/asap7/kmte_cluster/base/6_final.def"
gds   = "build/kmte_cluster/orfs/results/asap7/kmte_cluster/base/6_final.gds"

# ----------------------------------------------------------------------------
# Memories and the tile partition
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "kmte_tile"
lef  = "build/kmte_tile/abstract/kmte_tile.lef"
gds  = "build/kmte_tile/orfs/results/asap7/kmte_tile/base/6_final.gds"
lib  = { slow = "build/kmte_tile/abstract/kmte_tile_slow.lib", fast = "build/kmte_tile/abstract/kmte_tile_fast.lib", typical = "build/kmte_tile/abstract/kmte_tile_typical.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kmte_cluster.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kmte_cluster.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan and reset
# ----------------------------------------------------------------------------

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
stage  = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched through the tiles after global placement; the tiles' scan inputs, tied low in the RTL, then come from the lockup latches, and a tile reads them only while scan_en is high"

[[allow]]
what   = "latch"
names  = ["scan_lockup_in_*", "scan_lockup_out_*"]
reason = "lockup latches at the tile pins of every chain, which hold each bit for half a cycle across the clock skew between top and tile"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer"

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------

[[fault]]
patch   = "tests/cases/faults/status_code_unreset.patch"
command = "make reset-four-state"
says    = "unknown control output"
