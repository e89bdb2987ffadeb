# tsa_tile: the specification's limits for the top level

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 12,000 cells of the top's own logic
cells = 24000

[limits]
# 2.5% of the supply at 1.25 times the workload, which is 2.0% at the workload itself; the partition has the rest of the 3%
ir_drop_pct = 2.0

[power]
corner = "SS"

[routing]
top_layer = "M7"

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Event port, behind the die-to-die bond
[[timing.port]]
name = "evt_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# Frame port to the NPU
[[timing.port]]
name = "frm_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# Configuration ring
[[timing.port]]
name = "ring_d*"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan pins in the test modes, timed from the scan_clk pin, because the tester
# strobes them against that pin and the five shift groups are clocked apart
[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
against = "pin"

# Every other pin in the test modes
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads at every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Frame time: sweep of 4096 / LANES cycles and drain of 512, with at most 32 cycles of latency
[[goal]]
figure = "frame_overhead_cycles"
value = "bench_frame_cycles - (4096 / bench_lanes + 512)"
max = 32

# Outline fixed at RTL freeze: four partitions in a 2x2 array with channels of at most 10 um
[[goal]]
figure = "die_area_um2"
max = 67000
