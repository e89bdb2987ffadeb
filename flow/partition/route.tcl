# Partition routing

set_thread_count 4
set corners {SS FF}
source $::env(FLOW_DIR)/common/libraries.tcl
set out $::env(PD_PARTITION_DIR)
read_db $out/5_cts.odb
source $::env(FLOW_DIR)/common/placement_settings.tcl
set_wire_rc -clock -layer M5
set constraints $::env(PARTITION_SDC)
set ::test_pin_skew 35
source $::env(FLOW_DIR)/common/modes.tcl

source $::env(FLOW_DIR)/common/memory_pin_blockages.tcl

# Route globally on M2 to M6, clocks from M4
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $out/reports/route_congestion.rpt -verbose

# Repair with the global routes' parasitics, then route the changed nets again
estimate_parasitics -global_routing
repair_design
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
source $::env(FLOW_DIR)/common/route_gate.tcl

# Route in detail
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1
check_antennas -report_file $out/reports/route_antennas.rpt

# Save the routes before extraction, which drops the router's patches
write_db $out/7_route.odb
write_def $out/7_route.def

# Report timing on extracted wires
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
read_mode_constraints $constraints
set stage route
source $::env(FLOW_DIR)/common/stage_report.tcl
