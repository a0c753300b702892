# ============================================================================
# flat_load.tcl: both levels linked flat, parasitics and constraints
# ============================================================================

set_thread_count $::env(CHECKS_THREADS)

proc checks_fail {message} {
  puts "CHECKS FAIL $message"
  error $message
}

foreach name {CHECKS_LIBS CHECKS_NETLISTS CHECKS_TOP CHECKS_SPEFS CHECKS_SDC SIGNOFF_MODE CHECKS_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    checks_fail "$name is not set"
  }
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

foreach file [concat $::env(CHECKS_LIBS) $::env(CHECKS_NETLISTS)] {
  if {![file exists $file]} {
    checks_fail "missing input $file"
  }
}
foreach lib $::env(CHECKS_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECKS_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECKS_TOP)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# CHECKS_SPEFS pairs each level's module with its SPEF. The top's file is read
# as is, and a partition's under the path of every instance of its module.
set spefs $::env(CHECKS_SPEFS)
set ::checks_parasitics {}
foreach {module spef} $spefs {
  if {![file exists $spef]} {
    checks_fail "missing parasitics $spef of $module"
  }
}
if {![dict exists $spefs $::env(CHECKS_TOP)]} {
  checks_fail "no parasitics for the top $::env(CHECKS_TOP)"
}
read_spef [dict get $spefs $::env(CHECKS_TOP)]
lappend ::checks_parasitics "top [dict get $spefs $::env(CHECKS_TOP)]"

set ::checks_partitions {}
foreach instance [get_cells * -filter "is_hierarchical == 1"] {
  set path [get_full_name $instance]
  set module [get_property $instance ref_name]
  if {![dict exists $spefs $module]} {
    checks_fail "no parasitics for $path ($module)"
  }
  read_spef -path $path [dict get $spefs $module]
  lappend ::checks_partitions $path $module
  lappend ::checks_parasitics "$path [dict get $spefs $module]"
}
if {[llength $::checks_partitions] == 0} {
  checks_fail "no partition instance found under $::env(CHECKS_TOP)"
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clock pins of flops and of the SRAMs. The write clock of a two-port SRAM
# launches no path, so it is not among the register clock pins.
proc checks_clock_sinks {} {
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach master $::env(CHECKS_TYPICAL_MACROS) {
    foreach instance [get_cells -hierarchical -quiet -filter "ref_name == $master" *] {
      foreach pin [get_pins -quiet -of_objects $instance -filter "is_clock == 1"] {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
  return [dict values $sinks]
}

# A tree is taken as built when no net drives more clock sinks than a leaf
# of the tree would. Before the tree, each partition's clock port net drives
# thousands of them, and propagated clocks would time that one wire.
set sink_count [dict create]
foreach pin [checks_clock_sinks] {
  dict incr sink_count [get_full_name [get_nets -of_objects $pin]]
}
set ::checks_widest_net ""
set ::checks_widest_sinks 0
dict for {net sinks} $sink_count {
  if {$sinks > $::checks_widest_sinks} {
    set ::checks_widest_net $net
    set ::checks_widest_sinks $sinks
  }
}
set ::clock_tree_built [expr {$::checks_widest_sinks <= $::env(CHECKS_TREE_FANOUT)}]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc $::env(CHECKS_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  set ::checks_clocks "propagated"
} else {
  set ::checks_clocks "ideal, no clock tree is built ($::checks_widest_net drives $::checks_widest_sinks clock sinks)"
}

# Macros with a typical view only get the wider derate
set macro_derate $::env(CHECKS_MACRO_DERATE)
foreach master $::env(CHECKS_TYPICAL_MACROS) {
  set cells [get_lib_cells -quiet */$master]
  if {[llength $cells]} {
    set_timing_derate -cell_delay -early [expr {1.0 - $macro_derate}] $cells
    set_timing_derate -cell_delay -late  [expr {1.0 + $macro_derate}] $cells
  }
}
