# ============================================================================
# budget_constraints.tcl: a partition's constraints as they evaluate
# ============================================================================

set_thread_count $::env(CHECKS_THREADS)

proc checks_fail {message} {
  puts "CHECKS FAIL $message"
  error $message
}

foreach name {CHECKS_LIBS CHECKS_NETLIST CHECKS_LEVEL CHECKS_SDC CHECKS_OUT SIGNOFF_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    checks_fail "$name is not set"
  }
}
foreach file [concat $::env(CHECKS_LIBS) $::env(CHECKS_NETLIST) $::env(CHECKS_SDC)] {
  if {![file exists $file]} {
    checks_fail "missing input $file"
  }
}

foreach lib $::env(CHECKS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECKS_NETLIST)
link_design $::env(CHECKS_LEVEL)

# The routed partition holds its tree, so the budgets take their reference
# register as they do in sign-off
set ::clock_tree_built 1
read_sdc $::env(CHECKS_SDC)

file mkdir [file dirname $::env(CHECKS_OUT)]
write_sdc -digits 3 $::env(CHECKS_OUT)
puts "budget constraints: $::env(CHECKS_LEVEL) $::env(SIGNOFF_MODE) in $::env(CHECKS_OUT)"
