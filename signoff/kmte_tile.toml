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
# Tile testbench
# ----------------------------------------------------------------------------
# Drives the tile ports directly, so that reset values, drain flags and Write
# ranges that the top never lets through are checked at the tile itself.

[[extra_bench]]
top      = "kmte_tile_tb"
files    = ["tb/kmte_tile_tb.sv"]
plusargs = ["+test=reset", "+test=swap_reset", "+test=edges", "+test=compute +seed=1", "+test=compute +seed=2"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every tile port is one flop-to-flop path to a station register of the top.
# The top gets at least 55% of the period in the func mode and 40% in shift,
# and no -min budget lies after the clock edge (doc/spec.rst 5.1).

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
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["desc_data[0]", "desc_data[1]", "desc_data[2]", "desc_data[3]", "desc_data[4]", "desc_data[5]", "desc_data[6]", "desc_data[7]", "desc_data[8]", "desc_data[9]", "desc_data[10]", "desc_data[11]", "desc_data[12]", "desc_data[13]", "desc_data[14]", "desc_data[15]", "desc_data[16]", "desc_data[17]", "desc_data[18]", "desc_data[19]", "desc_data[20]", "desc_data[21]", "desc_data[22]", "scan_mode"]
reason = "descriptor bits 22 to 0 carry no field of any opcode, and scan_mode only holds the top's reset synchronizer released"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
macro_mw.fakeram7_256x32    = 3.0
macro_mw.fakeregfile_128x64 = 4.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0 }
stage  = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement"
