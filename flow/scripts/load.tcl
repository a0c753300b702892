# ============================================================================
# load.tcl: kit views, stage input and stage output
# ============================================================================

set_thread_count $::env(FLOW_THREADS)

# Kit and macro views
if {[info exists ::env(FLOW_INPUT)]} {
  read_db $::env(FLOW_INPUT)
} else {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
# Options of the tool's own, set by its settings file: hold repair of the
# ends that miss the margin alone
set ::flow_hold_missed_only {}
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
  source $::env(FLOW_TOOL_SETTINGS)
}

proc flow_save {} {
  set stage [file rootname $::env(FLOW_OUTPUT)]
  write_db $::env(FLOW_OUTPUT)
  write_def $stage.def
  write_verilog $stage.v
}

proc flow_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
  set_dont_use $::env(PLACE_DONT_USE)
}
