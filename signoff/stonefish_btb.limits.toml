# Stonefish-BTB top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 66000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "ftq_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "resolve_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.520]

[[timing.port]]
name = "dp_report*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "dp_override*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = "fill_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = "fill_out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 1.6]

[[goal]]
figure = "bench_predictions_per_kcycle"
min = 1000

# Outline at RTL freeze: two bank columns at 62% partition utilization,
# the spine and the channels between bank rows
[[goal]]
figure = "die_area_um2"
max = 149800
