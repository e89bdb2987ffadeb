# tsa_tile: sign-off of the top level with four hardened partitions

include = "signoff/tsa_tile.limits.toml"
design = "design.json"

[vars]
partition = "build/pd/tsa_partition"

[files]
synth = "build/synth/tsa_tile/tsa_tile.v"
def = "build/pd/tsa_tile/final.def"
gds = "build/pd/tsa_tile/final.gds"

# Modes, each read from the one SDC with SIGNOFF_MODE set to its name
[[mode]]
name = "func"
sdc = ["constraints/tsa_tile.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tsa_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsa_tile.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tsa_tile.sdc"]

# Macros, with the project's own models, and the hardened partition
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "tsa_partition"
lef = "$partition/tsa_partition.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/tsa_partition_SS.lib", typical = "$partition/tsa_partition_TT.lib", fast = "$partition/tsa_partition_FF.lib" }

# scan_clk clocks the scan_in latches in the functional modes too, held to its test-mode limits
[[timing.clock]]
name = "scan_clk"
modes = ["func", "bist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Power over the workload's sweep cycles
# A frame buffer counts 4.0 mW in the half of the sweep cycles that it is written, and 0.1 mW in the rest.
[power]
from_ns = "sweep_start_ns"
to_ns = "sweep_end_ns"
macro_mw.fakeram_256x128 = 2.05

# Feed points on the M9 straps under each bump pad of the 50 um checkerboard
sources.VDD = [
  ["M9", 23.080, 25.000], ["M9", 31.080, 25.000], ["M9", 23.080, 125.000], ["M9", 31.080, 125.000],
  ["M9", 71.080, 75.000], ["M9", 79.080, 75.000], ["M9", 71.080, 175.000], ["M9", 79.080, 175.000],
  ["M9", 119.080, 25.000], ["M9", 127.080, 25.000], ["M9", 119.080, 125.000], ["M9", 127.080, 125.000],
  ["M9", 167.080, 75.000], ["M9", 175.080, 75.000], ["M9", 167.080, 175.000], ["M9", 175.080, 175.000],
  ["M9", 223.080, 25.000], ["M9", 231.080, 25.000], ["M9", 223.080, 125.000], ["M9", 231.080, 125.000],
  ["M9", 271.080, 75.000], ["M9", 279.080, 75.000], ["M9", 271.080, 175.000], ["M9", 279.080, 175.000],
  ["M9", 319.080, 25.000], ["M9", 327.080, 25.000], ["M9", 319.080, 125.000], ["M9", 327.080, 125.000]
]
sources.VSS = [
  ["M9", 19.080, 75.000], ["M9", 27.080, 75.000], ["M9", 19.080, 175.000], ["M9", 27.080, 175.000],
  ["M9", 67.080, 25.000], ["M9", 75.080, 25.000], ["M9", 67.080, 125.000], ["M9", 75.080, 125.000],
  ["M9", 123.080, 75.000], ["M9", 131.080, 75.000], ["M9", 123.080, 175.000], ["M9", 131.080, 175.000],
  ["M9", 171.080, 25.000], ["M9", 179.080, 25.000], ["M9", 171.080, 125.000], ["M9", 179.080, 125.000],
  ["M9", 219.080, 75.000], ["M9", 227.080, 75.000], ["M9", 219.080, 175.000], ["M9", 227.080, 175.000],
  ["M9", 267.080, 25.000], ["M9", 275.080, 25.000], ["M9", 267.080, 125.000], ["M9", 275.080, 125.000],
  ["M9", 323.080, 75.000], ["M9", 331.080, 75.000], ["M9", 323.080, 175.000], ["M9", 331.080, 175.000]
]

# Scan pins in functional use: scan_in feeds only the scan_in latches on scan_clk, and scan_out
# comes from a core_clk register and gets half its period outside
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.455]

# BIST against macro models that read one bit of word 0 as 0, so every engine must report every macro
[[extra_bench]]
top = "tsa_tb"
files = ["tb/tsa_ref_model.sv", "tb/tsa_tb.sv"]
inc = ["tests/cases"]
defines = ["FAKEREGFILE_STUCK_BIT=5", "FAKERAM_STUCK_BIT=9"]
plusargs = ["+test=bistfail +bist_rise_reads"]

# Scan latches, added when the chains are stitched
[[allow]]
what = "latch"
names = ["scan_lockup_*", "scan_in_latch_*"]
reason = "lockup latches on every chain crossing into a later shift group, and the scan_in latches that hold each pin's bit through the first half of the scan_clk period"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains and their lockup latches are stitched after placement; the RTL ties scan_out low"

# Asynchronous resets and crossings between ring_clk and core_clk
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "each outside reset reaches only its two-flop synchronizer, which drives the synchronous reset of its domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_q*"]
reason = "the BIST request enters core_clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.status_core_q*", "u_regs.request_seen_q*", "u_router.drop_gray_q*"]
reason = "BIST status, the request acknowledge and the Gray drop count enter ring_clk through two-flop synchronizers"
