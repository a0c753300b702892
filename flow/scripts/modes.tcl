# ============================================================================
# modes.tcl: constraints of another mode within one session
# ============================================================================

# Ports that have an input delay in one mode alone lose it first, and the
# exceptions that start at them, since reading the constraints again replaces
# values but removes none. The functional mode's false hold path from rst_n
# stayed in the shift mode, which hid its hold misses from repair.
proc flow_mode {mode} {
  foreach port $::env(REPAIR_MODE_PORTS) {
    foreach clock [all_clocks] {
      unset_input_delay -clock $clock [get_ports $port]
    }
    unset_path_exceptions -setup -hold -from [get_ports $port]
  }
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(FLOW_SDC)
}
