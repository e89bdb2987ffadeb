# tsa_partition_drop_eco: release 1.3, the drop-count fix in metal on the partition of 1.2

include = "signoff/tsa_partition.limits.toml"
design = "build/drop/src/designs/tsa_partition.json"

[files]
synth = "build/drop/synth/tsa_partition/tsa_partition.v"
def = "build/drop/tsa_partition/final.def"
gds = "build/drop/tsa_partition/final.gds"

# The fix starts from 1.2's final, filled partition and changes only wiring on M1 to M4 and V1 to V3
[frozen]
start = "build/spare/tsa_partition/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_g15_flop0", "spare_g15_flop1"]
reason = "spare_g15_flop0 and spare_g15_flop1 become the store-valid flag's synchronizer into ring_clk, so their clock pins move by metal from the core_clk leaf that release 1.2 gave them to clknet_leaf_14_ring_clk, the leaf of the drop count's synchronizer beside them."

# Targets of the fix: spare cells rewired in metal only, and no net rerouted but the changed nets that the fix lists
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The fix lists 41 changed nets: 15 new, 18 extended, 4 routed whole again on M1 to M4 and 4 only cut back
[[goal]]
figure = "nets_rerouted"
max = 41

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
from = ["u_part_regs.drop_gray_q*", "u_bist.*"]
to = ["u_part_regs.u_drop_sync.*", "u_part_regs.u_status_sync.*"]
reason = "the Gray drop count and the BIST done and running flags enter ring_clk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_bist.*"]
to = ["u_part_regs.bist_fail_q*"]
reason = "the engine holds its fail bits while done is set, and the ring side samples them once the synchronized done is seen"

# Mutants where release 1.3 changed the RTL (the partition, its ordering unit and ring registers), run
# through the tile's bench, with the modules below simulated as written
[[mutants.keep]]
module = "tsa_bist_regfile"
reason = "unchanged since release 1.0, whose sign-off judged its mutants"

[[mutants.keep]]
module = "tsa_clock_gate"
reason = "unchanged since release 1.0, whose sign-off judged its mutants"

[[mutants.keep]]
module = "tsa_deferral"
reason = "unchanged since release 1.0, whose sign-off judged its mutants"

[[mutants.keep]]
module = "tsa_ev_queue"
reason = "unchanged since release 1.0, whose sign-off judged its mutants"

[[mutants.keep]]
module = "tsa_px_out"
reason = "unchanged since release 1.0, whose sign-off judged its mutants"

[[mutants.keep]]
module = "tsa_ring_node"
reason = "unchanged since release 1.0, whose sign-off judged its mutants"

[[mutants.keep]]
module = "tsa_store"
reason = "unchanged since release 1.0, whose sign-off judged its mutants"

[[mutants.keep]]
module = "tsa_sweep"
reason = "unchanged since release 1.0, whose sign-off judged its mutants"

[[mutants.keep]]
module = "tsa_sync2"
reason = "unchanged since release 1.0, whose sign-off judged its mutants; the store-valid synchronizer of release 1.3 is one more instance of it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ordering.store_valid_q*"]
to = ["spare_g15_flop0"]
reason = "release 1.3: the store-valid flag enters ring_clk through two spare flops in series, spare_g15_flop0 and then spare_g15_flop1, and is read at DROP_COUNT bit 15"
