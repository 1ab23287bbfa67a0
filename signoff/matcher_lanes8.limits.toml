# Eight-lane top-level limits, from the specification
kind = "block"
kit  = "asap7"

# twice the planned 17,000 top-level instances at first synthesis
cells = 34000

[limits]
# 3% per rail at 1.25 x workload power, 2.4% of it at the top:
# static drop scales with current, so 2.4 / 1.25 at the workload's own power
ir_drop_pct = 1.92

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "fabric_clk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.075, 0.075]

[[timing.clock]]
name           = "test_clk_*"
modes          = ["shift", "capture"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

# feed handler abuts the west edge
[[timing.port]]
name      = "event_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# distributor across the die on the east
[[timing.port]]
name      = "match_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# AHB-Lite on the fabric clock
[[timing.port]]
name      = "h*"
modes     = ["func"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]

# eight predicate lanes in every partition (FIGURE lanes)
[[goal]]
figure = "bench_lanes"
min    = 8

# 125 M events/s at 1.0 GHz: one event per 64/8 = 8 cycles
# (FIGURE cycles_per_event of the workload run)
[[goal]]
figure = "bench_cycles_per_event"
max    = 8.0

[[goal]]
figure = "lane_cycles_per_event"
value  = "bench_cycles_per_event * bench_lanes"
max    = 64.0

# first match within 24 cycles of the last input beat, for a
# one-cluster descent without bank conflicts (FIGURE first_match_cycles)
[[goal]]
figure = "bench_max_first_match_cycles"
max    = 24
