# ============================================================================
# flat_timing.tcl: flat setup and hold of one mode and corner
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set out $::env(CHECKS_OUT)
set name "$::env(SIGNOFF_MODE)_$::env(CHECKS_CORNER)"
file mkdir $out

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing  [sta::endpoint_violation_count min]
set endpoints [sta::endpoint_count]
set cells [llength [get_cells -hierarchical *]]

set handle [open $out/$name.json w]
puts $handle [format "{\"mode\": \"%s\", \"corner\": \"%s\", \"cells\": %d, \"endpoints\": %d,\
  \"setup_wns_ps\": %.2f, \"setup_tns_ps\": %.2f, \"setup_failing\": %d,\
  \"hold_wns_ps\": %.2f, \"hold_tns_ps\": %.2f, \"hold_failing\": %d,\
  \"clocks\": \"%s\", \"parasitics\": \"%s\", \"parasitics_kind\": \"%s\",\
  \"parasitics_notes\": \"%s\", \"dangling_drivers\": %d, \"stage\": \"%s\",\
  \"grade\": \"%s\", \"clock_period_ps\": %s, \"sdc\": \"%s\"}" \
  $::env(SIGNOFF_MODE) $::env(CHECKS_CORNER) $cells $endpoints \
  $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing \
  [string map {\\ \\\\ \" \\\"} $::checks_clocks] [join $::checks_parasitics ", "] $::checks_parasitics_kind \
  [join $::checks_parasitics_notes "; "] $::checks_dangling $::env(CHECKS_STAGE) \
  $::checks_grade $::checks_period $::env(CHECKS_SDC)]
close $handle

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

set report $out/$name.rpt
set handle [open $report w]
puts $handle "flat timing of $::env(CHECKS_TOP), mode $::env(SIGNOFF_MODE), corner $::env(CHECKS_CORNER)"
puts $handle "netlists:   $::env(CHECKS_NETLISTS)"
puts $handle "grade:      $::checks_grade, constraints $::env(CHECKS_SDC), clk period $::checks_period ps"
puts $handle "parasitics: $::checks_parasitics_kind: [join $::checks_parasitics {, }]"
foreach note $::checks_parasitics_notes {
  puts $handle "            not read: $note"
}
puts $handle "clocks:     $::checks_clocks"
puts $handle [format "setup WNS %.1f ps, TNS %.1f ps, %d of %d endpoints failing" \
  $setup_wns $setup_tns $setup_failing $endpoints]
puts $handle [format "hold WNS %.1f ps, TNS %.1f ps, %d of %d endpoints failing" \
  $hold_wns $hold_tns $hold_failing $endpoints]
close $handle

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_parasitic_annotation >> $report

# Every failing endpoint once, with its worst slack, for the summary by level
report_checks -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end \
  > $out/${name}_setup_ends.txt
report_checks -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end \
  > $out/${name}_hold_ends.txt

# ----------------------------------------------------------------------------
# Bus segments
# ----------------------------------------------------------------------------

# The bus plan lists each segment's worst setup and hold path, one query a
# segment: startpoint and endpoint cells by name, or top ports after "port:",
# each pattern matching some.
proc checks_cells {segment patterns} {
  set cells {}
  foreach pattern $patterns {
    if {[string match port:* $pattern]} {
      set found [get_ports -quiet [string range $pattern 5 end]]
    } else {
      set found [get_cells -quiet $pattern]
    }
    if {[llength $found] == 0} {
      checks_fail "segment $segment: nothing matches $pattern"
    }
    set cells [concat $cells $found]
  }
  return $cells
}

proc checks_segment {segment from_patterns to_patterns} {
  set from [checks_cells $segment $from_patterns]
  set to [checks_cells $segment $to_patterns]
  set folder $::env(CHECKS_OUT)/segments_$::env(SIGNOFF_MODE)_$::env(CHECKS_CORNER)
  file mkdir $folder
  report_checks -path_delay max -from $from -to $to -format json -fields {slew cap fanout net} \
    > $folder/${segment}_setup.json
  report_checks -path_delay min -from $from -to $to -format json -fields {slew cap fanout net} \
    > $folder/${segment}_hold.json
}

if {[info exists ::env(CHECKS_SEGMENTS)] && $::env(CHECKS_SEGMENTS) ne ""} {
  source $::env(CHECKS_SEGMENTS)
}

puts [format "flat %s %s, grade %s, clk %s ps: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $::env(SIGNOFF_MODE) $::env(CHECKS_CORNER) $::checks_grade $::checks_period $setup_wns $setup_tns $hold_wns $hold_tns]
