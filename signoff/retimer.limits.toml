kind = "block"
kit = "asap7"
cells = 100000

[limits]
# 3% per rail at 1.25 times the peak workload's power
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# ingest from the motion estimator
[[timing.port]]
name = "in_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# output to the picture interpolator
[[timing.port]]
name = "out_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "bist"]
output_ns = [0.0, 4.0]

# sustained block interval against 36 / lanes cycles
[[goal]]
figure = "block_interval_ratio"
value = "bench_cycles * bench_lanes / (36.0 * bench_blocks)"
max = 1.25

# outline: the bounding 3:2 rectangle of the L at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 49685.0
