# Hand-off netlists and parasitics of one level

set_thread_count 4
source $::env(FLOW_DIR)/common/libraries.tcl
set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_DIR)
file mkdir $out

# Read the partitions' slow views when the tile is written
if {$level eq "tsa_tile"} {
  read_lef $::env(PARTITION_LEF)
  read_liberty $::env(PD_PARTITION_DIR)/tsa_partition_SS.lib
}
read_db $::env(HANDOFF_DB)

# Write the netlist for simulation and the one with supply pins for LVS
write_verilog $out/$level.v
write_verilog -include_pwr_gnd $out/${level}_power.v

# Write the extracted wires once for each corner
# The kit has one set of extraction rules, so the three files hold the same
# parasitics. Each corner still gets its own file, as sign-off tools expect.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics
foreach corner {SS TT FF} {
  write_spef $out/${level}_$corner.spef
}
puts "handoff: $level netlists and parasitics written to $out"
