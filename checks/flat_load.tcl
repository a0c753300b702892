# ============================================================================
# flat_load.tcl: both levels linked flat, parasitics and constraints
# ============================================================================

set_thread_count $::env(CHECKS_THREADS)

proc checks_fail {message} {
  puts "CHECKS FAIL $message"
  error $message
}

foreach name {CHECKS_LIBS CHECKS_NETLISTS CHECKS_TOP CHECKS_SPEFS CHECKS_DEFS CHECKS_SDC CHECKS_STAGE CHECKS_OUT
    SIGNOFF_MODE CHECKS_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    checks_fail "$name is not set"
  }
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

foreach file [concat $::env(CHECKS_LIBS) $::env(CHECKS_NETLISTS) $::env(CHECKS_SDC)] {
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

# CHECKS_SPEFS gives each level's module with its candidate SPEFs, as kind and
# file in order of preference. An extraction, sign-off's or the layout's,
# counts only while it is no older than the DEF of its level, which it was
# extracted from. A given or estimated file is taken as it is.
proc checks_choose_spef {module candidates} {
  set passed {}
  foreach {kind file} $candidates {
    if {![file exists $file]} {
      lappend passed "$file missing"
      continue
    }
    if {$kind in {sign-off layout}} {
      if {![dict exists $::env(CHECKS_DEFS) $module]} {
        checks_fail "no DEF of $module to date its parasitics"
      }
      set def [dict get $::env(CHECKS_DEFS) $module]
      if {![file exists $def]} {
        checks_fail "missing DEF $def of $module"
      }
      if {[file mtime $file] < [file mtime $def]} {
        lappend passed "$file older than $def"
        continue
      }
    }
    lappend ::checks_parasitics_notes {*}$passed
    return [list $kind $file]
  }
  checks_fail "no parasitics for $module: [join $passed {; }]"
}

set spefs $::env(CHECKS_SPEFS)
set ::checks_parasitics {}
set ::checks_parasitics_notes {}
set kinds {}
if {![dict exists $spefs $::env(CHECKS_TOP)]} {
  checks_fail "no parasitics for the top $::env(CHECKS_TOP)"
}
set chosen [dict create]
dict for {module candidates} $spefs {
  dict set chosen $module [checks_choose_spef $module $candidates]
}

lassign [dict get $chosen $::env(CHECKS_TOP)] kind file
read_spef $file
lappend ::checks_parasitics "top $file $kind"
lappend kinds $kind

set ::checks_partitions {}
foreach instance [get_cells * -filter "is_hierarchical == 1"] {
  set path [get_full_name $instance]
  set module [get_property $instance ref_name]
  if {![dict exists $chosen $module]} {
    checks_fail "no parasitics for $path ($module)"
  }
  lassign [dict get $chosen $module] kind file
  read_spef -path $path $file
  lappend ::checks_partitions $path $module
  lappend ::checks_parasitics "$path $file $kind"
  lappend kinds $kind
}
if {[llength $::checks_partitions] == 0} {
  checks_fail "no partition instance found under $::env(CHECKS_TOP)"
}
set ::checks_parasitics_kind [join [lsort -unique $kinds] ", "]

# A net with loads but no parasitics means that a SPEF does not belong to its
# netlist. Drivers of dangling nets, which synthesis leaves on adders, have no
# wire to annotate.
set annotation [file join $::env(CHECKS_OUT) annotation_$::env(SIGNOFF_MODE)_$::env(CHECKS_CORNER).txt]
file mkdir $::env(CHECKS_OUT)
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set lines [split [read $handle] "\n"]
close $handle
set section ""
set ::checks_unannotated {}
set ::checks_dangling 0
foreach line $lines {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    set section [expr {$partial eq "" ? "whole" : "partial"}]
    if {$section eq "partial" && $count > 0} {
      checks_fail "$count drivers partially annotated, see $annotation"
    }
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section ne "whole"} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 0} {
    checks_fail "unannotated driver $name is neither a pin nor a port"
  }
  # Loads are other pins on the net, or the level's port that the net drives
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction != output"]] : 0}]
  if {[llength $net] && ([llength [get_pins -quiet [get_full_name $net]]] || [llength [get_ports -quiet [get_full_name $net]]])} {
    incr loads
  }
  if {$loads} {
    lappend ::checks_unannotated $name
  } else {
    incr ::checks_dangling
  }
}
if {[llength $::checks_unannotated]} {
  checks_fail "[llength $::checks_unannotated] loaded nets without parasitics, for example\
    [lrange $::checks_unannotated 0 4], see $annotation"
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

# Placed stages may be timed with ideal clocks, and every later one needs its tree
set placed_stages {floorplan scan_swap tapcells pdn global_place scan_stitch detail_place}
if {!$::clock_tree_built && $::env(CHECKS_STAGE) ni $placed_stages} {
  checks_fail "no clock tree in stage $::env(CHECKS_STAGE):\
    $::checks_widest_net drives $::checks_widest_sinks clock sinks"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc $::env(CHECKS_SDC)

# The speed grade that the constraints chose, and the period that they gave
# the core clock, which the judges compare with the grade they were asked for
set ::checks_grade [expr {[info exists ::pwe_grade] ? $::pwe_grade : "none"}]
set clock_name [expr {[info exists ::env(CHECKS_CLOCK)] && $::env(CHECKS_CLOCK) ne "" ? $::env(CHECKS_CLOCK) : "clk"}]
set core_clock [get_clocks -quiet $clock_name]
if {[llength $core_clock] != 1} {
  checks_fail "$::env(CHECKS_SDC) defines no clock $clock_name"
}
set ::checks_period [format %.2f [get_property $core_clock period]]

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
