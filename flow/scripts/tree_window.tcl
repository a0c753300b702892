# ============================================================================
# tree_window.tcl: clock insertion measured against its window
# ============================================================================

# First load on the clock port's net, where a partition's tree starts
proc tree_start {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  error "clock net [$net getName] drives nothing"
}

# Late arrivals at every clock pin of clk, from the start of the tree
proc partition_tree {net} {
  return [clock_insertion clk [tree_start $net]]
}

proc insertion_line {label insertion} {
  return [format "%-22s %5d sinks, %6.1f to %6.1f ps, mean %6.1f ps, spread %5.1f ps" $label \
    [dict get $insertion sinks] [dict get $insertion min] [dict get $insertion max] \
    [dict get $insertion mean] [expr {[dict get $insertion max] - [dict get $insertion min]}]]
}

# A miss in words, or nothing where the figures lie inside the window. The
# figures are given to 0.01 ps, so that a miss by less than the reports'
# 0.1 ps still reads as one.
proc window_miss {label low high window} {
  lassign $window least most
  foreach value [list $low $high $least $most] {
    if {![string is double -strict $value]} {
      return "$label: cannot compare '$low' to '$high' ps with the window '$window'"
    }
  }
  if {$low < $least || $high > $most} {
    return [format "%s %.2f to %.2f ps, outside the window of %s to %s ps" $label $low $high $least $most]
  }
  return ""
}

proc window_stop {misses} {
  set misses [lsearch -all -inline -not -exact $misses ""]
  if {[llength $misses]} {
    error "clock insertion outside its window: [join $misses {; }]"
  }
}
