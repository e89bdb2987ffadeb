# Slack of every path through a fix's changed nets, by mode and corner

set_thread_count 4
set corners {SS FF}
source $::env(FLOW_DIR)/common/libraries.tcl
set level $::env(DROP_LEVEL)
if {$level eq "tsa_tile"} {
  read_lef $::env(PARTITION_LEF)
  foreach corner $corners {
    set view $::env(PD_PARTITION_DIR)/tsa_partition_$corner.lib
    read_liberty -corner $corner $view
    lappend corner_libraries($corner) $view
  }
}
set out $::env(DROP_LEVEL_DIR)
read_db $out/8_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {$level eq "tsa_tile"} {
  set constraints $::env(TILE_SDC)
  source $::env(FLOW_DIR)/tile/modes.tcl
} else {
  set constraints $::env(PARTITION_SDC)
  set ::test_pin_skew 15
  source $::env(FLOW_DIR)/common/modes.tcl
}
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}
read_mode_constraints $constraints
if {![info exists timing_scenes]} {
  set timing_scenes $corners
}

# Read the worst slack of one check through one net, or a dash where no timed path passes
proc slack_through {net scene side} {
  sta::redirect_string_begin
  report_checks -through [get_nets $net] -path_delay $side -scenes $scene -format end -digits 1
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9]+\.[0-9]+)\s*\((MET|VIOLATED)\)} $line all slack]} {
      return $slack
    }
  }
  return "-"
}

# Report each net that the fix routed, new or changed
source $out/plan.tcl
set table [open $out/reports/new_paths.rpt w]
puts $table [format "%-34s %-12s %10s %10s" net scene setup_ps hold_ps]
foreach entry $fix_nets {
  set name [string map {\\ {}} [lindex $entry 0]]
  if {[llength [get_nets $name]] == 0} {
    error "paths: no net $name"
  }
  foreach scene_name $timing_scenes {
    set setup [slack_through $name $scene_name max]
    set hold [slack_through $name $scene_name min]
    puts $table [format "%-34s %-12s %10s %10s" $name $scene_name $setup $hold]
  }
}
close $table
puts "paths: [llength $fix_nets] routed nets timed in [llength $timing_scenes] scenes, see $out/reports/new_paths.rpt"
