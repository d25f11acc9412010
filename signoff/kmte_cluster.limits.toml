# Kanab-MTE cluster top: limits from the specification
kind = "block"
kit = "asap7"
cells = 28000                      # ceiling: twice the 14,000-cell estimate of the top logic

[limits]
derate_percent = 5                 # 5% OCV, early and late
ir_drop_pct = 2.5                  # top share of the 3% static drop limit

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["in_*", "out_*"]           # router abuts the west edge
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["status_*"]
modes = ["func"]
output_ns = [0.0, 0.470]
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_macs_per_cycle"    # FIGURE macs_per_cycle of the sustained workload run
min = 88.0

# Outline from eight tiles at the largest outline of their band (128.06 um
# square), the released west strip, channels and east margin (41.9 um in all,
# each at most 12 um) and the 39.96 um spine: 554.1 x 296.1 um.
[[goal]]
figure = "die_area_um2"
max = 164200.0
