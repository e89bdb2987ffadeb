# tsa_tile_spare: the final tile, with its spare groups and the spare partition

include = "signoff/tsa_tile.limits.toml"
design = "design.json"

[vars]
partition = "build/spare/tsa_partition"

[files]
synth = "build/synth/tsa_tile/tsa_tile.v"
def = "build/spare/tsa_tile/final.def"
gds = "build/spare/tsa_tile/final.gds"

# The stage starts from the routed tile and adds only the top's spare groups
[frozen]
start = "build/pd/tsa_tile/7_route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_g*_flop*"]
reason = "The spare flops hang on the nearest ungated leaf of the core_clk or ring_clk tree, so each is an added sink of the clock tree; a tied clock pin would leave an unclocked register. No start cell is moved in the top."

# Targets of the stage, derived in the specification: the planned groups of 16 cells and at most 20 repair cells,
# nothing removed or moved, the rerouted nets within their bound and the die of the layout without spares to the square nanometre
[[goal]]
figure = "cells_added"
min = 480
max = 500

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 183

[[goal]]
figure = "die_area_um2"
min = 66644.36352
max = 66644.36352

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

# Feed points on the M9 straps under each bump pad of the 50 um checkerboard, every 1.6 um along the
# pad, as flow/tile/pdn.tcl writes them to power_sources.toml
sources.VDD = [
  ["M9", 18.080, 18.600], ["M9", 18.080, 20.200], ["M9", 18.080, 21.800], ["M9", 18.080, 23.400],
  ["M9", 18.080, 25.000], ["M9", 18.080, 26.600], ["M9", 18.080, 28.200], ["M9", 18.080, 29.800],
  ["M9", 18.080, 31.400], ["M9", 24.080, 18.600], ["M9", 24.080, 20.200], ["M9", 24.080, 21.800],
  ["M9", 24.080, 23.400], ["M9", 24.080, 25.000], ["M9", 24.080, 26.600], ["M9", 24.080, 28.200],
  ["M9", 24.080, 29.800], ["M9", 24.080, 31.400], ["M9", 30.080, 18.600], ["M9", 30.080, 20.200],
  ["M9", 30.080, 21.800], ["M9", 30.080, 23.400], ["M9", 30.080, 25.000], ["M9", 30.080, 26.600],
  ["M9", 30.080, 28.200], ["M9", 30.080, 29.800], ["M9", 30.080, 31.400], ["M9", 18.080, 118.600],
  ["M9", 18.080, 120.200], ["M9", 18.080, 121.800], ["M9", 18.080, 123.400], ["M9", 18.080, 125.000],
  ["M9", 18.080, 126.600], ["M9", 18.080, 128.200], ["M9", 18.080, 129.800], ["M9", 18.080, 131.400],
  ["M9", 24.080, 118.600], ["M9", 24.080, 120.200], ["M9", 24.080, 121.800], ["M9", 24.080, 123.400],
  ["M9", 24.080, 125.000], ["M9", 24.080, 126.600], ["M9", 24.080, 128.200], ["M9", 24.080, 129.800],
  ["M9", 24.080, 131.400], ["M9", 30.080, 118.600], ["M9", 30.080, 120.200], ["M9", 30.080, 121.800],
  ["M9", 30.080, 123.400], ["M9", 30.080, 125.000], ["M9", 30.080, 126.600], ["M9", 30.080, 128.200],
  ["M9", 30.080, 129.800], ["M9", 30.080, 131.400], ["M9", 72.080, 68.600], ["M9", 72.080, 70.200],
  ["M9", 72.080, 71.800], ["M9", 72.080, 73.400], ["M9", 72.080, 75.000], ["M9", 72.080, 76.600],
  ["M9", 72.080, 78.200], ["M9", 72.080, 79.800], ["M9", 72.080, 81.400], ["M9", 78.080, 68.600],
  ["M9", 78.080, 70.200], ["M9", 78.080, 71.800], ["M9", 78.080, 73.400], ["M9", 78.080, 75.000],
  ["M9", 78.080, 76.600], ["M9", 78.080, 78.200], ["M9", 78.080, 79.800], ["M9", 78.080, 81.400],
  ["M9", 72.080, 168.600], ["M9", 72.080, 170.200], ["M9", 72.080, 171.800], ["M9", 72.080, 173.400],
  ["M9", 72.080, 175.000], ["M9", 72.080, 176.600], ["M9", 72.080, 178.200], ["M9", 72.080, 179.800],
  ["M9", 72.080, 181.400], ["M9", 78.080, 168.600], ["M9", 78.080, 170.200], ["M9", 78.080, 171.800],
  ["M9", 78.080, 173.400], ["M9", 78.080, 175.000], ["M9", 78.080, 176.600], ["M9", 78.080, 178.200],
  ["M9", 78.080, 179.800], ["M9", 78.080, 181.400], ["M9", 120.080, 18.600], ["M9", 120.080, 20.200],
  ["M9", 120.080, 21.800], ["M9", 120.080, 23.400], ["M9", 120.080, 25.000], ["M9", 120.080, 26.600],
  ["M9", 120.080, 28.200], ["M9", 120.080, 29.800], ["M9", 120.080, 31.400], ["M9", 126.080, 18.600],
  ["M9", 126.080, 20.200], ["M9", 126.080, 21.800], ["M9", 126.080, 23.400], ["M9", 126.080, 25.000],
  ["M9", 126.080, 26.600], ["M9", 126.080, 28.200], ["M9", 126.080, 29.800], ["M9", 126.080, 31.400],
  ["M9", 120.080, 118.600], ["M9", 120.080, 120.200], ["M9", 120.080, 121.800], ["M9", 120.080, 123.400],
  ["M9", 120.080, 125.000], ["M9", 120.080, 126.600], ["M9", 120.080, 128.200], ["M9", 120.080, 129.800],
  ["M9", 120.080, 131.400], ["M9", 126.080, 118.600], ["M9", 126.080, 120.200], ["M9", 126.080, 121.800],
  ["M9", 126.080, 123.400], ["M9", 126.080, 125.000], ["M9", 126.080, 126.600], ["M9", 126.080, 128.200],
  ["M9", 126.080, 129.800], ["M9", 126.080, 131.400], ["M9", 168.080, 68.600], ["M9", 168.080, 70.200],
  ["M9", 168.080, 71.800], ["M9", 168.080, 73.400], ["M9", 168.080, 75.000], ["M9", 168.080, 76.600],
  ["M9", 168.080, 78.200], ["M9", 168.080, 79.800], ["M9", 168.080, 81.400], ["M9", 174.080, 68.600],
  ["M9", 174.080, 70.200], ["M9", 174.080, 71.800], ["M9", 174.080, 73.400], ["M9", 174.080, 75.000],
  ["M9", 174.080, 76.600], ["M9", 174.080, 78.200], ["M9", 174.080, 79.800], ["M9", 174.080, 81.400],
  ["M9", 180.080, 68.600], ["M9", 180.080, 70.200], ["M9", 180.080, 71.800], ["M9", 180.080, 73.400],
  ["M9", 180.080, 75.000], ["M9", 180.080, 76.600], ["M9", 180.080, 78.200], ["M9", 180.080, 79.800],
  ["M9", 180.080, 81.400], ["M9", 168.080, 168.600], ["M9", 168.080, 170.200], ["M9", 168.080, 171.800],
  ["M9", 168.080, 173.400], ["M9", 168.080, 175.000], ["M9", 168.080, 176.600], ["M9", 168.080, 178.200],
  ["M9", 168.080, 179.800], ["M9", 168.080, 181.400], ["M9", 174.080, 168.600], ["M9", 174.080, 170.200],
  ["M9", 174.080, 171.800], ["M9", 174.080, 173.400], ["M9", 174.080, 175.000], ["M9", 174.080, 176.600],
  ["M9", 174.080, 178.200], ["M9", 174.080, 179.800], ["M9", 174.080, 181.400], ["M9", 180.080, 168.600],
  ["M9", 180.080, 170.200], ["M9", 180.080, 171.800], ["M9", 180.080, 173.400], ["M9", 180.080, 175.000],
  ["M9", 180.080, 176.600], ["M9", 180.080, 178.200], ["M9", 180.080, 179.800], ["M9", 180.080, 181.400],
  ["M9", 222.080, 18.600], ["M9", 222.080, 20.200], ["M9", 222.080, 21.800], ["M9", 222.080, 23.400],
  ["M9", 222.080, 25.000], ["M9", 222.080, 26.600], ["M9", 222.080, 28.200], ["M9", 222.080, 29.800],
  ["M9", 222.080, 31.400], ["M9", 228.080, 18.600], ["M9", 228.080, 20.200], ["M9", 228.080, 21.800],
  ["M9", 228.080, 23.400], ["M9", 228.080, 25.000], ["M9", 228.080, 26.600], ["M9", 228.080, 28.200],
  ["M9", 228.080, 29.800], ["M9", 228.080, 31.400], ["M9", 222.080, 118.600], ["M9", 222.080, 120.200],
  ["M9", 222.080, 121.800], ["M9", 222.080, 123.400], ["M9", 222.080, 125.000], ["M9", 222.080, 126.600],
  ["M9", 222.080, 128.200], ["M9", 222.080, 129.800], ["M9", 222.080, 131.400], ["M9", 228.080, 118.600],
  ["M9", 228.080, 120.200], ["M9", 228.080, 121.800], ["M9", 228.080, 123.400], ["M9", 228.080, 125.000],
  ["M9", 228.080, 126.600], ["M9", 228.080, 128.200], ["M9", 228.080, 129.800], ["M9", 228.080, 131.400],
  ["M9", 270.080, 68.600], ["M9", 270.080, 70.200], ["M9", 270.080, 71.800], ["M9", 270.080, 73.400],
  ["M9", 270.080, 75.000], ["M9", 270.080, 76.600], ["M9", 270.080, 78.200], ["M9", 270.080, 79.800],
  ["M9", 270.080, 81.400], ["M9", 276.080, 68.600], ["M9", 276.080, 70.200], ["M9", 276.080, 71.800],
  ["M9", 276.080, 73.400], ["M9", 276.080, 75.000], ["M9", 276.080, 76.600], ["M9", 276.080, 78.200],
  ["M9", 276.080, 79.800], ["M9", 276.080, 81.400], ["M9", 270.080, 168.600], ["M9", 270.080, 170.200],
  ["M9", 270.080, 171.800], ["M9", 270.080, 173.400], ["M9", 270.080, 175.000], ["M9", 270.080, 176.600],
  ["M9", 270.080, 178.200], ["M9", 270.080, 179.800], ["M9", 270.080, 181.400], ["M9", 276.080, 168.600],
  ["M9", 276.080, 170.200], ["M9", 276.080, 171.800], ["M9", 276.080, 173.400], ["M9", 276.080, 175.000],
  ["M9", 276.080, 176.600], ["M9", 276.080, 178.200], ["M9", 276.080, 179.800], ["M9", 276.080, 181.400],
  ["M9", 318.080, 18.600], ["M9", 318.080, 20.200], ["M9", 318.080, 21.800], ["M9", 318.080, 23.400],
  ["M9", 318.080, 25.000], ["M9", 318.080, 26.600], ["M9", 318.080, 28.200], ["M9", 318.080, 29.800],
  ["M9", 318.080, 31.400], ["M9", 324.080, 18.600], ["M9", 324.080, 20.200], ["M9", 324.080, 21.800],
  ["M9", 324.080, 23.400], ["M9", 324.080, 25.000], ["M9", 324.080, 26.600], ["M9", 324.080, 28.200],
  ["M9", 324.080, 29.800], ["M9", 324.080, 31.400], ["M9", 330.080, 18.600], ["M9", 330.080, 20.200],
  ["M9", 330.080, 21.800], ["M9", 330.080, 23.400], ["M9", 330.080, 25.000], ["M9", 330.080, 26.600],
  ["M9", 330.080, 28.200], ["M9", 330.080, 29.800], ["M9", 330.080, 31.400], ["M9", 318.080, 118.600],
  ["M9", 318.080, 120.200], ["M9", 318.080, 121.800], ["M9", 318.080, 123.400], ["M9", 318.080, 125.000],
  ["M9", 318.080, 126.600], ["M9", 318.080, 128.200], ["M9", 318.080, 129.800], ["M9", 318.080, 131.400],
  ["M9", 324.080, 118.600], ["M9", 324.080, 120.200], ["M9", 324.080, 121.800], ["M9", 324.080, 123.400],
  ["M9", 324.080, 125.000], ["M9", 324.080, 126.600], ["M9", 324.080, 128.200], ["M9", 324.080, 129.800],
  ["M9", 324.080, 131.400], ["M9", 330.080, 118.600], ["M9", 330.080, 120.200], ["M9", 330.080, 121.800],
  ["M9", 330.080, 123.400], ["M9", 330.080, 125.000], ["M9", 330.080, 126.600], ["M9", 330.080, 128.200],
  ["M9", 330.080, 129.800], ["M9", 330.080, 131.400]
]
sources.VSS = [
  ["M9", 21.080, 68.600], ["M9", 21.080, 70.200], ["M9", 21.080, 71.800], ["M9", 21.080, 73.400],
  ["M9", 21.080, 75.000], ["M9", 21.080, 76.600], ["M9", 21.080, 78.200], ["M9", 21.080, 79.800],
  ["M9", 21.080, 81.400], ["M9", 27.080, 68.600], ["M9", 27.080, 70.200], ["M9", 27.080, 71.800],
  ["M9", 27.080, 73.400], ["M9", 27.080, 75.000], ["M9", 27.080, 76.600], ["M9", 27.080, 78.200],
  ["M9", 27.080, 79.800], ["M9", 27.080, 81.400], ["M9", 21.080, 168.600], ["M9", 21.080, 170.200],
  ["M9", 21.080, 171.800], ["M9", 21.080, 173.400], ["M9", 21.080, 175.000], ["M9", 21.080, 176.600],
  ["M9", 21.080, 178.200], ["M9", 21.080, 179.800], ["M9", 21.080, 181.400], ["M9", 27.080, 168.600],
  ["M9", 27.080, 170.200], ["M9", 27.080, 171.800], ["M9", 27.080, 173.400], ["M9", 27.080, 175.000],
  ["M9", 27.080, 176.600], ["M9", 27.080, 178.200], ["M9", 27.080, 179.800], ["M9", 27.080, 181.400],
  ["M9", 69.080, 18.600], ["M9", 69.080, 20.200], ["M9", 69.080, 21.800], ["M9", 69.080, 23.400],
  ["M9", 69.080, 25.000], ["M9", 69.080, 26.600], ["M9", 69.080, 28.200], ["M9", 69.080, 29.800],
  ["M9", 69.080, 31.400], ["M9", 75.080, 18.600], ["M9", 75.080, 20.200], ["M9", 75.080, 21.800],
  ["M9", 75.080, 23.400], ["M9", 75.080, 25.000], ["M9", 75.080, 26.600], ["M9", 75.080, 28.200],
  ["M9", 75.080, 29.800], ["M9", 75.080, 31.400], ["M9", 81.080, 18.600], ["M9", 81.080, 20.200],
  ["M9", 81.080, 21.800], ["M9", 81.080, 23.400], ["M9", 81.080, 25.000], ["M9", 81.080, 26.600],
  ["M9", 81.080, 28.200], ["M9", 81.080, 29.800], ["M9", 81.080, 31.400], ["M9", 69.080, 118.600],
  ["M9", 69.080, 120.200], ["M9", 69.080, 121.800], ["M9", 69.080, 123.400], ["M9", 69.080, 125.000],
  ["M9", 69.080, 126.600], ["M9", 69.080, 128.200], ["M9", 69.080, 129.800], ["M9", 69.080, 131.400],
  ["M9", 75.080, 118.600], ["M9", 75.080, 120.200], ["M9", 75.080, 121.800], ["M9", 75.080, 123.400],
  ["M9", 75.080, 125.000], ["M9", 75.080, 126.600], ["M9", 75.080, 128.200], ["M9", 75.080, 129.800],
  ["M9", 75.080, 131.400], ["M9", 81.080, 118.600], ["M9", 81.080, 120.200], ["M9", 81.080, 121.800],
  ["M9", 81.080, 123.400], ["M9", 81.080, 125.000], ["M9", 81.080, 126.600], ["M9", 81.080, 128.200],
  ["M9", 81.080, 129.800], ["M9", 81.080, 131.400], ["M9", 123.080, 68.600], ["M9", 123.080, 70.200],
  ["M9", 123.080, 71.800], ["M9", 123.080, 73.400], ["M9", 123.080, 75.000], ["M9", 123.080, 76.600],
  ["M9", 123.080, 78.200], ["M9", 123.080, 79.800], ["M9", 123.080, 81.400], ["M9", 129.080, 68.600],
  ["M9", 129.080, 70.200], ["M9", 129.080, 71.800], ["M9", 129.080, 73.400], ["M9", 129.080, 75.000],
  ["M9", 129.080, 76.600], ["M9", 129.080, 78.200], ["M9", 129.080, 79.800], ["M9", 129.080, 81.400],
  ["M9", 123.080, 168.600], ["M9", 123.080, 170.200], ["M9", 123.080, 171.800], ["M9", 123.080, 173.400],
  ["M9", 123.080, 175.000], ["M9", 123.080, 176.600], ["M9", 123.080, 178.200], ["M9", 123.080, 179.800],
  ["M9", 123.080, 181.400], ["M9", 129.080, 168.600], ["M9", 129.080, 170.200], ["M9", 129.080, 171.800],
  ["M9", 129.080, 173.400], ["M9", 129.080, 175.000], ["M9", 129.080, 176.600], ["M9", 129.080, 178.200],
  ["M9", 129.080, 179.800], ["M9", 129.080, 181.400], ["M9", 171.080, 18.600], ["M9", 171.080, 20.200],
  ["M9", 171.080, 21.800], ["M9", 171.080, 23.400], ["M9", 171.080, 25.000], ["M9", 171.080, 26.600],
  ["M9", 171.080, 28.200], ["M9", 171.080, 29.800], ["M9", 171.080, 31.400], ["M9", 177.080, 18.600],
  ["M9", 177.080, 20.200], ["M9", 177.080, 21.800], ["M9", 177.080, 23.400], ["M9", 177.080, 25.000],
  ["M9", 177.080, 26.600], ["M9", 177.080, 28.200], ["M9", 177.080, 29.800], ["M9", 177.080, 31.400],
  ["M9", 171.080, 118.600], ["M9", 171.080, 120.200], ["M9", 171.080, 121.800], ["M9", 171.080, 123.400],
  ["M9", 171.080, 125.000], ["M9", 171.080, 126.600], ["M9", 171.080, 128.200], ["M9", 171.080, 129.800],
  ["M9", 171.080, 131.400], ["M9", 177.080, 118.600], ["M9", 177.080, 120.200], ["M9", 177.080, 121.800],
  ["M9", 177.080, 123.400], ["M9", 177.080, 125.000], ["M9", 177.080, 126.600], ["M9", 177.080, 128.200],
  ["M9", 177.080, 129.800], ["M9", 177.080, 131.400], ["M9", 219.080, 68.600], ["M9", 219.080, 70.200],
  ["M9", 219.080, 71.800], ["M9", 219.080, 73.400], ["M9", 219.080, 75.000], ["M9", 219.080, 76.600],
  ["M9", 219.080, 78.200], ["M9", 219.080, 79.800], ["M9", 219.080, 81.400], ["M9", 225.080, 68.600],
  ["M9", 225.080, 70.200], ["M9", 225.080, 71.800], ["M9", 225.080, 73.400], ["M9", 225.080, 75.000],
  ["M9", 225.080, 76.600], ["M9", 225.080, 78.200], ["M9", 225.080, 79.800], ["M9", 225.080, 81.400],
  ["M9", 231.080, 68.600], ["M9", 231.080, 70.200], ["M9", 231.080, 71.800], ["M9", 231.080, 73.400],
  ["M9", 231.080, 75.000], ["M9", 231.080, 76.600], ["M9", 231.080, 78.200], ["M9", 231.080, 79.800],
  ["M9", 231.080, 81.400], ["M9", 219.080, 168.600], ["M9", 219.080, 170.200], ["M9", 219.080, 171.800],
  ["M9", 219.080, 173.400], ["M9", 219.080, 175.000], ["M9", 219.080, 176.600], ["M9", 219.080, 178.200],
  ["M9", 219.080, 179.800], ["M9", 219.080, 181.400], ["M9", 225.080, 168.600], ["M9", 225.080, 170.200],
  ["M9", 225.080, 171.800], ["M9", 225.080, 173.400], ["M9", 225.080, 175.000], ["M9", 225.080, 176.600],
  ["M9", 225.080, 178.200], ["M9", 225.080, 179.800], ["M9", 225.080, 181.400], ["M9", 231.080, 168.600],
  ["M9", 231.080, 170.200], ["M9", 231.080, 171.800], ["M9", 231.080, 173.400], ["M9", 231.080, 175.000],
  ["M9", 231.080, 176.600], ["M9", 231.080, 178.200], ["M9", 231.080, 179.800], ["M9", 231.080, 181.400],
  ["M9", 273.080, 18.600], ["M9", 273.080, 20.200], ["M9", 273.080, 21.800], ["M9", 273.080, 23.400],
  ["M9", 273.080, 25.000], ["M9", 273.080, 26.600], ["M9", 273.080, 28.200], ["M9", 273.080, 29.800],
  ["M9", 273.080, 31.400], ["M9", 279.080, 18.600], ["M9", 279.080, 20.200], ["M9", 279.080, 21.800],
  ["M9", 279.080, 23.400], ["M9", 279.080, 25.000], ["M9", 279.080, 26.600], ["M9", 279.080, 28.200],
  ["M9", 279.080, 29.800], ["M9", 279.080, 31.400], ["M9", 273.080, 118.600], ["M9", 273.080, 120.200],
  ["M9", 273.080, 121.800], ["M9", 273.080, 123.400], ["M9", 273.080, 125.000], ["M9", 273.080, 126.600],
  ["M9", 273.080, 128.200], ["M9", 273.080, 129.800], ["M9", 273.080, 131.400], ["M9", 279.080, 118.600],
  ["M9", 279.080, 120.200], ["M9", 279.080, 121.800], ["M9", 279.080, 123.400], ["M9", 279.080, 125.000],
  ["M9", 279.080, 126.600], ["M9", 279.080, 128.200], ["M9", 279.080, 129.800], ["M9", 279.080, 131.400],
  ["M9", 321.080, 68.600], ["M9", 321.080, 70.200], ["M9", 321.080, 71.800], ["M9", 321.080, 73.400],
  ["M9", 321.080, 75.000], ["M9", 321.080, 76.600], ["M9", 321.080, 78.200], ["M9", 321.080, 79.800],
  ["M9", 321.080, 81.400], ["M9", 327.080, 68.600], ["M9", 327.080, 70.200], ["M9", 327.080, 71.800],
  ["M9", 327.080, 73.400], ["M9", 327.080, 75.000], ["M9", 327.080, 76.600], ["M9", 327.080, 78.200],
  ["M9", 327.080, 79.800], ["M9", 327.080, 81.400], ["M9", 321.080, 168.600], ["M9", 321.080, 170.200],
  ["M9", 321.080, 171.800], ["M9", 321.080, 173.400], ["M9", 321.080, 175.000], ["M9", 321.080, 176.600],
  ["M9", 321.080, 178.200], ["M9", 321.080, 179.800], ["M9", 321.080, 181.400], ["M9", 327.080, 168.600],
  ["M9", 327.080, 170.200], ["M9", 327.080, 171.800], ["M9", 327.080, 173.400], ["M9", 327.080, 175.000],
  ["M9", 327.080, 176.600], ["M9", 327.080, 178.200], ["M9", 327.080, 179.800], ["M9", 327.080, 181.400]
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

# Registers of the pin-timed scan ports, clocked apart from the mean on purpose
[[timing.offset]]
name = ["scan_in_latch_*", "scan_out_flop_*"]
reason = "In shift and capture the limits time scan_in and scan_out from the scan_clk pin. The scan_in latches hang on one buffer at the scan_clk pin, so that they close right after its edge, and the scan-out flops shift on tap t0 (group G0), so that scan_out settles within 2.5 ns of the pin edge; the port budgets' mean arrival lies about 2D later, in group G2."

# BIST against macro models that read one bit of word 0 as 0, so every engine must report every macro
[[extra_bench]]
top = "tsa_tb"
files = ["tb/tsa_ref_model.sv", "tb/tsa_tb.sv"]
inc = ["tests/cases"]
defines = ["FAKEREGFILE_STUCK_BIT=5", "FAKERAM_STUCK_BIT=9"]
plusargs = ["+test=bistfail +bist_rise_reads"]

# Three tiles on one ring, each byte checked against the reference model's chain of tiles
[[extra_bench]]
top = "tsa_ring_tb"
files = ["tb/tsa_ref_model.sv", "tb/tsa_ring_tb.sv"]
plusargs = ["+test=enumerate", "+test=alone", "+test=broadcast", "+test=bist_one", "+test=reselect", "+test=node5", "+test=ring_reset", "+test=lone_reset", "+test=random +seed=1", "+test=random +seed=2"]

# Runs of the tile's bench beyond the design's list, which holds at most 12
[[extra_bench]]
top = "tsa_tb"
files = ["tb/tsa_ref_model.sv", "tb/tsa_tb.sv"]
inc = ["tests/cases"]
plusargs = ["+test=random +seed=4"]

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
reason = "the chains and their lockup latches are stitched after placement; the RTL ties scan_out low and passes scan_in only to the partitions, behind the scan_en gates that the layout keeps"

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
from = ["u_regs.status_code_q*", "u_regs.request_seen_q*", "u_router.drop_gray_q*"]
reason = "the BIST state, coded so that one bit changes per core_clk edge, the request acknowledge and the Gray drop count enter ring_clk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_assembly.u_buffers.u_bist.*"]
to = ["u_regs.fail_ring_q*"]
reason = "the engine holds its fail bits while done is set, and the ring side samples them once the synchronized state reads done"

