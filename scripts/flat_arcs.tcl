# Port arcs of a routed level, timed flat

set corner $::env(ARCS_CORNER)
set top $::env(ARCS_TOP)
set mode func
if {[info exists ::env(ARCS_MODE)]} {
  set mode $::env(ARCS_MODE)
}
set label "flat arcs $top $corner"
if {$mode ne "func"} {
  set label "flat arcs $top $mode $corner"
}
proc fail {message} {
  puts "FAIL $::label: $message"
  exit 1
}
foreach name {ARCS_NETLISTS ARCS_SPEF ARCS_SDC} {
  foreach file $::env($name) {
    if {![file exists $file]} {
      fail "missing $file"
    }
  }
}
set out $::env(ARCS_OUT)
file mkdir [file dirname $out]
set start [clock seconds]

# Read one corner of the cells and memories
set liberty_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_*_nldm_211120.lib.gz INVBUF_*_nldm_220122.lib.gz OA_*_nldm_211120.lib.gz SIMPLE_*_nldm_211120.lib.gz SEQ_*_nldm_220123.lib} {
    read_liberty $liberty_dir/asap7sc7p5t_[string map [list * ${vt}_$corner] $group]
  }
}
read_liberty $liberty_dir/fakeregfile_128x64.lib
read_liberty $liberty_dir/fakeram_256x128.lib

# Link the netlists, the partition's first, into one design
foreach netlist $::env(ARCS_NETLISTS) {
  read_verilog $netlist
}
link_design $top

# Annotate the level's own wires, then each partition copy's
read_spef [lindex $::env(ARCS_SPEF) 0]
if {[llength $::env(ARCS_SPEF)] > 1} {
  set copies [get_cells -filter "ref_name == tsa_partition"]
  if {[llength $copies] == 0} {
    fail "no partition copy to annotate"
  }
  foreach copy $copies {
    read_spef -path [get_full_name $copy] [lindex $::env(ARCS_SPEF) 1]
  }
  puts "$label: [llength $copies] partition copies annotated"
}

# Read the mode's constraints without the port drivers, as the views were written
set source [open $::env(ARCS_SDC)]
set constraints [read $source]
close $source
set stripped_name [file rootname $out].sdc
set stripped [open $stripped_name w]
foreach line [split $constraints \n] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $stripped $line
  }
}
close $stripped
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $stripped_name

# Derate the partitions' register files as the partition's constraints do
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Time the arcs as a timing view holds them
# A view gives its checks and clock to output times without clock
# uncertainty, and leaves out the exceptions that it cannot carry: maximum
# delays from ports and every exception between clocks. The ports' hold false
# paths stay, as in the view.
set_clock_uncertainty 0 [all_clocks]
set clocks [get_clocks *]
unset_path_exceptions -setup -from [all_inputs]
unset_path_exceptions -from $clocks
set clock_ports {}
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
puts "$label: [llength $inputs] inputs, [llength $outputs] outputs, clocks [lmap clock $clocks {get_full_name $clock}]"

# Launch and capture the ports that have no budget at each clock's ideal edge
# A view times every port from a delay of zero, while the constraints bound
# some ports (the resets in functional use) by a maximum delay alone.
write_sdc -no_timestamp [file rootname $out]_read.sdc
set source [open [file rootname $out]_read.sdc]
set written [read $source]
close $source
set budgeted {}
foreach {-> command names} [regexp -all -inline {(set_input_delay|set_output_delay)[^\n]*get_ports \{([^\}]+)\}} $written] {
  lappend budgeted {*}$names
}
set free_inputs {}
foreach port $inputs {
  if {[get_full_name $port] ni $budgeted} {
    lappend free_inputs $port
  }
}
set free_outputs {}
foreach port $outputs {
  if {[get_full_name $port] ni $budgeted} {
    lappend free_outputs $port
  }
}
foreach clock $clocks {
  if {[llength $free_inputs] > 0} {
    set_input_delay 0 -clock $clock -add_delay $free_inputs
  }
  if {[llength $free_outputs] > 0} {
    set_output_delay 0 -clock $clock -add_delay $free_outputs
  }
}
puts "$label: ports without a budget: [lmap port [concat $free_inputs $free_outputs] {get_full_name $port}]"

set table [open $out w]
puts $table "# kind pin related transition ps"
set arc_count 0
proc write_arc {kind pin related transition value} {
  puts $::table [format "%s %s %s %s %.2f" $kind $pin $related $transition $value]
  incr ::arc_count
}

# Time every input against each capture clock, from the data at the pin
# A check is the data delay plus the register's margin, less the capture
# clock's delay from the clock pin, and a hold check the reverse. The largest
# value over the worst paths of each path group counts. Delays are taken from
# the path's own points, since between clocks the arrival times are shifted
# by the edges.
proc path_delay {path_end} {
  set points [get_property $path_end points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}
foreach port $inputs {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    array unset worst
    foreach path_end [find_timing_paths -${transition}_from $port -path_delay min_max -group_path_count 20 -endpoint_path_count 1] {
      set side [$path_end min_max]
      set delay [path_delay $path_end]
      if {[[$path_end pin] is_top_level_port]} {
        if {$side eq "max"} {
          set key [list combinational [get_full_name [$path_end pin]] $name any]
          set value $delay
        } else {
          continue
        }
      } else {
        set margin [expr {[$path_end margin] * 1e12}]
        set latency [expr {[$path_end target_clk_delay] * 1e12}]
        set clock [$path_end target_clk]
        set clock_path [$path_end target_clk_path]
        set edge [expr {[$clock_path edge] eq "^" ? "rising" : "falling"}]
        if {$side eq "max" && [$path_end is_latch_check]} {
          # Move a latch's setup to its closing edge, where a view gives it
          # The timer reports the check at the opening edge with time borrowing.
          set edge [expr {$edge eq "rising" ? "falling" : "rising"}]
          set closing [expr {$edge eq "rising" ? "rise" : "fall"}]
          set edge_time [lindex [$clock waveform] [expr {$closing eq "rise" ? 0 : 1}]]
          set latency [expr {[get_property [$clock_path pin] arrival_min_$closing] - $edge_time * 1e12}]
        }
        if {$side eq "max"} {
          set key [list setup_$edge $name [get_full_name $clock] $transition]
          set value [expr {$delay + $margin - $latency}]
        } else {
          set key [list hold_$edge $name [get_full_name $clock] $transition]
          set value [expr {$latency + $margin - $delay}]
        }
      }
      if {![info exists worst($key)] || $value > $worst($key)} {
        set worst($key) $value
      }
    }
    foreach key [lsort [array names worst]] {
      write_arc {*}$key $worst($key)
    }
  }
}
puts "$label: inputs timed, [expr {[clock seconds] - $start}] s"

# Take the derates off for the delay arcs
# A view gives its clock to output and clock tree delays as the cells' own,
# without derates, and the chip's constraints derate them as any other cell.
unset_timing_derate

# Time every output from each launching clock's edge at the clock pin
# Only paths to an output timed against the launching clock itself have
# their launch edge at zero, so a path from another clock stops the check.
foreach port $outputs {
  set name [get_full_name $port]
  foreach clock $clocks {
    set clock_name [get_full_name $clock]
    foreach transition {rise fall} {
      foreach side {max min} kind {rising_edge:late rising_edge:early} {
        foreach path_end [find_timing_paths -from $clock -${transition}_to $port -path_delay $side \
            -group_path_count 1 -endpoint_path_count 5] {
          if {[[get_property $path_end startpoint] is_top_level_port]} {
            continue
          }
          if {[get_full_name [$path_end target_clk]] ne $clock_name} {
            fail "$name is timed against [get_full_name [$path_end target_clk]] but launched by $clock_name"
          }
          write_arc $kind $name $clock_name $transition [expr {[$path_end data_arrival_time] * 1e12}]
          break
        }
      }
    }
  }
}
puts "$label: outputs timed, [expr {[clock seconds] - $start}] s"

# Take each clock's latency range over its register and memory clock pins
foreach clock $clocks {
  set clock_name [get_full_name $clock]
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 2
  set report [sta::redirect_string_end]
  set transition ""
  set found 0
  foreach line [split $report \n] {
    if {[regexp {^(rise|fall) -> } $line -> transition]} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> earliest latest] && $transition ne ""} {
      write_arc max_clock_tree_path $clock_name - $transition $latest
      write_arc min_clock_tree_path $clock_name - $transition $earliest
      incr found
    }
  }
  if {$found == 0} {
    fail "no clock latency reported for $clock_name"
  }
}
puts $table "# complete"
close $table
puts "$label: $arc_count arcs written to $out, [expr {[clock seconds] - $start}] s"
