# Scratch routing of a metal-only fix

set_thread_count 4
set corners SS
source $::env(FLOW_DIR)/common/libraries.tcl
if {$::env(DROP_LEVEL) eq "tsa_tile"} {
  read_lef $::env(PARTITION_LEF)
}
set out $::env(DROP_LEVEL_DIR)
read_def $out/pruned.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
source $out/plan.tcl

# List a net's wires and vias as they are drawn
proc drawn_shapes {net} {
  set result {}
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return $result
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        set via [$shape getVia]
      }
      lappend result [list via $via {*}$box]
    } else {
      lappend result [list wire [$shape getTechLayer] {*}$box]
    }
  }
  return $result
}

# Give each extended net a scratch twin that holds its new pins and ends on one of its wires
set routed {}
foreach item $fix_nets {
  lassign $item name kind scratch anchor pins join
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "fix: no net $name"
  }
  if {$kind eq "new"} {
    lappend routed $name
    continue
  }
  set twin [odb::dbNet_create $block $scratch]
  foreach {inst_name pin} $pins {
    set iterm [[$block findInst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect $twin
  }
  set terminal [odb::dbBTerm_create $twin ${scratch}_anchor]
  $terminal setIoType INOUT
  set pin_shape [odb::dbBPin_create $terminal]
  lassign $join layer x1 y1 x2 y2
  odb::dbBox_create $pin_shape [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $pin_shape setPlacementStatus FIRM
  set anchor_of($name) $anchor
  lappend routed $scratch
}
puts "fix: [llength $routed] nets to route"

# Hold every other net: its wires and vias become special shapes, and the anchor leaves its net
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $routed} {
    continue
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    $net setSpecial
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set anchor {}
  if {[info exists anchor_of([$net getName])]} {
    set anchor $anchor_of([$net getName])
  }
  foreach shape [drawn_shapes $net] {
    lassign $shape kind object x1 y1 x2 y2
    if {$kind eq "via"} {
      set box [$object getBBox]
      odb::dbSBox_create $special $object [expr {$x1 - [$box xMin]}] [expr {$y1 - [$box yMin]}] NONE
    } elseif {$anchor ne "" && [list [$object getName] $x1 $y1 $x2 $y2] eq $anchor} {
      set anchor_found([$net getName]) 1
    } else {
      odb::dbSBox_create $special $object $x1 $y1 $x2 $y2 NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
foreach name [array names anchor_of] {
  if {![info exists anchor_found($name)]} {
    error "fix: the anchor wire of $name is not among its shapes"
  }
}
puts "fix: held $held nets as special wiring"

# Route the changed nets on M1 to M4 only
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -verbose
detailed_route -output_drc $out/reports/scratch_drc.rpt -bottom_routing_layer M1 -top_routing_layer M4 -verbose 1
write_def $out/scratch.def
