# ============================================================================
# cts.tcl: partition clock tree, then setup and hold repair
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/modes.tcl
source $::env(FLOW_SCRIPTS)/clock.tcl
source $::env(FLOW_SCRIPTS)/tree_window.tcl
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
# A gated SRAM pin leaves the tree with its gate: the builder would time the
# gate as a register leaf, and the SRAM pin would trail the registers by the
# gate's delay.
proc gate_of {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match $::env(CTS_GATE_PATTERN) [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return NULL
}

set macro_pins {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $::env(CTS_MACRO_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq $root_net} {
      $iterm disconnect
      lappend macro_pins $iterm $iterm
      continue
    }
    set gate [gate_of $net]
    if {$gate eq "NULL" || [[$gate findITerm CLK] getNet] ne $root_net ||
        [llength [$net getITerms]] != 2} {
      error "[$inst getName]/$pin is neither on the clock port's net nor the only load of a gate on it"
    }
    [$gate findITerm CLK] disconnect
    lappend macro_pins [$gate findITerm CLK] $iterm
    lappend macro_gates $gate
  }
}
puts "clock pins of macros held off the tree: [expr {[llength $macro_pins] / 2}], [llength $macro_gates] of them behind a gate"

# The SRAM gates drive 25 fF each and keep a master of their own, which the
# swap of the register gates below leaves alone
if {[llength $macro_gates]} {
  set macro_gate_master [[ord::get_db] findMaster $::env(CTS_MACRO_GATE_MASTER)]
  if {$macro_gate_master eq "NULL"} {
    error "no master $::env(CTS_MACRO_GATE_MASTER) for the SRAM clock gates"
  }
  foreach gate $macro_gates {
    $gate swapMaster $macro_gate_master
  }
}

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
# Tree
# ----------------------------------------------------------------------------
# Skew on purpose only where a level asks for it; even a zero changes the tree
set useful {}
if {$::env(CTS_USEFUL_SKEW) > 0} {
  set useful [list -useful_skew $::env(CTS_USEFUL_SKEW)]
}
proc build_tree {clusters} {
  set sizes {}
  if {$clusters ne "own"} {
    set sizes [list -sink_clustering_size $clusters]
  }
  clock_tree_synthesis \
    -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_slew $::env(CTS_MAX_SLEW) \
    -max_skew $::env(CTS_MAX_SKEW) \
    -apply_ndr $::env(CTS_NDR) \
    {*}$::useful {*}$sizes
}

# ----------------------------------------------------------------------------
# Early gates
# ----------------------------------------------------------------------------
# A clock gate whose registers drive ports through a single cell is clocked
# from the net above its leaf buffer, so its registers lead the mean arrival
# that the port budgets count from. The leaf buffer goes once it drives
# nothing else.
proc move_early_gates {} {
  foreach name $::env(CTS_EARLY_GATES) {
    set gate [$::block findInst $name]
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
    if {$parent_net eq $::root_net} {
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
}

# ----------------------------------------------------------------------------
# SRAMs on the nearest leaf of the ungated tree
# ----------------------------------------------------------------------------
# Each macro gets a buffer of its own beside the nearest leaf buffer, driven
# from that leaf's parent, so it is clocked with the leaf's registers without
# loading them. Placed at the macro pin instead, it hung up to 38 um of wire
# on the parent, which made the macros and the parent's other leaves the
# latest sinks of the tree. A gated macro pin has its gate for that buffer,
# placed at the pin, so that the gate drives no more than the pin's own wire.
# Returns the clock input of each buffer or gate with its macro pin.
proc clock_macros {} {
  set ungated {}
  set pending [list $::root_net]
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
  if {[llength $::macro_pins] && ![llength $ungated]} {
    error "no leaf of the ungated tree to clock the macros from"
  }

  set macro_buffers 0
  set macro_cells {}
  foreach {clock_input iterm} $::macro_pins {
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
    if {$clock_input eq $iterm} {
      set buffer [odb::dbInst_create $::block [$leaf getMaster] clock_macro_[incr macro_buffers]]
      set net [odb::dbNet_create $::block clock_macro_net_$macro_buffers]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      set clock_input [$buffer findITerm A]
      $buffer setLocation {*}[$leaf getLocation]
      $buffer setPlacementStatus PLACED
    } else {
      set gate [$clock_input getInst]
      if {[$clock_input getNet] ne "NULL"} {
        $clock_input disconnect
      }
      # Outside the macro edge that holds the pin; legalizing takes it on
      set macro_box [[$iterm getInst] getBBox]
      set width [[$gate getMaster] getWidth]
      if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
        set x [expr {[$macro_box xMin] - $width}]
      } else {
        set x [$macro_box xMax]
      }
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
    }
    $clock_input connect $parent
    lappend macro_cells $clock_input $iterm
    puts [format "macro clock %s/%s through %s beside %s, %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [[$clock_input getInst] getName] [$leaf getName] \
      [expr {$best_distance / double($::dbu)}]]
  }
  return $macro_cells
}

# A macro buffer drives the wire to its macro, so the macro can come out
# later than the leaf's registers. Each is moved up the tree while that
# brings its macro nearer the mean arrival of the sinks.
proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
proc move_macro_clocks {macro_cells} {
  foreach {input iterm} $macro_cells {
    set mean [dict get [clock_insertion clk] mean]
    while {1} {
      set arrival [pin_arrival $iterm]
      set driver [driver_of [$input getNet]]
      if {$driver eq "NULL" || ![clock_cell $driver] || [[input_of $driver] getNet] eq $::root_net ||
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
}

# ----------------------------------------------------------------------------
# Tree builds
# ----------------------------------------------------------------------------
# ----------------------------------------------------------------------------
# Clock gates of one master
# ----------------------------------------------------------------------------
# Where CTS_GATE_MASTER names a master, every clock gate takes it before the
# tree is built, so that the builder balances the gates as they will stay.
# The slice's handler inputs reach the command gates' enables, whose setup
# at SS is 57 ps in the synthesized RVT gate and 34 ps in the SLVT one.
if {$::env(CTS_GATE_MASTER) ne ""} {
  set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_MASTER)]
  if {$gate_master eq "NULL"} {
    error "no master $::env(CTS_GATE_MASTER) for the clock gates"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match $::env(CTS_GATE_PATTERN) $master] && $master ne $::env(CTS_GATE_MASTER) &&
        [lsearch -exact $macro_gates $inst] < 0} {
      $inst swapMaster $gate_master
      incr swapped
    }
  }
  puts "clock gates swapped to $::env(CTS_GATE_MASTER): $swapped"
}

# Cells, places and clock loads before the tree, so that a tree can be taken
# out and the next one built from the same start. The tree builder moves the
# clock gates, and a tree built over another came out 11 to 16 ps away from
# the same tree built alone.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] \
    {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}
set clock_loads [dict create]
set pending [list $root_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set loads {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    lappend loads [$inst getName] [[$iterm getMTerm] getName]
    if {![[$inst getMaster] isBlock] && [clock_cell $inst]} {
      lappend pending [[clock_output $inst] getNet]
    }
  }
  dict set clock_loads [$net getName] [list [$net getSigType] [$net getNonDefaultRule] $loads]
}

# Removing a tree's nets frees the macro clock pins again, and the gated ones
# are taken off by hand, since their gates may hang on a net that stays
proc take_out_tree {} {
  foreach {input iterm} $::macro_pins {
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
  }
  dict for {name kept} $::clock_loads {
    lassign $kept type rule loads
    set net [$::block findNet $name]
    foreach {inst_name pin} $loads {
      set iterm [[$::block findInst $inst_name] findITerm $pin]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    $net setSigType $type
    $net setNonDefaultRule $rule
  }
  foreach inst [$::block getInsts] {
    if {![dict exists $::cells_before [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$::block getNets] {
    if {![dict exists $::nets_before [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  foreach inst [$::block getInsts] {
    lassign [dict get $::cells_before [$inst getName]] master orient x y status
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    if {[$inst getOrient] ne $orient || [$inst getLocation] ne [list $x $y]} {
      $inst setOrient $orient
      $inst setLocation $x $y
    }
    if {[$inst getPlacementStatus] ne $status} {
      $inst setPlacementStatus $status
    }
  }
}

# The builder's own clusters first, kept unless its latest register lies
# above the window or it spreads wider than the window: delay cells at the
# root can lift a tree, but nothing takes a level out of it. Repair took r12's
# slice from 220.55 ps to 218.4 ps, but left the slice of the 1200 MHz budget
# column at 222.07 ps, so a tree built again with the next sink cluster size
# is taken as soon as the latest register of the last one lies above the
# window. r11's slice
# came out at 266 to 304 ps with the builder's clusters, 2 levels deeper than
# r12's, and at 190 to 216 ps with clusters of 32.
lassign $::env(CTS_INSERTION) least most
set tries {}
foreach clusters [concat own $::env(CTS_SINK_CLUSTERS)] {
  # The clock stays propagated once a tree is taken out, and the next tree
  # then came out 30 ps away from the same tree built alone. Repair still
  # differs from that of a tree built alone: r11's slice with clusters of 32
  # met setup within 0.3 ps built alone and within 4.3 ps built second.
  if {[llength $tries]} {
    take_out_tree
    unset_propagated_clock [all_clocks]
  }
  build_tree $clusters
  move_early_gates
  set macro_cells [clock_macros]
  detailed_placement

  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
  move_macro_clocks $macro_cells
  set tree [partition_tree $root_net]
  lappend tries [format "sink clusters %s %.1f to %.1f ps, mean %.1f ps" $clusters \
    [dict get $tree min] [dict get $tree max] [dict get $tree mean]]
  puts [insertion_line "tree, clusters $clusters" $tree]
  set spread [expr {[dict get $tree max] - [dict get $tree min]}]
  set late [dict get $tree max]
  if {$late <= $most && $spread <= $most - $least} {
    break
  }
}
if {$late > $most || $spread > $most - $least} {
  error "no clock tree fits the window of $least to $most ps: [join $tries {; }]"
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------
# A tree whose mean arrival comes out short of the aim, or whose earliest
# register lies under the window, gets delay buffers at its root, which move
# every sink alike. One that ends above the window, or further from the aim
# while the earliest register is already inside, is taken back. At 833 ps the
# prefetcher's own tree spread over 47.8 ps of the 50 ps window, and six
# buffers towards the aim left its earliest register at 158 ps.
set insertion [partition_tree $root_net]
set padding 0
set aim $::env(CTS_INSERTION_AIM)
# A delay cell that overshoots gives way to the next, faster one, for a finer
# last step
set delay_masters [lmap name $::env(CTS_DELAY_BUFFER) {[ord::get_db] findMaster $name}]
while {([dict get $insertion mean] < $aim || [dict get $insertion min] < $least) &&
       $padding < $::env(CTS_DELAY_MOST) && [llength $delay_masters]} {
  if {[llength [$root_net getITerms]] != 1} {
    error "the clock port drives more than the root of the tree"
  }
  set root_input [lindex [$root_net getITerms] 0]
  set root [$root_input getInst]
  set delay [odb::dbInst_create $block [lindex $delay_masters 0] clock_delay_[incr padding]]
  set net [odb::dbNet_create $block clock_delay_net_$padding]
  $net setSigType CLOCK
  $root_input disconnect
  [$delay findITerm A] connect $root_net
  [$delay findITerm Y] connect $net
  $root_input connect $net
  $delay setLocation {*}[$root getLocation]
  $delay setPlacementStatus PLACED
  estimate_parasitics -placement
  set padded [partition_tree $root_net]
  if {[dict get $padded max] > $most ||
      ([dict get $insertion min] >= $least &&
       [dict get $padded mean] - $aim > $aim - [dict get $insertion mean])} {
    $root_input disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    $root_input connect $root_net
    incr padding -1
    estimate_parasitics -placement
    set delay_masters [lrange $delay_masters 1 end]
    continue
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

set built $insertion
set built_line [insertion_line "tree as built" $built]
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
set insertion [partition_tree $root_net]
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
puts $handle "tree builds: [join $tries {; }]"
puts $handle [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (func), %.1f ps (shift)" \
  $wns $tns $whs $shift_hold]

# The tree after repair is the one that the later stages take, so it alone
# stops the run. The tree as built is held against the window in the report:
# r12's signed-off slice and prefetcher built theirs at 203.04 to 220.55 ps
# and 169.95 to 211.55 ps, and met the window after repair.
set built_miss [window_miss "tree as built" [dict get $built min] [dict get $built max] $::env(CTS_INSERTION)]
set repaired_miss [window_miss "$::env(FLOW_DESIGN) clock tree after repair" [dict get $insertion min] \
  [dict get $insertion max] $::env(CTS_INSERTION)]
foreach miss [list $built_miss $repaired_miss] {
  if {$miss ne ""} {
    puts $handle "window missed: $miss"
    puts "warning: $miss"
  }
}
close $handle
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_design_area

window_stop [list $repaired_miss]
flow_save
