# ============================================================================
# flat_classes.tcl: flat setup slack of each path class
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set out $::env(CHECKS_OUT)
file mkdir $out
set report $out/classes_$::env(SIGNOFF_MODE)_$::env(CHECKS_CORNER).txt

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# The classes of the speed grade's plan, and every register-to-register
# path of each level. A class that matches no path is reported as such.
set registers [all_registers -edge_triggered]

# Data inputs of the flops under an instance pattern
set data_pins [all_registers -edge_triggered -data_pins]
proc level_registers {pattern} {
  set pins {}
  foreach pin $::data_pins {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set classes [list \
  "error event into error_pulse"      [list -to [get_cells -hierarchical *error_pulse*]] \
  "pb_req_ready input"                [list -from [get_ports pb_req_ready]] \
  "handler cmd_valid inputs"          [list -from [get_ports core*_cmd_valid]] \
  "handler cmd_data inputs"           [list -from [get_ports core*_cmd_data*]] \
  "packet buffer response inputs"     [list -from [get_ports pb_rsp_*]] \
  "reset input"                       [list -from [get_ports rst_n]] \
  "registers to top outputs"          [list -from $registers -to [all_outputs]] \
  "into prefetcher registers"         [list -from $registers -to [level_registers u_prefetch/*]] \
  "into slice registers"              [list -from $registers -to [level_registers u_slice*/*]] \
  "into top registers"                [list -from $registers -to [level_registers u_hub*]] \
  "into station registers"            [list -from $registers -to [level_registers u_st2*]]]

set handle [open $report w]
puts $handle "flat setup of $::env(CHECKS_TOP), mode $::env(SIGNOFF_MODE), corner $::env(CHECKS_CORNER)"
puts $handle "parasitics: $::checks_parasitics_kind: [join $::checks_parasitics {, }]"
puts $handle [format "%-34s %10s  %s" class "slack, ps" "worst path"]
foreach {name filter} $classes {
  if {[lsearch -exact $filter {}] >= 0} {
    puts $handle [format "%-34s %10s" $name "no path"]
    continue
  }
  set ends [find_timing_paths -path_delay max {*}$filter -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts $handle [format "%-34s %10s" $name "no path"]
    continue
  }
  set end [lindex $ends 0]
  set start [get_full_name [[[$end path] start_path] pin]]
  puts $handle [format "%-34s %10.1f  %s -> %s" $name [sta::time_sta_ui [$end slack]] $start \
    [get_full_name [$end pin]]]
}
puts $handle ""
close $handle

foreach {name filter} $classes {
  if {[lsearch -exact $filter {}] >= 0} {
    continue
  }
  set handle [open $report a]
  puts $handle "=== $name"
  close $handle
  report_checks -path_delay max {*}$filter -group_path_count 1 -fields {fanout} -digits 1 >> $report
}
