# Database, netlist and parasitics of a fixed level

set_thread_count 4
set corners {SS FF}
source $::env(FLOW_DIR)/common/libraries.tcl
set level $::env(DROP_LEVEL)
if {$level eq "tsa_tile"} {
  read_lef $::env(PARTITION_LEF)
  foreach corner $corners {
    set view $::env(PD_PARTITION_DIR)/tsa_partition_$corner.lib
    read_liberty -corner $corner $view
    lappend corner_libraries($corner) $view
  }
}
set out $::env(DROP_LEVEL_DIR)
read_def $out/final.def
source $::env(PLATFORM_DIR)/setRC.tcl
if {$level eq "tsa_tile"} {
  set constraints $::env(TILE_SDC)
  source $::env(FLOW_DIR)/tile/modes.tcl
} else {
  set constraints $::env(PARTITION_SDC)
  set ::test_pin_skew 15
  source $::env(FLOW_DIR)/common/modes.tcl
}

# Save the database and netlist
write_db $out/8_final.odb
write_verilog $out/final.v

# Write the parasitics, then time them
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics
write_spef $out/final.spef
extract_parasitics -for_timing
read_mode_constraints $constraints
set stage final
source $::env(FLOW_DIR)/common/stage_report.tcl
