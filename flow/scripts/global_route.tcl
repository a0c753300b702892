# ============================================================================
# global_route.tcl: global routing and repair on routed estimates
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/modes.tcl
set ::clock_tree_built 1
flow_constraints
unset_dont_use $::env(REPAIR_FREE_CELLS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set report $::env(FLOW_LEVEL_DIR)/global_route.txt
set congestion $::env(FLOW_LEVEL_DIR)/global_route_congestion.rpt
file delete -force $congestion

# A route that keeps overflow stops the flow here, with its database kept
# for a look at the congestion.
proc route_or_stop {args} {
  if {[catch {global_route -congestion_report_file $::congestion {*}$args} message]} {
    write_db $::env(FLOW_LEVEL_DIR)/global_route_congested.odb
    set handle [open $::report w]
    puts $handle "$::env(FLOW_DESIGN) global route failed: $message"
    close $handle
    error "global route left overflow, see $::congestion: $message"
  }
}

route_or_stop
estimate_parasitics -global_routing
set wns_first [sta::time_sta_ui [sta::worst_slack_cmd max]]
set whs_first [sta::time_sta_ui [sta::worst_slack_cmd min]]

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)

# Only the shift ends that miss hold, as after the tree
flow_mode shift
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(REPAIR_SHIFT_HOLD) {*}$::flow_hold_missed_only
set shift_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
flow_mode $::env(FLOW_MODE)

detailed_placement
check_placement
if {[catch {global_route -end_incremental -congestion_report_file $congestion} message]} {
  write_db $::env(FLOW_LEVEL_DIR)/global_route_congested.odb
  error "incremental global route left overflow: $message"
}
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set whs [sta::time_sta_ui [sta::worst_slack_cmd min]]
set handle [open $report w]
puts $handle "$::env(FLOW_DESIGN) global route, corner SS, overflow 0"
puts $handle [format "first route: setup WNS %.1f ps, hold WNS %.1f ps" $wns_first $whs_first]
puts $handle [format "after repair: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (func), %.1f ps (shift)" \
  $wns $tns $whs $shift_hold]
close $handle
report_checks -path_delay max -format end -group_path_count 10 >> $report
report_checks -path_delay min -format end -group_path_count 10 >> $report
report_design_area

flow_save
