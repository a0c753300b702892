# ============================================================================
# global_place.tcl: timing-driven global placement and repair
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
flow_constraints

# Output ports take a buffer that drives the pin load at speed. Left to the
# smallest buffer (HB1xp67, 58 ps at 95 ps slew), the handler outputs hung on
# whatever the global route repair sized up.
if {$::env(PLACE_BUFFER_PORTS)} {
  buffer_ports -inputs
  buffer_ports -outputs -buffer_cell $::env(PLACE_OUTPUT_BUFFER)
}

# ----------------------------------------------------------------------------
# Bare ports
# ----------------------------------------------------------------------------
# A partition port whose net reaches any cell but a buffer or an inverter
# gets a buffer of its own at the pin. Repair removed or bypassed the
# synthesis buffers of some ports, so the new ones are kept as placed.
proc port_cell {iterm} {
  return [regexp $::env(PLACE_PORT_CELLS) [[[$iterm getInst] getMaster] getName]]
}

# A cell on the nets of two ports, such as a lone feedthrough buffer, can
# stand at only one of their pins
proc other_port {iterm bterm} {
  foreach pin [[$iterm getInst] getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || $pin eq $iterm || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getBTerms] {
      if {$other ne $bterm} {
        return 1
      }
    }
  }
  return 0
}

if {$::env(PLACE_BARE_PORTS)} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(PLACE_PORT_BUFFER)]
  # Ports that PLACE_PORT_FAST names take PLACE_PORT_FAST_BUFFER: the buffer
  # is kept as placed, so repair cannot size it up on a path that needs it
  set fast_master NULL
  if {[llength $::env(PLACE_PORT_FAST)]} {
    set fast_master [[ord::get_db] findMaster $::env(PLACE_PORT_FAST_BUFFER)]
    if {$fast_master eq "NULL"} {
      error "no master $::env(PLACE_PORT_FAST_BUFFER) for the ports of PLACE_PORT_FAST"
    }
  }
  set bare 0
  set fast 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] eq $::env(PIN_CLOCK) ||
        [llength [$net getBTerms]] != 1 || ![llength [$net getITerms]]} {
      continue
    }
    set cells_ok 1
    foreach iterm [$net getITerms] {
      if {[string match $::env(CHAIN_TIE) [[[$iterm getInst] getMaster] getName]]} {
        set cells_ok 1
        break
      }
      if {![port_cell $iterm] || [other_port $iterm $bterm] ||
          ([$bterm getIoType] eq "OUTPUT" && [llength [$net getITerms]] > 1)} {
        set cells_ok 0
      }
    }
    if {$cells_ok} {
      continue
    }
    # The port keeps its net, so that the net's name stays the port's in the
    # netlist, DEF and parasitics; the cells move to the new one
    incr bare
    set port_master $master
    foreach pattern $::env(PLACE_PORT_FAST) {
      if {[string match $pattern [$bterm getName]]} {
        set port_master $fast_master
        incr fast
        break
      }
    }
    set buffer [odb::dbInst_create $block $port_master port_buffer_$bare]
    set inner [odb::dbNet_create $block port_net_$bare]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells port_buffer_$bare]
  }
  puts "port buffers added at bare ports: $bare, of which $fast are $::env(PLACE_PORT_FAST_BUFFER)"

  # New cells join the supplies here, not only at the final stage
  global_connect
}

# ----------------------------------------------------------------------------
# Port gates
# ----------------------------------------------------------------------------
# The gates by which an input of PLACE_GATED_PORTS holds output ports low
# take it from a cell of their own at the pin, a buffer or an inverter as the
# gate's polarity needs, so that they do not sit at the leaves of the input's
# fanout tree. The cell is kept as placed on the port's own net, which repair
# leaves as it is, and repair buffers the net behind the cell.
proc output_net {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

proc drives_output {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[output_net $net]} {
      return 1
    }
    foreach sink [$net getITerms] {
      set buffer [$sink getInst]
      if {$buffer ne $inst && [string match port_buffer_* [$buffer getName]] &&
          [output_net [[$buffer findITerm Y] getNet]]} {
        return 1
      }
    }
  }
  return 0
}

# Gate inputs reached from a net through buffers and inverters, with the
# number of inversions on the way
proc port_gates {net parity} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $::env(PLACE_PORT_CELLS) $master]} {
      set inverts [regexp $::env(CHAIN_INVERTER) $master]
      set gates [concat $gates [port_gates [[$inst findITerm Y] getNet] [expr {$parity ^ $inverts}]]]
    } elseif {[drives_output $inst]} {
      lappend gates [list $iterm $parity]
    }
  }
  return $gates
}

set block [ord::get_db_block]
foreach name $::env(PLACE_GATED_PORTS) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name of PLACE_GATED_PORTS"
  }
  set net [$bterm getNet]
  set gates [port_gates $net 0]
  if {![llength $gates]} {
    error "port $name of PLACE_GATED_PORTS gates no output port"
  }
  set box [$bterm getBBox]
  foreach parity {0 1} master_name [list $::env(PLACE_GATED_BUFFER) $::env(PLACE_GATED_INVERTER)] {
    set moved {}
    foreach gate $gates {
      if {[lindex $gate 1] == $parity} {
        lappend moved [lindex $gate 0]
      }
    }
    if {![llength $moved]} {
      continue
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for the gates of PLACE_GATED_PORTS"
    }
    set cell [odb::dbInst_create $block $master gate_cell_${name}_$parity]
    set branch [odb::dbNet_create $block gate_net_${name}_$parity]
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $branch
    }
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $branch
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    set_dont_touch [get_cells gate_cell_${name}_$parity]
    puts "port $name: [llength $moved] gates of output ports on a $master_name of their own"
  }
  set_dont_touch [get_nets [$net getName]]
}
global_connect

# Nets from partition pin to partition pin cross a channel without rows as
# straight wires. A repair buffer on them could only sit in a distant strip.
set joins 0
foreach net [[ord::get_db_block] getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength [$net getBTerms]]} {
    continue
  }
  set blocks_only 1
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set blocks_only 0
      break
    }
  }
  if {$blocks_only} {
    set_dont_touch [get_nets [$net getName]]
    incr joins
  }
}
puts "partition joins kept as wires: $joins"

# ----------------------------------------------------------------------------
# Edge region
# ----------------------------------------------------------------------------
# Registers that drive a port budget of one cell and a short wire are held
# in a band along the edge of their pins, the band as high as the pins and
# PLACE_EDGE_DEPTH deep. The region is inclusive, so other cells may share it.
if {[llength $::env(PLACE_EDGE_CELLS)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set ys {}
  set xs {}
  foreach pattern $::env(PLACE_EDGE_PORTS) {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin] [$box yMax]
      }
    }
  }
  if {![llength $ys]} {
    error "no port matches PLACE_EDGE_PORTS"
  }
  set depth [expr {round($::env(PLACE_EDGE_DEPTH) * $dbu)}]
  set margin [expr {round($::env(PLACE_EDGE_MARGIN) * $dbu)}]
  set y_low [expr {max([$core yMin], [tcl::mathfunc::min {*}$ys] - $margin)}]
  set y_high [expr {min([$core yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]
  if {[tcl::mathfunc::min {*}$xs] > ([$core xMin] + [$core xMax]) / 2} {
    set x_low [expr {[$core xMax] - $depth}]
    set x_high [$core xMax]
  } else {
    set x_low [$core xMin]
    set x_high [expr {[$core xMin] + $depth}]
  }
  set region [odb::dbRegion_create $block edge_registers]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $::env(PLACE_EDGE_CELLS) {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    error "no instance matches PLACE_EDGE_CELLS"
  }
  puts [format "edge region: %d registers in %.3f to %.3f by %.3f to %.3f um" $members \
    [expr {$x_low / double($dbu)}] [expr {$x_high / double($dbu)}] \
    [expr {$y_low / double($dbu)}] [expr {$y_high / double($dbu)}]]
}

global_placement -timing_driven \
  -density     $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED) \
  -pad_left    $::env(PLACE_PAD) \
  -pad_right   $::env(PLACE_PAD)

# ----------------------------------------------------------------------------
# Port cells at their pins
# ----------------------------------------------------------------------------
# The placer pulls a port's lone buffer or inverter towards its loads, which
# left up to 20 fF of wire on a partition pin, and the top's joins between
# partitions then broke the slew limit. Each is moved to its pin, and the
# legalizer finds it a site nearby.
if {$::env(PLACE_PORT_AT_PINS)} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1} {
      continue
    }
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    if {![port_cell $iterm] || [$inst isFixed]} {
      continue
    }
    set master [$inst getMaster]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
    set y [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    incr moved
  }
  puts "port cells moved to their pins: $moved"
}

# Slew, load and fanout first, then setup on the placed wires
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)

report_worst_slack -max
report_tns
report_design_area

flow_save
