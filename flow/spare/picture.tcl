# Layout picture with the spare groups marked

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
set dbu [$block getDbUnitsPerMicron]

# Find each group's centre from the inventory
set inventory [open $::env(PICTURE_INVENTORY)]
gets $inventory
while {[gets $inventory line] >= 0} {
  lassign [split $line ,] instance group cell kind x y
  lappend xs($group) $x
  lappend ys($group) $y
}
close $inventory

# Mark each group with an obstruction on the top metal, the size of its spread, which the picture draws
# in that layer's colour
set half [expr {round(5.0 * $dbu)}]
set mark_layer [[[ord::get_db] getTech] findLayer M9]
foreach group [array names xs] {
  set x [expr {round([tcl::mathop::+ {*}$xs($group)] / [llength $xs($group)] * $dbu)}]
  set y [expr {round([tcl::mathop::+ {*}$ys($group)] / [llength $ys($group)] * $dbu)}]
  odb::dbObstruction_create $block $mark_layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
puts "picture: [array size xs] spare groups marked"

# Draw the cells without their wires, so that the marks stand out
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
