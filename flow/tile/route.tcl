# Tile routing

set_thread_count 4
set corners {SS FF}
source $::env(FLOW_DIR)/common/libraries.tcl
read_lef $::env(PARTITION_LEF)
foreach corner $corners {
  set view $::env(PD_PARTITION_DIR)/tsa_partition_$corner.lib
  read_liberty -corner $corner $view
  lappend corner_libraries($corner) $view
}
set out $::env(PD_TILE_DIR)
read_db $out/5_cts.odb
source $::env(FLOW_DIR)/common/placement_settings.tcl
set_wire_rc -clock -layer M5
set constraints $::env(TILE_SDC)
source $::env(FLOW_DIR)/tile/modes.tcl

# Keep the delay line and the group clock multiplexers as they are
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_test_clocks.* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
  if {[string match {u_test_clocks.g_line*} [$inst getName]] || [string match {u_test_clocks.g_scan_mux*} [$inst getName]]} {
    set_dont_touch [get_nets [[[$inst getFirstOutput] getNet] getName]]
  }
}

source $::env(FLOW_DIR)/common/memory_pin_blockages.tcl

# Route globally on M2 to M7, clocks from M4
# M8 and M9 carry power alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $out/reports/route_congestion.rpt -verbose

# Repair with the global routes' parasitics, then route the changed nets again
# Slew and load were repaired behind the clock tree. A second repair_design
# on global routes buffered some 4,600 nets over and into the partitions for
# sharper edges, which no limit asks for, and took setup from -0 to -469 ps.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/route_congestion_repair.rpt
check_placement

# Save and judge the global routes
write_db $out/6_grt.odb
estimate_parasitics -global_routing
read_mode_constraints $constraints
set stage grt
source $::env(FLOW_DIR)/common/stage_report.tcl
# Let the tile route with up to 40 ps of hold miss at global route. The event port's
# input hold against the mean clock arrival conflicts with its thin setup margin, and
# the repair on extracted wires after detailed routing mends the hold instead.
set hold_floor -40.0
source $::env(FLOW_DIR)/common/route_gate.tcl

# Route in detail
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1

# Repair on extracted wires and route the changes again
# The detailed routes leave the event port a few ps short at SS, whose
# window between setup at SS and hold at FF is narrow, and put some nets
# over their slew limit. Global routes foretell neither.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -setup_margin 2 -hold_margin 2 -extract_args {-for_timing} \
  -route_args [list -output_drc $out/reports/route_drc.rpt]
check_antennas -report_file $out/reports/route_antennas.rpt

# Save the routes before extraction, which drops the router's patches
write_db $out/7_route.odb
write_def $out/7_route.def

# Report timing on extracted wires
extract_parasitics -for_timing
read_mode_constraints $constraints
set stage route
source $::env(FLOW_DIR)/common/stage_report.tcl
