# ============================================================================
# cts_check.tcl: partition clock tree of a saved stage against its window
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/clock.tcl
source $::env(FLOW_SCRIPTS)/tree_window.tcl
flow_constraints

set block [ord::get_db_block]
set root_net [[$block findBTerm $::env(PIN_CLOCK)] getNet]

set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

set insertion [partition_tree $root_net]
set label "$::env(FLOW_DESIGN) clock tree in [file tail $::env(FLOW_INPUT)]"
puts [insertion_line [file tail $::env(FLOW_INPUT)] $insertion]
window_stop [list [window_miss $label [dict get $insertion min] [dict get $insertion max] $::env(CTS_INSERTION)]]
puts "$label: inside the window of [join $::env(CTS_INSERTION) { to }] ps"
