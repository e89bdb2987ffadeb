# Layout picture with a fix's spare cells and changed nets marked

package require json
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set report [json::json2dict [read [open $::env(PICTURE_REPORT)]]]

# Mark each used spare cell with a square on the top metal
set half [expr {round(1.5 * $dbu)}]
set spare_layer [$tech findLayer M9]
foreach name [dict get $report spares] {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "picture: no spare cell $name"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  odb::dbObstruction_create $block $spare_layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}

# Trace the fix's new wires on the layer below, widened so that they show at this scale
set widen [expr {round(0.3 * $dbu)}]
set net_layer [$tech findLayer M8]
foreach rect [dict get $report new_wires] {
  lassign $rect layer x1 y1 x2 y2
  odb::dbObstruction_create $block $net_layer [expr {$x1 - $widen}] [expr {$y1 - $widen}] [expr {$x2 + $widen}] [expr {$y2 + $widen}]
}
puts "picture: [llength [dict get $report spares]] spare cells and [llength [dict get $report new_wires]] new wires marked"

# Draw the cells without their wires, so that the marks stand out
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
