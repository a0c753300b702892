# ============================================================================
# class_report.tcl: worst setup slack of each path class
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
flow_constraints

set derate $::env(REPORT_DERATE)
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late  [expr {1.0 + $derate}]
set macro_derate $::env(REPORT_MACRO_DERATE)
foreach master $::env(REPORT_TYPICAL_MACROS) {
  set cells [get_lib_cells -quiet */$master]
  if {[llength $cells]} {
    set_timing_derate -cell_delay -early [expr {1.0 - $macro_derate}] $cells
    set_timing_derate -cell_delay -late  [expr {1.0 + $macro_derate}] $cells
  }
}
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Classes of each level
# ----------------------------------------------------------------------------
# Each class is a name and the path filter of report_checks. A class that
# matches no path is reported as such, never as met.
set registers [all_registers -edge_triggered]
switch -- $::env(FLOW_DESIGN) {
  pwe_slice {
    set classes [list \
      "error event into error_pulse"      [list -to [get_cells u_core*.error_pulse*]] \
      "handler cmd_valid inputs"          [list -from [get_ports core*_cmd_valid]] \
      "handler cmd_data inputs"           [list -from [get_ports core*_cmd_data*]] \
      "fill feedthrough"                  [list -from [get_ports fill_in_*] -to [get_ports fill_out_*]] \
      "fill input to registers"           [list -from [get_ports fill_in_*] -to $registers] \
      "return feedthrough"                [list -from [get_ports ret_in_*] -to [get_ports ret_out_*]] \
      "reset input"                       [list -from [get_ports rst_n]] \
      "register to output"                [list -from $registers -to [all_outputs]] \
      "register to register"              [list -from $registers -to $registers]]
  }
  pwe_prefetch {
    set classes [list \
      "pb_req_ready input"                [list -from [get_ports pb_req_ready]] \
      "packet buffer response inputs"     [list -from [get_ports pb_rsp_*]] \
      "return inputs"                     [list -from [get_ports ret_in_*]] \
      "control inputs"                    [list -from [get_ports {rst_n cfg_*}]] \
      "register to output"                [list -from $registers -to [all_outputs]] \
      "register to register"              [list -from $registers -to $registers]]
  }
  default {
    set classes [list \
      "register to register"              [list -from $registers -to $registers] \
      "input to register"                 [list -from [all_inputs] -to $registers] \
      "register to output"                [list -from $registers -to [all_outputs]]]
  }
}

set report $::env(FLOW_LEVEL_DIR)/class_report.txt
set handle [open $report w]
puts $handle "$::env(FLOW_DESIGN) $::env(CLASS_STAGE), mode $::env(SIGNOFF_MODE), corner SS, derate $derate (macros $macro_derate)"
puts $handle [format "%-34s %10s  %s" class "slack, ps" "worst path"]
foreach {name filter} $classes {
  set ends [find_timing_paths -path_delay max {*}$filter -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts $handle [format "%-34s %10s  %s" $name "no path" ""]
    continue
  }
  set end [lindex $ends 0]
  set start [get_full_name [[[$end path] start_path] pin]]
  set finish [get_full_name [$end pin]]
  puts $handle [format "%-34s %10.1f  %s -> %s" $name [sta::time_sta_ui [$end slack]] $start $finish]
}
puts $handle ""
close $handle

foreach {name filter} $classes {
  set handle [open $report a]
  puts $handle "=== $name"
  close $handle
  report_checks -path_delay max {*}$filter -group_path_count 1 -fields {fanout} -digits 1 >> $report
}
