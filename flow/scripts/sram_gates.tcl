# ============================================================================
# sram_gates.tcl: SRAM clock gates, their delay, slew and enable slack
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
set stage $::env(GATES_STAGE)
set propagated [expr {$stage ni {global_place detail_place}}]
if {$propagated} {
  set ::clock_tree_built 1
}
flow_constraints
if {$::env(GATES_SPEF) ne ""} {
  read_spef $::env(GATES_SPEF)
} else {
  estimate_parasitics -placement
}

# Before the tree the gates are still the synthesized RVT cells and the
# clock is ideal. They take the layout's master for this report alone, and
# the enable slack is given less the gate's delay, since the tree clocks
# each gate that much ahead of its SRAM.
set master_name $::env(CTS_MACRO_GATE_MASTER)
set master [[ord::get_db] findMaster $master_name]
set gates [get_cells -quiet -filter "ref_name =~ ICGx5*"]
if {![llength $gates]} {
  error "no SRAM clock gates in $stage"
}
foreach gate $gates {
  if {[get_property $gate ref_name] ne $master_name} {
    [[ord::get_db_block] findInst [get_full_name $gate]] swapMaster $master
  }
}

set report $::env(FLOW_LEVEL_DIR)/sram_gates_$stage.txt
set handle [open $report w]
puts $handle "$::env(FLOW_DESIGN) $stage, corner $::env(FLOW_CORNER), [expr {$propagated ? {propagated clock} : {ideal clock}}], gate $master_name"
puts $handle [format "%-36s %-22s %8s %8s %8s %8s %8s" gate "SRAM pin" "clock" "SRAM" "delay" "slew" "enable"]
puts $handle [format "%-36s %-22s %8s %8s %8s %8s %8s" "" "" "ps" "ps" "ps" "ps" "ps"]
set worst ""
foreach gate [lsort [lmap cell $gates {get_full_name $cell}]] {
  set clock_pin [get_pins $gate/CLK]
  set output [get_pins $gate/GCLK]
  set sram_pin ""
  foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
    if {[get_property $pin direction] eq "input"} {
      set sram_pin $pin
    }
  }
  if {$sram_pin eq ""} {
    error "$gate drives no SRAM pin"
  }
  set edge [lindex [get_timing_edges -from $clock_pin -to $output] 0]
  set delay [get_property $edge delay_max_rise]
  set paths [find_timing_paths -path_delay max -to [get_pins $gate/ENA]]
  if {![llength $paths]} {
    error "no timed path to $gate/ENA"
  }
  set slack [get_property [lindex $paths 0] slack]
  if {$propagated} {
    set clock [get_property $clock_pin arrival_max_rise]
    set sram [get_property $sram_pin arrival_max_rise]
  } else {
    set clock 0.0
    set sram $delay
    set slack [expr {$slack - $delay}]
  }
  set slew [get_property $sram_pin slew_max_rise]
  foreach value [list $delay $slack $clock $sram $slew] {
    if {![string is double -strict $value]} {
      error "$gate: no figure '$value'"
    }
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  puts $handle [format "%-36s %-22s %8.1f %8.1f %8.1f %8.1f %8.1f" $gate [get_property $sram_pin lib_pin_name] \
    $clock $sram $delay $slew $slack]
}
puts $handle [format "worst enable slack %.1f ps" $worst]
close $handle
puts [exec cat $report]
