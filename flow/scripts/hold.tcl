# ============================================================================
# hold.tcl: hold repair at FF on placed wires
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/modes.tcl
set ::clock_tree_built 1
flow_constraints
unset_dont_use $::env(REPAIR_FREE_CELLS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set report $::env(FLOW_LEVEL_DIR)/cts_hold_report.txt

proc hold_figures {} {
  set whs [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set ths [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  flow_mode shift
  estimate_parasitics -placement
  set shift [sta::time_sta_ui [sta::worst_slack_cmd min]]
  flow_mode $::env(FLOW_MODE)
  estimate_parasitics -placement
  return [list $whs $ths $shift]
}

proc hold_line {label values} {
  lassign $values whs ths shift
  return [format "%-8s hold WNS %.1f ps, TNS %.1f ps (func), WNS %.1f ps (shift)" $label $whs $ths $shift]
}

estimate_parasitics -placement
set before [hold_figures]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The SRAM data and address pins need 50 ps of hold at every corner, and FF
# is where they fail. The margin covers what extraction and flat timing take.
# This session cannot see setup at SS, so no path with less than the setup
# margin at FF is padded: the early fill output registers of the prefetcher
# took hold buffers here and lost 100 ps of setup at SS.
set hold_only [expr {$::env(HOLD_FF_MISSED_ONLY) ? $::flow_hold_missed_only : {}}]
set kept [flow_hold_kept]
flow_hold_cells
repair_timing -hold -hold_margin $::env(HOLD_FF_MARGIN) {*}$hold_only -setup_margin $::env(HOLD_FF_SETUP_MARGIN)

flow_mode shift
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_FF_SHIFT_MARGIN) {*}$::flow_hold_missed_only \
  -setup_margin $::env(HOLD_FF_SETUP_MARGIN)
flow_mode $::env(FLOW_MODE)
if {[llength $kept]} {
  unset_dont_touch $kept
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set handle [open $report w]
puts $handle "$::env(FLOW_DESIGN) hold repair, corner FF, placed wires, margin $::env(HOLD_FF_MARGIN) ps"
puts $handle [hold_line before $before]
puts $handle [hold_line after [hold_figures]]
close $handle
report_checks -path_delay min -format end -group_path_count 10 >> $report
report_design_area

flow_save
