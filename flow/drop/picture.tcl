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

# Take a point of a block's own coordinates to the level's, through the copy's orientation
proc place_point {point box orient width height} {
  lassign $point x y
  switch $orient {
    R0 { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
    MX { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $height - $y}]] }
    MY { return [list [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $y}]] }
    R180 { return [list [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $height - $y}]] }
  }
  error "picture: orientation $orient is not handled"
}

# Mark each used spare cell with a square on the top metal
set half [expr {round(2.0 * $dbu)}]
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
set widen [expr {round(0.5 * $dbu)}]
set net_layer [$tech findLayer M8]
foreach rect [dict get $report new_wires] {
  lassign $rect layer x1 y1 x2 y2
  odb::dbObstruction_create $block $net_layer [expr {$x1 - $widen}] [expr {$y1 - $widen}] [expr {$x2 + $widen}] [expr {$y2 + $widen}]
}
# Mark the partition's fix in each copy, through the copy's placement
set marked_copies 0
if {[info exists ::env(PICTURE_BLOCK_REPORT)]} {
  set block_report [json::json2dict [read [open $::env(PICTURE_BLOCK_REPORT)]]]
  set inventory [open $::env(PICTURE_BLOCK_INVENTORY)]
  gets $inventory
  while {[gets $inventory line] >= 0} {
    lassign [split $line ,] name group cell kind x y
    set spare_at($name) [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
  close $inventory
  foreach copy [$block getInsts] {
    if {[[$copy getMaster] getName] ne "tsa_partition"} {
      continue
    }
    set box [$copy getBBox]
    set orient [$copy getOrient]
    set width [[$copy getMaster] getWidth]
    set height [[$copy getMaster] getHeight]
    foreach name [dict get $block_report spares] {
      lassign [place_point $spare_at($name) $box $orient $width $height] x y
      odb::dbObstruction_create $block $spare_layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    }
    foreach rect [dict get $block_report new_wires] {
      lassign $rect layer x1 y1 x2 y2
      lassign [place_point [list $x1 $y1] $box $orient $width $height] ax ay
      lassign [place_point [list $x2 $y2] $box $orient $width $height] bx by
      odb::dbObstruction_create $block $net_layer [expr {min($ax, $bx) - $widen}] [expr {min($ay, $by) - $widen}] \
        [expr {max($ax, $bx) + $widen}] [expr {max($ay, $by) + $widen}]
    }
    incr marked_copies
  }
}
puts "picture: [llength [dict get $report spares]] spare cells and [llength [dict get $report new_wires]] new wires marked, and the partition's fix in $marked_copies copies"

# Draw the cells without their wires, so that the marks stand out
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
