# tsa_partition_spare: the final partition, with its spare groups

include = "signoff/tsa_partition.limits.toml"
design = "designs/tsa_partition.json"

[files]
synth = "build/synth/tsa_partition/tsa_partition.v"
def = "build/spare/tsa_partition/final.def"
gds = "build/spare/tsa_partition/final.gds"

# The stage starts from the routed partition and adds only the spare groups
[frozen]
start = "build/pd/tsa_partition/7_route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_g*_flop*"]
reason = "The spare flops hang on the nearest ungated leaf of the core_clk or ring_clk tree, so each is an added sink of the clock tree; a tied clock pin would leave an unclocked register. No start cell is moved in the partition."

# Targets of the stage, derived in the specification: the planned groups of 16 cells and at most 20 repair cells,
# nothing removed or moved, the rerouted nets within their bound and the die of the layout without spares to the square nanometre
[[goal]]
figure = "cells_added"
min = 320
max = 340

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 129

[[goal]]
figure = "die_area_um2"
min = 11172.24576
max = 11172.24576

# Modes, each read from the one SDC with SIGNOFF_MODE set to its name
[[mode]]
name = "func"
sdc = ["constraints/tsa_partition.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tsa_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsa_partition.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tsa_partition.sdc"]

# Macros, with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The top's frame buffers appear only in the bench, which runs the whole tile
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# Power over the workload's sweep cycles
# A register file counts 3.0 mW in 17 of 32 sweep cycles, the bound of reads, retire writes and event
# writes, and 0.1 mW in the rest.
[power]
from_ns = "sweep_start_ns"
to_ns = "sweep_end_ns"
macro_mw.fakeregfile_128x64 = 1.64

# Port budgets, derived in the partition's SDC: 60% of the core_clk period outside, half of the ring and scan periods
[[timing.port]]
name = "ev_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]

[[timing.port]]
name = "px_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]

[[timing.port]]
name = "core_rst_n"
modes = ["func", "bist"]
input_ns = [0.0, 0.545]

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.545]

[[timing.port]]
name = "ring_d*"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_rst_n"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "part_id*"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; the RTL ties scan_out low"

# Crossings between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["ring_reset_n_q*", "u_part_regs.update_toggle_q*", "u_part_regs.bist_toggle_q*"]
reason = "the ring reset and the update and BIST toggles enter core_clk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_part_regs.g_ring_setting*"]
reason = "settings are held ring words, loaded into core_clk copies only when the synchronized update toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_part_regs.drop_gray_q*", "u_part_regs.bist_code_q*"]
to = ["u_part_regs.u_drop_sync.*", "u_part_regs.u_status_sync.*"]
reason = "the Gray drop count and the BIST state, coded so that one bit changes per core_clk edge, enter ring_clk through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_part_regs.valid_delay_q*"]
to = ["u_part_regs.u_valid_sync.*"]
reason = "the store-valid flag, three core_clk cycles late so that it never leads the drop count, enters ring_clk through a two-flop synchronizer for DROP_COUNT bit 15"

[[crossing]]
scheme = "qualified"
from = ["u_bist.*"]
to = ["u_part_regs.bist_fail_q*"]
reason = "the engine holds its fail bits while done is set, and the ring side samples them once the synchronized done is seen"
