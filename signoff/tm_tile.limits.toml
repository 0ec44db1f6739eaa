# tm_tile: the specification's limits for one matching tile
kind = "block"
kit = "asap7"
cells = 74000

[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist"]
period_ns = 0.66667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Tile outline at 68 % utilization, aspect 1:1.2
[[goal]]
figure = "die_area_um2"
max = 16200
