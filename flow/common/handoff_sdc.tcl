# Hand-off constraints of one level and mode

set_thread_count 4
source $::env(FLOW_DIR)/common/libraries.tcl
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)

# Read the routed level and its slow parasitics
if {$level eq "tsa_tile"} {
  read_lef $::env(PARTITION_LEF)
  read_liberty $::env(PD_PARTITION_DIR)/tsa_partition_SS.lib
}
read_db $::env(HANDOFF_DB)
read_spef $out/${level}_SS.spef

# Resolve the mode's constraints once the tree is built
# Each mode is read in a session of its own, as sign-off reads it, and the
# port budgets then name the register at each clock's mean arrival.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(HANDOFF_SDC)
write_sdc $out/${level}_$mode.sdc
puts "handoff: ${level}_$mode.sdc written"
