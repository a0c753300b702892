# ============================================================================
# place_check.tcl: constraints, macros and supplies of a placed design
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# Each object query of the constraints is wrapped, so that an empty result is
# recorded with the query that gave it.
set ::flow_unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::sta::$command ::sta::flow_$command
  proc ::sta::$command {args} [string map [list COMMAND $command] {
    set result [::sta::flow_COMMAND {*}$args]
    if {[llength $result] == 0} {
      lappend ::flow_unmatched "COMMAND $args"
    }
    return $result
  }]
  catch {rename ::$command ""}
  namespace eval :: [list namespace import -force ::sta::$command]
}
flow_constraints
foreach query $::flow_unmatched {
  lappend faults "constraint matches nothing: $query"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
set setup_report $::env(FLOW_LEVEL_DIR)/place_check_setup.txt
check_setup -verbose -unconstrained_endpoints > $setup_report
set handle [open $setup_report]
set text [read $handle]
close $handle
if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> count]} {
  lappend faults "$count unconstrained endpoints, listed in $setup_report"
} elseif {[regexp -nocase {unconstrained} $text]} {
  lappend faults "unconstrained endpoints reported in a form not read, see $setup_report"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend faults "macros $name and $other overlap"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "macros checked: [expr {[llength $boxes] / 2}]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
      }
    }
  }
}
if {$open} {
  lappend faults "$open supply pins are not on a supply net"
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL" || ![llength [$net getSWires]]} {
    lappend faults "supply $supply has no grid"
    continue
  }
  if {![llength [$net getBTerms]]} {
    lappend faults "supply $supply has no pin"
  }
  # Cells are not on their rows before legalization, so the grid is checked
  # with the fixed macros and taps alone
  if {[catch {check_power_grid -net $supply -floorplanning} message]} {
    lappend faults "supply $supply: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set result $::env(FLOW_LEVEL_DIR)/place_check.txt
set handle [open $result w]
foreach fault $faults {
  puts $handle $fault
}
close $handle
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "FAIL $fault"
  }
  error "[llength $faults] faults in the placed $::env(FLOW_DESIGN), listed in $result"
}
puts "placed $::env(FLOW_DESIGN): constraints, endpoints, macros and supplies pass"
