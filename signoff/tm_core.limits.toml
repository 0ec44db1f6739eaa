# tm_core: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.0 }

# Clocks by mode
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

[[timing.clock]]
name = "ring_clk"
modes = ["func", "capture", "bist"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.020]

# Port budgets by interface
[[timing.port]]
name = "seed_*"
modes = ["func"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "tdi"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tms"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdo*"
modes = ["func", "shift", "capture", "bist"]
output_ns = [0.0, 10.0]

# Sustained full-window throughput, 0.92 G tracks/s at 1.5 GHz
[[goal]]
figure = "bench_tracks_per_mcycle"
min = 613333

# Core outline, 4:3, around two rows of four tiles at 68 % and the spine
[[goal]]
figure = "die_area_um2"
max = 281000
