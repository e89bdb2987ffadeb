# Tile scan chain stitching

# Each chain i runs from scan_in[i] through one fortieth of the top's scan
# flops, then through segment i mod 10 of one partition, whose scan_in is
# gated by scan_en, and back through
# the last flop of its top share and a scan-out flop of group G0 to
# scan_out[i]. Chains 0 to 9 go through
# u_part_sw, 10 to 19 through u_part_nw, 20 to 29 through u_part_ne and 30
# to 39 through u_part_se, which follows the scan pins along the south edge.
set chains 40
set segments 10
set partitions {u_part_sw u_part_nw u_part_ne u_part_se}

# Shift groups: the top shifts in G2, nw in G0, sw in G1, ne in G3, se in G4
# A crossing into a later group goes through a lockup latch on the earlier
# group's clock. A crossing into an earlier group needs none, because the
# earlier edge captures before the later one launches.
set later_than_top {u_part_ne 1 u_part_se 1 u_part_sw 0 u_part_nw 0}

set db [ord::get_db]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]

# Find the top's group clock at its mode multiplexer
set top_clock NULL
foreach inst [$block getInsts] {
  if {[string match {u_test_clocks.g_mode_mux*2*.u_core_mux.u_mux} [string map {\\ {}} [$inst getName]]]} {
    set top_clock [[$inst findITerm Y] getNet]
  }
}
if {$top_clock == "NULL"} {
  error "scan stitch: no group clock of the top found"
}

# Find group G0's clock, which also clocks the scan-out flops
set first_clock NULL
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq {u_test_clocks.g_mode_mux[0].u_core_mux.u_mux}} {
    set first_clock [[$inst findITerm Y] getNet]
  }
}
if {$first_clock == "NULL"} {
  error "scan stitch: no group clock of G0 found"
}
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]

# Collect the top's scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]

# Cut the top's flops into one band a chain, south to north
# Chains of the south partitions take the southern bands and those of the
# north partitions the northern ones. Each band is walked west to east.
set flops [lsort -integer -index 2 $flops]
set band_order {}
for {set chain 0} {$chain < 10} {incr chain} {
  lappend band_order $chain [expr {30 + $chain}]
}
for {set chain 10} {$chain < 30} {incr chain} {
  lappend band_order $chain
}
set band_index 0
foreach chain $band_order {
  set first [expr {$band_index * $flop_count / $chains}]
  set last [expr {($band_index + 1) * $flop_count / $chains - 1}]
  set band($chain) [lsort -integer -index 1 [lrange $flops $first $last]]
  incr band_index
}

# Remove a net that drives nothing, with the tie cells, buffers and gates behind it
# Registers, latches, clock gates, macros and partitions stay.
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG|fake|tsa_)} [$master getName]]} {
      return
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] != "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dangling $input
  }
}

# Move an input pin onto a net, dropping what drove it before
proc reconnect_input {iterm net} {
  set old [$iterm getNet]
  if {$old != "NULL"} {
    $iterm disconnect
    remove_dangling $old
  }
  $iterm connect $net
}

# Return the net on an output pin, making one where there is none
proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Put a lockup latch beside a pin of a partition
proc add_lockup {block master name clock data iterm} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect $clock
  [$latch findITerm D] connect $data
  set box [$iterm getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $net
  return $net
}

# Pass scan_in through a latch that is open while scan_clk is low. The tester may change the pin
# right after the rising edge of scan_clk, up to 2D before the top's group edge, so without the latch
# every chain's first flop would need that much hold delay.
set scan_clock [[$block findBTerm scan_clk] getNet]

proc add_scan_in_latch {block master chain clock data bterm} {
  set latch [odb::dbInst_create $block $master "scan_in_latch_$chain"]
  [$latch findITerm CLK] connect $clock
  [$latch findITerm D] connect $data
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  $latch setLocation [expr {max([$core xMin], min([$pin xMin], [$core xMax] - 2000))}] [$core yMin]
  $latch setPlacementStatus PLACED
  set net [odb::dbNet_create $block "scan_in_latch_${chain}_q"]
  [$latch findITerm Q] connect $net
  return $net
}

# Gate a partition's scan_in with scan_en
# The RTL gates these pins with scan_en as well, from the tile's scan_in bits.
# The stitch moves each pin onto a gate of its own that takes the chain from
# the top's share and drops the RTL's gate, so the partitions see the same
# inputs as in the RTL outside shift and no chain data toggles into their
# scan segments there.
proc add_scan_in_gate {block master chain enable data iterm} {
  set gate [odb::dbInst_create $block $master "scan_in_gate_$chain"]
  [$gate findITerm A] connect $data
  [$gate findITerm B] connect $enable
  set box [$iterm getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  set net [odb::dbNet_create $block "scan_in_gate_${chain}_y"]
  [$gate findITerm Y] connect $net
  return $net
}

# End a chain on a flop of group G0 beside its scan_out pin
# The tester strobes scan_out against the scan_clk pin, and G0 shifts on tap t0,
# so the pin settles within the tree's latency of that edge. D and SI both take
# the chain, so the flop shifts in capture too.
proc add_scan_out_flop {block master chain clock enable data bterm} {
  set flop [odb::dbInst_create $block $master "scan_out_flop_$chain"]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm SI] connect $data
  [$flop findITerm SE] connect $enable
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  $flop setLocation [expr {max([$core xMin], min([$pin xMin], [$core xMax] - 3000))}] [expr {[$core yMin] + 1080}]
  $flop setPlacementStatus PLACED
  set net [odb::dbNet_create $block "scan_out_flop_${chain}_qn"]
  [$flop findITerm QN] connect $net
  return $net
}

# Stitch every chain
source $::env(FLOW_DIR)/common/scan_ends.tcl
set latches 0
# The flop of each share nearest to scan_out[i] becomes its return register,
# and the one nearest to scan_in[i] its first, so both port paths stay short.
proc nearest {entries bterm} {
  set box [$bterm getBBox]
  set best 0
  set best_distance inf
  set index 0
  foreach entry $entries {
    set distance [expr {abs([lindex $entry 1] - [$box xCenter]) + abs([lindex $entry 2] - [$box yCenter])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set partition [$block findInst [lindex $partitions [expr {$chain / $segments}]]]
  set bit [expr {$chain % $segments}]
  set share $band($chain)
  set suitable {}
  foreach entry $share {
    if {[scan_end_ok [lindex $entry 0]]} {
      lappend suitable $entry
    }
  }
  if {[llength $suitable] == 0} {
    error "scan stitch: chain $chain has no core_clk register to return through"
  }
  set return_flop [lindex $suitable [nearest $suitable [$block findBTerm "scan_out\[$chain\]"]] 0]
  set index [lsearch -exact -index 0 $share $return_flop]
  set share [lreplace $share $index $index]
  set index [nearest $share [$block findBTerm "scan_in\[$chain\]"]]
  set share [concat [lrange $share $index $index] [lreplace $share $index $index]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set net [add_scan_in_latch $block $latch_master $chain $scan_clock $net $scan_in]
  foreach entry $share {
    set inst [lindex $entry 0]
    reconnect_input [$inst findITerm SI] $net
    set net [output_net $block [$inst findITerm QN]]
  }

  set partition_in [$partition findITerm "scan_in\[$bit\]"]
  set partition_out [$partition findITerm "scan_out\[$bit\]"]
  set partition_clock [[$partition findITerm core_clk] getNet]
  set enable [[$return_flop findITerm SE] getNet]
  if {[dict get $later_than_top [$partition getName]]} {
    set net [add_lockup $block $latch_master "scan_lockup_$chain" $top_clock $net $partition_in]
    incr latches
  }
  set net [add_scan_in_gate $block $gate_master $chain $enable $net $partition_in]
  reconnect_input $partition_in $net
  set net [output_net $block $partition_out]
  if {![dict get $later_than_top [$partition getName]]} {
    set net [add_lockup $block $latch_master "scan_lockup_$chain" $partition_clock $net $partition_out]
    incr latches
  }

  reconnect_input [$return_flop findITerm SI] $net
  set net [output_net $block [$return_flop findITerm QN]]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [add_scan_out_flop $block $flop_master $chain $first_clock $enable $net $scan_out]
  set old_net [$scan_out getNet]
  if {$old_net != "NULL"} {
    $scan_out disconnect
    remove_dangling $old_net
  }
  $scan_out connect $net
}
# Each scan_in pin now reaches its latch alone; stop if any of the RTL's gates is left on it
for {set chain 0} {$chain < $chains} {incr chain} {
  set loads {}
  foreach iterm [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  if {$loads ne [list "scan_in_latch_$chain"]} {
    error "scan stitch: scan_in\[$chain\] reaches $loads, not its latch alone"
  }
}
puts "scan stitch: $flop_count top flops in $chains chains of [expr {$flop_count / $chains}] to [expr {($flop_count + $chains - 1) / $chains}], with $latches lockup latches and $chains scan-out flops on G0"
