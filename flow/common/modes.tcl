# Timing modes behind the clock tree

# Give every mode but func a scene at each corner
# The corners' own scenes time func. Shift and capture run one scan clock
# through both clock pins, so only they see hold between the core and ring
# trees.
set ::clock_tree_built 1
set timing_scenes $corners
foreach mode {func bist shift capture} {
  set_mode $mode
  if {$mode ne "func"} {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $corner_libraries($corner)
      lappend timing_scenes ${mode}_$corner
    }
  }
}
set_mode func

# Margin of the partition's layout for the top's pin skew
# In the test modes the top drives a partition's core_clk and ring_clk pins
# from one tap through two trees. With the derates on both pin paths, flat
# timing read the east partitions' pins about 33 ps apart at FF, so a
# partition's layout, which sets ::test_pin_skew to 35, gives each pin 0 to
# 35 ps of source latency in shift and capture, so that it repairs the paths
# between its own two trees for that difference either way round. The
# sign-off constraints leave it out; flat timing of the routed tile judges
# the two levels together.
proc add_test_pin_skew {mode} {
  if {![info exists ::test_pin_skew] || $mode ni {shift capture}} {
    return
  }
  set_mode $mode
  set pins [get_ports {core_clk ring_clk}]
  set_clock_latency -source -early 0 -clock scan_clk $pins
  set_clock_latency -source -late $::test_pin_skew -clock scan_clk $pins
  set_mode func
}

# Read the constraints of every mode
# The port budgets take each clock's mean arrival as the SDC is read, so
# the constraints are read again once wires are extracted.
proc read_mode_constraints {constraints} {
  foreach mode {func bist shift capture} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $constraints
    add_test_pin_skew $mode
  }
  set ::env(SIGNOFF_MODE) func
}
read_mode_constraints $constraints
