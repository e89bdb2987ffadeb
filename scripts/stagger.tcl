# Shift stagger at the tile

set corner $::env(STAGGER_CORNER)
set label "stagger $corner"
proc fail {message} {
  puts "FAIL $::label: $message"
  exit 1
}
foreach name {STAGGER_DEF PARTITION_LEF PARTITION_LIB TILE_SDC} {
  if {![file exists $::env($name)]} {
    fail "missing $::env($name)"
  }
}

# Read the libraries of one corner and the tile
set corners $corner
source $::env(FLOW_DIR)/common/libraries.tcl
read_lef $::env(PARTITION_LEF)
read_liberty $::env(PARTITION_LIB)
read_def $::env(STAGGER_DEF)
set block [ord::get_db_block]

# Apply a deliberate edit, used only by the bad case
if {[info exists ::env(STAGGER_EDIT)] && $::env(STAGGER_EDIT) ne ""} {
  puts "$label: editing the design with $::env(STAGGER_EDIT)"
  source $::env(STAGGER_EDIT)
}

# Read or estimate the parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(STAGGER_SPEF)] && [file exists $::env(STAGGER_SPEF)]} {
  read_spef $::env(STAGGER_SPEF)
  puts "$label: extracted parasitics from $::env(STAGGER_SPEF)"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "$label: no tile SPEF yet, parasitics estimated from the placement of $::env(STAGGER_DEF)"
}

# Time the shift mode with the built tree
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

# Read a partition's own clock latency from its view
source $::env(FLOW_DIR)/common/partition_latency.tcl
if {[catch {read_internal_latency $::env(PARTITION_LIB)} internal]} {
  fail $internal
}


# Find the clock pins that hang below a net, through buffers and clock gates
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master getName] eq "tsa_partition"} {
        lappend sinks [list partition $inst $pin]
      } elseif {[$master isBlock]} {
        continue
      } elseif {[regexp {^(BUF|INV|HB|ICG)} [$master getName]]} {
        set output [$inst getFirstOutput]
        if {$output != "NULL" && [$output getNet] != "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[regexp {^S?DF} [$master getName]] && $pin eq "CLK"} {
        lappend sinks [list flop $inst $pin]
      }
    }
  }
  return $sinks
}

# Collect each group's registers below its two mode multiplexers
# G0 also clocks the scan-out flops at the top
set expected {0 {top u_part_nw} 1 u_part_sw 2 top 3 u_part_ne 4 u_part_se}
for {set group 0} {$group <= 4} {incr group} {
  set sinks($group) {}
  foreach mux {u_core_mux u_ring_mux} {
    set inst [$block findInst "u_test_clocks.g_mode_mux\\\[$group\\\].$mux.u_mux"]
    if {$inst == "NULL"} {
      fail "no mode multiplexer $mux of group G$group"
    }
    set sinks($group) [concat $sinks($group) [clock_sinks [[$inst findITerm Y] getNet]]]
  }
  set owners {}
  foreach sink $sinks($group) {
    lassign $sink kind inst pin
    dict set owners [expr {$kind eq "partition" ? [$inst getName] : "top"}] 1
  }
  set owners [lsort [dict keys $owners]]
  if {$owners ne [lsort [dict get $expected $group]]} {
    fail "group G$group drives [expr {[llength $owners] ? $owners : {no register}}], expected [dict get $expected $group]"
  }
  set owner($group) $owners
}

# Find the taps of the delay line at the scan multiplexers
proc tap_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}
for {set group 1} {$group <= 4} {incr group} {
  set mux [$block findInst "u_test_clocks.g_scan_mux\\\[$group\\\].u_scan_mux.u_mux"]
  if {$mux == "NULL"} {
    fail "no scan multiplexer of group G$group"
  }
  if {$group == 1} {
    set tap_pin(0) [tap_driver [[$mux findITerm A1] getNet]]
  }
  set tap_pin($group) [tap_driver [[$mux findITerm B1] getNet]]
}

# Measure every group's earliest and latest rising edge and the tap steps
# A partition adds its own clock latency from its view. Both edges of two
# adjacent groups come down the delay line to tap k, so the derates'
# spread at that tap is given back, as common path pessimism removal does.
proc measure {name} {
  global label sinks owner internal tap_pin
  for {set group 0} {$group <= 4} {incr group} {
    set earliest inf
    set latest -inf
    foreach sink $sinks($group) {
      lassign $sink kind inst pin
      set sta_pin [get_pins "[$inst getName]/$pin"]
      set early [get_property $sta_pin arrival_min_rise]
      set late [get_property $sta_pin arrival_max_rise]
      if {$kind eq "partition"} {
        set slew [get_property $sta_pin slew_max_rise]
        set early [expr {$early + [lookup [dict get $internal $pin min] $slew]}]
        set late [expr {$late + [lookup [dict get $internal $pin max] $slew]}]
      }
      set earliest [expr {min($earliest, $early)}]
      set latest [expr {max($latest, $late)}]
    }
    set edge($group) [list $earliest $latest]
    puts [format "%s, %s: G%d %-9s %4d clock pins, rising edge from %.1f to %.1f ps" \
      $label $name $group $owner($group) [llength $sinks($group)] $earliest $latest]
  }

  for {set group 0} {$group <= 4} {incr group} {
    if {$tap_pin($group) eq ""} {
      set tap($group) {0.0 0.0}
    } else {
      set tap($group) [list [get_property $tap_pin($group) arrival_min_rise] [get_property $tap_pin($group) arrival_max_rise]]
    }
  }
  set steps {}
  set step_max 0.0
  for {set group 1} {$group <= 4} {incr group} {
    set step [expr {[lindex $tap($group) 1] - [lindex $tap([expr {$group - 1}]) 1]}]
    lappend steps [format %.1f $step]
    set step_max [expr {max($step_max, $step)}]
  }
  puts "$label, $name: tap steps D [join $steps {, }] ps"

  set distance_min inf
  for {set group 0} {$group < 4} {incr group} {
    set next [expr {$group + 1}]
    set common [expr {[lindex $tap($group) 1] - [lindex $tap($group) 0]}]
    set distance [expr {[lindex $edge($next) 0] - [lindex $edge($group) 1] + $common}]
    puts [format "%s, %s: G%d to G%d %.1f ps, %.1f ps of common path given back (%.1f ps without)" \
      $label $name $group $next $distance $common [expr {$distance - $common}]]
    if {$distance < $distance_min} {
      set distance_min $distance
      set closest "G$group to G$next"
    }
  }
  return [list $distance_min $closest $step_max]
}

# Judge the edges with the constraints' derates, and show them without
lassign [measure "with derates"] distance_min closest step_max
unset_timing_derate
lassign [measure "without derates"] nominal_min nominal_closest nominal_step
set failures {}
if {$distance_min < 400.0} {
  lappend failures [format "edges %.1f ps apart (%s), under 400" $distance_min $closest]
}

# Check the step against the scan period at the slow corner
# Every tap must fall before the second half of the next period, where
# scan_en may change, and each partition must stay within 2D of the top.
set last_fall [expr {4 * $step_max / 1000.0 + 2.5}]
set spread [expr {2 * $step_max / 1000.0}]
set period_text [format "4D + 2.5 ns = %.2f ns, 2D = %.2f ns" $last_fall $spread]
if {$corner eq "SS"} {
  if {$last_fall >= 7.5} {
    lappend failures "4D + 2.5 ns = [format %.2f $last_fall] ns, not under 7.5 ns"
  }
  if {$spread >= 2.5} {
    lappend failures "2D = [format %.2f $spread] ns, not under 2.5 ns"
  }
}

if {[llength $failures] > 0} {
  fail "[join $failures {; }] ([format %.1f $nominal_min] ps without derates, D up to [format %.1f $step_max] ps, $period_text)"
}
puts [format "PASS %s: adjacent edges at least %.1f ps apart (%s; %.1f ps without derates), D up to %.1f ps, %s" \
  $label $distance_min $closest $nominal_min $step_max $period_text]
