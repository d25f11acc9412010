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

# Outline at the specification's 54% utilization after the hold recovery
# planned for release 1.4: about 5,600 um2 of placed cells and eight memories
# of 2,528 um2 give a core of about 15,050 um2, 122.7 um square, inside a
# 2.16 um margin, so a die of about 16,130 um2. The band is 53.2% to 54.9% at
# those areas, and the rows and tracks of the flipped north row leave the
# sides 126.36 and 127.44 um in it. The released 8,352 um2 reaches the band
# only above 54.5%.
[[goal]]
figure = "die_area_um2"
min = 15850.0
max = 16400.0
