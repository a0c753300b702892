# ============================================================================
# handoff_sdc.tcl: one mode's constraints written out as plain SDC
# ============================================================================

set_thread_count $::env(FLOW_THREADS)

# Views, netlist and parasitics
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_spef $::env(HANDOFF_SPEF)

# The constraints come after the parasitics, so that the port budgets count
# from the extracted mean clock arrival of the routed tree.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

if {[info exists ::env(HANDOFF_WRITE)]} {
  write_sdc -digits 4 $::env(HANDOFF_WRITE)
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# Drivers without parasitics count only where the net has a load: unread
# inputs such as test_mode in a partition carry none in any extraction. A
# name that is not found counts as unannotated.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach name [split $text \n] {
  set name [string trim $name]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_ports -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  if {$pin eq ""} {
    lappend unannotated $name
    continue
  }
  set loads 0
  foreach net [get_nets -quiet -of_objects $pin] {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads} {
    lappend unannotated $name
  }
}

set result [open $::env(HANDOFF_RESULT) w]
puts $result "design      $::env(HANDOFF_DESIGN)"
puts $result "grade       $::env(HANDOFF_GRADE)"
puts $result "mode        $::env(SIGNOFF_MODE)"
puts $result "corner      $::env(HANDOFF_CORNER)"
puts $result "sdc         $::env(HANDOFF_SDC)"
puts $result [format "setup_ps    %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $result [format "hold_ps     %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $result "unannotated [llength $unannotated] [lrange $unannotated 0 9]"
if {[info commands mean_clock_arrival] ne ""} {
  foreach clock [all_clocks] {
    puts $result [format "arrival_ps  %s %.3f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
  }
}
close $result
