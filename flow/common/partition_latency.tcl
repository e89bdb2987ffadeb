# Partition clock latency from its timing view

# Read a partition's own clock latency from its Liberty view
# Each clock pin carries min_clock_tree_path and max_clock_tree_path tables
# indexed by the pin's input slew.
proc read_internal_latency {path} {
  set template_name ""
  set pin ""
  set side ""
  set latency {}
  foreach line [split [read [open $path]] \n] {
    if {[regexp {lu_table_template\((\w+)\)} $line all name]} {
      set template_name $name
    } elseif {$template_name ne "" && [regexp {index_1\("([^"]*)"\)} $line all values]} {
      set template($template_name) [split $values ,]
      set template_name ""
    } elseif {[regexp {^\s*pin\("?(\w+)"?\)} $line all name]} {
      set pin $name
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line all name]} {
      set side $name
    } elseif {$side ne "" && [regexp {cell_rise\((\w+)\)} $line all name]} {
      set table_template $name
    } elseif {$side ne "" && [regexp {values\("([^"]*)"\)} $line all values]} {
      dict set latency $pin $side [list $template($table_template) [split $values ,]]
      set side ""
    }
  }
  foreach pin {core_clk ring_clk} {
    foreach side {min max} {
      if {![dict exists $latency $pin $side]} {
        error "$path has no ${side}_clock_tree_path on $pin"
      }
    }
  }
  return $latency
}

# Interpolate a one-dimensional table, holding the end values beyond it
proc lookup {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  if {$slew <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i <= $last} {incr i} {
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    if {$slew <= $x1 || $i == $last} {
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}
