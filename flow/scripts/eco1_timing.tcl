# ============================================================================
# eco1_timing.tcl: one corner's timing of a routed slice, extracted
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/modes.tcl
set ::clock_tree_built 1
flow_constraints

# The constraints are read again after the parasitics, so that the port
# budgets take the extracted mean arrival, as in the final stage
read_spef [file rootname $::env(FLOW_INPUT)].spef
read_sdc $::env(FLOW_SDC)

set handle [open $::env(ECO1_TIMING) w]
puts $handle [format "corner %s database %s" $::env(FLOW_CORNER) $::env(FLOW_INPUT)]
puts $handle [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $handle [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
foreach {label delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay] 0]
  puts $handle "worst_${label}_endpoint [get_full_name [get_property $path endpoint]]"
}

# Slack at the D pins of the changed registers and of the registers that
# share their new inputs
foreach pattern $::env(ECO1_ENDPOINTS) {
  foreach pin [get_pins -of_objects [get_cells $pattern] -filter "lib_pin_name == D"] {
    puts $handle [format "endpoint %s setup %.1f hold %.1f" [get_full_name $pin] \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}

flow_mode shift
puts $handle [format "shift_hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
flow_mode $::env(FLOW_MODE)
close $handle
