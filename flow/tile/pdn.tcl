# Tile power grid

set_thread_count 4
source $::env(FLOW_DIR)/common/libraries.tcl
read_lef $::env(PARTITION_LEF)
set out $::env(PD_TILE_DIR)
read_db $out/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the tile grid from the rails up to the bump layer
# M1 to M6 repeat the partition's grid in the strips and channels. M7 runs
# over everything and picks up the partitions' M6 pins, each net every 2.7 um,
# because the four partitions draw most of the tile's current through it. M8
# and M9 carry power only, so their straps are as wide as M8 allows (2 um),
# each net every 6 um with the 1 um spacing that wide straps need, which puts
# two or three straps of each net under every 16 um bump pad.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts above M6 for the deck
# The tool's default arrays put V6 cuts 34 nm apart where the rules want
# 45, and V8 cuts too close for the GDS check, so every via above M6 gets a
# cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 pins to the M7 straps
define_pdn_grid -name partitions -macro -cells {tsa_partition} -voltage_domains CORE -halo 1.08 -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Join the frame buffers' M4 supply bars with their own M5 straps
define_pdn_grid -name buffers -macro -cells {fakeram_256x128} -voltage_domains CORE -halo 0 -grid_over_boundary
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
add_pdn_connect -grid buffers -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Write the bump feed points for sign-off
# The bumps form a 50 um checkerboard from (25, 25), VDD where the column and
# row numbers add up to an even number. Each bump of 16 um feeds the M9
# straps of its net that lie wholly under its pad, along the pad's length,
# every 1.6 um.
set bump_pitch 50.0
set pad_half 8.0
set strap_half 1.0
set feed_rows {-6.4 -4.8 -3.2 -1.6 0.0 1.6 3.2 4.8 6.4}
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
foreach net_name {VDD VSS} {
  set strap_x($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] != "M9"} {
        continue
      }
      lappend strap_x($net_name) [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
    }
  }
  set strap_x($net_name) [lsort -real -unique $strap_x($net_name)]
  set points($net_name) {}
}
set bumps {}
for {set column 0} {25.0 + $column * $bump_pitch < $die_width} {incr column} {
  for {set row 0} {25.0 + $row * $bump_pitch < $die_height} {incr row} {
    set x [expr {25.0 + $column * $bump_pitch}]
    set y [expr {25.0 + $row * $bump_pitch}]
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    lappend bumps [list $net_name $x $y]
    set fed 0
    foreach strap $strap_x($net_name) {
      if {abs($strap - $x) <= $pad_half - $strap_half} {
        foreach feed_row $feed_rows {
          lappend points($net_name) [format {["M9", %.3f, %.3f]} $strap [expr {$y + $feed_row}]]
        }
        incr fed
      }
    }
    if {$fed == 0} {
      error "pdn: bump $net_name at $x $y lies over no M9 strap of its net"
    }
  }
}
set sources [open $out/power_sources.toml w]
puts $sources "# Bump feed points on M9, one 50 um checkerboard of [llength $bumps] bumps"
puts $sources {[power]}
foreach net_name {VDD VSS} {
  puts $sources "sources.$net_name = \[[join $points($net_name) {, }]\]"
}
close $sources
set bump_list [open $out/bumps.csv w]
puts $bump_list "net,x_um,y_um"
foreach bump $bumps {
  puts $bump_list [join $bump ,]
}
close $bump_list
puts "pdn: [llength $bumps] bumps, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS feed points"

# Save the grid
write_db $out/2_pdn.odb
write_def $out/2_pdn.def
