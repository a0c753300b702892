# ============================================================================
# report.tcl: placed timing at SS, worst paths and utilization
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
flow_constraints

# OCV derates, wider on macros that have only a typical view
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
estimate_parasitics -placement

set report $::env(FLOW_LEVEL_DIR)/report.txt
set paths $::env(REPORT_PATHS)

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set whs [sta::time_sta_ui [sta::worst_slack_cmd min]]
set endpoints [sta::endpoint_count]
set failing [sta::endpoint_violation_count max]

set handle [open $report w]
puts $handle "$::env(FLOW_DESIGN) placed, mode $::env(SIGNOFF_MODE), corner SS, derate $derate (macros $macro_derate)"
puts $handle [format "setup WNS %.1f ps, TNS %.1f ps, %d of %d endpoints failing" $wns $tns $failing $endpoints]
puts $handle [format "hold WNS %.1f ps (ideal clocks)" $whs]
close $handle

report_checks -path_delay max -format end -group_path_count [expr {$paths * 5}] -sort_by_slack >> $report
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pins} -digits 1 >> $report
report_checks -path_delay min -format end -group_path_count $paths -sort_by_slack >> $report
check_setup -verbose -unconstrained_endpoints >> $report

# ----------------------------------------------------------------------------
# Utilization: cells, taps and macros over the core
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match "SDF*" [$master getName]]} {
      incr scan
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]

set handle [open $report a]
puts $handle [format "\ncells %d (scan %d), cell area %.1f um2, taps %.1f um2, macros %.1f um2" \
  $cells $scan $cell_area $tap_area $macro_area]
puts $handle [format "core %.3f x %.3f um, %.1f um2, utilization %.2f %%" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area [expr {100 * $utilization}]]
close $handle

set handle [open $::env(FLOW_LEVEL_DIR)/report.json w]
puts $handle [format "{\"design\": \"%s\", \"setup_wns_ps\": %.2f, \"setup_tns_ps\": %.1f, \"hold_wns_ps\": %.2f,\
  \"failing_endpoints\": %d, \"endpoints\": %d, \"cells\": %d, \"scan_flops\": %d, \"cell_area_um2\": %.1f,\
  \"tap_area_um2\": %.1f, \"macro_area_um2\": %.1f, \"core_area_um2\": %.1f, \"utilization\": %.4f}" \
  $::env(FLOW_DESIGN) $wns $tns $whs $failing $endpoints $cells $scan $cell_area $tap_area $macro_area \
  $core_area $utilization]
close $handle

puts [format "placed %s: WNS %.1f ps, TNS %.1f ps, utilization %.2f %%" $::env(FLOW_DESIGN) $wns $tns \
  [expr {100 * $utilization}]]
