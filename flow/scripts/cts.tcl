# ============================================================================
# cts.tcl: partition clock tree, then setup and hold repair
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/modes.tcl
source $::env(FLOW_SCRIPTS)/clock.tcl
flow_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm $::env(PIN_CLOCK)]
set root_net [$clock_port getNet]

set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# SRAMs off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers, so their clock pins join the register tree after.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $::env(CTS_MACRO_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq $root_net} {
      $iterm disconnect
      lappend macro_pins $iterm
    }
  }
}
puts "clock pins of macros held off the tree: [llength $macro_pins]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Skew on purpose only where a level asks for it; even a zero changes the tree
set useful {}
if {$::env(CTS_USEFUL_SKEW) > 0} {
  set useful [list -useful_skew $::env(CTS_USEFUL_SKEW)]
}
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_slew $::env(CTS_MAX_SLEW) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -apply_ndr $::env(CTS_NDR) \
  {*}$useful

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Early gates
# ----------------------------------------------------------------------------
# A clock gate whose registers drive ports through a single cell is clocked
# from the net above its leaf buffer, so its registers lead the mean arrival
# that the port budgets count from. The leaf buffer goes once it drives
# nothing else.
foreach name $::env(CTS_EARLY_GATES) {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "no clock gate $name"
  }
  # A stronger gate, since the early branch is still the latest of the tree
  $gate swapMaster [[ord::get_db] findMaster $::env(CTS_EARLY_GATE_MASTER)]
  set clock_pin [$gate findITerm CLK]
  set leaf_net [$clock_pin getNet]
  set leaf [driver_of $leaf_net]
  if {$leaf eq "NULL" || ![clock_cell $leaf]} {
    error "clock gate $name has no tree buffer above it"
  }
  set parent_net [[input_of $leaf] getNet]
  if {$parent_net eq $root_net} {
    puts "clock gate $name is on the first level of the tree already"
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $parent_net
  if {![llength [loads_of $leaf_net]]} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
  puts "clock gate $name moved up to [$parent_net getName]"
}

# ----------------------------------------------------------------------------
# SRAMs on the nearest leaf of the ungated tree
# ----------------------------------------------------------------------------

set ungated {}
set pending [list $root_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set drives_register 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[clock_cell $inst] && ![string match $::env(CTS_GATE_PATTERN) $master]} {
      lappend pending [[clock_output $inst] getNet]
    } elseif {![clock_cell $inst]} {
      set drives_register 1
    }
  }
  if {$drives_register && [driver_of $net] ne "NULL"} {
    lappend ungated $net
  }
}
if {[llength $macro_pins] && ![llength $ungated]} {
  error "no leaf of the ungated tree to clock the macros from"
}

# Each macro gets a buffer of its own beside the nearest leaf buffer, driven
# from that leaf's parent, so it is clocked with the leaf's registers without
# loading them. Placed at the macro pin instead, it hung up to 38 um of wire
# on the parent, which made the macros and the parent's other leaves the
# latest sinks of the tree.
set macro_buffers 0
set macro_cells {}
foreach iterm $macro_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance 0
  foreach net $ungated {
    lassign [[driver_of $net] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf [driver_of $best]
  set parent NULL
  foreach leaf_iterm [$leaf getITerms] {
    if {[$leaf_iterm isInputSignal]} {
      set parent [$leaf_iterm getNet]
    }
  }
  set buffer [odb::dbInst_create $block [$leaf getMaster] clock_macro_[incr macro_buffers]]
  lappend macro_cells $buffer $iterm
  set net [odb::dbNet_create $block clock_macro_net_$macro_buffers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "macro clock %s/%s beside %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$leaf getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# A macro buffer drives the wire to its macro, so the macro can come out
# later than the leaf's registers. Each is moved up the tree while that
# brings its macro nearer the mean arrival of the sinks.
proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
foreach {buffer iterm} $macro_cells {
  set mean [dict get [clock_insertion clk] mean]
  set input [input_of $buffer]
  while {1} {
    set arrival [pin_arrival $iterm]
    set driver [driver_of [$input getNet]]
    if {$driver eq "NULL" || ![clock_cell $driver] || [[input_of $driver] getNet] eq $root_net ||
        [string match $::env(CTS_GATE_PATTERN) [[$driver getMaster] getName]]} {
      break
    }
    set from [$input getNet]
    $input disconnect
    $input connect [[input_of $driver] getNet]
    estimate_parasitics -placement
    if {abs([pin_arrival $iterm] - $mean) >= abs($arrival - $mean)} {
      $input disconnect
      $input connect $from
      estimate_parasitics -placement
      break
    }
  }
  puts [format "macro clock %s/%s from %s, %.1f ps against a mean of %.1f ps" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [[$input getNet] getName] [pin_arrival $iterm] $mean]
}

# A tree whose mean arrival comes out short of the aim gets delay buffers at
# its root, which move every sink alike. One that ends above the window, or
# further from the aim, is taken back.
lassign $::env(CTS_INSERTION) least most
proc tree_start {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set insertion [clock_insertion clk [tree_start $root_net]]
set padding 0
set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
set aim $::env(CTS_INSERTION_AIM)
while {[dict get $insertion mean] < $aim && $padding < $::env(CTS_DELAY_MOST)} {
  if {[llength [$root_net getITerms]] != 1} {
    error "the clock port drives more than the root of the tree"
  }
  set root_input [lindex [$root_net getITerms] 0]
  set root [$root_input getInst]
  set delay [odb::dbInst_create $block $delay_master clock_delay_[incr padding]]
  set net [odb::dbNet_create $block clock_delay_net_$padding]
  $net setSigType CLOCK
  $root_input disconnect
  [$delay findITerm A] connect $root_net
  [$delay findITerm Y] connect $net
  $root_input connect $net
  $delay setLocation {*}[$root getLocation]
  $delay setPlacementStatus PLACED
  estimate_parasitics -placement
  set padded [clock_insertion clk [tree_start $root_net]]
  if {[dict get $padded max] > $most ||
      [dict get $padded mean] - $aim > $aim - [dict get $insertion mean]} {
    $root_input disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    $root_input connect $root_net
    incr padding -1
    estimate_parasitics -placement
    break
  }
  set insertion $padded
}

# Early gates on the first level may move above the root buffer, which the
# delay buffers now precede, so that their registers lead the mean arrival
# by about the root buffer's delay rather than trailing it
foreach name [expr {$::env(CTS_EARLY_GATE_LIFT) ? $::env(CTS_EARLY_GATES) : {}}] {
  set clock_pin [[$block findInst $name] findITerm CLK]
  set driver [driver_of [$clock_pin getNet]]
  if {$driver ne "NULL" && [clock_cell $driver]} {
    set above [[input_of $driver] getNet]
    $clock_pin disconnect
    $clock_pin connect $above
    estimate_parasitics -placement
    puts "clock gate $name moved above [$driver getName] to [$above getName]"
  }
}
detailed_placement

proc insertion_line {label insertion} {
  return [format "%-22s %5d sinks, %6.1f to %6.1f ps, mean %6.1f ps, spread %5.1f ps" $label \
    [dict get $insertion sinks] [dict get $insertion min] [dict get $insertion max] \
    [dict get $insertion mean] [expr {[dict get $insertion max] - [dict get $insertion min]}]]
}
set built_line [insertion_line "tree as built" $insertion]
puts $built_line

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Port budgets now follow the mean arrival of the tree. Scan flops may be
# resized from here on.
unset_dont_use $::env(REPAIR_FREE_CELLS)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)

# The shift mode times the scan paths, which need hold repair of their own.
# Its long period hides the functional setup, so only the ends that miss hold
# are repaired there, with nothing kept in hand.
flow_mode shift
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(REPAIR_SHIFT_HOLD) {*}$::flow_hold_missed_only
set shift_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
flow_mode $::env(FLOW_MODE)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set insertion [clock_insertion clk [tree_start $root_net]]
set depths [dict values [clock_depths $root_net]]
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set whs [sta::time_sta_ui [sta::worst_slack_cmd min]]

set handle [open $::env(FLOW_LEVEL_DIR)/cts_report.txt w]
puts $handle "$::env(FLOW_DESIGN) clock tree at SS, late arrivals from the first cell on the clock pin's net, derates included"
puts $handle $built_line
puts $handle [insertion_line "after repair" $insertion]
puts $handle [format "depth %d to %d cells, %d tree buffers, %d delay buffers at the root, target %s ps" \
  [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] [clock_buffers $root_net] $padding \
  [join $::env(CTS_INSERTION) " to "]]
puts $handle [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (func), %.1f ps (shift)" \
  $wns $tns $whs $shift_hold]
close $handle
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_design_area

flow_save
