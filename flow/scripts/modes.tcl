# ============================================================================
# modes.tcl: constraints of another mode within one session
# ============================================================================

# Ports that have an input delay in one mode alone lose it first, since
# reading the constraints again replaces values but removes none.
proc flow_mode {mode} {
  foreach port $::env(REPAIR_MODE_PORTS) {
    foreach clock [all_clocks] {
      unset_input_delay -clock $clock [get_ports $port]
    }
  }
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(FLOW_SDC)
}
