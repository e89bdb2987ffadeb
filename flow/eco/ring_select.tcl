# Tile ECO: tile selection on the ring

set_thread_count 4
set corners {SS FF}
source $::env(FLOW_DIR)/common/libraries.tcl
read_lef $::env(PARTITION_LEF)
foreach corner $corners {
  set view $::env(PD_PARTITION_DIR)/tsa_partition_$corner.lib
  read_liberty -corner $corner $view
  lappend corner_libraries($corner) $view
}
set out $::env(ECO_TILE_DIR)
# The router writes its report of the changed nets into the reports folder, which a clean build lacks
file mkdir $out/reports
read_db $::env(PD_TILE_DIR)/7_route.odb
source $::env(FLOW_DIR)/common/placement_settings.tcl
set_wire_rc -clock -layer M5
set constraints $::env(TILE_SDC)
source $::env(FLOW_DIR)/tile/modes.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Look cells and nets up by their plain names
# The database escapes the brackets of some names and the netlists do not.
foreach inst [$block getInsts] {
  set cell_by_name([string map {\\ {}} [$inst getName]]) $inst
}
foreach net [$block getNets] {
  set net_by_name([string map {\\ {}} [$net getName]]) $net
}
proc eco_cell {name} {
  global cell_by_name
  if {![info exists cell_by_name($name)]} {
    error "eco: no cell $name"
  }
  return $cell_by_name($name)
}
proc db_name {name} {
  return [string map {\[ \\[ \] \\]} $name]
}
proc eco_net {name} {
  global net_by_name
  if {![info exists net_by_name($name)]} {
    error "eco: no net $name"
  }
  return $net_by_name($name)
}

# Lock every cell of the routed tile, keeping its status to restore at the end
foreach inst [$block getInsts] {
  set start_status([$inst getName]) [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set start_cells [llength [$block getInsts]]
source $::env(ECO_HOOKS)/eco_open_edits.tcl

# Read the edits that the cone copy wrote
source $::env(ECO_EDITS)
set touched {}

# Cut the changed registers and pins from their old cones
foreach item $eco_disconnect {
  lassign $item cell pin
  set iterm [[eco_cell $cell] findITerm $pin]
  lappend touched [$iterm getNet]
  $iterm disconnect
}

# Remove the cells that now drive nothing
foreach cell $eco_remove {
  set inst [eco_cell $cell]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched [$iterm getNet]
    }
  }
  unset cell_by_name($cell)
  odb::dbInst_destroy $inst
}
puts "eco: removed [llength $eco_remove] cells"

# Add the new nets and cells
foreach name $eco_nets {
  set net_by_name($name) [odb::dbNet_create $block [db_name $name]]
}
foreach item $eco_cells {
  lassign $item name master_name
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    error "eco: no cell master $master_name"
  }
  set cell_by_name($name) [odb::dbInst_create $block $master [db_name $name]]
}
foreach item $eco_connect {
  lassign $item cell pin net
  set iterm [[eco_cell $cell] findITerm $pin]
  if {$iterm == "NULL"} {
    error "eco: $cell has no pin $pin"
  }
  $iterm connect [eco_net $net]
  lappend touched [eco_net $net]
}
puts "eco: added [llength $eco_cells] cells and [llength $eco_nets] nets"

# Stitch each new register in front of a scan flop of the top's ring logic, on that flop's clock and scan enable
foreach item $eco_scan {
  lassign $item cell reference
  set flop [eco_cell $cell]
  set next [eco_cell $reference]
  set scan_in [[$next findITerm SI] getNet]
  [$flop findITerm CLK] connect [[$next findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $scan_in
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  lappend touched $scan_in [[$flop findITerm QN] getNet] [[$next findITerm CLK] getNet] [[$next findITerm SE] getNet]
}
puts "eco: stitched [llength $eco_scan] new scan flops"

# Start each new cell at the mean of the cells it connects to
set dbu [$block getDbUnitsPerMicron]
set pending [list]
foreach item $eco_cells {
  lappend pending [eco_cell [lindex $item 0]]
}
for {set pass 0} {$pass < 4 && [llength $pending] > 0} {incr pass} {
  set still [list]
  foreach inst $pending {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst == $inst || ![$other_inst isPlaced]} continue
        set box [$other_inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      lappend still $inst
      continue
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
  }
  set pending $still
}
if {[llength $pending] > 0} {
  error "eco: [llength $pending] new cells connect to no placed cell"
}

# Legalize the new cells around the locked ones
set touched [lsort -unique $touched]
puts "eco: [llength $touched] nets touched"
detailed_placement
check_placement

# Repair slew and load on the new and touched nets alone
# The rows next to the ring logic are full, so some new cells land tens of
# microns from their drivers, which were sized for the short wires of 1.0.
# Every start cell and every untouched net is held, so the repair can only
# size new cells and buffer the nets that the edits changed.
set held_nets 0
foreach inst [$block getInsts] {
  if {[info exists start_status([$inst getName])]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[lsearch -exact -sorted $touched $net] < 0 && ![string match ring_eco_* [$net getName]]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "eco: $held_nets untouched nets held"
set cells_before [llength [$block getInsts]]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
puts "eco: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
detailed_placement
check_placement

# Route what changed
source $::env(ECO_HOOKS)/eco_close_edits.tcl
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Give the start cells back their status
foreach inst [$block getInsts] {
  if {[info exists start_status([$inst getName])]} {
    $inst setPlacementStatus $start_status([$inst getName])
  }
}
puts "eco: [expr {[llength [$block getInsts]] - $start_cells}] cells more than the start"

# Save the routed ECO
write_db $out/7_route.odb
write_def $out/7_route.def
write_verilog $out/7_route.v

# Report timing on extracted wires
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
read_mode_constraints $constraints
set stage route
source $::env(FLOW_DIR)/common/stage_report.tcl
