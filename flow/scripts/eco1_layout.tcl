# ============================================================================
# eco1_layout.tcl: ECO 1 error event gates on the routed slice
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
flow_constraints

set block [ord::get_db_block]
set level $::env(FLOW_LEVEL_DIR)
set units [$block getDefUnits]
set summary [open $level/eco1_layout.txt w]
set reset_port rst_n

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# Registers by their RTL name, without the suffix that synthesis adds and
# the escapes of the brackets
set registers [dict create]
foreach inst [$block getInsts] {
  regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
  dict lappend registers $name $inst
}

proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "eco1: no single register $name"
  }
  return [lindex [dict get $::registers $name] 0]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc lib_cell {inst} {
  return [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
}

# The net behind any buffers
proc source_net {net} {
  set iterm [driver $net]
  while {$iterm ne "NULL" && [get_property [lib_cell [$iterm getInst]] is_buffer]} {
    set net [[lindex [inputs [$iterm getInst]] 0] getNet]
    set iterm [driver $net]
  }
  return $net
}

# Whether the net carries the port through buffers and pairs of inverters
proc from_port {net port} {
  set inverted 0
  set iterm [driver $net]
  while {$iterm ne "NULL"} {
    set cell [lib_cell [$iterm getInst]]
    if {[get_property $cell is_inverter]} {
      set inverted [expr {!$inverted}]
    } elseif {![get_property $cell is_buffer]} {
      return 0
    }
    set net [[lindex [inputs [$iterm getInst]] 0] getNet]
    set iterm [driver $net]
  }
  return [expr {!$inverted && [llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq $port}]
}

# The gate ahead of a register's D pin that ANDs the synchronous reset in:
# its reset input net and its other input net
proc reset_gate {register} {
  set gate [[driver [pin_net $register D]] getInst]
  set pins [inputs $gate]
  if {[llength $pins] != 2} {
    error "eco1: [$register getName] has no two-input reset gate ahead of D"
  }
  lassign $pins first second
  if {[from_port [$first getNet] $::reset_port]} {
    return [list [$first getNet] [$second getNet]]
  }
  if {[from_port [$second getNet] $::reset_port]} {
    return [list [$second getNet] [$first getNet]]
  }
  error "eco1: the gate ahead of [$register getName]/D takes no reset"
}

# Nets of the combinational cone behind a net, up to registers and ports
proc cone {net} {
  set seen [dict create [$net getName] 1]
  set open [list $net]
  while {[llength $open]} {
    set open [lassign $open net]
    set iterm [driver $net]
    if {$iterm eq "NULL" || [[$iterm getInst] isBlock] || [[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    foreach pin [inputs [$iterm getInst]] {
      set name [[$pin getNet] getName]
      if {![dict exists $seen $name]} {
        dict set seen $name 1
        lappend open [$pin getNet]
      }
    }
  }
  return $seen
}

# ----------------------------------------------------------------------------
# New function of the error pulse registers
# ----------------------------------------------------------------------------
# Each core's error pulse takes load_fire & read_error in addition, under its
# reset. With four lanes, lane N serves core N alone: the D input of its
# issue_error register is read_error of core N, and its issue_valid register
# takes load_fire of core N under the reset. The new gate drives D itself:
#   D = rst_n & load_fire & read_error | old D
# The gate is SLVT: read_error arrives late, and the gate drives the wire to
# the register, which stands up to 60 um away (13.9 ps of setup slack left at
# SS, 4.6 ps with LVT and -3.1 ps with RVT).
set gate_master [[ord::get_db] findMaster AO31x2_ASAP7_75t_SL]
set cores {0 1 2 3}
set changes {}
foreach core $cores {
  set pulse [register u_core$core.error_pulse]
  set old_next [pin_net $pulse D]
  lassign [reset_gate $pulse] reset event

  set valid [register g_lane\[$core\].u_lane.issue_valid]
  lassign [reset_gate $valid] valid_reset load
  set load_fire [source_net $load]
  if {![dict exists [cone $event] [$load_fire getName]]} {
    error "eco1: load_fire of core $core ([$load_fire getName]) is not in the cone of [$pulse getName]"
  }
  set read_error [pin_net [register g_lane\[$core\].u_lane.issue_error] D]

  lappend changes [dict create core $core pulse $pulse old_next $old_next reset $reset \
    load_fire $load_fire read_error $read_error]
  puts $summary [format "core %d register %s: load_fire %s, read_error %s, reset %s, old D %s" $core \
    [$pulse getName] [$load_fire getName] [$read_error getName] [$reset getName] [$old_next getName]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Places of the cells and wires of the nets before the edits, to count what
# moved and what was rerouted
set was_place [dict create]
foreach inst [$block getInsts] {
  dict set was_place [$inst getName] [$inst getLocation]
}
set was_wire [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    dict set was_wire [$net getName] [list [$wire getLength] [$wire count]]
  }
}

# The abstract shows the band along the edges in detail, so the new wires
# keep out of it: the global router gets no capacity there on any layer, and
# the detailed router keeps to its guides. An obstruction over the band made
# the router take up the wires that cross it to the pins (13,230 violations).
set band [expr {round($::env(ABSTRACT_EDGE_DETAIL) * $units)}]
set die [$block getDieArea]
set die_x [$die xMax]
set die_y [$die yMax]
set band_um $::env(ABSTRACT_EDGE_DETAIL)
set die_x_um [expr {double($die_x) / $units}]
set die_y_um [expr {double($die_y) / $units}]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getRoutingLevel] == 0} {
    continue
  }
  foreach box [list [list 0 0 $die_x_um $band_um] [list 0 [expr {$die_y_um - $band_um}] $die_x_um $die_y_um] \
                    [list 0 0 $band_um $die_y_um] [list [expr {$die_x_um - $band_um}] 0 $die_x_um $die_y_um]] {
    set_global_routing_region_adjustment $box -layer [$layer getName] -adjustment 1.0
  }
}

global_route -start_incremental

set fill_patterns $::env(FILL_CELLS)
proc is_fill {inst} {
  foreach pattern $::fill_patterns {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set fill_at [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lassign [$inst getLocation] x y
    dict set fill_at "$x $y" $inst
  }
}

# Abutting fill and decap cells in one row, nearest to the point first, that
# together give the width
proc free_sites {x y width} {
  set best {}
  set best_cost {}
  dict for {place inst} $::fill_at {
    lassign $place fill_x fill_y
    set cost [expr {abs($fill_x - $x) + abs($fill_y - $y)}]
    if {$best_cost ne "" && $cost >= $best_cost} {
      continue
    }
    set run [list $inst]
    set end [expr {$fill_x + [[$inst getMaster] getWidth]}]
    while {$end - $fill_x < $width && [dict exists $::fill_at "$end $fill_y"]} {
      set next [dict get $::fill_at "$end $fill_y"]
      lappend run $next
      set end [expr {$end + [[$next getMaster] getWidth]}]
    }
    if {$end - $fill_x >= $width} {
      set best $run
      set best_cost $cost
    }
  }
  if {![llength $best]} {
    error "eco1: no free sites for a cell of width $width near $x $y"
  }
  return $best
}

set added {}
set removed {}
foreach change $changes {
  dict with change {
    # Placed by the drivers of its inputs, the reset tree aside, so that the
    # weak read_error driver sees a short wire and the new gate drives the
    # wire to the register
    set sum_x 0
    set sum_y 0
    foreach net [list $load_fire $read_error $old_next] {
      lassign [[[driver $net] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set sites [free_sites [expr {$sum_x / 3}] [expr {$sum_y / 3}] [$gate_master getWidth]]
    set first [lindex $sites 0]
    lassign [$first getLocation] x y
    set orient [$first getOrient]
    foreach inst $sites {
      lassign [$inst getLocation] fill_x fill_y
      dict unset fill_at "$fill_x $fill_y"
      lappend removed [list [$inst getName] [[$inst getMaster] getName] $fill_x $fill_y]
      odb::dbInst_destroy $inst
    }

    set gate [odb::dbInst_create $block $gate_master eco1_error_core$core]
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set next [odb::dbNet_create $block eco1_error_core${core}_next]
    [$gate findITerm A1] connect $reset
    [$gate findITerm A2] connect $load_fire
    [$gate findITerm A3] connect $read_error
    [$gate findITerm B] connect $old_next
    [$pulse findITerm D] disconnect
    [$pulse findITerm D] connect $next
    [$gate findITerm Y] connect $next
    lappend added $gate
  }
}
global_connect

# Only the new cells move: every other placed cell is locked meanwhile
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set touched {}
foreach change $changes {
  dict with change {
    foreach net [list $old_next $reset $load_fire $read_error [$block findNet eco1_error_core${core}_next]] {
      if {[lsearch -exact $touched $net] < 0} {
        lappend touched $net
      }
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

detailed_route \
  -output_drc $level/eco1_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITERATION) \
  -droute_time_limit $::env(DROUTE_TIME_LIMIT) \
  -or_seed $::env(DROUTE_SEED) \
  -verbose 1

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------
filler_placement -prefix eco1_fill_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Fill put back
set refilled {}
foreach inst [$block getInsts] {
  if {[string match eco1_fill_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend refilled [list [$inst getName] [[$inst getMaster] getName] $x $y]
  }
}

# Start cells moved or removed
set moved 0
set vanished 0
dict for {name place} $was_place {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr vanished
  } elseif {[$inst getLocation] ne $place} {
    incr moved
  }
}

# Nets whose wires changed. Every net that had a wire keeps one, and no
# rerouted wire enters the band.
set rerouted {}
foreach net [$block getNets] {
  set wire [$net getWire]
  set name [$net getName]
  if {[$net isSpecial] || ($wire eq "NULL" && ![dict exists $was_wire $name] && [lsearch -exact $touched $net] < 0)} {
    continue
  }
  if {$wire eq "NULL"} {
    error "eco1: $name has no wire after routing"
  }
  if {![dict exists $was_wire $name] || [dict get $was_wire $name] ne [list [$wire getLength] [$wire count]]} {
    lappend rerouted $name
  }
}
foreach name $rerouted {
  set box [[[$block findNet $name] getWire] getBBox]
  if {[$box xMin] < $band || [$box yMin] < $band || [$box xMax] > $die_x - $band || [$box yMax] > $die_y - $band} {
    error "eco1: $name is routed into the edge band"
  }
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
# Saved ahead of extraction, which drops the router's patches
flow_save
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level/final.spef

foreach gate $added {
  lassign [$gate getLocation] x y
  puts $summary [format "added %s %s %.3f %.3f %s" [$gate getName] [[$gate getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}] [$gate getOrient]]
}
puts $summary "start cells moved $moved"
puts $summary "start cells removed $vanished"
foreach item $removed {
  lassign $item name master x y
  puts $summary [format "fill out %s %s %.3f %.3f" $name $master [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
foreach item $refilled {
  lassign $item name master x y
  puts $summary [format "fill in %s %s %.3f %.3f" $name $master [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
foreach net $touched {
  puts $summary "touched [$net getName]"
}
foreach name $rerouted {
  puts $summary "rerouted $name"
}
close $summary
