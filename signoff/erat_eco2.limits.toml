kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram7_256x256 = 4.0
fakeram_256x64 = 1.0

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 1.667

[[timing.clock]]
name = ["core_clk", "fabric_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["core_clk"]
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["fabric_clk"]
uncertainty_ns = [0.010, 0.050]

# lookup and segment invalidation, west
[[timing.port]]
name = ["lookup0_*", "lookup1_*", "segment_inval_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# table walker, north
[[timing.port]]
name = ["walk_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# fabric invalidation, east
[[timing.port]]
name = ["fabric_inval_*"]
modes = ["func"]
input_ns = [0.0, 0.830]
output_ns = [0.0, 0.830]

[[goal]]
figure = "bench_lookup_rate_pct"
min = 99.9

# outline, fixed at RTL freeze: the frozen netlist at the 46% starting
# utilization, 1.2 times as wide as high, rounded up to the row grid
# (at most 251.4 by 209.5 um)
[[goal]]
figure = "die_area_um2"
max = 52700
