# ============================================================================
# kmte_tile.toml : sign-off configuration of the tile partition
# ============================================================================

include = "signoff/kmte_tile.limits.toml"
design  = "designs/kmte_tile.json"

[files]
synth = "build/kmte_tile/orfs/results/asap7/kmte_tile/base/1_2_yosys.v"
def   = "build/kmte_tile/orfs/results/asap7/kmte_tile/base/6_final.def"
gds   = "build/kmte_tile/orfs/results/asap7/kmte_tile/base/6_final.gds"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every tile port is one flop-to-flop path to a station register of the top.
# The top's side takes 55% of the period, the rest stays inside the tile.

[[timing.port]]
name   = ["clk"]
modes  = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10.0

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kmte_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kmte_tile.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0 }
stage  = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement"
