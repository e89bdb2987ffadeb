# Partition floorplan

set_thread_count 4
source $::env(FLOW_DIR)/common/libraries.tcl

read_verilog $::env(PARTITION_NETLIST)
link_design tsa_partition
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap the flops before sizing, since scan flops are a quarter larger
source $::env(FLOW_DIR)/common/scan_swap.tcl

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 8} {
  error "floorplan: expected 8 macros, found [llength $macros]"
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Keep the core that RTL freeze sized for 53% utilization at an aspect of 1.6
# The partition's die is a locked limit and the tile is floorplanned around
# it, so later RTL changes the utilization, not the outline. Stop where the
# cells would pass 56% of the core, the floorplan check's bound.
set site_width 0.054
set core_margin 1.08
set core_width 130.464
set core_height 82.080
set core_use [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$core_use > 55.4} {
  error [format "floorplan: cells and macros fill %.1f%% of the frozen core, too much with the taps" $core_use]
}

# Keep the macro row with its five pin channels inside the core
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set least_core_width [expr {8 * $macro_width + 4 * 10.0}]
if {$core_width < $least_core_width} {
  error "floorplan: core width $core_width um leaves less than 10 um for each channel"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Place the macros along the south edge as four back-to-back pairs
# The south edge is the outer edge for every copy, because the top places
# the north copies mirrored (MX). The left macro of a pair keeps its pins
# west (R0) and the right one is mirrored (MY), so each channel between
# pairs holds the registers of two macros and the end channels one each.
# Each end channel is half as wide as an inner one.
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set inner_channel [expr {($core_width - 8 * $macro_width) / 4.0}]
set end_channel [expr {$inner_channel / 2.0}]
# Put the macros' M4 pins on the M4 tracks (offset 0.012, pitch 0.048)
set macro_y [expr {ceil($core_margin / 0.048) * 0.048}]
set x [expr {$core_margin + $end_channel}]
set index 0
foreach inst $macros {
  set pair_member [expr {$index % 2}]
  set orient [expr {$pair_member ? "MY" : "R0"}]
  set x_site [expr {$pair_member ? $x : round($x / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x_site $macro_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] $x_site $macro_y $orient]
  set x [expr {$x_site + $macro_width + ($pair_member ? $inner_channel : 0.0)}]
  incr index
}

# Keep cells 1.08 um off every macro edge
set halo 1.08
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Insert taps and end caps, cutting rows around the macros
# The end caps are taps too, so the short rows in the channels are tapped.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Place the signal pins on the north edge, which faces the spine
# Events come from the router in the west strip and frame bytes leave for
# the assembly in the east strip, so the event pins lie at the west end and
# the pixel pins at the east end. Clocks and resets lie in the middle, next
# to the ring and scan pins.
set pin_groups {
  {ev_valid ev_data* ev_credit}
  {ring_din* part_id*}
  {core_rst_n core_clk ring_clk ring_rst_n test_mode scan_en}
  {scan_in* scan_out*}
  {ring_dout*}
  {px_credit px_valid px_data* px_last}
}
set ordered_groups {}
set placed_count 0
foreach patterns $pin_groups {
  set keyed {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend keyed [list $bit [lsearch $patterns $pattern] $name]
      }
    }
  }
  # Interleave buses of one group bit by bit (scan_in[0], scan_out[0], ...)
  if {[llength $patterns] == 2 && [string match scan* [lindex $patterns 0]]} {
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
  } else {
    set keyed [lsort -integer -index 0 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
  }
  set names {}
  foreach entry $keyed {
    lappend names [lindex $entry 2]
  }
  lappend ordered_groups $names
  incr placed_count [llength $names]
}
set signal_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signal_count
  }
}
if {$placed_count != $signal_count} {
  error "floorplan: pin groups hold $placed_count of $signal_count signal pins"
}

# Spread the pins over the edge on M5 tracks, with three free slots between groups
suppress_message PPL 70
set edge_margin 4.0
set slots [expr {$placed_count - 1 + 3 * ([llength $ordered_groups] - 1)}]
set pitch [expr {floor(($die_width - 2 * $edge_margin) / $slots / 0.048) * 0.048}]
set x $edge_margin
foreach names $ordered_groups {
  foreach name $names {
    set x_track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $x_track $die_height] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  set x [expr {$x + 3 * $pitch}]
}
puts [format "floorplan: %d pins on the north edge at a pitch of %.3f um" $placed_count $pitch]

# Report utilization with the taps
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "CORE_WELLTAP"} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: utilization %.1f%% (cells %.1f, taps %.1f, macros %.1f um2)" $utilization $cell_area $tap_area $macro_area]

# Save the floorplan
set out $::env(PD_PARTITION_DIR)
write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
