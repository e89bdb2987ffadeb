# Tile views of one corner

set_thread_count 4
set corners $::env(VIEW_CORNER)
source $::env(FLOW_DIR)/common/libraries.tcl

# Read the partitions' views of the same corner
read_lef $::env(PARTITION_LEF)
read_liberty $::env(PD_PARTITION_DIR)/tsa_partition_$corners.lib
set out $::env(VIEW_DIR)
set work $::env(VIEW_WORK)
file mkdir $out $work
read_db $::env(PD_TILE_DIR)/8_final.odb

# Apply the layout tool's own timer settings, where the make include names them
if {[info exists ::env(VIEW_SETTINGS)]} {
  source $::env(VIEW_SETTINGS)
}

# Write the abstract with every used layer blocked over the die
if {$corners eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/tsa_tile.lef
}

# Drop the port drivers before writing the timing view
# A driving cell on the clock port would be counted into every arc of the
# view, which hides hold at the chip.
set source [open $::env(TILE_SDC)]
set constraints [read $source]
close $source
set stripped [open $work/tsa_tile_views_$corners.sdc w]
foreach line [split $constraints \n] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $stripped $line
  }
}
close $stripped

# Extract the wires before the constraints are read
# The port budgets take each clock's mean arrival as the SDC is read.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $work/tsa_tile_views_$corners.sdc

# Leave the scan_in latches' D to Q arcs out of the view
# In functional use the latches pass scan data only to SI pins, which no
# register loads while scan_en is 0, and the constraints bound these paths by
# a maximum delay alone, which no Liberty arc can carry. Left in, they would
# make the view time scan_in through the latches against core_clk and ring_clk.
set_disable_timing -from D -to Q [get_cells scan_in_latch_*]

# Write the corner's timing view
# Each corner is written in a session of its own, since with several
# corners loaded every view takes the slow corner's clock to output.
write_timing_model -library_name tsa_tile_$corners -cell_name tsa_tile $out/tsa_tile_$corners.lib
puts "views: tsa_tile_$corners.lib written"
