# Tile clock tree

set_thread_count 4
set corners {SS FF}
source $::env(FLOW_DIR)/common/libraries.tcl
read_lef $::env(PARTITION_LEF)
foreach corner $corners {
  set view $::env(PD_PARTITION_DIR)/tsa_partition_$corner.lib
  read_liberty -corner $corner $view
  lappend corner_libraries($corner) $view
}
set out $::env(PD_TILE_DIR)
read_db $out/4_placed.odb
read_sdc $::env(TILE_SDC)
source $::env(FLOW_DIR)/common/placement_settings.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Estimate clock wires on M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Keep the delay line and the group clock multiplexers as they are
# Their cells and the nets of the delay line set the stagger between the
# shift groups. The trees start at the multiplexers' outputs, and only the
# port nets ahead of them are buffered.
set test_clock_cells {}
foreach inst [$block getInsts] {
  if {[string match u_test_clocks.* [$inst getName]]} {
    lappend test_clock_cells [$inst getName]
  }
}
set_dont_touch [get_cells $test_clock_cells]
set kept_nets 0
foreach inst [$block getInsts] {
  if {[string match {u_test_clocks.g_line*} [$inst getName]] || [string match {u_test_clocks.g_scan_mux*} [$inst getName]]} {
    set net [[$inst getFirstOutput] getNet]
    set_dont_touch [get_nets [$net getName]]
    incr kept_nets
  }
}
set_dont_touch [get_nets -of_objects [get_ports scan_clk]]
puts "cts: [llength $test_clock_cells] cells and [expr {$kept_nets + 1}] nets of the test clocks kept"

# Take the frame buffers' clock pins off the clock until the tree stands
source $::env(FLOW_DIR)/common/macro_clocks.tcl
set memories [detach_memory_clocks $block fakeram_256x128]

# Root scan_clk at the scan_in latches' buffer while the trees are built
# The tree builder follows scan_clk through the delay line and the mode
# multiplexers whatever the case analysis, and would build every group tree
# as part of scan_clk's, balanced against the latches. The constraints are
# read again once the trees stand.
set latch_pins [get_pins -quiet scan_in_latch_*/CLK]
if {[llength $latch_pins] > 0} {
  set latch_net [[$block findITerm [get_full_name [lindex $latch_pins 0]]] getNet]
  set latch_driver [$latch_net getFirstOutput]
  create_clock -name scan_clk -period 5000 [get_pins "[[$latch_driver getInst] getName]/[[$latch_driver getMTerm] getName]"]
}

# Build the group trees with bounded skew
# Each group's tree counts the partitions' own latency from their timing
# views, so the top's registers are clocked level with the partitions'.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew 25 -max_slew 60 -no_inverters

# Hang the frame buffers on the register tree
hang_memory_clocks $block $memories

# Time with the built tree
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

# Level each group's ring tree with its core tree
# In the test modes one tap drives both trees of a group, so the ring tree
# gets buffers behind its multiplexer until its registers, or the
# partition's ring_clk pin, are clocked with the core side. Latencies count
# from the multiplexers' outputs, since the two ports lie apart. The
# multiplexers are kept as they are, so each buffer goes ahead of the loads.
source $::env(FLOW_DIR)/common/partition_latency.tcl
set internal [read_internal_latency $::env(PD_PARTITION_DIR)/tsa_partition_SS.lib]

# Return the mean latency behind a multiplexer, a partition's own included,
# averaged over the partitions and over the top's registers apart
proc tree_latency {mux} {
  global internal

  set net [[$mux findITerm Y] getNet]
  set start [get_property [get_pins "[$mux getName]/Y"] arrival_max_rise]
  set total(partition) 0.0
  set count(partition) 0
  set total(register) 0.0
  set count(register) 0
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set sta_pin [get_pins "[$inst getName]/$pin"]
      if {$master eq "tsa_partition"} {
        set slew [get_property $sta_pin slew_max_rise]
        set own [expr {([lookup [dict get $internal $pin min] $slew] + [lookup [dict get $internal $pin max] $slew]) / 2}]
        set total(partition) [expr {$total(partition) + [get_property $sta_pin arrival_max_rise] + $own}]
        incr count(partition)
      } elseif {[regexp {^SDF} $master] && $pin eq "CLK"} {
        set total(register) [expr {$total(register) + [get_property $sta_pin arrival_max_rise]}]
        incr count(register)
      } elseif {[regexp {^(BUF|ICG)} $master]} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  set means {}
  foreach kind {partition register} {
    if {$count($kind) > 0} {
      lappend means [expr {$total($kind) / $count($kind)}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$means] / [llength $means] - $start}]
}

for {set group 0} {$group <= 4} {incr group} {
  set core_mux [$block findInst "u_test_clocks.g_mode_mux\\\[$group\\\].u_core_mux.u_mux"]
  set ring_mux [$block findInst "u_test_clocks.g_mode_mux\\\[$group\\\].u_ring_mux.u_mux"]
  set core_latency [tree_latency $core_mux]
  set ring_latency [tree_latency $ring_mux]
  set step 0
  while {abs($core_latency - $ring_latency) > 12.0 && $step < 16} {
    set early [expr {$core_latency < $ring_latency ? $core_mux : $ring_mux}]
    set side [expr {$core_latency < $ring_latency ? "core" : "ring"}]
    set early_net [get_nets [[[$early findITerm Y] getNet] getName]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins -of_objects $early_net -filter "direction == input"] \
      -buffer_name ${side}_delay_${group}_$step -net_name ${side}_delayed_${group}_$step
    estimate_parasitics -placement
    set core_latency [tree_latency $core_mux]
    set ring_latency [tree_latency $ring_mux]
    incr step
  }
  puts [format "cts: G%d %d leveling buffers, latency behind the multiplexers %.1f ps core, %.1f ps ring" \
    $group $step $core_latency $ring_latency]
}

# Level each partition's two clock pins
# In the test modes one tap reaches a partition's core_clk and ring_clk pins
# through two trees, and the partition times the paths between its own two
# trees against up to 35 ps of difference between those pins. Averages over
# a group leave single partitions apart by the trees' skew, so a pin that
# comes more than 8 ps before the other, counted behind its multiplexer,
# gets buffers of its own.
proc mux_behind {pin_name} {
  set iterm [[ord::get_db_block] findITerm $pin_name]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "cts: no driver found behind $pin_name"
    }
    set inst [$driver getInst]
    if {[string match {*_mux.u_mux} [$inst getName]]} {
      return $inst
    }
    set iterm ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      error "cts: [$inst getName] behind $pin_name has no input"
    }
  }
  error "cts: no multiplexer found behind $pin_name"
}
proc pin_latency {pin_name} {
  set mux [mux_behind $pin_name]
  return [expr {[get_property [get_pins $pin_name] arrival_max_rise] \
    - [get_property [get_pins "[$mux getName]/Y"] arrival_max_rise]}]
}
foreach part [get_cells -filter "ref_name == tsa_partition"] {
  set name [get_full_name $part]
  set step 0
  while {$step < 4} {
    set core [pin_latency $name/core_clk]
    set ring [pin_latency $name/ring_clk]
    if {abs($core - $ring) <= 8.0} {
      break
    }
    set early [expr {$core < $ring ? "core_clk" : "ring_clk"}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/$early] \
      -buffer_name ${name}_${early}_delay_$step -net_name ${name}_${early}_delayed_$step
    estimate_parasitics -placement
    incr step
  }
  set core [pin_latency $name/core_clk]
  set ring [pin_latency $name/ring_clk]
  puts [format "cts: %s %d pin delay buffers, latency behind the multiplexers %.1f ps core_clk, %.1f ps ring_clk, difference %.1f ps" \
    $name $step $core $ring [expr {$core - $ring}]]
}

# Level the groups with each other
# Each group shifts on its own tap, so the distance between adjacent groups
# is the tap step less the difference of their latencies behind the
# multiplexers. A group that comes out early gets buffers behind both of its
# multiplexers until it matches the latest one. In func the same buffers
# bring the top's registers level with the partitions'.
set group_target 0.0
for {set group 0} {$group <= 4} {incr group} {
  set group_core_mux($group) [$block findInst "u_test_clocks.g_mode_mux\\\[$group\\\].u_core_mux.u_mux"]
  set group_ring_mux($group) [$block findInst "u_test_clocks.g_mode_mux\\\[$group\\\].u_ring_mux.u_mux"]
  set group_latency($group) [tree_latency $group_core_mux($group)]
  set group_target [expr {max($group_target, $group_latency($group))}]
}
for {set group 0} {$group <= 4} {incr group} {
  set step 0
  while {$group_target - $group_latency($group) > 12.0 && $step < 16} {
    foreach mux [list $group_core_mux($group) $group_ring_mux($group)] side {core ring} {
      set net [get_nets [[[$mux findITerm Y] getNet] getName]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins -of_objects $net -filter "direction == input"] \
        -buffer_name group_delay_${group}_${side}_$step -net_name group_delayed_${group}_${side}_$step
    }
    estimate_parasitics -placement
    set group_latency($group) [tree_latency $group_core_mux($group)]
    incr step
  }
  puts [format "cts: G%d %d group delay buffer pairs, latency behind the multiplexers %.1f ps core, %.1f ps ring, target %.1f ps" \
    $group $step $group_latency($group) [tree_latency $group_ring_mux($group)] $group_target]
}

# Report the arrivals with the partitions' own latency included
report_clock_latency -include_internal_latency -digits 1

# Repair setup, then hold with a margin in every mode
set constraints $::env(TILE_SDC)
source $::env(FLOW_DIR)/tile/modes.tcl
estimate_parasitics -placement

# Delay scan_en ahead of its tree until capture holds at the fast corner
# In capture scan_en counts from the scan_clk pin and may change right after
# its edge, which reaches the registers only through tap t0 and the trees.
# One chain of delay cells at the root costs less than hold buffers at
# thousands of scan-enable pins.
proc scan_en_hold_slack {} {
  set worst 1e9
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay min -scenes capture_FF -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
set dbu [$block getDbUnitsPerMicron]
set scan_en_buffer [$block findInst [get_full_name [lindex [get_cells scan_en_port_buffer*] 0]]]
set scan_en_root [$scan_en_buffer getLocation]
set scan_en_net [[$scan_en_buffer getFirstOutput] getNet]
set step 0
set slack [scan_en_hold_slack]
puts [format "cts: scan_en hold in capture at FF %.1f ps before delay" $slack]
while {$slack < 30.0 && $step < 12} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net [get_nets [$scan_en_net getName]] \
    -location [list [expr {[lindex $scan_en_root 0] / double($dbu)}] [expr {[lindex $scan_en_root 1] / double($dbu)}]] \
    -buffer_name scan_en_delay_$step -net_name scan_en_delayed_$step
  set delay_cell [$block findInst [get_full_name [lindex [get_cells scan_en_delay_$step*] 0]]]
  set scan_en_net [[$delay_cell getFirstOutput] getNet]
  estimate_parasitics -placement
  set slack [scan_en_hold_slack]
  incr step
}
puts [format "cts: scan_en behind %d delay cells, hold in capture at FF %.1f ps" $step $slack]
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# Save the tree
write_db $out/5_cts.odb
write_def $out/5_cts.def

# Report the tree and timing
estimate_parasitics -placement
set stage cts
source $::env(FLOW_DIR)/common/stage_report.tcl
