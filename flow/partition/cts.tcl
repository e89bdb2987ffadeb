# Partition clock tree

set_thread_count 4
set corners {SS FF}
source $::env(FLOW_DIR)/common/libraries.tcl
set out $::env(PD_PARTITION_DIR)
read_db $out/4_placed.odb
read_sdc $::env(PARTITION_SDC)
source $::env(FLOW_DIR)/common/placement_settings.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]

# Estimate clock wires on M5
# The kit's default clock wire of 51 ohm/um is far above M5's 19, which the
# tree's routes mostly use.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the register files' clock pins off the clock until the tree stands
source $::env(FLOW_DIR)/common/macro_clocks.tcl
set memories [detach_memory_clocks $block fakeregfile_128x64]

# Build both trees with bounded skew
# The leaves aim at 60 ps of slew at SS, which keeps the typical corner well
# inside sign-off's clock slew limit.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew 25 -max_slew 60 -no_inverters

# Hang the register files on the register tree
hang_memory_clocks $block $memories

# Time with the built tree
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
estimate_parasitics -placement

# Delay the ring tree to the core tree's mean latency
# In the test modes one scan clock enters both clock pins, so registers of
# the two trees exchange data and share the port budgets' mean arrival.
# Buffers at the root of the smaller ring tree bring it level.
set core_latency [mean_clock_arrival core_clk SS]
set ring_latency [mean_clock_arrival ring_clk SS]
puts [format "cts: mean latency at SS %.1f ps core_clk, %.1f ps ring_clk" $core_latency $ring_latency]
set step 0
while {$core_latency - $ring_latency > 8.0 && $step < 12} {
  set root [get_nets -of_objects [get_ports ring_clk]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $root \
    -buffer_name ring_clk_delay_$step -net_name ring_clk_delayed_$step
  estimate_parasitics -placement
  set ring_latency [mean_clock_arrival ring_clk SS]
  incr step
}
puts [format "cts: %d ring_clk delay buffers, mean latency at SS %.1f ps core_clk, %.1f ps ring_clk" \
  $step $core_latency $ring_latency]
report_clock_skew -digits 1
report_clock_latency -digits 1

# Repair setup, then hold with a margin in every mode
# The 10 ps of hold margin covers the block's hold read flat at the top,
# which came 4 to 6 ps worse than alone, and the routes still to come.
set constraints $::env(PARTITION_SDC)
set ::test_pin_skew 35
source $::env(FLOW_DIR)/common/modes.tcl
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# Save the tree
write_db $out/5_cts.odb
write_def $out/5_cts.def

# Report the tree and timing at both corners
estimate_parasitics -placement
set stage cts
source $::env(FLOW_DIR)/common/stage_report.tcl
