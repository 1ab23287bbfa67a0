# Eight-lane partition limits, from the specification
kind = "block"
kit  = "asap7"

# twice the planned 25,000 instances at first synthesis; the plan's
# 25,000 was made for eight predicate lanes
cells = 50000

[limits]
# 3% per rail at 1.25 x workload power, 0.6% of it in the partition:
# static drop scales with current, so 0.6 / 1.25 at the workload's own power
ir_drop_pct = 0.48

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift", "capture"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

# eight predicate lanes: the workload run prints FIGURE lanes
[[goal]]
figure = "bench_lanes"
min    = 8
