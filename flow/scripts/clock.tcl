# ============================================================================
# clock.tcl: clock tree measures shared by the tree stages
# ============================================================================

# Cells that pass a clock on: tree buffers, inverters and clock gates
proc clock_cell {inst} {
  return [regexp $::env(CTS_CELL_PATTERN) [[$inst getMaster] getName]]
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Depth of every sink pin below a net, in clock cells passed; gates counted
proc clock_depths {net} {
  set depths [dict create]
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net depth]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [clock_cell $inst]} {
        set output [clock_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet] [expr {$depth + 1}]
        }
      } else {
        dict set depths $iterm $depth
      }
    }
  }
  return $depths
}

# Clock cells below a net that the tree builder or this flow added
proc clock_buffers {net} {
  set count 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || ![clock_cell $inst]} {
        continue
      }
      if {![string match $::env(CTS_GATE_PATTERN) [[$inst getMaster] getName]]} {
        incr count
      }
      set output [clock_output $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $count
}

# Late arrivals at the clock pins of one clock, less the arrival at a pin
# that the tree starts from; the derates of the constraints are included.
proc clock_insertion {clock {from ""}} {
  set start 0.0
  if {$from ne ""} {
    set start [get_property $from arrival_max_rise]
  }
  set values {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e20} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend values [expr {$arrival - $start}]
  }
  if {![llength $values]} {
    error "no clock pins of $clock"
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [dict create sinks [llength $values] min [lindex $values 0] max [lindex $values end] mean $mean]
}
