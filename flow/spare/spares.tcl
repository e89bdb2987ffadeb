# Spare groups on a routed level

set_thread_count 4
set corners {SS FF}
set level $::env(SPARE_LEVEL)
source $::env(FLOW_DIR)/common/libraries.tcl
if {$level eq "tsa_tile"} {
  read_lef $::env(PARTITION_LEF)
  foreach corner $corners {
    set view $::env(PD_PARTITION_DIR)/tsa_partition_$corner.lib
    read_liberty -corner $corner $view
    lappend corner_libraries($corner) $view
  }
}
set out $::env(SPARE_DIR)
file mkdir $out/reports
read_db $::env(SPARE_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$level eq "tsa_tile"} {
  set constraints $::env(TILE_SDC)
  source $::env(FLOW_DIR)/tile/modes.tcl
} else {
  set constraints $::env(PARTITION_SDC)
  set ::test_pin_skew 35
  source $::env(FLOW_DIR)/common/modes.tcl
}
set block [ord::get_db_block]
set db [ord::get_db]

# Look cells and nets up by their plain names
foreach inst [$block getInsts] {
  set cell_by_name([string map {\\ {}} [$inst getName]]) $inst
}
foreach net [$block getNets] {
  set net_by_name([string map {\\ {}} [$net getName]]) $net
}
proc db_name {name} {
  return [string map {\[ \\[ \] \\]} $name]
}

# Lock every cell of the routed level, keeping its status to restore at the end
foreach inst [$block getInsts] {
  set start_status([$inst getName]) [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set start_cells [llength [$block getInsts]]
source $::env(ECO_HOOKS)/eco_open_edits.tcl

# Read the groups that the placement script wrote
source $::env(SPARE_EDITS)

# Move the cells that open sites for spares, by at most the bound along their row
foreach item $spare_moves {
  lassign $item name x y shift
  if {![info exists cell_by_name($name)]} {
    error "spare: no cell $name to move"
  }
  set inst $cell_by_name($name)
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x}] $y
  $inst setPlacementStatus LOCKED
}
puts "spare: moved [llength $spare_moves] cells"

# Add the spare cells on the sites chosen for them
foreach item $spare_cells {
  lassign $item name master_name x y orient
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    error "spare: no cell master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [string map {N R0 FS MX FN MY S R180} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  set cell_by_name($name) $inst
}
puts "spare: added [llength $spare_cells] cells"

# Tie every spare input low through its group's tie cell
foreach item $spare_ties {
  lassign $item name pin net_name
  if {![info exists net_by_name($net_name)]} {
    set net_by_name($net_name) [odb::dbNet_create $block $net_name]
    regsub {_low$} $net_name {_tie} tie_name
    [$cell_by_name($tie_name) findITerm L] connect $net_by_name($net_name)
  }
  set iterm [$cell_by_name($name) findITerm $pin]
  if {$iterm == "NULL"} {
    error "spare: $name has no pin $pin"
  }
  $iterm connect $net_by_name($net_name)
}

# Hang each spare flop on the clock leaf of its nearest register
foreach item $spare_clocks {
  lassign $item name pin net_name register distance
  if {![info exists net_by_name($net_name)]} {
    error "spare: no clock net $net_name"
  }
  [$cell_by_name($name) findITerm $pin] connect $net_by_name($net_name)
}
puts "spare: tied [llength $spare_ties] inputs and hung [llength $spare_clocks] flops on clock leaves"
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Route the spares' nets while every other net keeps its wires
source $::env(ECO_HOOKS)/eco_close_edits.tcl

# Give the start cells back their status and leave the spares placed
foreach inst [$block getInsts] {
  if {[info exists start_status([$inst getName])]} {
    $inst setPlacementStatus $start_status([$inst getName])
  } else {
    $inst setPlacementStatus PLACED
  }
}
puts "spare: [expr {[llength [$block getInsts]] - $start_cells}] cells more than the start"

# Save the routed level
write_db $out/7_route.odb
write_def $out/7_route.def
write_verilog $out/7_route.v

# Report timing on extracted wires
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
read_mode_constraints $constraints
set stage route
source $::env(FLOW_DIR)/common/stage_report.tcl
