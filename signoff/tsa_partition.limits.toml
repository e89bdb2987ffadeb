# tsa_partition: the specification's limits for one hardened partition

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 22,000 cells
cells = 44000

[limits]
# 0.5% of the supply at 1.25 times the workload, which is 0.4% at the workload itself; the top has the rest of the 3%
ir_drop_pct = 0.4

[power]
corner = "SS"

[routing]
top_layer = "M6"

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

# Outline fixed at RTL freeze: 53% utilization of the frozen netlist and its eight register files
[[goal]]
figure = "die_area_um2"
max = 11200
