# ============================================================================
# final.tcl: fill, final database, netlist, parasitics and timing
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/modes.tcl
set ::clock_tree_built 1
flow_constraints

# Fill every row; taps and end caps stay where they are
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# The database and DEF are written ahead of extraction, which drops the
# router's patches
flow_save

# Timing sees the extraction once its SPEF is read back. The constraints are
# read again after it, so the port budgets take the extracted mean arrival.
set level $::env(FLOW_LEVEL_DIR)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level/final.spef
read_spef $level/final.spef
read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Timing at SS on extracted wires
# ----------------------------------------------------------------------------
set report $level/final_report.txt
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set whs [sta::time_sta_ui [sta::worst_slack_cmd min]]
set ths [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
flow_mode shift
set shift_whs [sta::time_sta_ui [sta::worst_slack_cmd min]]
flow_mode $::env(FLOW_MODE)

set violations 0
set drc $level/[file rootname [file tail $::env(FLOW_INPUT)]]_drc.rpt
if {![file exists $drc]} {
  error "no router report $drc"
}
set handle [open $drc]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*violation type} $line]} {
    incr violations
  }
}
close $handle

set handle [open $report w]
puts $handle "$::env(FLOW_DESIGN) routed, corner SS, extracted"
puts $handle [format "setup WNS %.1f ps, TNS %.1f ps" $wns $tns]
puts $handle [format "hold WNS %.1f ps, TNS %.1f ps (func), WNS %.1f ps (shift)" $whs $ths $shift_whs]
puts $handle "router violations $violations"
close $handle
report_checks -path_delay max -format end -group_path_count 10 >> $report
report_checks -path_delay min -format end -group_path_count 10 >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_design_area
puts [format "final %s: setup WNS %.1f ps, hold WNS %.1f ps, %d router violations" $::env(FLOW_DESIGN) \
  $wns $whs $violations]
