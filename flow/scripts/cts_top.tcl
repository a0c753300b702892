# ============================================================================
# cts_top.tcl: top clock trunk, taps and the top's own trees
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/modes.tcl
source $::env(FLOW_SCRIPTS)/clock.tcl
source $::env(FLOW_SCRIPTS)/tree_window.tcl
flow_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_net [[$block findBTerm $::env(PIN_CLOCK)] getNet]

set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc region_at {x y} {
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}

# A clock buffer placed at a point, in the region that holds the point
proc clock_buffer {master name x y input output} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set region [region_at $x $y]
  if {$region ne "NULL"} {
    $region addInst $inst
  }
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# Delay buffer between a net and all of its loads
proc pad_below {net name} {
  set driver [driver_of $net]
  lassign [$driver getLocation] x y
  set output [clock_net ${name}_net]
  set loads [loads_of $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return [clock_buffer $::env(TRUNK_PAD_BUFFER) $name $x $y $net $output]
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# ----------------------------------------------------------------------------
# Taps: each partition's clock pin, the hub and the station
# ----------------------------------------------------------------------------
set taps [dict create]
set tap_loads [dict create]
foreach iterm [loads_of $root_net] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set name [$inst getName]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMin] - [um $::env(TRUNK_TAP_OFFSET)]}]
  } else {
    set region [$inst getRegion]
    if {$region eq "NULL"} {
      error "clock sink [$inst getName] lies in no region of the top, so it has no tap"
    }
    set name [$region getName]
    set box [lindex [$region getBoundaries] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMin] + [um $::env(TRUNK_TAP_OFFSET)]}]
  }
  dict set taps $name x $x
  dict set taps $name y $y
  dict lappend tap_loads $name $iterm
}
puts "clock taps: [dict keys $taps]"

# ----------------------------------------------------------------------------
# Trunk: a feed from the clock port to the split, then a branch each way
# ----------------------------------------------------------------------------
set pitch [um $::env(TRUNK_PITCH)]
set trunk_y [um $::env(TRUNK_Y)]
set tap_xs {}
dict for {name tap} $taps {
  lappend tap_xs [dict get $tap x]
}
set west_end [tcl::mathfunc::min {*}$tap_xs]
set east_end [tcl::mathfunc::max {*}$tap_xs]
set split [expr {($west_end + $east_end) / 2}]

# The first feed buffer stands at the clock port, so the port drives no long
# wire; the others follow at most a pitch apart
set port_box [[$block findBTerm $::env(PIN_CLOCK)] getBBox]
set start [expr {[$port_box xMax] + [um $::env(TRUNK_TAP_OFFSET)]}]
set feed [list $start]
set count [expr {max(1, int(ceil(double($split - $start) / $pitch)))}]
for {set step 1} {$step <= $count} {incr step} {
  lappend feed [expr {$start + ($split - $start) * $step / $count}]
}
set west {}
for {set x [expr {$split - $pitch}]} {$x > $west_end} {set x [expr {$x - $pitch}]} {
  lappend west $x
}
set east {}
for {set x [expr {$split + $pitch}]} {$x < $east_end} {set x [expr {$x + $pitch}]} {
  lappend east $x
}

# Loads leave the clock port net, which then drives the feed alone
foreach iterm [loads_of $root_net] {
  $iterm disconnect
}
set trunk_cells {}
set trunk_nets {}
proc trunk_node {name x input} {
  set output [clock_net ${name}_net]
  set inst [clock_buffer $::env(TRUNK_BUFFER) $name $x $::trunk_y $input $output]
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $output
  return $output
}

set net $root_net
set number 0
foreach x $feed {
  set net [trunk_node clock_trunk_feed_[incr number] $x $net]
}
set split_net $net
set nodes [list [list $split $split_net]]
foreach {side positions} [list west $west east $east] {
  set net $split_net
  set number 0
  foreach x $positions {
    set net [trunk_node clock_trunk_${side}_[incr number] $x $net]
    lappend nodes [list $x $net]
  }
}

# Each tap hangs on the node that drives the trunk past it
proc node_for {x} {
  set best {}
  foreach node $::nodes {
    lassign $node node_x net
    if {($x <= $::split && $node_x >= $x && $node_x <= $::split) ||
        ($x > $::split && $node_x <= $x && $node_x >= $::split)} {
      if {![llength $best] || abs($node_x - $x) < abs([lindex $best 0] - $x)} {
        set best $node
      }
    }
  }
  return [lindex $best 1]
}

set tap_cells [dict create]
dict for {name tap} $taps {
  set output [clock_net clock_tap_${name}_net]
  set inst [clock_buffer $::env(TRUNK_TAP_BUFFER) clock_tap_$name [dict get $tap x] [dict get $tap y] \
    [node_for [dict get $tap x]] $output]
  foreach iterm [dict get $tap_loads $name] {
    $iterm connect $output
  }
  dict set tap_cells $name $inst
  lappend trunk_cells $inst
}
puts [format "clock trunk: %d feed, %d west and %d east buffers, split at x %.1f um" \
  [llength $feed] [llength $west] [llength $east] [expr {$split / double($dbu)}]]

# ----------------------------------------------------------------------------
# Trees below the hub and station taps, and the ring clock's tree
# ----------------------------------------------------------------------------
set tree_roots {}
set gated {}
dict for {name inst} $tap_cells {
  set net [[$inst findITerm Y] getNet]
  set has_registers 0
  foreach iterm [loads_of $net] {
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
      continue
    }
    set has_registers 1
    if {[string match $::env(CTS_GATE_PATTERN) [[$load getMaster] getName]]} {
      lappend gated [[clock_output $load] getNet]
    }
  }
  if {$has_registers} {
    lappend tree_roots $net
  }
}
set ring_net [[$block findBTerm $::env(PIN_RING_CLOCK)] getNet]

set clock_nets [concat $tree_roots $gated [list $ring_net]]

# The partitions' views carry their own tree latency; left to itself the tree
# builder would delay the top's trees towards them for hold, which the tap
# balance below does instead. The tree's buffers may be of a threshold
# voltage that the top's data cells are kept from.
set tree_masters [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)]
unset_dont_use $tree_masters
clock_tree_synthesis \
  -clk_nets [lmap net $clock_nets {$net getName}] \
  -no_tree_balance \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_slew $::env(CTS_MAX_SLEW) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -apply_ndr $::env(CTS_NDR)
set_dont_use $::env(PLACE_DONT_USE)

# A clock gate that the tree builder hung below buffers of its tap's tree
# goes back on the tap net, since its branch is the deepest and set the
# station's tree 8 ps over the window. A leaf buffer that then drives
# nothing goes.
foreach net $gated {
  set gate [driver_of $net]
  # The synthesized gate is an RVT ICGx1, 57 ps from clock to its tree's root
  $gate swapMaster [[ord::get_db] findMaster $::env(TRUNK_GATE_MASTER)]
  set clock_pin [$gate findITerm CLK]
  set leaf_net [$clock_pin getNet]
  if {$leaf_net in $tree_roots} {
    continue
  }
  set root $leaf_net
  while {$root ni $tree_roots} {
    set driver [driver_of $root]
    if {$driver eq "NULL" || ![clock_cell $driver]} {
      error "clock gate [$gate getName] is below no tap"
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set root [$input getNet]
      }
    }
  }
  $clock_pin disconnect
  $clock_pin connect $root
  set leaf [driver_of $leaf_net]
  if {![llength [loads_of $leaf_net]]} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
  puts "clock gate [$gate getName] moved up to [$root getName]"
}

# The tree builder's cells join the region of the tap that they serve, so the
# legalizer keeps them in the hub and the station channel
foreach net [concat $tree_roots [list $ring_net]] {
  set region NULL
  foreach {iterm depth} [clock_depths $net] {
    set region [[$iterm getInst] getRegion]
    break
  }
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || ![clock_cell $inst]} {
        continue
      }
      if {$region ne "NULL" && [$inst getRegion] eq "NULL"} {
        $region addInst $inst
      }
      lappend pending [[clock_output $inst] getNet]
    }
  }
}
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# The top's own trees: gated and free branches level, then into the window
# ----------------------------------------------------------------------------
lassign $::env(CTS_INSERTION) least most
set pad_delay $::env(TRUNK_PAD_DELAY)
set pads 0

# Delay cells in series ahead of one input pin
proc pad_before {iterm count} {
  set cells {}
  for {set pad 0} {$pad < $count} {incr pad} {
    set input [$iterm getNet]
    set output [clock_net clock_pad_[incr ::pads]_net]
    $iterm disconnect
    $iterm connect $output
    lassign [[$iterm getInst] getLocation] x y
    lappend cells [clock_buffer $::env(TRUNK_PAD_BUFFER) clock_pad_$::pads $x $y $input $output]
    lappend ::trunk_cells [lindex $cells end]
    lappend ::trunk_nets $output
  }
  return $cells
}

# A delay chain from a net that takes over some of its loads
proc pad_loads {net iterms count} {
  lassign [[driver_of $net] getLocation] x y
  set input $net
  for {set pad 0} {$pad < $count} {incr pad} {
    set output [clock_net clock_pad_[incr ::pads]_net]
    lappend ::trunk_cells [clock_buffer $::env(TRUNK_PAD_BUFFER) clock_pad_$::pads $x $y $input $output]
    lappend ::trunk_nets $output
    set input $output
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $input
  }
}

proc arrival {iterm} {
  return [get_property [pin_of $iterm] arrival_max_rise]
}

# Sinks below a tree root by clock gate, the free ones under ""
proc tree_groups {root} {
  set groups [dict create]
  set pending [list $root ""]
  while {[llength $pending]} {
    set pending [lassign $pending net group]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {![clock_cell $inst]} {
        dict lappend groups $group $iterm
      } elseif {[string match $::env(CTS_GATE_PATTERN) [[$inst getMaster] getName]]} {
        lappend pending [[clock_output $inst] getNet] [$inst getName]
      } else {
        lappend pending [[clock_output $inst] getNet] $group
      }
    }
  }
  return $groups
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc tree_insertion {net} {
  set start [arrival [[driver_of $net] findITerm Y]]
  set values {}
  dict for {group iterms} [tree_groups $net] {
    foreach iterm $iterms {
      lappend values [expr {[arrival $iterm] - $start}]
    }
  }
  set values [lsort -real $values]
  return [list [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# Cells to add for a gap: rounded down in the first rounds, so that no branch
# passes the latest one, and to the nearest in the last
proc pad_count {gap delay last} {
  if {$last} {
    return [expr {int(floor($gap / $delay + 0.5))}]
  }
  return [expr {int(floor($gap / $delay))}]
}

set planned_delay $pad_delay
foreach root $tree_roots {
  set pad_delay $planned_delay
  # A gated branch behind the rest gets delay ahead of its gate; the free
  # registers, when they are behind, get it ahead of their leaf buffers
  for {set round 0} {$round < 3} {incr round} {
    set groups [tree_groups $root]
    set means [dict map {group iterms} $groups {mean_arrival $iterms}]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set added 0
    dict for {group mean} $means {
      set count [pad_count [expr {$latest - $mean}] $pad_delay [expr {$round == 2}]]
      if {$count <= 0} {
        continue
      }
      if {$group ne ""} {
        pad_before [[$block findInst $group] findITerm CLK] $count
      } else {
        # A leaf that drives free registers alone is delayed as a whole; free
        # registers beside gates move to a delay chain of their own
        set by_net [dict create]
        foreach iterm [dict get $groups ""] {
          dict lappend by_net [[$iterm getNet] getName] $iterm
        }
        dict for {net_name iterms} $by_net {
          set net [$block findNet $net_name]
          set driver [driver_of $net]
          if {[llength [loads_of $net]] == [llength $iterms] && $driver ne [driver_of $root]} {
            foreach input [$driver getITerms] {
              if {[$input isInputSignal]} {
                pad_before $input $count
              }
            }
          } else {
            pad_loads $net $iterms $count
          }
        }
      }
      incr added $count
    }
    if {!$added} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
    set gains {}
    dict for {group mean} $means {
      set count [pad_count [expr {$latest - $mean}] $pad_delay [expr {$round == 2}]]
      if {$count > 0} {
        lappend gains [expr {([mean_arrival [dict get [tree_groups $root] $group]] - $mean) / $count}]
      }
    }
    set pad_delay [expr {max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
  }

  # Delay below the tap lifts the whole tree towards the partitions' aim, one
  # cell at a time, while the tree stays inside the window. A lift cell that
  # ends the tree above the window, or further from the aim, is taken back:
  # one BUFx2 before the whole station tree came out at 67 ps.
  set step $planned_delay
  lassign [tree_insertion $root] low high mean
  for {set lift 0} {$lift < $::env(CTS_DELAY_MOST)} {incr lift} {
    if {$mean + $step / 2 > $::env(CTS_INSERTION_AIM) || $high + $step > $most} {
      break
    }
    set cell [pad_below $root clock_pad_[incr pads]]
    detailed_placement
    estimate_parasitics -placement
    set before $mean
    lassign [tree_insertion $root] new_low new_high new_mean
    if {$new_high > $most || abs($new_mean - $::env(CTS_INSERTION_AIM)) >= abs($mean - $::env(CTS_INSERTION_AIM))} {
      set lifted [[$cell findITerm Y] getNet]
      foreach iterm [loads_of $lifted] {
        $iterm disconnect
        $iterm connect $root
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $lifted
      detailed_placement
      estimate_parasitics -placement
      break
    }
    lappend trunk_cells $cell
    lappend trunk_nets [[$cell findITerm Y] getNet]
    lassign [list $new_low $new_high $new_mean] low high mean
    set step [expr {max(5.0, $mean - $before)}]
  }
}

# ----------------------------------------------------------------------------
# Tap balance and the trunk's insertion
# ----------------------------------------------------------------------------
# The trunk takes its wide wires first, since they are faster: assigned
# after the balance, they took 29 to 51 ps off the taps, the more the longer
# a tap's branch, and spread them over 32 ps.
create_ndr -name $::env(TRUNK_NDR) -width $::env(TRUNK_NDR_WIDTH) -spacing $::env(TRUNK_NDR_SPACING)
foreach net [concat [list $root_net] $trunk_nets] {
  assign_ndr -ndr $::env(TRUNK_NDR) -net [$net getName]
}
estimate_parasitics -placement

set pad_delay $planned_delay
proc tap_arrivals {} {
  set arrivals [dict create]
  dict for {name inst} $::tap_cells {
    dict set arrivals $name [arrival [$inst findITerm Y]]
  }
  return $arrivals
}

# Latency below each tap: a partition's from its timing view, where the
# tree's path is an arc of the clock pin, and the top's own trees as built
proc view_latency {master} {
  foreach lib $::env(FLOW_LIBS) {
    if {[string match "*/${master}_*.lib" $lib]} {
      set handle [open $lib]
      set text [read $handle]
      close $handle
      set at [string first "pin(\"$::env(PIN_CLOCK)\")" $text]
      if {$at < 0} {
        set at [string first "pin($::env(PIN_CLOCK))" $text]
      }
      set text [string range $text $at end]
      if {$at < 0 || ![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\(([^)]*)\)} $text -> values]} {
        error "no clock tree path of $::env(PIN_CLOCK) in $lib"
      }
      # The first entry, for the sharp edge that a tap gives
      return [lindex [regexp -all -inline {[-0-9.]+} $values] 0]
    }
  }
  error "no timing view of $master"
}

set below [dict create]
dict for {name inst} $tap_cells {
  set net [[$inst findITerm Y] getNet]
  if {$net in $tree_roots} {
    dict set below $name [lindex [tree_insertion $net] 2]
  } else {
    set load [lindex [loads_of $net] 0]
    dict set below $name [view_latency [[[$load getInst] getMaster] getName]]
  }
}
puts "latency below the taps: $below"

# Each tap aims at the arrival that levels its registers with the latest
# ones, partition registers included, but no tap is left more than
# TRUNK_TAP_WINDOW below the latest tap, so that the taps keep to the plan's
# spread. Delay cells between a tap and its trunk node close the gap from
# below, then slower threshold voltages of the same cells trim it.
proc tap_aims {} {
  set raw [tap_arrivals]
  puts "tap arrivals before the delay cells: [dict map {name value} $raw {format %.1f $value}]"
  set latest_flat [tcl::mathfunc::max {*}[lmap {name arrival} $raw {expr {$arrival + [dict get $::below $name]}}]]
  set aims [dict map {name arrival} $raw {expr {$latest_flat - [dict get $::below $name]}}]
  set highest [tcl::mathfunc::max {*}[dict values $aims]]
  return [dict map {name aim} $aims {expr {max($aim, $highest - $::env(TRUNK_TAP_WINDOW))}}]
}
set aims [tap_aims]

# Delay cells run faster at FF, against the trunk's wire, than the far taps'
# trunk does: with the taps level at SS, the station and slice 1, six cells
# each, came out 15 to 23 ps ahead of slice 3 at FF, and the station's
# registers 11 ps ahead of the partitions'. A tap therefore moves to the next
# trunk node away from the split, within a pitch, while it still arrives
# under its aim, so that trunk wire stands in for some of its cells.
proc nodes_beyond {x} {
  set beyond {}
  foreach node $::nodes {
    set node_x [lindex $node 0]
    if {abs($node_x - $x) <= $::pitch &&
        (($x <= $::split && $node_x < $x) || ($x > $::split && $node_x > $x))} {
      lappend beyond $node
    }
  }
  return [lsort -real -index 0 {*}[expr {$x <= $::split ? "-decreasing" : "-increasing"}] $beyond]
}
set moved_taps 0
dict for {name inst} $tap_cells {
  set input [$inst findITerm A]
  foreach node [nodes_beyond [dict get $taps $name x]] {
    set from [$input getNet]
    $input disconnect
    $input connect [lindex $node 1]
    estimate_parasitics -placement
    if {[arrival [$inst findITerm Y]] > [dict get $aims $name]} {
      $input disconnect
      $input connect $from
      estimate_parasitics -placement
      break
    }
    incr moved_taps
    puts "tap $name moved to [[lindex $node 1] getName]"
  }
}
if {$moved_taps} {
  set aims [tap_aims]
}

# The cells go in one at a time, each measured, since a delay cell on a tap
# came out slower than planned and seven of them overshot their aim by 9 ps.
# One that leaves its tap further from the aim is taken back.
proc unpad {iterm cell} {
  set output [[$cell findITerm Y] getNet]
  set input [[$cell findITerm A] getNet]
  $iterm disconnect
  $iterm connect $input
  set ::trunk_cells [lsearch -all -inline -not -exact $::trunk_cells $cell]
  set ::trunk_nets [lsearch -all -inline -not -exact $::trunk_nets $output]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

set tap_pads [dict create]
dict for {name inst} $tap_cells {
  dict set tap_pads $name {}
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  set step $pad_delay
  while {1} {
    set before [arrival $output]
    set gap [expr {[dict get $aims $name] - $before}]
    if {$gap < $step / 2} {
      break
    }
    set cell [pad_before $input 1]
    detailed_placement
    estimate_parasitics -placement
    set after [arrival $output]
    if {abs([dict get $aims $name] - $after) >= abs($gap)} {
      unpad $input $cell
      detailed_placement
      estimate_parasitics -placement
      break
    }
    dict lappend tap_pads $name {*}$cell
    set step [expr {max(5.0, $after - $before)}]
  }
  puts [format "tap %-10s aim %.1f ps, %.1f ps with %d delay cells" $name [dict get $aims $name] \
    [arrival $output] [llength [dict get $tap_pads $name]]]
}

# Delay cells at the clock port lift every tap into the window
lassign $::env(TRUNK_INSERTION) tap_least tap_most
set middle [expr {([tcl::mathfunc::min {*}[dict values $aims]] + [tcl::mathfunc::max {*}[dict values $aims]]) / 2}]
set earliest [tcl::mathfunc::min {*}[dict values [tap_arrivals]]]
set root_pads [expr {max(0, int(round(($tap_least + $tap_most) / 2.0 - $middle) / $pad_delay))}]
set shift 0.0
if {$root_pads} {
  pad_before [lindex [loads_of $root_net] 0] $root_pads
  detailed_placement
  estimate_parasitics -placement
  set shift [expr {[tcl::mathfunc::min {*}[dict values [tap_arrivals]]] - $earliest}]
}
# What the port cells leave short of the window, the trim adds to every tap
set short [expr {max(0.0, $tap_least + $::env(TRUNK_TAP_TOLERANCE) - [tcl::mathfunc::min {*}[dict values $aims]] - $shift)}]
set aims [dict map {name aim} $aims {expr {$aim + $shift + $short}}]

# Trim: the change that brings a tap nearest its aim, one at a time, from
# a slower cell in place of one of its own or one more delay cell
proc slower {master} {
  set masters $::env(TRUNK_TRIM_MASTERS)
  foreach group [list $masters $::env(TRUNK_TAP_MASTERS)] {
    set at [lsearch -exact $group $master]
    if {$at >= 0 && $at + 1 < [llength $group]} {
      return [lindex $group [expr {$at + 1}]]
    }
  }
  return ""
}
set trims 0
for {set round 0} {$round < $::env(TRUNK_TRIM_ROUNDS)} {incr round} {
  set changed 0
  dict for {name inst} $tap_cells {
    set output [$inst findITerm Y]
    set arrival [arrival $output]
    set gap [expr {[dict get $aims $name] - $arrival}]
    if {$gap <= $::env(TRUNK_TAP_TOLERANCE)} {
      continue
    }
    set best ""
    set best_gap $gap
    foreach cell [concat [dict get $tap_pads $name] [list $inst]] {
      set master [[$cell getMaster] getName]
      set next [slower $master]
      if {$next eq ""} {
        continue
      }
      $cell swapMaster [[ord::get_db] findMaster $next]
      estimate_parasitics -placement
      set left [expr {[dict get $aims $name] - [arrival $output]}]
      $cell swapMaster [[ord::get_db] findMaster $master]
      if {abs($left) < abs($best_gap)} {
        set best [list swap $cell $next]
        set best_gap $left
      }
    }
    if {$gap > $pad_delay / 2 && abs($gap - $pad_delay) < abs($best_gap)} {
      set best [list pad]
      set best_gap [expr {$gap - $pad_delay}]
    }
    if {$best eq ""} {
      continue
    }
    if {[lindex $best 0] eq "pad"} {
      dict lappend tap_pads $name {*}[pad_before [$inst findITerm A] 1]
      detailed_placement
    } else {
      [lindex $best 1] swapMaster [[ord::get_db] findMaster [lindex $best 2]]
    }
    estimate_parasitics -placement
    incr changed
    incr trims
  }
  if {!$changed} {
    break
  }
}
puts "tap trims: $trims"

# ----------------------------------------------------------------------------
# Trunk wires on double width and spacing, and kept as built
# ----------------------------------------------------------------------------
foreach net $trunk_nets {
  if {[$net getNonDefaultRule] eq "NULL"} {
    assign_ndr -ndr $::env(TRUNK_NDR) -net [$net getName]
  }
}
set_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]
set_dont_touch [get_nets [concat [list [$root_net getName]] [lmap net $trunk_nets {$net getName}]]]

proc tap_line {label} {
  set arrivals [tap_arrivals]
  set values [dict values $arrivals]
  set text [format "%-14s %s ps, spread %.1f ps" $label \
    [join [lmap {name arrival} $arrivals {format "%s %.1f" $name $arrival}] ", "] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  return $text
}
set built_line [tap_line "taps as built"]
puts $built_line

# Taps and the top's own trees against their windows, by name of the
# earliest and the latest tap
proc window_misses {stage} {
  set arrivals [lsort -real -stride 2 -index 1 [tap_arrivals]]
  set misses [list [window_miss [format "$::env(FLOW_DESIGN) trunk taps %s, %s to %s," $stage \
    [lindex $arrivals 0] [lindex $arrivals end-1]] [lindex $arrivals 1] [lindex $arrivals end] \
    $::env(TRUNK_INSERTION)]]
  dict for {name inst} $::tap_cells {
    set net [[$inst findITerm Y] getNet]
    if {$net in $::tree_roots} {
      lassign [tree_insertion $net] low high
      lappend misses [window_miss "$::env(FLOW_DESIGN) tree below tap $name $stage" $low $high \
        $::env(CTS_INSERTION)]
    }
  }
  return [lsearch -all -inline -not -exact $misses ""]
}
set built_misses [window_misses "as built"]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
unset_dont_use $::env(REPAIR_FREE_CELLS)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)

# The shift mode's long period hides the functional setup, so only its ends
# that miss hold are repaired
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
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set whs [sta::time_sta_ui [sta::worst_slack_cmd min]]
set handle [open $::env(FLOW_LEVEL_DIR)/cts_report.txt w]
puts $handle "$::env(FLOW_DESIGN) clock trunk at SS, late arrivals at the tap outputs, derates included"
puts $handle $built_line
puts $handle [tap_line "after repair"]
puts $handle [format "trunk %d feed, %d west, %d east buffers, split at x %.1f um; %d delay cells at the port; %d tap moves" \
  [llength $feed] [llength $west] [llength $east] [expr {$split / double($dbu)}] $root_pads $moved_taps]
dict for {name inst} $tap_cells {
  set net [[$inst findITerm Y] getNet]
  set line [format "tap %-10s %6.1f ps, %2d delay cells above, %6.1f ps below" $name [arrival [$inst findITerm Y]] \
    [llength [dict get $tap_pads $name]] [dict get $below $name]]
  if {$net in $tree_roots} {
    lassign [tree_insertion $net] low high mean
    set depths [lmap {iterm depth} [clock_depths $net] {set depth}]
    append line [format ", tree %.1f to %.1f ps, mean %.1f ps, depth %d to %d, %d buffers" $low $high $mean \
      [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] [clock_buffers $net]]
  }
  puts $handle $line
}
puts $handle [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (func), %.1f ps (shift)" \
  $wns $tns $whs $shift_hold]
set misses [concat $built_misses [window_misses "after repair"]]
foreach miss $misses {
  puts $handle "window missed: $miss"
}
close $handle
report_worst_slack -max
report_worst_slack -min
report_design_area

window_stop $misses
flow_save
