# Partition finish

set_thread_count 4
set corners {SS FF}
source $::env(FLOW_DIR)/common/libraries.tcl
set out $::env(PD_PARTITION_DIR)
read_db $out/7_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set constraints $::env(PARTITION_SDC)
set ::test_pin_skew 35
source $::env(FLOW_DIR)/common/modes.tcl

# Fill every gap in the rows with fillers of each threshold voltage
# Plain fillers carry only the supply rails, so they cannot touch the
# routes. Decap cells bring first-metal shapes and are left out.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Save the final layout and netlist
write_db $out/8_final.odb
write_def $out/final.def
write_verilog $out/final.v

# Write the parasitics, then time them
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics
write_spef $out/final.spef
extract_parasitics -for_timing
read_mode_constraints $constraints
set stage final
source $::env(FLOW_DIR)/common/stage_report.tcl
