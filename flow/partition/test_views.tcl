# Partition views of one test mode and corner, for the tile's test-mode views

set_thread_count 4
set mode $::env(VIEW_MODE)
if {$mode ni {shift capture}} {
  error "test_views.tcl: $mode is not a test mode"
}
set corners $::env(VIEW_CORNER)
source $::env(FLOW_DIR)/common/libraries.tcl
set work $::env(VIEW_WORK)
file mkdir $work
read_db $::env(PD_PARTITION_DIR)/8_final.odb

# Drop the port drivers before writing the timing view, as for the
# functional views
set source [open $::env(PARTITION_SDC)]
set constraints [read $source]
close $source
set stripped [open $work/tsa_partition_views_${mode}_$corners.sdc w]
foreach line [split $constraints \n] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $stripped $line
  }
}
close $stripped

# Write the mode's view from extracted wires
# The functional view holds scan_en at 0, so it has no arc from scan_en to
# the scan flops' SE pins. In capture scan_en is free and reaches every SE
# pin through the partition's own buffer tree, which the tile's capture view
# must count.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $work/tsa_partition_views_${mode}_$corners.sdc
write_timing_model -library_name tsa_partition_${mode}_$corners -cell_name tsa_partition \
  $work/tsa_partition_${mode}_$corners.lib
puts "views: tsa_partition_${mode}_$corners.lib written"
