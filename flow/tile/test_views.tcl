# Tile views of one test mode and corner

set_thread_count 4
set mode $::env(VIEW_MODE)
if {$mode ni {shift capture}} {
  error "test_views.tcl: $mode is not a test mode"
}
set corners $::env(VIEW_CORNER)
source $::env(FLOW_DIR)/common/libraries.tcl

# Read the partitions' views of the same mode and corner, and the tile
read_lef $::env(PARTITION_LEF)
read_liberty $::env(PARTITION_VIEW)
set out $::env(VIEW_DIR)
set work $::env(VIEW_WORK)
file mkdir $out $work
read_db $::env(VIEW_DB)

# Apply the layout tool's own timer settings, where the make include names them
if {[info exists ::env(VIEW_SETTINGS)]} {
  source $::env(VIEW_SETTINGS)
}

# Drop the port drivers from the constraints
# A driving cell on scan_clk would be counted into every arc of the view,
# which hides hold at the chip.
set source [open $::env(TILE_SDC)]
set constraints [read $source]
close $source
set stripped [open $work/tsa_tile_views_${mode}_$corners.sdc w]
foreach line [split $constraints \n] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $stripped $line
  }
}
close $stripped

# Extract the wires, then read the mode's constraints
# The port budgets take the mean arrival of scan_clk as the SDC is read.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $work/tsa_tile_views_${mode}_$corners.sdc

# Time scan_in at its latch alone
# A view cannot carry time borrowing. Through the open latch, the view would
# time scan_in in capture against the first flop of its chain, which is
# clocked soon after the latch closes, and ask for up to 1.15 ns more setup
# than the latch itself at SS.
set_disable_timing -from D -to Q [get_cells scan_in_latch_*]

# Leave the scan flops' D pins out of shift
# The constraints do so by a false path to these pins, which the view leaves
# out, so their checks are disabled instead. Kept, they would give every data
# input a hold time of about the top's clock latency (2.7 ns at SS). The
# other false paths of shift end at the partitions' data pins, which no port
# reaches without a register between.
if {$mode eq "shift"} {
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
  set_disable_timing -from CLK -to D $scan_flops
  puts "views: D checks left out of shift at [llength $scan_flops] scan flops"
}

# Write the mode's view at this corner
write_timing_model -library_name tsa_tile_${mode}_$corners -cell_name tsa_tile $out/tsa_tile_${mode}_$corners.lib
puts "views: tsa_tile_${mode}_$corners.lib written"
