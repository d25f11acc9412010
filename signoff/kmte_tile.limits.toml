# Kanab-MTE tile partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the 25,000-cell estimate

[limits]
derate_percent = 5                 # 5% OCV, early and late
ir_drop_pct = 0.5                  # tile share of the 3% static drop limit

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# Outline at the specification's 54% utilization, from the frozen RTL's
# 8,347 um2 of cells and memories (5,819 um2 placed cells, eight memories of
# 2,528 um2): a core of about 15,460 um2, 124.3 um square, inside a 2.16 um
# margin. The band is 53.2% to 54.9% at those areas.
[[goal]]
figure = "die_area_um2"
min = 16300.0
max = 16800.0
