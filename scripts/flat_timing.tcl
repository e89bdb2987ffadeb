# Flat timing across the tile and its partitions

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set label "flat timing $mode $corner"
proc fail {message} {
  puts "FAIL $::label: $message"
  exit 1
}
foreach name {FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF FLAT_SDC} {
  if {![file exists $::env($name)]} {
    fail "missing $::env($name)"
  }
}
set top $::env(FLAT_TOP)
set out $::env(FLAT_OUT)
file mkdir $out

# Read one corner of the cells and memories
set liberty_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_*_nldm_211120.lib.gz INVBUF_*_nldm_220122.lib.gz OA_*_nldm_211120.lib.gz SIMPLE_*_nldm_211120.lib.gz SEQ_*_nldm_220123.lib} {
    read_liberty $liberty_dir/asap7sc7p5t_[string map [list * ${vt}_$corner] $group]
  }
}
read_liberty $liberty_dir/fakeregfile_128x64.lib
read_liberty $liberty_dir/fakeram_256x128.lib

# Link both levels' netlists into one design
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design $top

# Annotate the top's wires and each partition copy's own
read_spef $::env(FLAT_TILE_SPEF)
set copies [get_cells -filter "ref_name == tsa_partition"]
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(FLAT_PARTITION_SPEF)
}
puts "$label: [llength $copies] partition copies annotated from $::env(FLAT_PARTITION_SPEF)"
report_parasitic_annotation -report_unannotated

# Read the sign-off constraints of the mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# Derate the partitions' register files as the partition's own constraints do,
# because they have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Report the worst paths
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold_${mode}_$corner.rpt
foreach side {max min} check {setup hold} {
  set worst [sta::worst_slack_cmd $side]
  if {![string is double -strict $worst] || $worst > 1e29} {
    fail "no $check path timed"
  }
  set overall($check) [expr {$worst * 1e12}]
}
puts "$label: reports in $out"

# Judge the paths between registers, and count the port paths apart
# Both levels' registers meet here, so these paths show whether the
# partitions' timing views stand for their layout at the top. A port budget
# counts from the mean clock arrival at the registers, which the tile's
# sign-off takes over the tile's own registers, since a timing view holds
# none. Read flat, the mean also counts the partitions' 17,040 registers and
# falls elsewhere, so port paths are shown here and judged by the tile's
# sign-off run; scan pins count from the scan_clk pin in both.
set failures {}
set results {}
foreach side {max min} check {setup hold} {
  set count(port) 0
  set count(register) 0
  set lowest(port) 0.0
  set lowest(register) 0.0
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path_end slack]
    if {$slack >= 0.0} {
      continue
    }
    set kind register
    if {[[get_property $path_end startpoint] is_top_level_port] || [[get_property $path_end endpoint] is_top_level_port]} {
      set kind port
    }
    incr count($kind)
    set lowest($kind) [expr {min($lowest($kind), $slack)}]
  }
  puts [format "%s: %s below zero at %d endpoints of paths between registers (worst %.1f ps) and %d of port paths (worst %.1f ps, judged by the tile's sign-off)" \
    $label $check $count(register) $lowest(register) $count(port) $lowest(port)]
  lappend results [format "%s worst %.1f ps over all paths, %d port paths below zero" $check $overall($check) $count(port)]
  if {$count(register) > 0} {
    lappend failures [format "%s %.1f ps at %d endpoints between registers" $check $lowest(register) $count(register)]
  }
}

if {[llength $failures] > 0} {
  fail "[join $failures {, }] with $::env(FLAT_TILE_SPEF)"
}
puts "PASS $label: no path between registers below zero; [join $results {, }]; with $::env(FLAT_TILE_SPEF)"
