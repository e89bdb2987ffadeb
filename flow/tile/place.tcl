# Tile placement

set_thread_count 4
source $::env(FLOW_DIR)/common/libraries.tcl
read_lef $::env(PARTITION_LEF)
read_liberty $::env(PARTITION_LIB)
set out $::env(PD_TILE_DIR)
read_db $out/2_pdn.odb
read_sdc $::env(TILE_SDC)
source $::env(FLOW_DIR)/common/placement_settings.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Keep the test clock generator as it is
# The placer's repairs take the delay line for a chain of buffers and remove
# it, and buffer the taps and scan_clk unevenly. Its cells and the nets
# between them are therefore fixed in the netlist before any repair. The
# group clock nets at the mode multiplexers stay free for the tree builder.
set test_clock_insts {}
foreach inst [$block getInsts] {
  if {[string match u_test_clocks.* [$inst getName]]} {
    lappend test_clock_insts $inst
  }
}
set test_clock_nets [list [[$block findBTerm scan_clk] getNet]]
foreach inst $test_clock_insts {
  set name [$inst getName]
  if {[string match u_test_clocks.g_mode_mux* $name] && [string match *.u_mux $name]} {
    continue
  }
  lappend test_clock_nets [[$inst getFirstOutput] getNet]
}
set_dont_touch [get_cells [lmap inst $test_clock_insts {$inst getName}]]
set_dont_touch [get_nets [lmap net [lsort -unique $test_clock_nets] {$net getName}]]
puts "place: [llength $test_clock_insts] cells and [llength [lsort -unique $test_clock_nets]] nets of the test clocks kept"

# Fence the test clock generator beside the scan_clk pin
# All taps then reach their multiplexers over short wires of equal length,
# and every group clock leaves from one spot. The fence is eight rows tall,
# filled to half, and stands on the core's south edge.
set dbu [$block getDbUnitsPerMicron]
set test_clock_area 0.0
foreach inst $test_clock_insts {
  set master [$inst getMaster]
  set test_clock_area [expr {$test_clock_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fence_height [expr {8 * $row_height}]
set fence_width [expr {round(ceil($test_clock_area / 0.5 / ($fence_height / double($dbu)) / 0.054) * 0.054 * $dbu)}]
set scan_clk_pin [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set fence_x [expr {round(([$scan_clk_pin xCenter] - $fence_width / 2) / (0.054 * $dbu)) * round(0.054 * $dbu)}]
set fence_y [$core yMin]
set region [odb::dbRegion_create $block test_clocks]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $fence_x $fence_y [expr {$fence_x + $fence_width}] [expr {$fence_y + $fence_height}]
set group [odb::dbGroup_create $region test_clocks]
foreach inst $test_clock_insts {
  $group addInst $inst
}
puts [format "place: test clocks fenced at %.3f %.3f, %.3f x %.3f um, %.1f um2 of cells" \
  [expr {$fence_x / double($dbu)}] [expr {$fence_y / double($dbu)}] \
  [expr {$fence_width / double($dbu)}] [expr {$fence_height / double($dbu)}] $test_clock_area]

# Place globally, timing-driven
# The target density is above the strips' planned fill of one half, so the
# frame assembly stays in its own column east of the frame buffers.
global_placement -timing_driven -routability_driven -density 0.60
write_db $out/3_global.odb
write_def $out/3_global.def

# Feed each clock port's multiplexers from one buffer inside the fence
# Left as one net from a far pin, the port's tree would balance the groups
# ahead of their multiplexers, where tap t0 of the test modes never passes,
# and capture would lose that balance. With one fixed net into all five
# multiplexers, every group's tree has to balance behind its multiplexer.
foreach port {core_clk ring_clk} {
  set mux_pins [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
  set muxes [get_cells -of_objects $mux_pins]
  unset_dont_touch $muxes
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $mux_pins \
    -location [list [expr {($fence_x + $fence_width / 2) / double($dbu)}] [expr {($fence_y + $fence_height / 2) / double($dbu)}]] \
    -buffer_name ${port}_muxes -net_name ${port}_muxes
  set mux_net [[$block findITerm [get_full_name [lindex $mux_pins 0]]] getNet]
  set buffer [[$mux_net getFirstOutput] getInst]
  set_dont_touch $muxes
  $group addInst $buffer
  set_dont_touch [get_nets [$mux_net getName]]
  puts "place: $port reaches [llength $mux_pins] multiplexers through [$buffer getName]"
}

# Stitch the scan chains through the partitions
# scan_clk is freed meanwhile, because the scan_in latches join it.
set scan_clk_net [get_nets -of_objects [get_ports scan_clk]]
unset_dont_touch $scan_clk_net
source $::env(FLOW_DIR)/tile/scan_stitch.tcl

# Give the scan_in latches a clock net of their own
# scan_clk itself stays one short net to the fenced test clocks, so that
# tap t0 reaches every group's multiplexer at once. The latches along the
# south edge hang on a buffer beside the pin, and the tree builder spreads
# its net. The tester may change scan_in right after the scan_clk edge, so
# the latches close as early as the buffer allows, and the hold repair pads
# the scan_in paths instead.
set latch_clock_pins [get_pins -quiet scan_in_latch_*/CLK]
if {[llength $latch_clock_pins] > 0} {
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $latch_clock_pins \
    -location [list [expr {[$scan_clk_pin xCenter] / double($dbu)}] [expr {($fence_y + $fence_height) / double($dbu) + 1.0}]] \
    -buffer_name scan_latch_clock -net_name scan_latch_clock
  puts "place: [llength $latch_clock_pins] scan_in latches clocked behind one buffer"
}
set_dont_touch $scan_clk_net

# Put a buffer between every data port and the logic behind it. scan_en is held by case
# analysis in the functional modes, where buffer_ports passes it by, but it switches in capture.
buffer_ports -inputs -outputs
set scan_en_net [get_nets -of_objects [get_ports scan_en]]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $scan_en_net \
  -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# Repair slew, load and fanout, and setup with ideal clocks, then legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement
write_db $out/4_placed.odb
write_def $out/4_placed.def
write_verilog $out/4_placed.v

# Report timing at the slow corner
estimate_parasitics -placement
source $::env(FLOW_DIR)/common/placement_report.tcl
