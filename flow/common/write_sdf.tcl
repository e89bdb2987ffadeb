# Delays for the netlist simulations

set_thread_count 4

# Take one corner a session
# With several corners loaded the written delays are not those of one corner.
set corners $::env(SDF_CORNER)
source $::env(FLOW_DIR)/common/libraries.tcl

# Read the hardened partition's view of the same corner when the tile is timed
if {[info exists ::env(SDF_BLOCK_LEF)]} {
  read_lef $::env(SDF_BLOCK_LEF)
  read_liberty $::env(SDF_BLOCK_LIB)
}
read_db $::env(SDF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Take the extracted parasitics, or estimate them from the layout that exists
if {[info exists ::env(SDF_SPEF)] && $::env(SDF_SPEF) ne ""} {
  read_spef $::env(SDF_SPEF)
  set parasitics "extracted ($::env(SDF_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# Write the netlist when asked, and the delays, from the same database
if {[info exists ::env(SDF_NETLIST)] && $::env(SDF_NETLIST) ne ""} {
  write_verilog $::env(SDF_NETLIST)
}
write_sdf -no_timestamp -divider / $::env(SDF_FILE)
puts "sdf: $::env(SDF_FILE) at $corners, parasitics $parasitics"
